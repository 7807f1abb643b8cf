Release 1.2: spare cells, runs g3 and r7
=========================================

Release 1.2 adds groups of spare cells to the layout, so that a later change
of function can be made in the metal and via masks alone. The synthesized
netlist is release 1.1's byte for byte (SHA-256 of ``build/synth/synth.v``
unchanged), and so are the function, the latency of 1,036 cycles, the 4 cycles
a sample and the 8 updates a block, the outline, the pin order and the macro
placement. The specification's section Spare cells derives the mix, the reach
and the placement rule. From this release on, the base layers of both
databases are held.

What changed in the flow
------------------------

The place stage now legalizes the global placement once, inserts the spare
groups on free sites (``flow/spares.tcl``), and only then stitches the scan
chains and buffers the reset and scan-enable nets, so that the spare flops join
both. The gates, the ties and the tie nets are held from repair at once and
the flops after the clock tree. Every stage from place to the kit-update ECO
ends by checking that no spare was sized, buffered, removed or wired to a load.
``make spare-check`` judges each routed database, and ``make signoff`` runs it
on both with its bad case.

The spares
----------

Run g3, ``make spare-check`` on each database (the figures are equal on both,
since the kit-update ECO left every spare in place):

=====================  =====  ============
Cell                   Count  Area (um2)
=====================  =====  ============
``sg13g2_sdfrbpq_1``   118    7,493.5
``sg13g2_mux2_1``      114    2,068.4
``sg13g2_nand2_1``     196    1,422.5
``sg13g2_nor2_1``      196    1,422.5
``sg13g2_a21o_1``      98     1,244.7
``sg13g2_inv_1``       196    1,066.9
``sg13g2_o21ai_1``     98     889.1
``sg13g2_nand3_1``     98     889.1
``sg13g2_buf_2``       98     889.1
``sg13g2_tielo``       98     711.2
All                    1,310  18,096.8
=====================  =====  ============

The 98 groups hold 1.39% of the base's standard-cell area (1,303,690 um2) and
1.38% of the eco's. Of the 118 flops, 114 are on ``clk_dsp`` and 4 on ``pclk``:
16 tiles hold more than 160 registers and got a second flop and multiplexer,
and 4 tiles hold 8 or more ``pclk`` registers and got a ``pclk`` flop. No register was left farther
than 180 um from a group point, so no group beyond the tiles' was needed. A
group's cells lie within 32.6 um of its centre.

Largest distance from a register to the centre of its nearest group, in x plus
y (reach 200 um):

=============  ===========  =========================================
Unit           Distance     Register
=============  ===========  =========================================
``u_pred``     168.7 um     ``u_pred.work_f[1][1]``
``u_lane1``    164.7 um     ``u_lane1.prev_wi[64]``
``u_rls``      162.4 um     ``u_rls.g_slot[1].c_value[12]``
``u_apb``      161.9 um     ``u_apb.src_freq[94]``
``u_lane0``    161.1 um     ``u_lane0.weight_i[2]``
``u_frame``    150.2 um     ``u_frame.west_l5_i[2]``
``u_capt``     144.3 um     ``u_capt.u_buf.rdata[31]``
``u_cancel``   142.4 um     ``u_cancel.y_l1_i[6]``
``u_la_l1``    139.4 um     ``u_la_l1.hold_i[10]``
``u_rst_dsp``  128.6 um     ``u_rst_dsp.stage[0]``
``u_la_l5``    111.9 um     ``u_la_l5.entry[0]``
=============  ===========  =========================================

Every spare flop is in a scan chain: the scan-shift check traced 9,508 scan
flops on the 8 chains, 118 of them spares, and shifted every bit through them
(96 flops on ``pclk`` and 1,344 or 1,345 on ``clk_dsp``). No spare is a cell
that the kit update bars, and the ECO kept all 1,310.

Before and after
----------------

Release 1.1 is run r6 (the layout of run g2), release 1.2 is run g3, which run
r7 rebuilt from a clean checkout. Setup is the worst slack at the slow corner,
hold at the fast corner. The table is written by ``scripts/compare_figures.py``
from the sign-off reports.

