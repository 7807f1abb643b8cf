Pauridia-SPC integration notes
==============================

These notes are for the chip team that places ``pauridia_spc`` in the receiver.
They describe release 3.1, which mends three faults of the RTL of both products
and lays both out again from synthesis, so every database is new: the two-lane
block's ``base`` and ``eco`` replace those of releases 2.0 and 2.0.1, and the
three-lane derivative ``pauridia_spc3`` (its own section at the end) replaces
that of release 3.0. The ports, registers and their timing are in the interface
document (Pauridia-SPC interface), and the arithmetic, floorplan and budgets in
the specification (Pauridia-SPC specification). Every figure below comes from
run r14, the ``make signoff`` of a fresh clone of commit 500ae9b (release 3.1),
unless it names another run. The runs are listed in the runs table (Runs), and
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
Next (release 3.1)         500ae9b      ``eco`` on the kit update, ``base`` on the kit as
                                        shipped
Derivative (release 3.1)   500ae9b      ``pauridia_spc3``, its one database on the kit
                                        update
=========================  ===========  ===================================================

Release 3.1 replaces release 2.0.1's databases (commit d1900fb) for the
two-lane block's next mask set and release 3.0's ``pauridia_spc3`` (commit
ceb0717) for the derivative's. The layouts of releases 2.0.1 and 3.0 hold the
three faults described below, so do not take either of them to masks. Release
3.1 is a new revision of every layer of both products. The two-lane block's
function is release 1.3's, the merge flag ``STATUS[10]`` ``retune_merged``
included, with the three faults mended.

What the mended faults change at the ports
------------------------------------------

A sine/cosine table write whose execution cycle (E1+2) has ended when
``rst_dsp_n`` falls has taken effect, and the entry keeps it through the reset.
A transfer that meets a low ``rst_dsp_n`` ends with ``apb_pslverr`` and no
longer hangs the bus. A reset that falls within two ``pclk`` cycles before the
edge that raises ``apb_pready`` may instead leave the transfer served normally,
because it has then executed (Pauridia-SPC interface, Requests that meet). The
phase loop now locks at the reset value of ``RLS_CFG`` (0x00001405, unchanged),
because step 11 scales the phase error by ``2^6`` and rounds it half up
(Pauridia-SPC specification, RLS update). A ``pll_shift`` that firmware writes
therefore gives the gain that a shift 6 smaller gave before. The benches of the
three faults pass on release 3.1's RTL at both lane counts (run r14).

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
Setup, slow corner                 +0.495 ns           +0.226 ns           +0.219 ns           +0.097 ns
Setup, typical corner              +2.508 ns           +2.467 ns           +2.459 ns           +2.420 ns
Setup, fast corner                 +2.809 ns           +2.774 ns           +2.928 ns           +2.900 ns
Setup, shift mode, slow corner     +27.258 ns          +27.185 ns          +27.159 ns          +27.086 ns
Hold, slow corner                  +0.167 ns           +0.146 ns           +0.190 ns           +0.127 ns
Hold, typical corner               +0.108 ns           +0.091 ns           +0.114 ns           +0.065 ns
Hold, fast corner                  +0.063 ns           +0.035 ns           +0.060 ns           +0.021 ns
Port budgets, slew, capacitance    met                 met                 met                 met
Clock skew at the registers        0.236 ns            0.237 ns            0.259 ns            0.259 ns
Power at the workload              57.66 mW            58.79 mW            58.69 mW            59.82 mW
Clock network power                8.72 mW             8.88 mW             9.03 mW             9.19 mW
=================================  ==================  ==================  ==================  ==================

Hold in shift mode equals hold in function mode within 1 ps. The 0.1.4 columns
come from the sign-off's timing, power, placement, bench and goals checks on
the kit's Liberty (``signoff run signoff/pauridia_spc.toml -D liberty=kit``,
which ``make signoff`` runs). Its timing and power checks passed on both
databases, and its goals check leaves the area and power goals open. Every
timing limit holds on both revisions. On revision 0.1.4, however, the eco keeps
only +0.097 ns of setup at the slow corner, 3 ps under the 0.10 ns that the
specification reserves for a later metal-only change. The setup-margin check
holds that margin on revision 0.1.3 alone, where the eco has +0.219 ns, so time
any metal-only change of the eco on revision 0.1.4 as well.

