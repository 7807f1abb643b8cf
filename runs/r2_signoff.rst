Run r2: second full sign-off
============================

The layout was rebuilt by ``make gds`` from the RTL of commit f37e6b6, in which
the register file and the lanes write their variable-index fields through loops
over constant indices. Two builds of the same inputs gave byte-identical DEF
files. The whole sign-off of the base variant ran at commit 09a1b02, with the
kit's extra DRC rules left out (``[decks] extra_rules = false``), as a release
run leaves them out above 10,000 cells. The bench was then being extended for
the mutant survivors, so its later commit 5144468 was rerun in run r3.

Result
------

Every check passed but ``record``, which needs a first run with ``--record``::

    PASS  slack        39 of 39 items passed, 240 s
    PASS  mutants      2 of 2 items passed, 1087 s
    PASS  routing      6 of 6 items passed, 1185 s
    PASS  lvs          11 of 11 items passed, 1426 s
    PASS  drc          3 of 3 items passed, 1489 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pauridia_spc-base (not signed off): 29 passed; failed: record

============================  ===================================
Figure                        Value
============================  ===================================
Setup slack, slow corner      +0.444 ns (5% of the period is 0.357)
Hold slack, fast corner       +0.123 ns
Clock skew / port skew        179 ps / 93 ps
Clock slew at registers       54 ps (typical)
Synthesized cells             67,393 (65,989 logic)
Registers                     9,380
Die                           2464.80 x 1232.28 um
Core                          2444.64 x 1209.60 um
Utilization                   57.6%
Wire length                   4.29 m, 0 router markers
Power, workload               68.6 mW (clock 11.9, macros 8.2)
Static IR drop                0.074% (0.89 mV)
Coverage                      98.7% lines, 98.5% branches
Mutants                       26 of 30 all, 18 of 20 control
============================  ===================================

What was not checked
--------------------

The kit's extra DRC rules and its density rules were not run. The IR drop is
fed at the block's TopMetal2 pins as ideal supplies, so it is the block's own
share of the chip's drop. The SRAMs are black boxes in DRC and LVS. The
surviving mutants are listed in the run's log and answered in the bench
record.