==========================  =========  =========  =========  =========
Figure                      1.1 base   1.2 base   1.1 eco    1.2 eco
==========================  =========  =========  =========  =========
Instances placed            79,166     82,132     79,369     83,145
Standard-cell area (um2)    1,273,533  1,303,690  1,274,395  1,310,512
Utilization                 54.6%      55.6%      54.6%      55.8%
Wire length (um)            4,192,033  4,268,820  4,193,690  4,277,253
Vias                        553,899    567,701    554,693    571,522
Setup (ns)                  +0.446     +0.403     +0.371     +0.340
Hold (ns)                   +0.109     +0.085     +0.114     +0.097
Power at the workload (mW)  59.84      61.08      60.88      62.22
Clock network (mW)          11.18      11.68      11.46      12.01
Sequential (mW)             21.33      22.01      21.44      22.13
Combinational (mW)          19.08      19.13      19.72      19.83
Leakage (mW)                0.017      0.018      0.017      0.018
Static drop (%)             0.066      0.078      0.068      0.081
==========================  =========  =========  =========  =========

The spares themselves take 18,097 um2. The rest of the 30,157 um2 that the
base gained is repair: the base now holds 2,137 hold cells against 1,031, and
the eco 3,150 against 1,234, while the clock tree has 3,996 buffers against
4,033. The spare flops are new leaves of the tree and the placement was
legalized once more before repair, so the tree and the hold repair came out
differently. Which of the two causes the hold cells follow was not measured
apart.

The spare flops draw power from their clock pins alone, since their data
input is tied. By the sign-off's power per instance, the 118 flops take
0.72 mW and the clock tree 0.51 mW more than in release 1.1 on the base (0.52
on the eco), so the spares cost about 1.2 mW of clock power. The other spare
cells draw only leakage. Setup fell by 0.043 ns on the base and 0.031 ns on
the eco, and the worst setup path is still from ``u_frame.aligned`` into the
RLS multiplier (``make worst-paths``). The deepest new paths are the reset
recovery paths to the spare flops, through up to 36 buffers of the reset tree,
which keep 0.380 ns of slack on the eco. The worst clock-path transition on the
eco is 0.298 ns against its limit of 0.30 ns (0.246 ns in release 1.1), at the
input of a leaf buffer of ``clk_dsp``. It passes, with little margin.

The area and power goals of release 1.1 stay open in ``signoff/pending`` with
these figures, and the reason names the spares' share.

Run r7
------

Run r7 is ``make signoff`` of a fresh clone of commit 5efaa98 with an empty
build folder and an empty home folder, on 15 cores.
It took 2,433 s (40.6 minutes). Its routed DEFs equal those of run g3 byte
for byte (SHA-256 ``70e5e5d6...`` base, ``36564079...`` eco), its synthesized
netlist equals release 1.1's (``6d03b870...``), and the sign-off's ``record``
check held its figures to ``runs/signoff.csv``, which g3 wrote. Summary::

    signoff base: SIGNOFF OPEN pauridia_spc-base (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    signoff eco: SIGNOFF OPEN pauridia_spc-eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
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
    check reset-x rtl: PASS
    views base eco: PASS
    report worst-paths VARIANT=base: PASS
    report worst-paths VARIANT=eco: PASS
    report views-compare: PASS
    report clock-insertion: PASS
    report unit-cells: PASS
    bad cases refused by every check: PASS
    signoff: OPEN, items on the pending lists

Both databases end SIGNOFF OPEN, with the area and power goals as the only
open items, as in release 1.1. Both view sets were rebuilt and loaded back (18
of 18 checks each): the plain SDCs gave the sign-off's worst slacks within
0.35 ps at every mode and corner, and the models were within 3 ps of the routed
databases in all 120 rows of the comparison. With the kit's own cell Liberty
(revision 0.1.4) the setup slack at the slow corner is +0.119 ns on the base and
+0.132 ns on the eco. ``make spare-check-bad`` refused its broken copy on each
planted fault (a gate input on a signal net, a gate output with a load, a
barred cell, a flop without its scan enable, and registers left out of reach
by removing ten groups).

Not run here
------------

The release bars and the kit's extra DRC rules were not run on release 1.2.
The hold cells' cause (the spare flops' leaves or the added legalization) was
not separated. The reach of 200 um rests on the derivation in the
specification and is not yet shown by a change; release 1.3 is the first.

Targets and results of release 1.2
----------------------------------

This table stood in the README for release 1.2 (run r7).

