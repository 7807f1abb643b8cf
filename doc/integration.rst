Pauridia-SPC integration notes
==============================

These notes are for the chip team that places ``pauridia_spc`` in the receiver.
The ports, registers and their timing are in the interface document
(Pauridia-SPC interface), and the arithmetic, floorplan and budgets in the
specification (Pauridia-SPC specification). Every figure below names the run
that gave it; the runs are listed in the runs table (``runs/README.rst``).

Which database to integrate
---------------------------

Two routed databases of the same netlist function are handed over:

``base``
    Built on the kit as shipped, and signed off there (run r4, SIGNOFF PASS).
``eco``
    The base carried onto the kit update by an ECO on the routed database,
    and signed off with the update's technology LEF, extraction rules and
    layer RC (run r4, SIGNOFF PASS).

Integrate the **eco** database in a chip built on the kit update; the base is
valid only on the kit as shipped. Both have the same outline, pins and pin order, so a floorplan made
with one takes the other.

The ECO changed the base as follows (run r4: the ECO stage's log, the ECO
check, and sign-off's ``frozen`` check against the base DEF):

=====================================  ===========================================
Change                                 Count
=====================================  ===========================================
Barred delay cells swapped in place    379 (``sg13g2_dlygate4sd1_1``, ``sd2_1`` and
for ``sg13g2_buf_1``                   ``sd3_1``: 200, 141 and 38)
Cells resized in all (sign-off)        394: the 379 swaps, and 15 resized by setup
                                       and hold repair (8, 3 and 4)
Hold buffers added by repair           3,115
Cells removed or moved (sign-off)      0 removed, 1 moved
Base standard cells kept (same name,   81,297 of 81,691 (99.52%); the limit is 90%
master and location)
Barred instances left                  0
Nets rerouted (sign-off)               6,572; the ECO dropped the wires of 391
                                       changed nets, and the router moved
                                       neighbours
Pins, pin order, outline, logic        unchanged (sign-off)
=====================================  ===========================================

On the updated kit the unchanged base missed setup by 0.020 ns in the ECO
stage's own timing, from the 12% higher wire capacitance; the ECO's repair
closed it. Timing of each database at sign-off (slow corner for setup, fast for
hold, 5% OCV, 0.2 ns setup and 0.05 ns hold uncertainty):

=================  ==============  ==============  ================================
Database           Setup           Hold            Power at the workload
=================  ==============  ==============  ================================
``base`` (r4)      +0.530 ns       +0.119 ns       68.0 mW (typical corner)
``eco`` (r4)       +0.393 ns       +0.123 ns       69.3 mW (typical corner)
=================  ==============  ==============  ================================

The eco database keeps 5.5% of the 7.142 ns period as setup margin on the
updated kit.

Hand-off views
--------------

``make views`` (also run by ``make signoff``) writes one set for each database,
under ``build/views/base`` and ``build/views/eco``, with a ``manifest.txt`` of
SHA-256 sums that also names the extraction rules. Each timing model and SPEF is
written in a session that loads only its own corner, so that the fast model
never carries slow delays, and the models are written from the functional SDC
without its port drivers, so that no arc counts a driving cell.

===============================================  ===========================================================
File                                             Contents
===============================================  ===========================================================
``pauridia_spc.gds``                             Layout, the kit's cells and SRAMs merged in
``pauridia_spc.lef``                             Abstract: outline, pins, obstructions, the ``VDD`` and
                                                 ``VSS`` supply pins on TopMetal2
``pauridia_spc_slow_1p08V_125C.lib``             Timing model at 1.08 V, 125 C
``pauridia_spc_typ_1p20V_25C.lib``               Timing model at 1.20 V, 25 C
``pauridia_spc_fast_1p32V_m40C.lib``             Timing model at 1.32 V, -40 C (SRAMs at their -55 C view,
                                                 the only fast view the kit has)
``pauridia_spc.v``                               Routed netlist without supply pins, fill cells left out
``pauridia_spc.pg.v``                            Routed netlist with supply pins
``pauridia_spc_<corner>.spef``                   Parasitics at each corner: capacitance 1.12 times nominal
                                                 at slow, nominal at typical, 0.88 times at fast, the
                                                 corner and rules named in the head
``pauridia_spc.func.sdc``                        Functional constraints
``pauridia_spc.shift.sdc``                       Scan-shift constraints
``pauridia_spc.pins.txt``                        Pin order: edge, layer and position of every pin
===============================================  ===========================================================

The eco set is extracted with the kit update's rules (12% more wire
capacitance on Metal1 to TopMetal1), and its GDS and LEF come from the eco
database. ``make views-check`` loads each view back in a fresh session of the
tool that reads it (run r4, both databases, 12 of 12 checks passed on each):

- LEF and each corner's Liberty model in the layout tool: a ``BLOCK`` of
  2464.800 by 1232.280 um, the ``VDD`` and ``VSS`` pins with 12 TopMetal2 shapes
  each, 244 signal pins in both the LEF and the model, clock pins ``clk_dsp``
  and ``pclk``.
