Pauridia-SPC integration notes
==============================

These notes are for the chip team that places ``pauridia_spc`` in the receiver.
They describe release 3.0, in which the two-lane block's databases are those of
releases 2.0 and 2.0.1 byte for byte, and which adds the three-lane derivative
``pauridia_spc3`` (its own section at the end). The ports, registers and their timing are in the interface document
(Pauridia-SPC interface), and the arithmetic, floorplan and budgets in the
specification (Pauridia-SPC specification). Every figure of the two-lane block below comes from
run r10, the ``make signoff`` of a fresh clone of release 2.0.1, unless it
names another run; run r11 of release 3.0 rebuilt the same databases. The runs are listed in the runs table (``runs/README.rst``), and
the notes of earlier releases are kept in their records.

Which database to integrate
---------------------------

Two routed databases of the same netlist are handed over. Both have the same
outline, pins, pin order and macro placement as every release since 1.0, so a
floorplan made for one takes the other.

``base``
    Built on the kit as shipped.
``eco``
    The base carried onto the kit update by an ECO on the routed database, and
    signed off with the update's technology LEF, extraction rules and layer RC.

Integrate the **eco** database in a chip built on the kit update. The base is
valid only on the kit as shipped. Which commit and database each mask set
takes:

=========================  ===========  ===================================================
Mask set                   Commit       Database
=========================  ===========  ===================================================
First (release 1.0)        3a3e4bf      ``base`` or ``eco`` of release 1.0.1
Current                    0b78b9b      release 1.2's base layers with release 1.3's
                                        ``meco`` metal on the kit update
Next (release 2.0.1)       d1900fb      ``eco`` on the kit update, ``base`` on the kit as
                                        shipped
Derivative (release 3.0)   ceb0717      ``pauridia_spc3``, its one database on the kit
                                        update
=========================  ===========  ===================================================

Release 2.0.1 keeps the layout of release 2.0 (commit 46591d1), so its GDS is
that of the next mask set. It adds a release bench that checks the merge flag
``STATUS[10]`` ``retune_merged``, a sign-off of both databases on the kit's own
cell Liberty, and these notes. Its function is release 1.3's, the merge flag
included.

Timing and power
----------------

At sign-off each database is timed flat at three corners and two modes, with
5% OCV, 0.2 ns setup and 0.05 ns hold uncertainty, and the Liberty of the
layout platform (cells of revision 0.1.3). The same databases were also timed
with the kit's own Liberty (cells of revision 0.1.4 and the kit's SRAM views),
which is what a chip team gets when it times the block with the kit as
shipped:

=================================  ==================  ==================  ==================  ==================
Figure                             ``base``, 0.1.3     ``base``, 0.1.4     ``eco``, 0.1.3      ``eco``, 0.1.4
=================================  ==================  ==================  ==================  ==================
Setup, slow corner                 +0.433 ns           +0.167 ns           +0.246 ns           +0.103 ns
Setup, typical corner              +2.444 ns           +2.404 ns           +2.395 ns           +2.354 ns
Setup, fast corner                 +2.797 ns           +2.763 ns           +2.769 ns           +2.734 ns
Setup, shift mode, slow corner     +27.000 ns          +26.906 ns          +26.882 ns          +26.787 ns
Hold, slow corner                  +0.198 ns           +0.178 ns           +0.232 ns           +0.189 ns
Hold, typical corner               +0.124 ns           +0.104 ns           +0.132 ns           +0.108 ns
Hold, fast corner                  +0.061 ns           +0.046 ns           +0.064 ns           +0.050 ns
Port budgets, slew, capacitance    met                 met                 met                 met
Clock skew at the registers        0.253 ns            0.254 ns            0.291 ns            0.290 ns
Power at the workload              56.87 mW            57.98 mW            57.92 mW            59.04 mW
Clock network power                8.17 mW             8.33 mW             8.47 mW             8.63 mW
=================================  ==================  ==================  ==================  ==================