=======================================  ======================  =====================  =====================
Target (specification)                   Limit or goal           ``base``               ``eco`` (kit update)
=======================================  ======================  =====================  =====================
Clock ``clk_dsp``, setup                 140 MHz (7.142 ns)      +0.403 ns              +0.340 ns
Hold, every corner and mode              >= 0                    +0.085 ns              +0.097 ns
Port budgets (2.9 / 3.2 / 3.6 / 9 ns)    as specified            met (sdc, slack)       met (sdc, slack)
Latency west to east                     one value, <= 1040      1036, spread 0         1036, spread 0
Throughput                               4 cycles a sample       4                      4
Spur updates                             8 a block               8                      8
Outline (fixed since release 1.0)        <= 3,037,324 um2        2464.80 x 1232.28 um   same outline
Static IR drop                           <= 3% per rail          0.078%                 0.081%
Grid current density                     DC limits of the LEF    16.8% of the limit     17.9% of the limit
Clock-path transition                    0.30 ns (constraints)   0.272 ns, slow         0.298 ns, slow
DRC (kit's main rules) and LVS           no marker, no waiver    0, clean               0, clean
Coverage                                 90% lines, branches     98.8%, 98.6%           same bench
Mutants                                  85% of all, 70% of      26 of 30, 19 of 20     same bench
                                         the control draw        (extra bench in)
Standard-cell area (goal of 1.1)         <= 1,222,000 um2        1,303,690 um2 (open)   1,310,512 um2 (open)
Power at the workload (goal of 1.1)      <= 57.8 mW              61.1 mW (open)         62.2 mW (open)
Spare cells (specification)              a group within 200 um   98 groups, 1,310       same cells, all kept
                                         of every register       cells, 18,097 um2,
                                                                 168.7 um at most
ECO barred instances                     0                       --                     0
ECO kept instances                       >= 90%                  --                     99.76%
Size                                     about 32,000 cells      66,149 synthesized     same netlist
                                         (estimate)              cells
=======================================  ======================  =====================  =====================

Integration notes of release 1.2
--------------------------------

The integration notes as they stood for releases 1.2 and 1.3, from the section on release 1.2 on. Where no other run is named, the figures are those of runs g3 and r7.


Release 1.2
~~~~~~~~~~~

Release 1.2 (run r7) adds spare cells to both databases and keeps the outline,
pins, pin order, macro placement, function, latency and synthesized netlist of
release 1.1. **From release 1.2 on, the base layers of both databases are
held**: every cell keeps its master and place, and a later change of function
is made in the metal and via masks alone, on the spares. For the chip:

=============================  ==========================  ==========================
Figure                         ``base``, 1.1 / 1.2         ``eco``, 1.1 / 1.2
=============================  ==========================  ==========================
Setup at the slow corner       +0.446 / +0.403 ns          +0.371 / +0.340 ns
Hold at the fast corner        +0.109 / +0.085 ns          +0.114 / +0.097 ns
Power at the workload          59.8 / 61.1 mW              60.9 / 62.2 mW
Clock network power            11.2 / 11.7 mW              11.5 / 12.0 mW
Standard-cell area             1,273,533 / 1,303,690 um2   1,274,395 / 1,310,512 um2
Instances placed               79,166 / 82,132             79,369 / 83,145
=============================  ==========================  ==========================

The ECO took 104 barred delay cells to ``sg13g2_buf_1`` and kept 81,936 of the
base's 82,131 logic cells (99.76%), every spare among them. The views are
rebuilt from the new databases, and every table below is release 1.2's (run
r7) unless it names another run.

Spare cells
^^^^^^^^^^^

The block holds 98 spare groups, one in each tile of about 175 by 173 um of
the core that holds registers, at the point nearest to the tile's registers, so
that every register has a group within 200 um (168.7 um at most, in
``u_pred``). Each group holds an ``sg13g2_sdfrbpq_1``, an ``sg13g2_mux2_1``, an
``sg13g2_a21o_1``, an ``sg13g2_o21ai_1``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, an ``sg13g2_nand3_1``, two ``sg13g2_inv_1``, an
``sg13g2_buf_2`` and the ``sg13g2_tielo`` that ties all their inputs. 16 groups
in dense tiles hold a second flop and multiplexer, and 4 groups near the APB
pins a ``pclk`` flop: 1,310 cells and 18,097 um2 in all. The specification's
section Spare cells gives the derivation.

Every spare output is open, and every spare input is on its group's tie net
``spare_NNN_low``. The 118 spare flops are clocked by ``clk_dsp`` (114) or
``pclk`` (4), reset with their domain, and stitched into the scan chains, so
they count in the chain lengths below and draw about 1.2 mW of clock power in
function. Names are ``spare_NNN_<cell>_<k>``, ``spare_NNN_flop_<k>`` and
``spare_NNN_tie``. A chip-level ECO may use them too: move a spare's inputs off
its tie net and route only the nets touched.

Which database to integrate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two routed databases of the same netlist function are handed over:

