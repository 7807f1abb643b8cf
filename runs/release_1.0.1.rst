Release 1.0.1: run r5
=====================

Release 1.0.1 keeps the design, the layout and both databases of release 1.0
and changes the hand-off views. Run r5 is ``make signoff`` of a fresh clone of
commit 3a3e4bf, with an empty build folder and an empty home folder, on 15
cores. It took 2,337 s (38.9 minutes) and ended in ``signoff: PASS``.

Summary (``build/own/signoff_summary.txt``)::

    signoff base: SIGNOFF PASS pauridia_spc-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff eco: SIGNOFF PASS pauridia_spc-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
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
    signoff: PASS

Same layout as release 1.0
--------------------------

=========================  ========================  ========================
File                       Release 1.0 (run r4)      Release 1.0.1 (run r5)
=========================  ========================  ========================
Routed base DEF            ``c790afc5497c03be...``   ``c790afc5497c03be...``
Routed eco DEF             ``b6504a8225a2af3b...``   ``b6504a8225a2af3b...``
Synthesized netlist        ``8f82969846c8c47f...``   ``8f82969846c8c47f...``
=========================  ========================  ========================

The sign-off's ``record`` check held every figure of both databases to
``runs/signoff.csv`` (no figure missing, none new), so setup (+0.530 and
+0.393 ns), hold (+0.119 and +0.123 ns), power (68.0 and 69.3 mW) and area are
those of release 1.0.

What changed in the views
-------------------------

==============================  ==================================  ======================================
View                            Release 1.0                         Release 1.0.1
==============================  ==================================  ======================================
SDC                             ``func`` and ``shift``, copies of   One plain SDC per mode and corner,
                                the constraints, which source the   budgets resolved to numbers, no call
                                sign-off's port-budget procedures   outside the file
Timing models                   Functional, three corners           Functional, three corners, and
                                                                    scan shift at slow and fast
SPEF                            The layout tool's extraction,       The sign-off's extraction, equal to
                                3.3% more capacitance               its SPEFs
Liberty under models and SDCs   The kit's cells, revision 0.1.4     The cells that the sign-off reads,
                                                                    revision 0.1.3
LEF obstructions                Whole outline on Metal1 to          Whole outline on Metal1 to Metal5,
                                TopMetal2                           TopMetal1 as drawn (16.2%), TopMetal2
                                                                    free beyond its supply pins
Load-back                       12 checks a database                18 checks a database: five models,
                                                                    six plain SDCs against the sign-off's
                                                                    slacks, GDS metal under the LEF
Model comparison                Setup and clock to output, 72 rows  Adds hold and the earliest clock to
                                                                    output at fast, and the shift models
                                                                    on the scan ports, 120 rows
==============================  ==================================  ======================================

Load-back of the plain SDCs
---------------------------

Each plain SDC was timed in an OpenSTA session that could not reach the
sign-off command, with the routed netlist and the corner's SPEF. Setup and hold
worst slack against the sign-off's, largest differences::

    base  func  typ_1p20V_25C    setup worst slack 2.329981 ns, sign-off 2.329528 ns, difference +0.453 ps
    base  func  fast_1p32V_m40C  setup worst slack 2.710611 ns, sign-off 2.710307 ns, difference +0.304 ps
    eco   func  typ_1p20V_25C    setup worst slack 2.272523 ns, sign-off 2.272054 ns, difference +0.469 ps
    eco   func  fast_1p32V_m40C  setup worst slack 2.672116 ns, sign-off 2.671803 ns, difference +0.313 ps

Every other mode, corner and side differed by 0.003 ps or less. The bad case
was refused on each planted fault::

    views-check refused the broken views: a Liberty pin removed, the GDS top cell renamed and a TopMetal2
    shape planted outside the LEF, a plain SDC missing, and an SDC that sources the sign-off's procedures

In the same run every GDS shape on Metal1 to TopMetal2 lay under a pin or an
obstruction of the new LEF on both databases (3.6 million Metal1 shapes down
to 668 on TopMetal2), and the models were within 4 ps of the routed databases
in all 120 rows of the comparison.

