Release 1.3: the merge flag as a metal-only ECO, runs g4 and r8
================================================================

Release 1.3 adds ``STATUS[10]`` ``retune_merged`` (W1C, reset 0 on
``rst_dsp_n``), which is set when a retune is merged into a frame that already
holds a retune of the same source. It is made as a metal-only ECO on the
kit-update database of release 1.2: no cell is added, moved, resized or
removed, and only the metal and via masks up to Metal5 change. The new
database is the ``meco`` variant, and the chip takes it.

How it is made
--------------

The frozen RTL, model and bench stay as they are, so ``make`` still rebuilds
release 1.2's ``base`` and ``eco`` databases. The change is the patch
``eco/retune_merged.patch``, which ``make meco-src`` applies with no fuzz to a
copy under ``build/meco/src``. The copy is synthesized (``make meco-synth``),
and that netlist is what the ``meco`` database is proved equal to.

The ECO stage (``flow/meco.tcl`` with the change in
``flow/meco_retune_merged.tcl``) reads the routed kit-update database, finds
the signals it taps by query from named registers, and takes the nearest free
spare cells of each type. It stops if any cell was added, moved, resized or
turned. The flop ``spare_030_flop_0`` is renamed ``u_apb.retune_merged`` and
keeps its clock, reset and scan links, so the used flop stays in scan.

=====================================  =================================  ==========================================
Logic                                  Spare cells                        Taps
=====================================  =================================  ==========================================
Set pulse, near the predictor's        ``spare_009``: mux2, nand2, inv,   ``u_pred.rt_valid``, ``rt_data[23:22]``,
retune registers                       buf_2; ``spare_002`` and           ``acc_retuned[3:0]``
                                       ``spare_008``: mux2 each
Flag and its W1C clear, near STATUS    ``spare_030``: the flop;           The STATUS select and write strobe
                                       ``spare_023``: nand3, a21o         of ``slot_error``'s clear,
                                                                          ``u_apb.cmd_wdata[10]``
Read-back into ``rdata_hold[10]``      ``spare_015``: two nor2, two inv,  ``u_apb.dstate[2:0]``, ``cmd_write``, the
during a STATUS read                   nand3, a21o                        STATUS select, the old data input
=====================================  =================================  ==========================================

15 spare cells are used, of 1,310. The stage dropped the wires of 22 nets,
routed 36 nets (14 of them new), and the router moved 7 neighbours; the
sign-off's ``frozen`` check counts 39 nets rerouted, no cell moved or resized,
and the flop's new name as one cell added and one removed, with the base layers
unchanged.

Masks
-----

``make masks`` compares the ``meco`` GDS with the kit-update database's, layer
by layer (XOR of the flattened layouts in KLayout):

==============  ===========  ==============
Layer           Shapes       Area (um2)
==============  ===========  ==============
Metal1          529          66.0
Via1            451          4.6
Metal2          2,252        221.1
Via2            957          10.1
Metal3          862          627.8
Via3            116          4.2
Metal4          470          445.4
Via4            84           3.0
Metal5          142          876.9
==============  ===========  ==============

Every other layer is held: Activ, GatPoly, Cont, the implants and wells, and
TopVia1, TopMetal1, TopVia2 and TopMetal2. The change was routed with its
global guides on Metal1 to Metal3. Metal4 and Metal5 still changed, for two
reasons. The tapped nets (the retune registers, ``dstate``, ``cmd_write``,
``cmd_wdata[10]``) ran on Metal4 and Metal5 before, and the router cannot add a
branch to a routed net, so each was routed again whole. And the long set wire
from the predictor to STATUS found its way up to Metal5. Limiting the detailed
router to Metal3 was tried first and stripped the upper wires of 21,113
untouched nets, which slowed the clock tree by about 0.9 ns, so it was
dropped.

Timing and power
----------------

Run g4 (``--record`` of ``meco``) against the kit-update database of release
1.2 (run r7), both on the updated kit. Setup is the worst slack at the slow
corner, hold at the fast corner:

==========================  ============  =========
Figure                      1.2 eco (r7)  1.3 meco
==========================  ============  =========
Instances placed            83,145        83,145
Standard-cell area (um2)    1,310,512     1,310,512
Utilization                 55.8%         55.8%
Wire length (um)            4,277,253     4,283,525
Vias                        571,522       571,815
Setup (ns)                  +0.340        +0.277
Hold (ns)                   +0.097        +0.097
Power at the workload (mW)  62.22         62.23
Clock network (mW)          12.01         12.01
Sequential (mW)             22.13         22.13
Combinational (mW)          19.83         19.84
Leakage (mW)                0.018         0.018
Static drop (%)             0.081         0.081
==========================  ============  =========

The worst setup path is now from ``u_apb.dstate[2]`` to
``u_apb.rdata_hold[11]`` (+0.277 ns): ``dstate[2]`` gained a load and a longer
route to the read-back gates, which slowed its other paths. The change's own
endpoints keep, by the ECO stage's extraction, +2.716 ns setup and +0.446 ns
hold at the flag's input and +0.470 ns setup and +0.217 ns hold at
``rdata_hold[10]``. A hold miss here could be mended only with spares or
routing, and the used paths keep at least 0.217 ns over the hold limit. The
worst hold slack of the whole database is unchanged (+0.097 ns, an SRAM
address input).

Bench
-----

The patched copy's bench keeps every locked run, unchanged and passing, and
adds ``eco/tests/retune_merged_tb.sv``, with cases for a set, a clear, a set and
a clear in one cycle (with the flag clear and set), a set one cycle before and
after a clear, a merge in the first aligned frame after ``rst_dsp_n``, a read in
the first cycle after each reset, reads aimed at the merge cycle, a committed
frequency overridden by a retune, the resets at their minimum length and
during a clear. ``make meco-bench-bad`` shows nine broken copies refused. The
reading of the changed specification and interface gave cases R23 to R32 of
the design review, each with its case.

The sign-off's mutant runs flatten the design, so there the bench is built with
``RETUNE_MERGED_PORTS_ONLY`` and judges the ports alone; ``make meco-bench``
runs it both ways.

Run r8
------