The kit's cells of revision 0.1.4 have the delay and transition tables of
revision 0.1.3 within 0.7%, but every input pin carries a capacitance range
whose top lies about 10% above the old value (up to 65% on a few pins). The
timer loads setup paths with the top of each range and hold paths with the
bottom (run lg1 and the release 2.0.1 record). On release 3.1's databases
setup at the slow corner falls by 0.270 ns on the base and 0.122 ns on the
eco, hold at the fast corner by 0.028 and 0.038 ns, and switching power rises
by 1.13 mW on each. Time the block with the revision that your chip signs off
with, and note that the power goal of release 1.1 (57.8 mW) is missed on both
databases with revision 0.1.4.

The worst setup path of the base at the slow corner lies inside a
reconstruction lane on both revisions, from ``u_lane0.corr_s_high`` into slot
3's ``ci_value``, 34 cells deep. That of the eco runs from the APB interface's
command address into its read data hold register on both revisions, 15 cells
deep. The base's worst hold ends are the write data pins of lane 1's sine and
cosine SRAM on revision 0.1.3, and on revision 0.1.4 a scan data pin fed from
``scan_in[4]``. The eco's are the ``retune_data`` and ``retune_valid`` inputs
on both revisions. ``make worst-paths`` (``LIBERTY=kit`` for revision 0.1.4)
lists the ten worst setup paths and the five worst hold paths of each database.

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
tool that reads it (both databases, 18 of 18 checks passed on each):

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
``base``   func    +0.495 / +0.167    +2.508 / +0.108    +2.809 / +0.063    0.445 ps
``base``   shift   +27.258 / +0.167   +28.257 / +0.108   +28.840 / +0.063   0.002 ps
``eco``    func    +0.219 / +0.189    +2.459 / +0.114    +2.928 / +0.059    0.645 ps
``eco``    shift   +27.159 / +0.189   +28.203 / +0.114   +28.809 / +0.059   0.645 ps
=========  ======  =================  =================  =================  ==========

The differences lie in setup at the typical and fast corners of both databases
and, on the eco, in hold at every corner of both modes. With the kit's cell
Liberty the plain functional SDC gives +0.226 ns (base) and +0.097 ns (eco) of
setup slack at the slow corner, equal to the sign-off's on that revision.
``make views-check-bad`` shows that the load-back refuses a model without a
pin, a GDS whose top cell is renamed and which holds one TopMetal2 shape
between two straps, a missing SDC, and the project's own functional constraints
in place of a plain SDC.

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
Sample input setup                             slow    -0.985 / -0.985       -1.016 / -1.016
Retune input setup                             slow    -0.938 / -0.938       -1.386 / -1.386
APB write data setup                           slow    0.637 / 0.637         0.678 / 0.678
APB address setup                              slow    0.385 / 0.385         0.395 / 0.395
Sample output, clock to output                 slow    3.890 / 3.890         4.113 / 4.112
APB read data, clock to output                 slow    1.413 / 1.411         1.472 / 1.470
Sample input hold                              fast    0.707 / 0.707         0.735 / 0.735
Retune input hold                              fast    0.673 / 0.673         0.757 / 0.757
APB write data hold                            fast    -0.033 / -0.033       -0.034 / -0.034
APB address hold                               fast    -0.036 / -0.036       -0.037 / -0.037
Sample output, earliest clock to output        fast    1.172 / 1.172         1.220 / 1.220
APB read data, earliest clock to output        fast    0.386 / 0.386         0.392 / 0.392
Scan input setup (shift)                       slow    0.695 / 0.695         0.754 / 0.754
Scan output, clock to output (shift)           slow    4.188 / 4.188         4.365 / 4.365
Scan input hold (shift)                        fast    0.718 / 0.718         0.752 / 0.752
Scan output, earliest clock to output (shift)  fast    0.546 / 0.546         0.567 / 0.566
=============================================  ======  ====================  ====================