``base``
    Built on the kit as shipped. Release 1.2 ends SIGNOFF OPEN there (run
    r7) with only release 1.1's area and power goals open.
``eco``
    The base carried onto the kit update by an ECO on the routed database,
    and signed off with the update's technology LEF, extraction rules and
    layer RC. Release 1.2 ends SIGNOFF OPEN (run r7) with only the same two
    goals open.

Integrate the **eco** database in a chip built on the kit update; the base is
valid only on the kit as shipped. Both have the same outline, pins and pin order, so a floorplan made
with one takes the other.

The ECO changed the base of release 1.2 as follows (run r7: the ECO stage's
log, the ECO check, and sign-off's ``frozen`` check against the base DEF):

=====================================  ===========================================
Change                                 Count
=====================================  ===========================================
Barred delay cells swapped in place    104 (``sg13g2_dlygate4sd1_1``, ``sd2_1`` and
for ``sg13g2_buf_1``                   ``sd3_1``: 26, 43 and 35)
Cells resized in all (sign-off)        195: the 104 swaps and 91 resized by repair
Hold buffers added by repair           1,013
Cells removed or moved (sign-off)      0 removed, 6 moved
Base standard cells kept (same name,   81,936 of 82,131 (99.76%); the limit is 90%;
master and location)                   every spare cell kept
Barred instances left                  0
Nets rerouted (sign-off)               2,548; the ECO dropped the wires of 297
                                       changed nets, and the router moved
                                       neighbours
Pins, pin order, outline, logic        unchanged (sign-off)
=====================================  ===========================================

On the updated kit the unchanged base missed setup by 0.251 ns in the ECO
stage's own timing, from the 12% higher wire capacitance; the ECO's repair
closed it. Timing of each database at sign-off (slow corner for setup, fast for
hold, 5% OCV, 0.2 ns setup and 0.05 ns hold uncertainty):

=================  ==============  ==============  ================================
Database           Setup           Hold            Power at the workload
=================  ==============  ==============  ================================
``base`` (r7)      +0.403 ns       +0.085 ns       61.1 mW (typical corner)
``eco`` (r7)       +0.340 ns       +0.097 ns       62.2 mW (typical corner)
=================  ==============  ==============  ================================

The eco database keeps 4.8% of the 7.142 ns period as setup margin on the
updated kit.

Hand-off views
~~~~~~~~~~~~~~

``make views`` (also run by ``make signoff``) writes one set for each database,
under ``build/views/base`` and ``build/views/eco``, with a ``manifest.txt`` of
SHA-256 sums that also names the extraction rules and the Liberty files. Each
timing model is written in a session that loads only its own corner and mode,
so that the fast model never carries slow delays, and from a plain SDC without
port drivers, so that no arc counts a driving cell.

=================================================  ===========================================================
File                                               Contents
=================================================  ===========================================================
``pauridia_spc.gds``                               Layout, the kit's cells and SRAMs merged in
``pauridia_spc.lef``                               Abstract: outline, pins, obstructions, the ``VDD`` and
                                                   ``VSS`` supply pins on TopMetal2
``pauridia_spc_slow_1p08V_125C.lib``               Functional timing model at 1.08 V, 125 C
``pauridia_spc_typ_1p20V_25C.lib``                 Functional timing model at 1.20 V, 25 C
``pauridia_spc_fast_1p32V_m40C.lib``               Functional timing model at 1.32 V, -40 C (SRAMs at their
                                                   -55 C view, the only fast view the kit has)
``pauridia_spc_shift_slow_1p08V_125C.lib``         Scan-shift timing model at 1.08 V, 125 C
``pauridia_spc_shift_fast_1p32V_m40C.lib``         Scan-shift timing model at 1.32 V, -40 C
``pauridia_spc.v``                                 Routed netlist without supply pins, fill cells left out
``pauridia_spc.pg.v``                              Routed netlist with supply pins
``pauridia_spc_<corner>.spef``                     Parasitics at each corner: capacitance 1.12 times nominal
                                                   at slow, nominal at typical, 0.88 times at fast, the
                                                   corner and rules named in the head
``pauridia_spc.<mode>.<corner>.sdc``               Plain constraints of ``func`` and ``shift`` at each
                                                   corner, six files
``pauridia_spc.pins.txt``                          Pin order: edge, layer and position of every pin
=================================================  ===========================================================

The shift models hold ``scan_en`` and ``test_mode`` at 1 and both clocks at
40 ns. Their file and library names carry ``shift``, while the cell inside is
``pauridia_spc`` as in the functional models, so that either binds to the
block's instance. Use them only in a shift-mode analysis of the chip.

Every view is timed with the Liberty that the sign-off reads: the layout
platform's copy of the kit's cells (revision 0.1.3), the platform's view of
the 256x64 SRAM and the kit's view of the 256x32 SRAM. The SPEFs come from the
same extraction as the sign-off's, so the routed netlist with a view's SPEF
and SDC gives the sign-off's slacks.

The SDCs are plain. The project's constraints place each port budget against
the mean clock arrival at the block's registers, through procedures that come
with the sign-off command. In the views those arrivals are written out as
numbers, one file per mode and corner, because the arrivals differ by corner.
An input budget carries the late arrival in ``-max`` and the early one in
``-min``, and an output budget has them taken off. The head of each file names
the script that wrote it (``scripts/plain_sdc.py``), the constraints it came
from, and each clock's reference register with its arrivals. No file sources or
calls anything outside itself.

The eco set is extracted with the kit update's rules (12% more wire
capacitance on Metal1 to TopMetal1), and its GDS and LEF come from the eco
database. ``make views-check`` loads each view back in a fresh session of the
tool that reads it (run r7, both databases, 18 of 18 checks passed on each):

