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