Setup here is the latest data arrival after the clock edge at the port that the
first register still captures (negative where the clock tree delays the
capturing register more than the path from the pin), and hold the earliest
data change after that edge that the register still holds against (negative
where the data may change before the edge), with the SDC's output load of
0.020 pF and no clock uncertainty. At every corner of both databases and both
modes the model is within 2 ps of the routed database for every bit compared,
and within 3 ps again with 0.2 ns input transitions and 0.1 pF output loads
(120 rows). The largest differences are on the clock-to-output arcs at the slow
corner. The comparison reports the differences without a limit on them. The
full table is ``build/views/compare.txt``.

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
``clk_dsp``,      slow_1p08V_125C  2.238 (2.108 to 2.356)   2.329 (2.185 to 2.457)
9,414 registers   typ_1p20V_25C    1.412 (1.332 to 1.491)   1.468 (1.387 to 1.550)
                  fast_1p32V_m40C  0.937 (0.875 to 0.999)   0.968 (0.908 to 1.030)
``clk_dsp``,      slow_1p08V_125C  1.152 (0.711 to 1.561)   1.202 (0.741 to 1.634)
6 SRAMs           typ_1p20V_25C    0.728 (0.448 to 0.980)   0.759 (0.467 to 1.025)
                  fast_1p32V_m40C  0.491 (0.300 to 0.652)   0.508 (0.311 to 0.677)
``pclk``,         slow_1p08V_125C  0.523 (0.517 to 0.530)   0.539 (0.533 to 0.546)
95 registers      typ_1p20V_25C    0.330 (0.326 to 0.335)   0.340 (0.336 to 0.345)
                  fast_1p32V_m40C  0.222 (0.219 to 0.227)   0.228 (0.224 to 0.232)
================  ===============  =======================  =======================

The register counts include the spare flops. These are late arrivals with each
corner's plain functional SDC (its ``sg13g2_buf_4`` port driver and its 5%
late derate) and the Liberty that the sign-off reads. The mean early arrivals
are in ``build/views/clock_insertion.txt``.

The SRAM clock pins of ``clk_dsp`` are clocked 0.7 to 1.6 ns ahead of the
registers' mean at the slow corner, on purpose (specification, Memories), and
hold repair covers their inputs where the lead is short. The port budgets of
the plain SDCs count from one reference register per clock, the one nearest
the mean arrival, whose early and late arrivals each file names in its head.

The worst clock-path transition is 0.205 ns on the base and 0.225 ns on the
eco database, both at the slow corner at the input of a leaf buffer of the
``clk_dsp`` tree (``clkbuf_leaf_9_clk_dsp``), against the 0.30 ns limit
(clock-slew check over 13,623 clock-network pins a corner and mode, with the
kit's cell Liberty of revision 0.1.4). The sign-off's ``clocks`` check passed
on both Liberty revisions.

Power
-----

The block's power at the workload (sign-off's power check, the ``workload``
bench of 149.9 us in function mode, typical corner, activity from a simulation
without cell delays, so glitch power is left out):

=====================  ==============  ==============  ==============  ==============
Component              ``base``,       ``base``,       ``eco``,        ``eco``,
                       0.1.3           0.1.4           0.1.3           0.1.4
=====================  ==============  ==============  ==============  ==============
Total                  57.66 mW        58.79 mW        58.69 mW        59.82 mW
Internal               39.12 mW        39.12 mW        39.11 mW        39.11 mW
Switching              18.53 mW        19.65 mW        19.56 mW        20.69 mW
Leakage                0.016 mW        0.016 mW        0.016 mW        0.016 mW
Clock network          8.72 mW         8.88 mW         9.03 mW         9.19 mW
SRAMs                  8.25 mW         8.25 mW         8.25 mW         8.25 mW
=====================  ==============  ==============  ==============  ==============

The static drop with ideal supplies at the TopMetal2 pins is 0.082% (0.99 mV)
on the base and 0.086% (1.03 mV) on the eco database, both on ``VSS``, against
the 3% limit. On ``VDD`` it is 0.077% and 0.081%.

Supply pins and routing over the block
--------------------------------------