- The routed netlist with each corner's SPEF and the functional SDC in a timing
  session, and with the slow SPEF and the shift SDC: every loaded net is
  annotated (the 9,392 drivers without parasitics are 9,380 unused flop
  outputs and 12 drivers of nets without loads), and the design is timed.
- The netlist with supply pins in the layout tool: no supply pin open.
- The GDS in KLayout: the one top cell ``pauridia_spc``, with the LEF's size;
  the 8 empty cells in it are the SRAM layout's own.
- The pin order against the LEF's signal pins, and each SPEF's head (rules
  and capacitance factor). The eco SPEFs carry 1.13 times the base's total
  capacitance.

The shift SDC was loaded at the slow corner only.

The SDCs source the sign-off command's port-budget procedures (``sdc.tcl``, beside
the ``signoff`` command, or under ``SIGNOFF_HOME``), which places each port
budget against the mean clock arrival at the registers. A timing session
without those procedures cannot read them. At the top level the Liberty models are
used instead, and they need no SDC of the block.

Liberty of the models
---------------------

The views are timed with the kit's own cell Liberty (revision 0.1.4), while the
sign-off reads the layout platform's copy (revision 0.1.3), which is faster at
the slow corner. With the kit's Liberty the routed databases have less setup
slack than sign-off reports: +0.161 ns on the base and +0.065 ns on the eco at
the slow corner (load-back timing sessions, run r4), against +0.530 and +0.393
ns at sign-off. Hold is +0.103 and +0.119 ns at the fast corner. Both are met;
a chip team that times with the kit's Liberty should expect these figures.

Timing model against the routed database
----------------------------------------

``make views-compare`` times each model in a session that holds only the model,
and the routed netlist with its SPEF in another, at the same corner and with the
same port constraints, for a sample input, a retune input and an APB input
(setup) and for a sample output and an APB output (clock to output).

=================================  ===============================  ===============================
Arc (worst bit), slow corner       ``base`` model / routed (ns)     ``eco`` model / routed (ns)
=================================  ===============================  ===============================
Sample input setup                 -0.371 / -0.371                  -0.590 / -0.590
Retune input setup                 -0.393 / -0.393                  -0.367 / -0.367
APB write data setup               1.092 / 1.092                    1.180 / 1.180
APB address setup                  0.554 / 0.554                    0.580 / 0.580
Sample output, clock to output     3.176 / 3.173                    3.521 / 3.517
APB read data, clock to output     2.044 / 2.043                    2.160 / 2.159
=================================  ===============================  ===============================

Setup here is the latest data arrival after the clock edge at the port that the
first register still captures (negative where the clock tree delays the
capturing register more than the path from the pin), with the SDC's output load
of 0.020 pF and no clock uncertainty. At every corner of both databases, and
again with 0.2 ns input transitions and 0.1 pF output loads, the model is
within 4 ps of the routed database; the full table is
``build/views/compare.txt``.

The model holds setup, hold and clock-to-output arcs of every port, with the
clock insertion in them. What it leaves out, or what was not compared:

- the ports ``apb_paddr[0]`` and ``apb_paddr[1]`` (unused), ``scan_en`` and
  ``test_mode`` (held at 0 by the functional SDC) have no arc;
- hold arcs and the early clock-to-output arcs are in the model, but
  ``views-compare`` does not compare them;
- no clock uncertainty is in the model: the top's SDC must add it. Setup and
  hold arcs carry the block SDC's derates, clock-to-output arcs none;
- the model writer leaves out path exceptions with ``-through`` or ``-to``
  (its warning), so the model may be tighter than the block;
- the scan-shift mode: the models are written from the functional SDC, so
  ``scan_en`` and ``test_mode`` are held at 0 and the scan ports' arcs are
  those of function (chains on ``pclk`` and ``clk_dsp``); close shift timing
  at the top with the netlist, the SPEF and ``pauridia_spc.shift.sdc``;
- the reset inputs become setup arcs against the clocks of their synchronizers,
  with no hold arc; their ``set_max_delay`` bound of one ``clk_dsp`` period is
  not carried as such;
- the internal register-to-register paths, which the block closes itself.

Clocks
------

``clk_dsp`` (140 MHz) and ``pclk`` (50 MHz) are asynchronous. Each has one tree
inside the block, built to a clock-path transition of 0.30 ns (specification,
Clock structure). The port budgets count from the mean clock arrival at the
registers, so balance the top's clock to the block's registers, not to its
clock port. Insertion delay from the clock port, rising edge, with the SPEF of
the corner (``make clock-insertion``, run r4):

================  ===============  =======================  =======================
Clock, sinks      Corner           ``base`` mean (min to    ``eco`` mean (min to
                                   max), ns                 max), ns
================  ===============  =======================  =======================
``clk_dsp``,      slow_1p08V_125C  2.211 (1.992 to 2.300)   2.315 (2.101 to 2.406)
9,288 registers   typ_1p20V_25C    1.417 (1.277 to 1.476)   1.481 (1.346 to 1.542)
                  fast_1p32V_m40C  0.961 (0.869 to 1.004)   1.001 (0.912 to 1.045)