Run r8 is ``make signoff`` of a fresh clone of commit 0b78b9b with an empty
build folder, on 15 cores. It took 4,447 s (74.1 minutes): the base, the kit
update's ECO and the metal-only ECO, then the sign-off of the three variants
side by side, every project check on each database, the three view sets with
their load-back, the reports, and every bad case. Its routed DEFs equal those
of runs g3 and g4 byte for byte (SHA-256 ``70e5e5d6...`` base,
``36564079...`` eco, ``560b3e94...`` meco), the synthesized netlist equals
release 1.1's (``6d03b870...``) and the patched copy's netlist that of run g4
(``95a344f3...``). The sign-off's ``record`` check held each variant's
figures to ``runs/signoff.csv`` (21 of 21 items on each). Summary::

    signoff base: SIGNOFF OPEN pauridia_spc-base (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    signoff eco: SIGNOFF OPEN pauridia_spc-eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
    signoff meco: SIGNOFF OPEN pauridia_spc-meco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
    check scan-shift base: PASS
    check barred-cells base: PASS
    check current-density base: PASS
    check clock-slew base: PASS
    check spare-check base: PASS
    check scan-shift eco: PASS
    check barred-cells eco: PASS
    check current-density eco: PASS
    check clock-slew eco: PASS
    check spare-check eco: PASS
    check eco-check eco: PASS
    check scan-shift meco: PASS
    check barred-cells meco: PASS
    check current-density meco: PASS
    check clock-slew meco: PASS
    check masks meco: PASS
    check reset-x rtl: PASS
    views base eco: PASS
    report worst-paths VARIANT=base: PASS
    report worst-paths VARIANT=eco: PASS
    report worst-paths VARIANT=meco: PASS
    report views-compare: PASS
    report clock-insertion: PASS
    report unit-cells: PASS
    bad cases refused by every check: PASS
    signoff: OPEN, items on the pending lists

The line ``views base eco`` is the summary's fixed label of the view step; in
this run the step wrote and loaded back all three view sets (``base``, ``eco``
and ``meco``, 18 of 18 checks each). The label was corrected after the
release.

Lines of the ``meco`` sign-off report::

    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0, test_mode = 0
    PASS  coverage     3 of 3 items passed
            note: lines: 98.8% by the design's own bench alone, which is what binds at a release
            note: branches: 98.6% by the design's own bench alone, which is what binds at a release
    PASS  slack        39 of 39 items passed
    PASS  corners      15 of 15 items passed
    PASS  frozen       8 of 8 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1485 of 29325 compare points rest on 20000 random cycles
    OPEN  goals        6 of 8 items passed
            fail cell_area_um2: 1.3105e+06 (at most 1.222e+06) [open: ...]
            fail power_mw: 62.231 (at most 57.8) [open: ...]
    PASS  record       21 of 21 items passed
    figures: ... synth_cells=66058 ... cell_area_um2=1.3105e+06 wire_length_um=4.2835e+06 power_mw=62.231 period_ns=7.142 setup_slack_ns=0.27693 hold_slack_ns=0.096867 ...
    SIGNOFF OPEN pauridia_spc-meco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

The mutant survivors on the patched copy are the five of the earlier releases
(a constant bit in the L1 saturation, the capture write address and lane 0's
``hand_valid`` not reset, lane 1's ``drain`` bit 3, the RLS ``flight_gen``
condition; ``runs/r3_signoff.rst``, Mutant survivors); none lies in the merge
flag's logic. The base and eco reports list the same five.

Worst setup paths of ``meco`` at the slow corner (``make worst-paths
VARIANT=meco``, run r8)::

    #   slack ns  start                         end                               unit
    1   0.277     u_apb.dstate[2]$_DFFE_PP0P_   u_apb.rdata_hold[11]$_DFFE_PP_/D  u_apb
    2   0.339     u_frame.aligned$_DFF_PP0_     u_rls.mul_a[2]$_DFF_P_/D          u_frame to u_rls
    3   0.366     u_frame.aligned$_DFF_PP0_     u_rls.mul_a[16]$_DFF_P_/D         u_frame to u_rls
    4   0.376     u_rst_dsp.stage[1]$_DFF_PN0_  spare_095_flop_0/RESET_B          u_rst_dsp to top

The ``meco`` views load back as the others do: the plain SDCs give the
sign-off's worst slacks within 0.33 ps at every mode and corner, and the
models lie within 3 ps of the routed database in every row of the comparison.
Clock insertion is the eco database's within 1 ps (``clk_dsp`` registers at
the slow corner: mean 2.279 ns, 2.083 to 2.469 ns, on both).

Not run here
------------

The release bars (``make signoff-release``) were not run on release 1.3:
they allow nothing open, so they cannot pass while the area and power goals
stand on ``signoff/pending``. The kit's extra DRC rules were run on the meco
GDS alone (run d2, below), not again on the base and eco databases since
release 1.0 (run d1). Power leaves glitch power out, as in every release.

Run d2: the kit's extra DRC rules on the meco GDS
-------------------------------------------------

In the clone of run r8, after it, on its meco GDS:
``make drc-extra VARIANT=meco SIGNOFF_JOBS=6`` (the drc check alone, with
the extra rules on, through the meco configuration), from commit 3c38330,
whose only changes after 0b78b9b are that target's configuration and the
summary's label of the view step::

    PASS  drc          3 of 3 items passed, 3331 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran 862 KLayout rules and wrote no marker (55.5 minutes on six
jobs). Density was not part of it; a block without fill fails the
minimum-density rules, as run dn1 showed on release 1.0, and the chip's fill
answers them (integration notes, Metal fill and density).

Targets and own checks of release 1.3
-------------------------------------