Hold in shift mode equals hold in function mode within 1 ps. The 0.1.4 columns
come from the sign-off's timing, power, placement, bench and goals checks on
the kit's Liberty (``signoff run signoff/pauridia_spc.toml -D liberty=kit``,
which ``make signoff`` runs). Its timing and power checks passed on both
databases, and its goals check leaves the area and power goals open. Every
limit holds on both revisions, and the eco keeps +0.103 ns of setup on the
kit's Liberty, against the 0.10 ns that the specification reserves for a later
metal-only change.

The kit's cells of revision 0.1.4 have the delay and transition tables of
revision 0.1.3 within 0.7%, but every input pin carries a capacitance range
whose top lies about 10% above the old value (up to 65% on a few pins). The
timer loads setup paths with the top of each range and hold paths with the
bottom, so setup falls by 0.14 to 0.27 ns at the slow corner, hold by about
0.015 ns at the fast one, and switching power rises by about 1.1 mW (run lg1
and the release 2.0.1 record). Time the block with the revision that your chip signs
off with, and note that the power goal of release 1.1 (57.8 mW) is missed on
both databases with revision 0.1.4.

The worst setup path of the base at the slow corner lies inside a
reconstruction lane (``u_lane0``, 29 cells deep) on revision 0.1.3, and runs
from the frame counter's alignment flag into the RLS engine's error term on
revision 0.1.4. That of the eco runs from the APB interface's command address
into its read data hold register on both revisions, 15 cells deep. The worst
hold ends are the write data pins of the lanes' sine and cosine SRAMs, and on
revision 0.1.4 also scan data pins fed from a neighbouring flop. The release
2.0.1 record lists the five worst setup paths and three worst hold paths of
each database on both revisions.

Hand-off views
--------------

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
tool that reads it (run r10, both databases, 18 of 18 checks passed on each):

- LEF and each of the five Liberty models in the layout tool: a ``BLOCK`` of
  2464.800 by 1232.280 um, the ``VDD`` and ``VSS`` pins with 12 TopMetal2 shapes
  each, 244 signal pins in both the LEF and the model, clock pins ``clk_dsp``
  and ``pclk``.
- The routed netlist with each corner's SPEF and each plain SDC, in an OpenSTA
  session from which the sign-off command and its procedures cannot be reached
  (no ``SIGNOFF_HOME``, the command off ``PATH``). Every loaded net is
  annotated, and the setup and hold worst slack of every mode and corner must
  equal the sign-off's within 1 ps. An SDC that calls anything other than SDC
  commands is refused. The functional SDC at the slow corner is also timed
  with the kit's own cell Liberty (revision 0.1.4).
- The netlist with supply pins in the layout tool: no supply pin open.
- The GDS in KLayout: the one top cell ``pauridia_spc``, with the LEF's size;
  the 8 empty cells in it are the SRAM layout's own.
- Every GDS shape on Metal1 to TopMetal2, flattened, lies under a pin or an
  obstruction of the LEF.
- The pin order against the LEF's signal pins, and each SPEF's head (rules
  and capacitance factor). The eco SPEFs carry 1.12 times the base's total
  capacitance.

Setup and hold worst slack of the plain SDCs, in ns, against the sign-off's:

=========  ======  =================  =================  =================  ==========
Database   Mode    slow_1p08V_125C    typ_1p20V_25C      fast_1p32V_m40C    Largest
                                                                            difference
=========  ======  =================  =================  =================  ==========
``base``   func    +0.433 / +0.198    +2.445 / +0.124    +2.798 / +0.061    0.32 ps
``base``   shift   +27.000 / +0.198   +28.089 / +0.124   +28.718 / +0.061   0.001 ps
``eco``    func    +0.246 / +0.232    +2.395 / +0.132    +2.769 / +0.064    0.37 ps
``eco``    shift   +26.882 / +0.232   +28.022 / +0.132   +28.679 / +0.064   0.002 ps
=========  ======  =================  =================  =================  ==========