Not run here
------------

The release bars (``make signoff-release``) and the kit's extra DRC rules were
not run again, since the layout and the GDS contents are those of release 1.0
(runs rel1 and d1). The GDS is streamed from the same DEF by the same merge
script, but its bytes and shapes were not compared with release 1.0's, and
the sign-off's DRC and LVS of run r5 passed on it again.

Targets and results of releases 1.0 and 1.0.1
---------------------------------------------

These tables stood in the README up to release 1.1.

Every figure below comes from run r4, the ``make signoff`` of a fresh clone at
commit 2a66880, unless it names another run (both databases; the runs table is in ``runs/README.rst``).
Setup is at the slow corner and hold at the fast one, with 5% OCV and the
specified uncertainty.

=======================================  ======================  =====================  =====================
Target (specification)                   Limit                   ``base``               ``eco`` (kit update)
=======================================  ======================  =====================  =====================
Clock ``clk_dsp``, setup                 140 MHz (7.142 ns)      +0.530 ns              +0.393 ns (5.5% of
                                                                                        the period)
Hold, every corner and mode              >= 0                    +0.119 ns              +0.123 ns
Port budgets (2.9 / 3.2 / 3.6 / 9 ns)    as specified            met (sdc, slack)       met (sdc, slack)
Latency west to east                     one value, <= 1040      1036, spread 0         1036, spread 0
Throughput                               4 cycles a sample       4                      4
Spur updates                             8 a block               8                      8
Outline (goal fixed at RTL freeze)       <= 3,037,324 um2        2464.80 x 1232.28 um   same outline
Static IR drop                           <= 3% per rail          0.080%                 0.081%
Grid current density                     DC limits of the LEF    18.5% of the limit     19.7% of the limit
Clock-path transition                    0.30 ns (constraints)   0.264 ns, slow         0.288 ns, slow
DRC (kit's main rules) and LVS           no marker, no waiver    0, clean               0, clean
Kit's extra DRC rules (not a bar here)   no marker, no waiver    0 (run d1)             0 (run d1)
Coverage                                 90% lines, branches     98.7%, 98.5%           same bench
Mutants                                  85% of all, 70% of      26 of 30, 19 of 20     same bench
                                         the control draw
Power at the workload                    (reported)              68.0 mW, typical       69.3 mW, typical
ECO barred instances                     0                       --                     0
ECO kept instances                       >= 90%                  --                     99.52%
Size                                     about 32,000 cells      67,393 synthesized     same netlist
                                         (estimate)              cells
=======================================  ======================  =====================  =====================

The specification's size of about 32,000 cells was an estimate made before the
arithmetic was fixed. With ``LANES`` at 2, its lowest accepted value, synthesis
gives 67,393 cells; the specification's Size section gives the breakdown by
unit and why. Size is no sign-off target.

The project's own checks measure what the sign-off does not. Each is seen to
fail on a planted bad case (``make signoff-own-bad``, run by ``make signoff``).

=========================  ==========================================================
Check                      Result in run r4, on each database
=========================  ==========================================================
Scan shift                 8 chains traced from each routed netlist (92 flops on
                           ``pclk``, 1,326 and 6 x 1,327 on ``clk_dsp``), every
                           shifted bit correct at ``scan_out``
Four-state reset           No X or Z on the east valids, ``apb_pready``,
                           ``apb_pslverr`` or ``scan_out`` after reset (RTL)
Barred cells               0 in the synthesized netlist; 379 delay cells (0.46%) in
                           the routed base, 0 in the eco database
Current density            From each database's own drop analysis: worst Metal1,
                           18.5% (base) and 19.7% (eco) of the technology's limit,
                           vias 2.7% at most
Clock-path slew            Every clock-network pin at each corner and mode against
                           0.30 ns: worst 0.264 ns (base) and 0.288 ns (eco),
                           both at the slow corner
ECO kept and barred        81,297 of 81,691 base cells kept (99.52%), 0 barred left
=========================  ==========================================================
