Pauridia-SPC integration notes
==============================

These notes are for the chip team that places ``pauridia_spc`` in the receiver.
The ports, registers and their timing are in the interface document
(Pauridia-SPC interface), and the arithmetic in the specification.

Hand-off views
--------------

``make views`` writes, under ``build/views``, the views of the routed base
database. Each timing model is written in a session that loads only its own
corner, from the SDC without its port drivers, so that the fast model never
carries slow delays.

=============================  ===================================================
File                           Contents
=============================  ===================================================
``pauridia_spc.gds``           Layout with the kit's cells and SRAMs merged
``pauridia_spc.lef``           Abstract: outline, pins, obstructions
``pauridia_spc_slow.lib``      Timing model at 1.08 V, 125 C
``pauridia_spc_typ.lib``       Timing model at 1.20 V, 25 C
``pauridia_spc_fast.lib``      Timing model at 1.32 V, -40 C
``pauridia_spc.v``             Routed netlist
``pauridia_spc.spef``          Extracted parasitics of the routed layout
``pauridia_spc.sdc``           Functional constraints
``pauridia_spc.pins.txt``      Pin order: edge, layer and position of every pin
=============================  ===================================================

The outline is 2464.80 by 1232.28 um (run r2). The supply pins are the
TopMetal2 straps (``VDD``, ``VSS``), 8 um wide at a 100 um pitch running west to
east. Signals use Metal1 to TopMetal1, so the top level may route over the
block on TopMetal2 only, between the supply straps.

Clocks and resets
-----------------

``clk_dsp`` (140 MHz) and ``pclk`` (50 MHz) are asynchronous. Each has one tree
inside the block. The port budgets of the specification count from the mean
clock arrival at the registers, so the top level balances its clock to the
block's clock pins. ``rst_dsp_n`` and ``presetn`` are asynchronous, active low,
and synchronized inside. Hold each low for at least four cycles of its own
clock. Either reset may be asserted while the other domain runs.

Samples
-------

Drive ``l1_in_valid`` and ``l5_in_valid`` in the same cycle, one cycle in four,
from registers next to the west edge (2.9 ns of the cycle is used outside).
The outputs leave registers at the east edge and may use 3.2 ns outside. The
latency from input to output is 1036 cycles in both bands, and does not change
with reset, retune or configuration.

Test
----

In scan shift, hold ``scan_en`` and ``test_mode`` at 1 and clock both clocks at
25 MHz. Chain 0 is on ``pclk`` and chains 1 to 7 on ``clk_dsp``. In function,
tie ``scan_en`` and ``test_mode`` to 0.