The outline is 2464.80 by 1232.28 um. ``VDD`` and ``VSS`` are the block's
TopMetal2 straps, 8 um wide at a 100 um pitch, running west to east, 12 shapes
each, and the LEF abstract carries every one of them as a pin shape. The block
was sized for 0.5 W, and the worst grid segment carries under 25% of the
technology's DC current limit, on Metal1 of ``VDD`` (current-density check from
each database's own drop analysis: 22.8% on the base, 24.1% on the eco).

Signals route on Metal1 to TopMetal1 inside the block, and nothing but the
supply straps is drawn on TopMetal2. The abstract obstructs each layer as
follows:

==============  ===================================================================
Layer           Obstruction in the LEF
==============  ===================================================================
Metal1 to       The whole outline. The block routes signals on all five, so no
Metal5          chip wire may pass there.
TopMetal1       Every drawn shape (the block's TopMetal1 grid straps, 4 um wide
                at a 100 um pitch north to south, and its signal wires), merged
                and grown by the layer's 1.64 um spacing: 147 rectangles on the
                base, 161 on the eco, 15.85% and 15.93% of the outline.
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
before the next edge of the shift clock or of ``clk_dsp``: its 9,682 pins
settle within 2.854 ns (base) and 3.089 ns (eco) of the port at the slow
corner, with edges of 1.137 and 1.245 ns at most (``make scan-enable``). There
are 8 chains, none of which mixes clocks:

==========  ============  ==========  ========================================
Chain       Clock         Flops       Ports
==========  ============  ==========  ========================================
0           ``pclk``      95          ``scan_in[0]`` to ``scan_out[0]``
1           ``clk_dsp``   1,344       ``scan_in[1]`` to ``scan_out[1]``
2 to 7      ``clk_dsp``   1,345 each  ``scan_in[n]`` to ``scan_out[n]``
==========  ============  ==========  ========================================

All 9,509 flops are on a chain, the 117 spare flops among them. A full load
takes 1,345 shift cycles, 54 us at 25 MHz.

The scan-shift check traces each chain from the routed netlist of each
database and shifts a pattern through it, and it passed on both. No lockup
latches are needed, since no chain changes clock. Time the scan ports at the
top with the shift models and, for the block's inside, the plain shift SDCs.

Spare cells
-----------

The block holds 93 spare groups, one in each tile of about 175 by 173 um of the
core that holds registers, at the point nearest to the tile's registers, so
that every register has a group within 200 um (169.9 um at most, in
``u_pred``). Each group holds an ``sg13g2_sdfrbpq_1``, an ``sg13g2_mux2_1``, an
``sg13g2_a21o_1``, an ``sg13g2_o21ai_1``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, an ``sg13g2_nand3_1``, two ``sg13g2_inv_1``, an
``sg13g2_buf_2`` and the ``sg13g2_tielo`` that ties all their inputs. The 22
groups in dense tiles hold a second flop and multiplexer, and the 2 groups near
the APB pins a ``pclk`` flop: 1,255 cells and 17,616 um2 in all (the
specification, Spare cells, gives the rules). Every spare output is open, and
every spare input is on its group's tie net. The 117 spare flops (115 on
``clk_dsp``, 2 on ``pclk``) are clocked, reset and scanned with their domain.
A chip-level ECO may use them too: move a spare's inputs off its tie net and
route only the nets touched. The spare check passed on both databases.

The ECO onto the kit update
---------------------------

The ECO took the base's 45 barred delay cells to buffers and repaired setup and
hold on the updated kit. Of the base's 76,673 standard cells it kept 76,589
(99.89%, the limit is 90%): 84 have another master, none was removed, and no
barred cell is left (ECO check). Pins, pin order, outline and logic are
unchanged (the sign-off's ``frozen`` check).

Metal fill and density
----------------------

The block holds the kit's filler cells (``sg13g2_fill_1`` to ``_8``) in every
free site, and no metal, Activ or GatPoly fill shapes. The sign-off does not
check density on a block ("density was not checked"), since the kit's density
rules are chip rules, global or over 800 um windows that cross the block's
edge.

To show what the chip must bring, the kit's density rules were run on release
2.0's eco GDS (run dn2, ``signoff run signoff/pauridia_spc.toml -D variant=eco
-D decks=density --only drc``). They were not run again on release 3.1's
layouts, which hold no fill either. As expected of a block without fill,
release 2.0's eco failed the minimum-density rules of Activ and of every metal
(12 rules, 80 markers), and no maximum-density rule; the GatPoly rule passed:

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
two-lane database (runs d3 and d3-eco, ``make drc-extra VARIANT=base`` and
``VARIANT=eco``) and on release 3.0's ``pauridia_spc3`` (run dx3): 862 rules,
main and extra, and no marker on any of them. On release 3.1's layouts they
were run on the eco database, the one that the next mask set takes (run d4-eco,
``make drc-extra VARIANT=eco``), and passed. They were not run on release 3.1's
base or ``pauridia_spc3``. The SRAMs are black boxes there, and density was not
part of it (see above).