The tables below were the README's for release 1.3 until release 2.0 replaced
them. Every ``base`` and ``eco`` figure comes from run r7, the
``make signoff`` of a fresh clone at commit 5efaa98 (release 1.2, whose
databases release 1.3 keeps). Every ``meco`` figure is of release 1.3's
metal-only ECO database and comes from run g4, which run r8 rebuilt from a
clean checkout. Setup is at the slow corner and hold at the fast one, with 5%
OCV and the specified uncertainty. The runs are listed in ``runs/README.rst``,
and the tables of earlier releases are in their records.

===================================  ====================  ==================  ==================  ==================
Target (specification)               Limit or goal         ``base``            ``eco`` (kit        ``meco`` (1.3, kit
                                                                               update)             update)
===================================  ====================  ==================  ==================  ==================
Clock ``clk_dsp``, setup             140 MHz (7.142 ns)    +0.403 ns           +0.340 ns           +0.277 ns
Hold, every corner and mode          >= 0                  +0.085 ns           +0.097 ns           +0.097 ns
Port budgets (2.9/3.2/3.6/9 ns)      as specified          met                 met                 met
Latency west to east                 one value, <= 1040    1036, spread 0      1036, spread 0      1036, spread 0
Throughput                           4 cycles a sample     4                   4                   4
Spur updates                         8 a block             8                   8                   8
Outline (fixed since release 1.0)    <= 3,037,324 um2      2464.80 x 1232.28   same outline        same outline
Static IR drop                       <= 3% per rail        0.078%              0.081%              0.081%
Grid current density                 DC limits of the LEF  16.8% of the limit  17.9% of the limit  15.4% of the limit
Clock-path transition                0.30 ns               0.272 ns, slow      0.298 ns, slow      0.298 ns, slow
DRC (kit's main rules) and LVS       no marker, no waiver  0, clean            0, clean            0, clean
Coverage                             90% lines, branches   98.8%, 98.6%        same bench          98.8%, 98.6%
                                                                                                   (patched copy)
Mutants                              85% of all, 70% of    26 of 30, 19 of 20  same bench          26 of 30, 19 of 20
                                     the control draw      (extra bench in)                        (patched copy)
Standard-cell area (goal of 1.1)     <= 1,222,000 um2      1,303,690 (open)    1,310,512 (open)    1,310,512 (open)
Power at the workload (goal of 1.1)  <= 57.8 mW            61.1 mW (open)      62.2 mW (open)      62.2 mW (open)
Spare cells (specification)          a group within        98 groups, 1,310    all kept            15 used, the base
                                     200 um of every       cells, 18,097 um2,                      layers held
                                     register              168.7 um at most
ECO barred instances                 0                     n/a                 0                   0
ECO kept instances                   >= 90%                n/a                 99.76%              every cell
Size                                 about 32,000 cells    66,149 synthesized  same netlist        66,058 (patched
                                     (estimate)            cells                                   copy)
===================================  ====================  ==================  ==================  ==================

The specification's size of about 32,000 cells was an estimate made before the
arithmetic was fixed. With ``LANES`` at 2, its lowest accepted value, synthesis
gives 66,149 cells; the specification's Size section gives the breakdown by
unit and why. Size is no sign-off target.

The project's own checks measure what the sign-off does not. Each is seen to
fail on a planted bad case (``make signoff-own-bad``, run by ``make signoff``).

=========================  ==========================================================
Check                      Result in run r7, on each database
=========================  ==========================================================
Scan shift                 8 chains traced from each routed netlist (96 flops on
                           ``pclk``, 1,344 or 1,345 on ``clk_dsp``, 9,508 in all, 118
                           of them spares), every shifted bit correct at ``scan_out``
Four-state reset           No X or Z on the east valids, ``apb_pready``,
                           ``apb_pslverr`` or ``scan_out`` after reset (RTL)
Barred cells               0 in the synthesized netlist; 104 delay cells (0.13%) in
                           the routed base, 0 in the eco database
Current density            From each database's own drop analysis: worst Metal1,
                           16.8% (base) and 17.9% (eco) of the technology's limit,
                           vias 1.6% at most
Clock-path slew            Every clock-network pin at each corner and mode against
                           0.30 ns: worst 0.272 ns (base) and 0.298 ns (eco),
                           both at the slow corner
Spare cells                98 groups intact: the mix, each input on its group's own
                           tie, each output open, the flops on their domain's clock,
                           reset and scan, none barred, a group within 200 um of
                           every register (168.7 um at most)
ECO kept and barred        81,936 of 82,131 base cells kept (99.76%), 0 barred left
=========================  ==========================================================

Integration notes of release 1.3
--------------------------------

The integration notes as they stood for release 1.3, whose section on the release follows. The figures are those of the runs named in it.


Release 1.3 adds one status bit, ``STATUS[10]`` ``retune_merged``, and is
made as a metal-only ECO on the kit-update database of release 1.2. **The chip
takes the ``meco`` database** (run r8), which replaces the ``eco`` database of
release 1.2 on the kit update: its cells, their places, the pins, the pin
order and the outline are the eco database's, and only Metal1 to Metal5 and
Via1 to Via4 changed. Activ, GatPoly, Cont, the implants and wells, TopVia1,
TopMetal1, TopVia2 and TopMetal2 are held, so a chip that has made the base
layers and the top metals of release 1.2 needs new masks for Metal1 to Metal5
and their vias alone.

=============================  ======================  ======================
Figure                         ``eco`` of 1.2 (r7)     ``meco`` of 1.3 (g4, r8)
=============================  ======================  ======================
Setup at the slow corner       +0.340 ns               +0.277 ns
Hold at the fast corner        +0.097 ns               +0.097 ns
Power at the workload          62.2 mW                 62.2 mW
Standard-cell area             1,310,512 um2           1,310,512 um2
Spare cells used               --                      15 of 1,310
=============================  ======================  ======================

Run r8, the ``make signoff`` of a fresh clone of release 1.3, rebuilt the
meco database of run g4 byte for byte and ended SIGNOFF OPEN with only the
area and power goals open, as for the other two databases. The worst setup
path moved into the APB interface's read data, whose state register gained a
load. The views of the meco database are handed over as for the other two,
under ``build/views/meco``, and were loaded back the same way (run r8, 18 of
18 checks). Setup and hold worst slack of its plain SDCs, in ns, against the
sign-off's (run r8):

=========  ======  =================  =================  =================  ==========
Database   Mode    slow_1p08V_125C    typ_1p20V_25C      fast_1p32V_m40C    Largest
                                                                            difference
=========  ======  =================  =================  =================  ==========
``meco``   func    +0.277 / +0.301    +2.155 / +0.174    +2.625 / +0.097    0.33 ps
``meco``   shift   +26.894 / +0.301   +28.002 / +0.174   +28.656 / +0.097   0.001 ps
=========  ======  =================  =================  =================  ==========

The meco timing models are within 3 ps of the routed database in all 60 rows
of the comparison (``make views-compare``, run r8). Against the eco models of
the table in Timing model against the routed database, the port arcs moved by
at most 3 ps (the retune input's setup at the slow corner: -0.231 ns against
-0.229 ns with ideal input transitions), and the clock insertion by at most 1 ps (``clk_dsp`` registers at
the slow corner: mean 2.279 ns, 2.083 to 2.469 ns, on both). With the kit's
own cell Liberty (revision 0.1.4) the meco database keeps +0.132 ns of setup
at the slow corner, as the eco does.

Firmware sees the bit as follows (interface document, Registers). It reads 0
after ``rst_dsp_n``, is set when a second retune of a source arrives in one
frame (the later frequency wins, so the earlier one never took effect), and
is cleared by writing 1 to bit 10 of ``STATUS``. A set and a clear in one cycle
leave it set. Clear the bit before you read the working frequencies, so that a
merge that happens between your read and your clear is not lost. ``ID`` is
unchanged, so a driver cannot tell release 1.3 from 1.2 by the block itself;
releases up to 1.2 read 0 in bit 10.