``clk_dsp``,      slow_1p08V_125C  1.057 (0.870 to 1.223)   1.121 (0.923 to 1.299)
6 SRAMs           typ_1p20V_25C    0.687 (0.577 to 0.793)   0.729 (0.613 to 0.841)
                  fast_1p32V_m40C  0.477 (0.408 to 0.549)   0.504 (0.431 to 0.580)
``pclk``,         slow_1p08V_125C  0.495 (0.486 to 0.504)   0.508 (0.499 to 0.516)
92 registers      typ_1p20V_25C    0.312 (0.309 to 0.316)   0.319 (0.316 to 0.323)
                  fast_1p32V_m40C  0.212 (0.208 to 0.217)   0.216 (0.212 to 0.222)
================  ===============  =======================  =======================

These are late arrivals with the functional SDC (its ``sg13g2_buf_4`` port
driver and its 5% late derate) and the kit's Liberty; the mean early arrivals
are in ``build/views/clock_insertion.txt``.

The SRAM clock pins of ``clk_dsp`` are clocked about 1 ns ahead of the
registers, on purpose (specification, Memories). Sign-off's own mean register
arrival, midway between early and late, with no port driver and the platform's
Liberty, is lower (``clk_dsp`` 2.033, 1.300 and 0.879 ns at slow, typical and
fast on the base, 2.125, 1.358 and 0.916 ns on the eco; ``pclk`` 0.457, 0.288
and 0.195 ns on the base).

The worst clock-path transition is 0.264 ns on the base and 0.288 ns on the eco database,
both at the slow corner at the input of the first leaf buffer of ``clk_dsp``
(clock-slew check over 16,640 clock-network pins a corner and mode, run r4),
against the 0.30 ns limit.

Power
-----

The block's power at the workload (sign-off's power check, the ``workload``
bench of 149.9 us in function mode, typical corner, activity from a simulation
without cell delays so that glitch power is left out):

=====================  ==============  ==============
Component              ``base`` (r4)   ``eco`` (r4)
=====================  ==============  ==============
Total                  68.0 mW         69.3 mW
Internal               49.2 mW         49.4 mW
Switching              18.8 mW         19.9 mW
Leakage                0.019 mW        0.019 mW
Clock network          11.2 mW         11.5 mW
SRAMs                  8.2 mW          8.3 mW
=====================  ==============  ==============

The static drop with ideal supplies at the TopMetal2 pins is 0.080% (VSS,
0.96 mV) on the base and 0.081% on the eco database, against the 3% limit.

Supply pins and routing over the block
--------------------------------------

The outline is 2464.80 by 1232.28 um. ``VDD`` and ``VSS`` are the block's
TopMetal2 straps, 8 um wide at a 100 um pitch, running west to east, 12 shapes
each, and the LEF abstract carries every one of them as a pin shape. Connect
them from the chip grid with TopMetal2 straps or vias from above; the block was
sized for 0.5 W, and the worst grid segment carries under 20% of the
technology's DC
current limit, Metal1 (current-density check from each database's own drop
analysis: 18.5% on the base, 19.7% on the eco, run r4).

Signals route on Metal1 to TopMetal1 inside the block. The abstract
(``write_abstract_lef -bloat_occupied_layers``) obstructs every layer up to
TopMetal2 over the whole outline, so a chip router will not route over the
block at all. The layout leaves TopMetal2 free between the supply straps (no
signal wire above TopMetal1, sign-off's routing check); to route chip signals
there, the obstruction on TopMetal2 must be cut to the straps, which this
abstract does not do.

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
MHz; in function tie both to 0. There are 8 chains, none of which mixes clocks:

=========  ============  ==========  ========================================
Chain      Clock         Flops       Ports
=========  ============  ==========  ========================================
0          ``pclk``      92          ``scan_in[0]`` to ``scan_out[0]``
1          ``clk_dsp``   1,326       ``scan_in[1]`` to ``scan_out[1]``
2 to 7     ``clk_dsp``   1,327 each  ``scan_in[n]`` to ``scan_out[n]``
=========  ============  ==========  ========================================

All 9,380 flops are on a chain. A full load takes 1,327 shift cycles, 53 us at
25 MHz.

The scan-shift check traces each chain from the routed netlist of each
database and shifts a pattern through it (run r4). No lockup latches are
needed, since no chain changes clock.

Metal fill and density
----------------------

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
-------------------------

The sign-off leaves the kit's extra DRC rules out of a design of over 10,000
cells, also under the release bars. They were run once on the final GDS of each
database (run d1, ``make drc-extra VARIANT=base`` and ``VARIANT=eco`` with six
jobs each, the drc check alone with the extra rules on): 862 rules each, main
and extra, and **no marker** on either database, in 42 and 43 minutes. The
SRAMs were black boxes there too, and density was not part of it (see above).
``signoff/pending`` therefore lists nothing.