- LEF and each of the five Liberty models in the layout tool: a ``BLOCK`` of
  2464.800 by 1232.280 um, the ``VDD`` and ``VSS`` pins with 12 TopMetal2 shapes
  each, 244 signal pins in both the LEF and the model, clock pins ``clk_dsp``
  and ``pclk``.
- The routed netlist with each corner's SPEF and each plain SDC, in an OpenSTA
  session from which the sign-off command and its procedures cannot be reached
  (no ``SIGNOFF_HOME``, the command off ``PATH``). Every loaded net is
  annotated, and the setup and hold worst slack of every mode and corner must
  equal the sign-off's within 1 ps. An SDC that calls anything other than SDC
  commands is refused.
- The netlist with supply pins in the layout tool: no supply pin open.
- The GDS in KLayout: the one top cell ``pauridia_spc``, with the LEF's size;
  the 8 empty cells in it are the SRAM layout's own.
- Every GDS shape on Metal1 to TopMetal2, flattened, lies under a pin or an
  obstruction of the LEF.
- The pin order against the LEF's signal pins, and each SPEF's head (rules
  and capacitance factor). The eco SPEFs carry 1.12 times the base's total
  capacitance.

Setup and hold worst slack of the plain SDCs, in ns, against the sign-off's
(run r7):

=========  ======  =================  =================  =================  ==========
Database   Mode    slow_1p08V_125C    typ_1p20V_25C      fast_1p32V_m40C    Largest
                                                                            difference
=========  ======  =================  =================  =================  ==========
``base``   func    +0.403 / +0.252    +2.228 / +0.153    +2.672 / +0.085    0.32 ps
``base``   shift   +26.975 / +0.252   +28.048 / +0.153   +28.684 / +0.085   0.001 ps
``eco``    func    +0.340 / +0.301    +2.154 / +0.174    +2.624 / +0.097    0.35 ps
``eco``    shift   +26.894 / +0.301   +28.002 / +0.174   +28.656 / +0.097   0.004 ps
=========  ======  =================  =================  =================  ==========

The largest differences come from the typical corner's input paths, on which
a written-out arrival and the sign-off's reference register meet in a slightly
different clock path. ``make views-check-bad`` shows that the load-back refuses
a model without a pin, a GDS whose top cell is renamed and which holds one
TopMetal2 shape between two straps, a missing SDC, and the project's own
functional constraints in place of a plain SDC.

Liberty of the models
~~~~~~~~~~~~~~~~~~~~~

The kit also ships its own copy of the cell Liberty (revision 0.1.4), which is
slower at the slow corner than the platform's 0.1.3 that the sign-off reads.
With it the routed databases have less setup slack: +0.119 ns on the base and
+0.132 ns on the eco at the slow corner (load-back with the plain functional
SDC, run r7), against +0.403 and +0.340 ns at sign-off. Both are met. A chip
team that times the block with the kit's Liberty should expect these figures.

Timing model against the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-compare`` times each model in a session that holds only the model,
and the routed netlist with its SPEF in another, at the same corner and with the
same plain SDC without port drivers. The functional models are compared for a
sample input, a retune input and two APB inputs (setup at every corner, hold at
the fast corner) and for a sample output and an APB output (clock to output at
every corner, the earliest at the fast corner). The shift models are compared
on the scan ports at the slow and fast corners. At the slow corner, and for hold
at the fast corner (run r7):