The largest differences come from the typical and fast corners' input paths,
on which a written-out arrival and the sign-off's reference register meet in
a slightly different clock path. With the kit's cell Liberty the plain
functional SDC gives +0.167 ns (base) and +0.103 ns (eco) of setup slack at the
slow corner, equal to the sign-off's on that revision. ``make
views-check-bad`` shows that the load-back refuses a model without a pin, a
GDS whose top cell is renamed and which holds one TopMetal2 shape between two
straps, a missing SDC, and the project's own functional constraints in place
of a plain SDC.

Timing model against the routed database
----------------------------------------

``make views-compare`` times each model in a session that holds only the model,
and the routed netlist with its SPEF in another, at the same corner and with the
same plain SDC without port drivers. The functional models are compared for a
sample input, a retune input and two APB inputs (setup at every corner, hold at
the fast corner) and for a sample output and an APB output (clock to output at
every corner, the earliest at the fast corner). The shift models are compared
on the scan ports at the slow and fast corners. At the slow corner, and for
hold at the fast corner:

=============================================  ======  ====================  ====================
Arc (worst bit)                                Corner  ``base`` model /      ``eco`` model /
                                                       routed (ns)           routed (ns)
=============================================  ======  ====================  ====================
Sample input setup                             slow    -0.710 / -0.710       -0.723 / -0.723
Retune input setup                             slow    -0.541 / -0.541       -0.540 / -0.540
APB write data setup                           slow    0.416 / 0.416         0.429 / 0.429
APB address setup                              slow    0.398 / 0.398         0.410 / 0.410
Sample output, clock to output                 slow    4.007 / 4.007         4.256 / 4.256
APB read data, clock to output                 slow    1.450 / 1.449         1.512 / 1.511
Sample input hold                              fast    0.644 / 0.644         0.673 / 0.673
Retune input hold                              fast    0.635 / 0.635         0.663 / 0.663
APB write data hold                            fast    -0.009 / -0.009       -0.006 / -0.006
APB address hold                               fast    -0.026 / -0.026       -0.025 / -0.025
Sample output, earliest clock to output        fast    1.067 / 1.067         1.111 / 1.111
APB read data, earliest clock to output        fast    0.417 / 0.417         0.425 / 0.425
Scan input setup (shift)                       slow    0.991 / 0.991         1.088 / 1.088
Scan output, clock to output (shift)           slow    3.276 / 3.276         3.421 / 3.421
Scan input hold (shift)                        fast    0.634 / 0.634         0.656 / 0.656
Scan output, earliest clock to output (shift)  fast    0.514 / 0.514         0.532 / 0.532
=============================================  ======  ====================  ====================

Setup here is the latest data arrival after the clock edge at the port that the
first register still captures (negative where the clock tree delays the
capturing register more than the path from the pin), and hold the earliest
data change after that edge that the register still holds against (negative
where the data may change before the edge), with the SDC's output load of
0.020 pF and no clock uncertainty. At every corner of both databases and both
modes, and again with 0.2 ns input transitions and 0.1 pF output loads, the
model is within 1 ps of the routed database in all 120 rows, against a bar of
3 ps. The full table is ``build/views/compare.txt``.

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
------

``clk_dsp`` (140 MHz) and ``pclk`` (50 MHz) are asynchronous. Each has one tree
inside the block, built to a clock-path transition of 0.27 ns in the layout
(0.30 ns limit, specification, Clock structure). The port budgets count from
the mean clock arrival at the registers, so balance the top's clock to the
block's registers, not to its clock port. Insertion delay from the clock port,
rising edge, with the SPEF of the corner (``make clock-insertion``):

================  ===============  =======================  =======================
Clock, sinks      Corner           ``base`` mean (min to    ``eco`` mean (min to
                                   max), ns                 max), ns