Known weaknesses of the hand-off
--------------------------------

Note these limits of the hand-off when you integrate either database:

- The block is signed off and modelled on the layout platform's cell Liberty
  (revision 0.1.3). With the kit's own (revision 0.1.4) its setup slack at
  the slow corner is smaller, because revision 0.1.4 gives every input pin a
  larger capacitance range, not slower tables (Timing and power). There the
  eco keeps +0.097 ns, under the specification's 0.10 ns margin for a later
  metal-only change, and no check holds that margin on revision 0.1.4.
- The two-lane block is not signed off: both databases end SIGNOFF OPEN on the
  goals of release 1.1 alone. The area goal is missed by 1.8% on both
  (1,244,457 and 1,244,577 um2 against 1,222,000 um2) and the power goal by
  1.5% on the eco (58.69 against 57.8 mW). With revision 0.1.4 the power goal
  is missed on both. The derivative has no such goal and is signed off.
- The fast model joins the cells' -40 C view with the SRAMs' -55 C view, the
  only fast one the kit has.
- The shift models were compared with the routed databases on the scan ports
  only, and the model comparison holds no limit on its differences.
- The project's own constraints need the sign-off command's port-budget
  procedures. The plain SDCs of the views do not, so time the block with those.
- The benches of the three mended faults read internal names (the APB
  machine's flops and the SRAM model's array), so they run on the RTL only, and
  the one of the APB request covers one clock phase and ``rst_dsp_n`` without
  ``presetn`` (Pauridia-SPC testbench, Other benches).
- The reset tree's deepest pin was 14 buffers down on the base and 15 on the
  eco in release 2.0's layouts (``make measure-m2`` on run r9's databases,
  release 2.0 record), because the repair's cures of nets that neighbours
  could disturb add buffers on it. It was not measured on release 3.1's
  layouts. No check analyses crosstalk glitches.
