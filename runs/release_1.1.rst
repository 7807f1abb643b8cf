Release 1.1: area and power recovery, runs x1 to x4, g2 and r6
==============================================================

Release 1.1 keeps the function, the latency of 1,036 cycles in both bands, the
4 cycles a sample and 8 updates a block, the outline, the pin order and the
macro placement of release 1.0, and takes area and power off it. The
measurement that came first is run m1 (``m1_area_power.rst``). Its findings
decided the changes: no flop uses ``QN``, 2,190 hold muxes sit in front of
flops, 1,740 of them behind a clock gate already, and the lanes draw 72% of the
power in registers that their datapath clock loads every cycle.

Goals
-----

The project's sign-off configuration holds two goals for both databases,
standard-cell area (``cell_area_um2``) at most 1,222,000 um2 (10% below
release 1.0) and workload power (``power_mw``) at most 57.8 mW (15% below).
Both are missed, and ``signoff/pending`` lists them with their best figures.
Every other check passes, so both databases end in SIGNOFF OPEN with the goals
as the only open items.

Attempts
--------

Each attempt was judged by the layout flow's area and by the sign-off's power
check of the workload on the base (``--only power``), one after the other.

======  =======================================================  ============  ===========  ==========
Run     Change                                                   Area (um2)    Power (mW)   Kept
======  =======================================================  ============  ===========  ==========
--      Release 1.0 (run r4)                                     1,358,242     68.00        --
x1      Every flop ``sg13g2_sdfrbpq_1`` (no ``QN``, 5.4 um2      1,290,026     62.81        yes
        less each), outline fixed, hold repair margin 0.05 ns
x2      x1 and the lanes' reference delay and slot sums stored   1,307,899     60.08        yes
        in place behind a pointer, one clock gate an entry
x3      x1 and a clock gate for each register group wider than   1,266,275     63.84        yes
        two bits in ``u_pred`` and ``u_apb``, in place of its
        hold mux
x4      x2 and x3, synthesis at high effort                      1,282,458     60.72        no
g2      x2 and x3 together, routing repairs                      1,273,533     59.84        --
======  =======================================================  ============  ===========  ==========

The in-place storage adds read multiplexers (about 18,000 um2 after layout)
and saves 3.9 mW of flop power, less 1.1 mW of added logic. The gates of x3
take 1,625 multiplexers out, but each brought about five clock-tree buffers
and more hold buffers, so the layout kept 23,800 of the 39,000 um2 that
synthesis saved, and the added tree cost 1.0 mW. Synthesis at high effort
saved 14,900 um2 of cells, which repair after placement more than took back.

Before and after
----------------

Release 1.0 is run r5 (the same layout as r4); release 1.1 is run g2, which
run r6 rebuilt from a clean checkout. Setup is the worst slack at the slow
corner, hold at the fast corner.

=============================  ==============  ==============  ==============  ==============
Figure                         1.0 ``base``    1.1 ``base``    1.0 ``eco``     1.1 ``eco``
=============================  ==============  ==============  ==============  ==============
Instances placed               81,691          79,166          84,806          79,369
Flops                          9,380           9,390           9,380           9,390
Clock gates                    101             173             101             173
Two-input muxes                4,448           2,432           4,448           2,432
Setup-repair cells             8,838           8,616           8,838           8,616
Hold cells                     2,634           1,031           5,749           1,234
Clock-tree buffers             3,526           4,033           3,526           4,033
Standard-cell area (um2)       1,358,242       1,273,533       1,378,175       1,274,395
Utilization                    57.5%           54.6%           58.1%           54.6%
Power at the workload (mW)     68.00           59.84           69.29           60.88
Sequential (mW)                30.26           21.33           30.54           21.44
Clock network (mW)             11.21           11.18           11.51           11.46
Combinational (mW)             18.29           19.08           19.00           19.72
SRAMs (mW)                     8.25            8.25            8.25            8.26
Switching (mW)                 18.80           18.75           19.88           19.78
Setup (ns)                     +0.530          +0.446          +0.393          +0.371
Hold (ns)                      +0.119          +0.109          +0.123          +0.114
Wire length (um)               4,285,130       4,192,033       4,312,119       4,193,690
=============================  ==============  ==============  ==============  ==============

Hold cells are the cells that hold repair named as such, and the eco column
counts those of the base with the ECO's own. The flop change alone took
51,100 um2. Hold cells fell from 2,634 to 1,031 with x1, which lowered the
hold margin and changed the flop at once; the two causes were not measured
apart. The kit update now keeps 79,040 of the base's 79,165 logic cells
(99.84%), since the base holds 94 delay cells in place of release 1.0's 379.

Run r6
------

Run r6 is ``make signoff`` of a fresh clone of commit fbfe246 with an empty
build folder and an empty home folder, on 15 cores, in 2,636 s (43.9 minutes).
Its routed DEFs equal those of run g2 byte for byte (SHA-256 ``b42c18c3...``
base, ``6dc9423d...`` eco), and the sign-off's ``record`` check held its
figures to ``runs/signoff.csv``, which g2 wrote. Summary::

    signoff base: SIGNOFF OPEN pauridia_spc-base (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    signoff eco: SIGNOFF OPEN pauridia_spc-eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
    check scan-shift base: PASS
    check barred-cells base: PASS
    check current-density base: PASS
    check clock-slew base: PASS
    check scan-shift eco: PASS
    check barred-cells eco: PASS
    check current-density eco: PASS
    check clock-slew eco: PASS
    check eco-check eco: PASS
    check reset-x rtl: PASS
    views base eco: PASS
    report worst-paths VARIANT=base: PASS
    report worst-paths VARIANT=eco: PASS
    report views-compare: PASS
    report clock-insertion: PASS
    report unit-cells: PASS
    bad cases refused by every check: PASS
    signoff: OPEN, items on the pending lists

Both databases end SIGNOFF OPEN: 28 and 29 checks passed, and the goals
check fails on the two goals that ``signoff/pending`` lists and on nothing
else. ``make signoff`` reports that as ``OPEN``, not as signed off.

Review and bench
----------------

The changed plan was read by a reviewer who had no part in it, with only the
requirements and the plan. Its findings are cases R15 to R22 of the design
review, each with the run that covers it. The locked release bench passes in
every run. Its mutant sample on the new RTL left one new survivor,
``u_pred.sel_src[6]`` stuck at 0 (bit 0 of the source of the first L5
selection entry), which the release bench never exercised on release 1.0
either. The extra bench ``tests/select_source_tb.sv`` answers it
(``BENCH FAIL select_source cycle 562: commit, SLOT2 reads c0300001, expected
d0300001`` on the mutant), and the mutant check passes at 26 of 30 (86.7%).
The release bars count the release bench alone, which catches 25 of 30
(83.3%, bar 85%). The release bars were not run on release 1.1.

Not run here
------------

The release bars and the kit's extra DRC rules were not run on release 1.1.
The power figures come from the sign-off's power check of the workload at the
typical corner, without glitch power. The attempts x1 to x4 were judged at the
layout stage and by the power check alone, not by a whole sign-off.