================  ===============  =======================  =======================
``clk_dsp``,      slow_1p08V_125C  2.039 (1.898 to 2.163)   2.123 (1.970 to 2.274)
9,412 registers   typ_1p20V_25C    1.301 (1.218 to 1.379)   1.348 (1.262 to 1.433)
                  fast_1p32V_m40C  0.872 (0.807 to 0.926)   0.905 (0.843 to 0.956)
``clk_dsp``,      slow_1p08V_125C  1.187 (0.727 to 1.563)   1.240 (0.755 to 1.640)
6 SRAMs           typ_1p20V_25C    0.758 (0.455 to 1.001)   0.788 (0.473 to 1.043)
                  fast_1p32V_m40C  0.514 (0.302 to 0.676)   0.536 (0.312 to 0.708)
``pclk``,         slow_1p08V_125C  0.525 (0.521 to 0.531)   0.542 (0.537 to 0.549)
95 registers      typ_1p20V_25C    0.330 (0.328 to 0.332)   0.340 (0.338 to 0.342)
                  fast_1p32V_m40C  0.221 (0.218 to 0.224)   0.227 (0.224 to 0.229)
================  ===============  =======================  =======================

The register counts include the spare flops. These are late arrivals with each
corner's plain functional SDC (its ``sg13g2_buf_4`` port driver and its 5%
late derate) and the Liberty that the sign-off reads. The mean early arrivals
are in ``build/views/clock_insertion.txt``.

The SRAM clock pins of ``clk_dsp`` are clocked 0.5 to 1.3 ns ahead of the
registers' mean at the slow corner, on purpose (specification, Memories), and
hold repair covers their inputs where the lead is short. The port budgets of
the plain SDCs count from one reference register per clock, the one nearest
the mean arrival, whose early and late arrivals each file names in its head.

The worst clock-path transition is 0.229 ns on the base and 0.251 ns on the
eco database, both at the slow corner at the clock pin of a lane's clock gate
(``u_lane0.u_gate``), against the 0.30 ns limit (clock-slew check over 13,765
clock-network pins a corner and mode, with the kit's cell Liberty of revision
0.1.4). The sign-off's ``clocks`` check passed on both Liberty revisions.

Power
-----

The block's power at the workload (sign-off's power check, the ``workload``
bench of 149.9 us in function mode, typical corner, activity from a simulation
without cell delays, so glitch power is left out):

=====================  ==============  ==============  ==============  ==============
Component              ``base``,       ``base``,       ``eco``,        ``eco``,
                       0.1.3           0.1.4           0.1.3           0.1.4
=====================  ==============  ==============  ==============  ==============
Total                  56.87 mW        57.98 mW        57.92 mW        59.04 mW
Internal               38.59 mW        38.58 mW        38.61 mW        38.60 mW
Switching              18.27 mW        19.38 mW        19.30 mW        20.42 mW
Leakage                0.016 mW        0.016 mW        0.016 mW        0.016 mW
Clock network          8.17 mW         8.33 mW         8.47 mW         8.63 mW
SRAMs                  8.25 mW         8.25 mW         8.25 mW         8.25 mW
=====================  ==============  ==============  ==============  ==============

The static drop with ideal supplies at the TopMetal2 pins is 0.058% (0.70 mV)
on the base and 0.064% (0.76 mV) on the eco database, against the 3% limit.

Supply pins and routing over the block
--------------------------------------

The outline is 2464.80 by 1232.28 um. ``VDD`` and ``VSS`` are the block's
TopMetal2 straps, 8 um wide at a 100 um pitch, running west to east, 12 shapes
each, and the LEF abstract carries every one of them as a pin shape. The block was
sized for 0.5 W, and the worst grid segment carries under 20% of the
technology's DC current limit, on Metal1 of ``VDD`` (current-density check
from each database's own drop analysis: 15.7% on the base, 16.5% on the eco,
run r10).