- Power is estimated without cell delays, so glitch power is left out.
- The SRAMs are black boxes inside DRC and LVS. The density rules were not run
  on release 3.1's layouts, and the kit's extra DRC rules only on the eco
  (Metal fill and density, The kit's extra DRC rules).

The three-lane derivative ``pauridia_spc3``
-------------------------------------------

``pauridia_spc3`` is the same design at three lanes, for receivers that must
cancel six spurs in each band. It is a cell of its own, so both products can
stand in one library, and it is handed over as one database, built and signed
off on the kit update from synthesis on. The figures below come from run r14
as well: the sign-off of the derivative's database (SIGNOFF PASS, 29 checks),
the same database on the kit's own cell Liberty, its own checks, its views and
their reports.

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
later kit update is planned, and it holds on both revisions.

=================================  ==================  ==================
Figure                             0.1.3               0.1.4
=================================  ==================  ==================
Setup, slow corner                 +0.436 ns           +0.190 ns
Setup, typical corner              +2.598 ns           +2.595 ns
Setup, fast corner                 +2.910 ns           +2.867 ns
Setup, shift mode, slow corner     +27.136 ns          +27.026 ns
Hold, slow corner                  +0.227 ns           +0.196 ns
Hold, typical corner               +0.130 ns           +0.108 ns
Hold, fast corner                  +0.064 ns           +0.030 ns
Port budgets, slew, capacitance    met                 met
Clock skew at the registers        0.211 ns            0.211 ns
Power at the workload              84.33 mW            85.99 mW
Internal, switching, leakage       55.89, 28.42,       55.89, 30.07,
                                   0.023 mW            0.023 mW
Clock network                      13.26 mW            13.48 mW
SRAMs                              11.89 mW            11.89 mW
=================================  ==================  ==================

The workload is the three-lane ``workload`` bench (12 spurs, 151.4 us, typical
corner, activity without cell delays). The worst setup path at the slow corner
runs from the frame counter's alignment flag into the RLS engine
(``u_rls.k_q``, 29 cells deep) on both revisions. The worst hold ends are the
write data pins of lane 1's sine and cosine SRAM and of the L1 look-ahead SRAM
on revision 0.1.3, and the sample, retune and scan inputs on revision 0.1.4.
The static drop with ideal supplies at the TopMetal2 pins is 0.081% (0.98 mV)
on ``VDD`` and 0.058% on ``VSS``, against the 3% limit, and the worst grid
segment carries 17.1% of the DC current limit (Metal1 of ``VSS``).

Clock insertion of the derivative, rising edge, late arrivals with each
corner's plain functional SDC (``make PRODUCT=pauridia_spc3 clock-insertion``):

================  ===============  =======================
Clock, sinks      Corner           Mean (min to max), ns
================  ===============  =======================
``clk_dsp``,      slow_1p08V_125C  2.496 (2.359 to 2.580)
12,696 registers  typ_1p20V_25C    1.613 (1.514 to 1.669)
                  fast_1p32V_m40C  1.092 (1.021 to 1.138)
``clk_dsp``,      slow_1p08V_125C  1.538 (1.323 to 1.742)
7 SRAMs           typ_1p20V_25C    1.001 (0.861 to 1.137)
                  fast_1p32V_m40C  0.688 (0.600 to 0.787)
``pclk``,         slow_1p08V_125C  0.604 (0.601 to 0.610)
96 registers      typ_1p20V_25C    0.382 (0.379 to 0.386)
                  fast_1p32V_m40C  0.255 (0.251 to 0.260)
================  ===============  =======================

The worst clock-path transition is 0.255 ns at the slow corner, against the
0.30 ns limit (clock-slew check over 18,107 clock-network pins at every corner
and mode).

Supply pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the two-lane block's at the same pitches over the larger outline.
``VDD`` and ``VSS`` are TopMetal2 straps, 8 um wide at a 100 um pitch, running
west to east and ending 10.08 um inside the west and east edges: 13 ``VDD``
straps at y = 82.34 + 100k um (k = 0 to 12) and 14 ``VSS`` straps at
y = 32.34 + 100k um (k = 0 to 13), lower edges. Join them as for the two-lane
block (Supply pins and routing over the block). The abstract obstructs
Metal1 to Metal5 whole and TopMetal1 where the layout draws, grown by its
spacing (250 rectangles, 16.98% of the outline), and nothing on TopMetal2
beyond the supply pins.

What differs from the two-lane block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The cell name, the outline, the third lane with its SRAM in the north row,
  ``ID`` and the width of the lane enable field, as above.
- The derivative is built on the kit update from synthesis on, with one
  database and no ECO, so there is no ``base`` on the kit as shipped.
- Power at the workload is about 46% higher (84.33 against 57.66 mW on the
  two-lane base), from the third lane and twelve RLS updates a block.
- The scan chains are the same eight, chain 0 on ``pclk``, and hold 12,792
  flops (96 on ``pclk``, 158 spare flops among them). Chains 1 and 4 hold
  1,813 flops and chains 2, 3, 5, 6 and 7 hold 1,814, so a full load takes
  1,814 shift cycles. ``scan_en`` reaches its 13,020 pins within 3.477 ns of
  the port at the slow corner, so the 10 ns rule of the two-lane block (Scan)
  holds.
- The 124 spare groups (1,677 cells, 155 spare flops on ``clk_dsp`` and 3 on
  ``pclk``) are built as for the two-lane block, and every register has one
  within 167.9 um.

The view set lies under ``build/spc3/views/spc3`` with the file names of the
two-lane set, ``pauridia_spc3`` in place of ``pauridia_spc``, and loads back
as the two-lane sets do (18 of 18 checks). Its models lie within 2 ps of the
routed database in the 60 rows of the model comparison.