=============================================  ======  ====================  ====================
Arc (worst bit)                                Corner  ``base`` model /      ``eco`` model /
                                                       routed (ns)           routed (ns)
=============================================  ======  ====================  ====================
Sample input setup                             slow    -0.597 / -0.597       -0.656 / -0.656
Retune input setup                             slow    -0.266 / -0.266       -0.229 / -0.229
APB write data setup                           slow    0.482 / 0.482         0.504 / 0.504
APB address setup                              slow    0.546 / 0.546         0.579 / 0.579
Sample output, clock to output                 slow    3.715 / 3.714         3.926 / 3.925
APB read data, clock to output                 slow    1.998 / 1.997         2.108 / 2.107
Sample input hold                              fast    0.586 / 0.586         0.587 / 0.587
Retune input hold                              fast    0.619 / 0.619         0.631 / 0.631
APB write data hold                            fast    0.015 / 0.015         0.019 / 0.019
APB address hold                               fast    0.009 / 0.009         0.013 / 0.013
Sample output, earliest clock to output        fast    1.081 / 1.081         1.130 / 1.130
APB read data, earliest clock to output        fast    0.493 / 0.493         0.507 / 0.507
Scan input setup (shift)                       slow    0.689 / 0.689         0.752 / 0.752
Scan output, clock to output (shift)           slow    3.984 / 3.983         4.175 / 4.174
Scan input hold (shift)                        fast    0.577 / 0.577         0.585 / 0.585
Scan output, earliest clock to output (shift)  fast    0.557 / 0.557         0.578 / 0.578
=============================================  ======  ====================  ====================

Setup here is the latest data arrival after the clock edge at the port that the
first register still captures (negative where the clock tree delays the
capturing register more than the path from the pin), and hold the earliest
data change after that edge that the register still holds against (negative
where the data may change before the edge), with the SDC's output load of
0.020 pF and no clock uncertainty. At every corner of both databases and both
modes, and again with 0.2 ns input transitions and 0.1 pF output loads, the
model is within 3 ps of the routed database (120 rows); the full table is
``build/views/compare.txt``.

The model holds setup, hold and clock-to-output arcs of every port, with the
clock insertion in them. What it leaves out, or what was not compared:

- the ports ``apb_paddr[0]`` and ``apb_paddr[1]`` (unused), ``scan_en`` and
  ``test_mode`` (held by each mode's SDC) have no arc;
- no clock uncertainty is in the model: the top's SDC must add it. Setup and
  hold arcs carry the block SDC's derates, clock-to-output arcs none;
- the model writer leaves out path exceptions with ``-through`` or ``-to``
  (its warning), so the model may be tighter than the block;
- the shift models hold the same arcs as the functional ones, with the shift
  mode's case values and clocks. Only their scan-port arcs were compared;
- the reset inputs become setup arcs against the clocks of their synchronizers,
  with no hold arc; their ``set_max_delay`` bound of one ``clk_dsp`` period is
  not carried as such;
- the internal register-to-register paths, which the block closes itself.

Clocks
~~~~~~

``clk_dsp`` (140 MHz) and ``pclk`` (50 MHz) are asynchronous. Each has one tree
inside the block, built to a clock-path transition of 0.30 ns (specification,
Clock structure). The port budgets count from the mean clock arrival at the
registers, so balance the top's clock to the block's registers, not to its
clock port. Insertion delay from the clock port, rising edge, with the SPEF of
the corner (``make clock-insertion``, run r7):

================  ===============  =======================  =======================
Clock, sinks      Corner           ``base`` mean (min to    ``eco`` mean (min to
                                   max), ns                 max), ns
================  ===============  =======================  =======================
``clk_dsp``,      slow_1p08V_125C  2.185 (1.992 to 2.357)   2.279 (2.083 to 2.469)
9,412 registers   typ_1p20V_25C    1.389 (1.270 to 1.498)   1.445 (1.329 to 1.567)
                  fast_1p32V_m40C  0.934 (0.848 to 1.004)   0.969 (0.885 to 1.046)
``clk_dsp``,      slow_1p08V_125C  1.368 (1.139 to 1.510)   1.442 (1.202 to 1.592)
6 SRAMs           typ_1p20V_25C    0.874 (0.731 to 0.965)   0.920 (0.770 to 1.016)
                  fast_1p32V_m40C  0.595 (0.502 to 0.657)   0.625 (0.529 to 0.690)
``pclk``,         slow_1p08V_125C  0.553 (0.541 to 0.559)   0.571 (0.558 to 0.576)
96 registers      typ_1p20V_25C    0.355 (0.347 to 0.360)   0.366 (0.357 to 0.371)
                  fast_1p32V_m40C  0.243 (0.236 to 0.248)   0.250 (0.242 to 0.254)
================  ===============  =======================  =======================

The register counts include the 114 and 4 spare flops. These are late arrivals with each corner's plain functional SDC (its
``sg13g2_buf_4`` port driver and its 5% late derate) and the Liberty that the
sign-off reads; the mean early arrivals are in
``build/views/clock_insertion.txt``.

