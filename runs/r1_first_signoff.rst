Run r1: first full pass and sign-off
====================================

The first complete RTL (commit 08b6d9a) was taken by ``make gds`` from
synthesis to GDS in 3 minutes on 8 threads, and the whole sign-off of the base
variant was run on it. The run was stopped in the DRC check after 60 minutes,
because the kit's extra rules run on one core and the layout had already been
replaced by run r2. Every other check finished.

What failed, by class
---------------------

=============  ====================================================================
Check          Finding
=============  ====================================================================
mutants        Error: with no mutant on, the workload failed on the RTL as the
               mutant check reads it (first mismatch at output frame 48, the
               first frame with a loaded RLS weight). ``regs`` and ``reset_apb``
               read 0 from ``SRC3_FREQ``, ``SRC1_FREQ_LO`` and ``SRC2_ORDER``.
structure      ``apb_paddr[0]`` and ``apb_paddr[1]`` unread and not listed
crossings      Nine crossings with no scheme listed (APB handshake, held data,
               resets)
routing        One Metal1 spacing marker at (1170.46, 535.84) um
drc            Not finished
=============  ====================================================================

Everything else passed: lock, design, size, bench, coverage, placement, grid,
antenna, macros, equiv, rtl, parasitics, electrical, slack (every mode and
corner), corners, exceptions, gatesim, constrained, clocks, sdc, power, ir and
lvs.

Diagnosis and fixes
-------------------

The mutant check's netlist of the RTL lost the writes of variable-stride
part-selects (``src_freq[40*src_index +: 32]`` in the register file and
``hand_gen[3*slot +: 3]`` in the lanes), while Verilator and synthesis kept
them. A bisection with ``[[mutants.keep]]`` on every datapath module left the
failure in place, and the register read-backs pointed at the register file.
Both writes were rewritten as loops over constant indices, which is the same
logic. The bench then passed with no mutant on, and the draw caught 22 of 30
mutants in all logic, so the testbench was extended for the survivors.

The unread address bits are the byte offset of whole-word APB transfers and
were listed under ``[[allow]]``. The crossings were listed with their schemes:
synchronizers for the request and acknowledge, reset schemes for both resets,
and qualified data for the held address, write data, read data and error.

The routing marker was not reproduced: the rebuilt layout of run r2 routed with
no marker in the sign-off's routing check.

================  ===================  ===================
Figure            r1                   r2
================  ===================  ===================
mutants           error                22 of 30 caught
structure         2 unread inputs      pass
crossings         9 unlisted           pass
routing markers   1                    0
================  ===================  ===================