Signals route on Metal1 to TopMetal1 inside the block, and nothing but the
supply straps is drawn on TopMetal2. The abstract obstructs each layer as
follows (run r10):

==============  ===================================================================
Layer           Obstruction in the LEF
==============  ===================================================================
Metal1 to       The whole outline. The block routes signals on all five, so no
Metal5          chip wire may pass there.
TopMetal1       Every drawn shape (the block's TopMetal1 grid straps, 4 um wide
                at a 100 um pitch north to south, and its signal wires), merged
                and grown by the layer's 1.64 um spacing: 277 rectangles on the
                base, 293 on the eco, 17.6% and 17.9% of the outline.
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
------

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
----

In scan shift hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 25
MHz, and in function tie both to 0. When ``scan_en`` changes, hold it for 10 ns
before the next edge of the shift clock or of ``clk_dsp``: its 9,680 pins
settle within 2.73 ns (base) and 2.94 ns (eco) of the port at the slow corner,
with edges of 1.29 and 1.41 ns at most (``make scan-enable``, run r10). There
are 8 chains, none of which mixes clocks:

==========  ============  ==========  ========================================
Chain       Clock         Flops       Ports
==========  ============  ==========  ========================================
0           ``pclk``      95          ``scan_in[0]`` to ``scan_out[0]``
1, 3, 5     ``clk_dsp``   1,344 each  ``scan_in[n]`` to ``scan_out[n]``
2, 4, 6, 7  ``clk_dsp``   1,345 each  ``scan_in[n]`` to ``scan_out[n]``
==========  ============  ==========  ========================================

All 9,507 flops are on a chain, the 116 spare flops among them. A full load
takes 1,345 shift cycles, 54 us at 25 MHz.

The scan-shift check traces each chain from the routed netlist of each
database and shifts a pattern through it (run r10, both databases). No lockup latches are
needed, since no chain changes clock. Time the scan ports at the top with the
shift models and, for the block's inside, the plain shift SDCs.

Spare cells
-----------

The block holds 94 spare groups, one in each tile of about 175 by 173 um of the
core that holds registers, at the point nearest to the tile's registers, so
that every register has a group within 200 um (168.6 um at most, in
``u_apb``). Each group holds an ``sg13g2_sdfrbpq_1``, an ``sg13g2_mux2_1``, an
``sg13g2_a21o_1``, an ``sg13g2_o21ai_1``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, an ``sg13g2_nand3_1``, two ``sg13g2_inv_1``, an
``sg13g2_buf_2`` and the ``sg13g2_tielo`` that ties all their inputs. Groups in
dense tiles hold a second flop and multiplexer, and groups near the APB pins a
``pclk`` flop: 1,263 cells and 17,603 um2 in all (specification, Spare cells).
Every spare output is open, and every spare input is on its group's tie net.
The 116 spare flops (113 on ``clk_dsp``, 3 on ``pclk``) are clocked, reset and
scanned with their domain. A chip-level
ECO may use them too: move a spare's inputs off its tie net and route only the
nets touched. The spare check passed on both databases.

The ECO onto the kit update
---------------------------

The ECO took the barred delay cells of the base to buffers and repaired setup
and hold on the updated kit. Of the base's 76,599 standard cells it kept
76,304 (99.61%, the limit is 90%): 294 have another master, 1 moved, none was
removed, and no barred cell is left (ECO check). Pins, pin order, outline and
logic are unchanged (the sign-off's ``frozen`` check).

Metal fill and density
----------------------

The block holds the kit's filler cells (``sg13g2_fill_1`` to ``_8``) in every
free site, and no metal, Activ or GatPoly fill shapes. The sign-off does not
check density on a block ("density was not checked"), since the kit's density
rules are chip rules, global or over 800 um windows that cross the block's
edge.

To show what the chip must bring, the kit's density rules were run on the
eco database's GDS as it stands (run dn2, ``signoff run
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
-------------------------

The sign-off leaves the kit's extra DRC rules out of a design of over 10,000
cells, also under the release bars. They were run on release 2.0's GDS of each
database (runs d3 and d3-eco, ``make drc-extra VARIANT=base`` and
``VARIANT=eco`` with six jobs each): 862 rules, main and extra, and **no
marker** on either database. Release 2.0.1's layouts are the same (the release
2.0.1 record gives the sums). The SRAMs are black boxes there, and density was
not part of it (see above).