The SRAM clock pins of ``clk_dsp`` are clocked about 1 ns ahead of the
registers, on purpose (specification, Memories). The port budgets of the plain
SDCs count from one reference register per clock, the one nearest the mean
arrival, whose early and late arrivals each file names in its head (``clk_dsp``
on the base: 1.976 and 2.184 ns at the slow corner).

The worst clock-path transition is 0.272 ns on the base and 0.298 ns on the eco
database, both at the slow corner at the input of the first leaf buffer of
``clk_dsp`` (clock-slew check over 17,852 clock-network pins a corner and mode,
run r7), against the 0.30 ns limit. The eco's margin is small.

Power
~~~~~

The block's power at the workload (sign-off's power check, the ``workload``
bench of 149.9 us in function mode, typical corner, activity from a simulation
without cell delays so that glitch power is left out):

=====================  ==============  ==============
Component              ``base`` (r7)   ``eco`` (r7)
=====================  ==============  ==============
Total                  61.1 mW         62.2 mW
Internal               41.9 mW         42.0 mW
Switching              19.2 mW         20.3 mW
Leakage                0.018 mW        0.018 mW
Clock network          11.7 mW         12.0 mW
SRAMs                  8.3 mW          8.3 mW
=====================  ==============  ==============

The spare flops' clock pins take 0.72 mW of the total and the tree to them
about 0.5 mW. The static drop with ideal supplies at the TopMetal2 pins is
0.078% (0.93 mV) on the base and 0.081% on the eco database, against the 3%
limit.

Supply pins and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is 2464.80 by 1232.28 um. ``VDD`` and ``VSS`` are the block's
TopMetal2 straps, 8 um wide at a 100 um pitch, running west to east, 12 shapes
each, and the LEF abstract carries every one of them as a pin shape. The block was
sized for 0.5 W, and the worst grid segment carries under 20% of the
technology's DC
current limit, Metal1 (current-density check from each database's own drop
analysis: 16.8% on the base, 17.9% on the eco, run r7).

Signals route on Metal1 to TopMetal1 inside the block, and nothing but the
supply straps is drawn on TopMetal2. The abstract obstructs each layer as
follows (run r7, both databases alike):

==============  ===================================================================
Layer           Obstruction in the LEF
==============  ===================================================================
Metal1 to       The whole outline. The block routes signals on all five at 57%
Metal5          utilization, so no chip wire may pass there.
TopMetal1       Every drawn shape (the block's TopMetal1 grid straps, 4 um wide
                at a 100 um pitch north to south, and its signal wires), merged
                and grown by the layer's 1.64 um spacing: 186 rectangles on the
                base, 192 on the eco, 16.1% and 16.2% of the outline.
TopMetal2       None beyond the 24 supply straps, which are pins.
==============  ===================================================================

The obstructions are cut by ``scripts/view_obstruction.py`` from the merged GDS,
and the load-back checks that every GDS shape on Metal1 to TopMetal2 lies under
a pin or an obstruction. Route no chip signal over the block on TopMetal1:
the block's timing was signed off without coupling to chip wires above its own.

Connect the chip grid to the block as follows:

- The block's straps end 10.08 um inside its west and east edges. ``VDD``
  lies at y = 82.34 + 100k um and ``VSS`` at y = 32.34 + 100k um (k = 0 to 11,
  lower edges, 8 um wide).
- Join each strap with a chip TopMetal2 strap of the same net, width and y that
  overlaps its end, from the west, the east or both, and tie those to the chip's
  TopMetal1 straps with TopVia2 outside the block's outline.
- Chip TopMetal2 straps of either net may also cross the block west to east in
  the gaps between the block's straps. The gap between a ``VDD`` and a ``VSS``
  strap is 42 um, so such a strap may be up to 38 um wide, at least 2 um (the
  TopMetal2 spacing) from the block's straps on both sides. They are not joined
  to the block inside its outline.