Known weaknesses of the hand-off
--------------------------------

Note these limits of the hand-off when you integrate either database:

- The block is signed off and modelled on the layout platform's cell Liberty
  (revision 0.1.3). With the kit's own (revision 0.1.4) its setup slack at
  the slow corner is smaller, because revision 0.1.4 gives every input pin a
  larger capacitance range, not slower tables (Timing and power).
- The fast model joins the cells' -40 C view with the SRAMs' -55 C view, the
  only fast one the kit has.
- The shift models were compared with the routed databases on the scan ports
  only.
- The project's own constraints need the sign-off command's port-budget
  procedures. The plain SDCs of the views do not, so time the block with those.
- The reset tree's deepest pin is 14 buffers down on the base and 15 on the
  eco (``make measure-m2`` on run r9's databases, release 2.0 record), because
  the repair's cures of nets that neighbours could disturb add buffers on it.
  No check analyses crosstalk glitches.
- Power is estimated without cell delays, so glitch power is left out.
- The SRAMs are black boxes inside DRC and LVS, and the density rules were not
  run on the block (Metal fill and density).

The three-lane derivative ``pauridia_spc3``
-------------------------------------------

``pauridia_spc3`` is the same design at three lanes, for receivers that must
cancel six spurs in each band. It is a cell of its own, so both products can
stand in one library, and it is handed over as one database, built and signed
off on the kit update from synthesis on. The figures below come from run t2,
the sign-off of the derivative's database, and run t2-k, the same database on
the kit's own cell Liberty; runs v3 and c3 are its views and their reports. The
release 3.0 record lists them.

==============================  ==============================================================
Item                            ``pauridia_spc3``
==============================  ==============================================================
Cell name                       ``pauridia_spc3``
Outline                         2759.52 by 1379.70 um (3.81 mm2), core 2739.36 by 1357.02 um
Ports                           Those of ``pauridia_spc``, with the same widths, clocks,
                                resets, modes and port budgets
Pin order                       The two-lane block's order on the same edges (west samples,
                                clocks, resets and scan inputs; east outputs and scan
                                outputs; south retune, ``pclk``, ``presetn`` and APB), in
                                ``pauridia_spc3.pins.txt``
Latency west to east            1,036 cycles (``P`` = 12), spread 0, as the two-lane block
``ID`` register                 ``0x5350_0003``
``CTRL`` lane enable            Bits 2:0, one a lane; slots 8 to 11 belong to lane 2
Spur slots                      12, six in each band; 12 RLS updates a block
SRAMs                           7: the two-lane block's six and lane 2's sine/cosine table
Kit                             The kit update: its technology LEF, extraction rules and
                                layer RC, and none of the five banned cells
==============================  ==============================================================

Timing and power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is timed as the two-lane databases are, flat at three corners
and two modes with 5% OCV and the specified uncertainty, on the layout
platform's cell Liberty (revision 0.1.3) and again on the kit's own (revision
0.1.4). Its setup margin at sign-off is 0.10 ns at the slow corner, since no
later kit update is planned.