- Chip straps cannot run north to south across the block on TopMetal2 without
  shorting the block's straps of the other net, and TopMetal1 is the block's
  where the LEF obstructs it.

Resets
~~~~~~

``rst_dsp_n`` and ``presetn`` are asynchronous, active low, and released
through a two-flop synchronizer in their own domain. Hold ``rst_dsp_n`` low for
at least 4 cycles of ``clk_dsp`` and ``presetn`` for at least 4 cycles of
``pclk``, with the clocks running. The two may be asserted and released in any
order and may overlap in any way; a reset of ``clk_dsp`` alone keeps the APB
side answering (with ``apb_pslverr``), and a reset of ``presetn`` alone keeps
the configuration. Each reset input is timed to every first synchronizer stage
within one ``clk_dsp`` period (``set_max_delay`` of 7.142 ns), so route the
reset to the block's pin within the chip's own reset budget.

Scan
~~~~

In scan shift hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 25
MHz; in function tie both to 0. There are 8 chains, none of which mixes clocks:

=========  ============  ==========  ========================================
Chain      Clock         Flops       Ports
=========  ============  ==========  ========================================
0          ``pclk``      96          ``scan_in[0]`` to ``scan_out[0]``
1, 3, 5    ``clk_dsp``   1,344 each  ``scan_in[n]`` to ``scan_out[n]``
2, 4, 6,   ``clk_dsp``   1,345 each  ``scan_in[n]`` to ``scan_out[n]``
7
=========  ============  ==========  ========================================

All 9,508 flops are on a chain, the 118 spare flops among them. A full load
takes 1,345 shift cycles, 54 us at 25 MHz.

The scan-shift check traces each chain from the routed netlist of each
database and shifts a pattern through it (run r7). No lockup latches are
needed, since no chain changes clock. Time the scan ports at the top with the
shift models and, for the block's inside, the plain shift SDCs.

Metal fill and density
~~~~~~~~~~~~~~~~~~~~~~

The block holds the kit's filler cells (``sg13g2_fill_1`` to ``_8``) in every
free site, and no metal, Activ or GatPoly fill shapes. The sign-off does not
check density on a block ("density was not checked"), since the kit's density
rules are chip rules, global or over 800 um windows that cross the block's
edge.

To show what the chip must bring, the kit's density rules were run once on
the eco database's GDS as it stands (run dn1, ``signoff run
signoff/pauridia_spc.toml -D variant=eco -D decks=density --only drc``). As
expected of a block without fill, it fails the minimum-density rules of Activ
and of every metal (12 rules, 80 markers), and no maximum-density rule; the
GatPoly rule passes:

=====================  ===============================================  =========
Rule                   Limit                                            Markers
=====================  ===============================================  =========
AFil.g                 global Activ density at least 35%                1 (global)
M1.j                   global Metal1 density at least 35%               1 (global)
M2.j to M5.j           global Metal2 to Metal5 density at least 35%     1 each
M2Fil.h to M5Fil.h     Metal2 to Metal5 with fill at least 25% in any   18 each
                       800 by 800 um window
TM1.c, TM2.c           global TopMetal1 and TopMetal2 density at        1 each
                       least 25%
=====================  ===============================================  =========

The chip must therefore run the kit's fill over the whole die, the block
included, and then the kit's density rules over the whole chip. Metal fill can
go on Metal1 to Metal5 and TopMetal1 between the block's wires, and on
TopMetal2 between its supply straps where the chip grid leaves room. Filler
cells take every free site of the core, so Activ and GatPoly fill fit inside
the block only where it has no rows: the SRAM halos, the channels between the
SRAMs and the margin between core and die. The global Activ rule is judged
over the whole chip, so fill elsewhere may have to make up the block's share.
The fill run and its result on the block were not tried here.

The kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off leaves the kit's extra DRC rules out of a design of over 10,000
cells, also under the release bars. They were run once on the final GDS of each
database (run d1, ``make drc-extra VARIANT=base`` and ``VARIANT=eco`` with six
jobs each, the drc check alone with the extra rules on): 862 rules each, main
and extra, and **no marker** on either database, in 42 and 43 minutes. The
SRAMs were black boxes there too, and density was not part of it (see above).
The meco database of release 1.3 went through the same rules (run d2,
``make drc-extra VARIANT=meco`` of release 1.3 with six jobs on the GDS of run r8): 862
rules, no marker, in 55.5 minutes. The base and eco databases of releases 1.1
and 1.2 were not run through them again.