=================================  ==================  ==================
Figure                             0.1.3 (run t2)      0.1.4 (run t2-k)
=================================  ==================  ==================
Setup, slow corner                 +0.193 ns           +0.146 ns
Setup, typical corner              +2.392 ns           +2.391 ns
Setup, fast corner                 +2.890 ns           +2.850 ns
Setup, shift mode, slow corner     +27.481 ns          +27.442 ns
Hold, slow corner                  +0.189 ns           +0.169 ns
Hold, typical corner               +0.109 ns           +0.094 ns
Hold, fast corner                  +0.059 ns           +0.047 ns
Port budgets, slew, capacitance    met                 met
Clock skew at the registers        0.203 ns            0.202 ns
Power at the workload              82.73 mW            84.39 mW
Internal, switching, leakage       54.78, 27.93,       54.77, 29.60,
                                   0.023 mW            0.023 mW
Clock network                      12.16 mW            12.38 mW
SRAMs                              11.88 mW            11.88 mW
=================================  ==================  ==================

The workload is the three-lane ``workload`` bench (12 spurs, 151.4 us, typical
corner, activity without cell delays). The worst setup path at the slow corner
is the capture buffer's SRAM read into its read data register on revision
0.1.3, and the predictor's selection count into a pending set's frequency
register on revision 0.1.4. The worst hold ends are the write data pins of the
lanes' sine and cosine SRAMs. The static drop with ideal supplies at the
TopMetal2 pins is 0.080% (0.96 mV) on ``VDD`` and 0.053% on ``VSS``, against
the 3% limit.

Clock insertion of the derivative, rising edge, late arrivals with each
corner's plain functional SDC (``make PRODUCT=pauridia_spc3 clock-insertion``):

================  ===============  =======================
Clock, sinks      Corner           Mean (min to max), ns
================  ===============  =======================
``clk_dsp``,      slow_1p08V_125C  2.364 (2.253 to 2.466)
12,697 registers  typ_1p20V_25C    1.519 (1.443 to 1.586)
                  fast_1p32V_m40C  1.031 (0.978 to 1.087)
``clk_dsp``,      slow_1p08V_125C  1.512 (1.276 to 1.712)
7 SRAMs           typ_1p20V_25C    0.984 (0.837 to 1.110)
                  fast_1p32V_m40C  0.686 (0.589 to 0.767)
``pclk``,         slow_1p08V_125C  0.594 (0.589 to 0.602)
97 registers      typ_1p20V_25C    0.378 (0.373 to 0.383)
                  fast_1p32V_m40C  0.255 (0.250 to 0.258)
================  ===============  =======================

The worst clock-path transition is 0.250 ns at the slow corner, against the
0.30 ns limit (clock-slew check at every corner and mode).

Supply pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the two-lane block's at the same pitches over the larger outline.
``VDD`` and ``VSS`` are TopMetal2 straps, 8 um wide at a 100 um pitch, running
west to east and ending 10.08 um inside the west and east edges: 13 ``VDD``
straps at y = 82.34 + 100k um (k = 0 to 12) and 14 ``VSS`` straps at
y = 32.34 + 100k um (k = 0 to 13), lower edges. Join them as for the two-lane
block (Supply pins and routing over the block). The abstract obstructs
Metal1 to Metal5 whole and TopMetal1 where the layout draws, grown by its
spacing (474 rectangles, 19.4% of the outline), and nothing on TopMetal2
beyond the supply pins.

What differs from the two-lane block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The cell name, the outline, the third lane with its SRAM in the north row,
  ``ID`` and the width of the lane enable field, as above.
- The derivative is built on the kit update from synthesis on, with one
  database and no ECO, so there is no ``base`` on the kit as shipped.
- Power at the workload is about 45% higher (82.73 against 56.87 mW on the
  two-lane base), from the third lane and twelve RLS updates a block.
- The scan chains are the same eight, chain 0 on ``pclk``, and hold 12,794
  flops (97 on ``pclk``). Spare groups, reset and scan-enable trees are built
  as for the two-lane block.

The view set lies under ``build/spc3/views/spc3`` with the file names of the
two-lane set, ``pauridia_spc3`` in place of ``pauridia_spc``, and loads back
as the two-lane sets do (18 of 18 checks, run v3).
