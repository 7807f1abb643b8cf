Pauridia-SPC specification
==========================

RTL freeze: commit 665b861 for release 1.1, after the area and power changes
(commit f37e6b6 for release 1.0). After it, an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

Pauridia-SPC removes predicted synthesizer and reference-clock spurs from the
two bands of a GNSS receiver, L1 and L5. Each band delivers one complex sample
every four cycles of ``clk_dsp`` (140 MHz, 35 MS/s). A sample enters on the
west edge, waits 256 samples in its band's look-ahead line, has the summed spur
estimate of its band subtracted, and leaves on the east edge. The block is one
flat level, ``pauridia_spc``, on IHP SG13G2. The parameter ``LANES`` sets the
number of reconstruction lanes and is 2 in this design.

This document is the specification that the RTL, the reference model in
``model/`` and the testbench are written from. The ports and registers are
given in the interface document (Pauridia-SPC interface).

Units
-----

==========================  ====================  ==========================================================
Unit                        Module                Contents
==========================  ====================  ==========================================================
Sample input                ``spc_frame``         West port registers, frame counter, sample counter
Look-ahead line (per band)  ``spc_lookahead``     One 256x32 SRAM, one read and one write a frame, fill flag
Harmonic predictor          ``spc_predictor``     Candidate table (256x64 SRAM), set queue, selection, slots
Reconstruction lane         ``spc_lane``          Four NCOs, sine/cosine table (256x32 SRAM), correction,
                                                  rotation, correlators, staged weights
RLS engine                  ``spc_rls``           Three two-stage 18x18 multipliers, two reciprocal units,
                                                  spur state, issue schedule
Cancellation                ``spc_cancel``        Spur sum per band, subtractors, saturation, east registers
Capture buffer              ``spc_capture``       256x32 SRAM of residual samples, trigger
APB interface               ``spc_apb``           APB3 slave on ``pclk``, handshake into ``clk_dsp``,
                                                  register file
Wrappers                    ``spc_sram_256x32``,  Kit SRAMs, ``sg13g2_slgcp_1``, two-flop synchronizers
                            ``spc_sram_256x64``,
                            ``spc_clock_gate``,
                            ``spc_sync``,
                            ``spc_reset_sync``
==========================  ====================  ==========================================================

Spur slots
----------

Every spur slot belongs to one lane and one band. Lane ``k`` serves L1 slots
``2k`` and ``2k+1`` and L5 slots ``2k`` and ``2k+1``. A band has ``2*LANES``
slots (4) and the block has ``4*LANES`` (8). The global spur number used by the
RLS engine and the registers is ``id = 4k + j``, with ``j`` = 0 for L1 ``2k``,
1 for L1 ``2k+1``, 2 for L5 ``2k`` and 3 for L5 ``2k+1``. A lane evaluates one
spur a cycle in the order of ``j``.

Frames and blocks
-----------------

The frame counter counts ``clk_dsp`` cycles modulo 4. It is aligned by the first
``l1_in_valid`` after reset: that cycle starts frame 0. The frame index ``m``
then increments every four cycles until the next reset, whether or not samples
arrive. ``l5_in_valid`` must be asserted in the same cycle as ``l1_in_valid``.
A valid of either band in any other cycle of the frame sets
``STATUS.slot_error`` and the sample is dropped. Before alignment the block
accepts no sample, its NCOs do not advance, the ring is not written and a valid
of either band sets no flag.

A block is 16 frames (64 cycles). Block ``b`` holds frames ``16b`` to
``16b+15``. The block boundary ``B(b)`` is the start of frame ``16b``.

Sample path and latency
-----------------------

Each look-ahead line is a ring of 256 entries. In each frame the entry at the
current address is read (it was written 256 frames earlier) and then rewritten
with the frame's new sample. An entry holds:

=========  ======  ====================================================
Bits       Field   Meaning
=========  ======  ====================================================
[11:0]     i       Input I, two's complement
[23:12]    q       Input Q, two's complement
[24]       valid   A sample was received in this frame
[25]       mark    A set is applied at this sample
[26]       set     Index (0 or 1) of the pending set that is applied
[31:27]    --      Written 0
=========  ======  ====================================================

The mark and set fields are written in both rings and read from the L1 ring.
A mark is written into its frame's entry whether or not the frame has a
sample.
A fill flag for each band is cleared by reset and set when the write address
first wraps after alignment. Until it is set, the read ``valid`` and ``mark``
are forced to 0, because the ring still holds entries from before the reset
(or random words after power-up).

The sample of frame ``m`` at the subtractor is ``x[m]``, the ring entry written
in frame ``m-256`` (zero and invalid for ``m < 256`` and for an invalid entry).
The output of frame ``m`` is

``y[m] = sat16((x[m] << 4) - S[m])``

for I and Q separately, where ``S[m]`` is the band's spur sum for frame ``m``.
The east valid follows the entry's valid. While the east valid is low the east
data ports are 0. With every lane disabled ``S[m]`` is 0, and the output is the
input shifted left by 4, bit for bit.

The latency from a west valid (the cycle in which ``l1_in_valid`` is high at the
port) to its east valid is

``L = 1024 + P = 1036`` cycles, with ``P = 12``.

``P`` is the pipeline outside a whole ring of 256 frames: the west port
register, the staging of the write (the entry waits one frame for its mark),
the read two frames ahead of the estimate (so that a set is known before the
estimate of its sample starts) with the entry carried in frame-rate stages, the
spur sum, the subtractor and saturation, and the east port register. ``L`` depends
only on the pipeline. It is the same after any reset, retune or
reconfiguration, and it is the same in both bands. The first east valid after a
reset comes exactly ``L`` cycles after the first west valid.

Reference generation
--------------------

Each slot has a 32-bit phase accumulator ``phi``, a 32-bit frequency word
``f`` (set by the predictor) and a signed 16-bit frequency correction ``c``
(set by the RLS engine). The estimate of frame ``m`` uses ``phi[m]``. After that
frame the accumulator advances:

``phi[m+1] = (phi[m] + f + sext(c)) mod 2^32``

A restarted slot has ``phi = 0`` in the frame at which the restart applies.

The sine/cosine table holds 256 words ``{sin[15:0], cos[15:0]}`` of
``A*exp(j*2*pi*n/256)``. Firmware loads it after reset. The specified
amplitude is ``A = 30000``, so that the correction below cannot overflow. With
``n = phi[31:24]`` and ``u = phi[23:14]`` (unsigned, 10 bits), the reference is

``ref_c = sat16(cos[n] - ((sin[n] * u * 201) >>> 23))``

``ref_s = sat16(sin[n] + ((cos[n] * u * 201) >>> 23))``

where ``>>>`` is an arithmetic shift (rounding toward minus infinity) and 201 is
``2*pi/2^18`` scaled by ``2^23``. The correction adds at most 736 in magnitude,
so a table of amplitude 30000 stays inside 16 bits. Saturation is still applied.

Each slot has an active complex weight ``w = (wi, wq)``, two signed 18-bit
numbers with 16 fraction bits. The spur estimate is

``e_i = (ref_c*wi - ref_s*wq) >>> 16``

``e_q = (ref_c*wq + ref_s*wi) >>> 16``

and ``S[m]`` is the sum of ``e`` over the band's enabled slots. A disabled slot,
and every slot of a disabled lane, contributes 0.

Correlation
-----------

For frame ``m`` with a valid entry, a slot of the band accumulates the product
of the residual ``y[m]`` and the conjugate of the reference it used:

``acc_i += y_i*ref_c + y_q*ref_s``

``acc_q += y_q*ref_c - y_i*ref_s``

At each block boundary the lane hands off ``ci = sat18(acc_i >>> 17)`` and
``cq = sat18(acc_q >>> 17)``, with the active weight ``w_used`` that it used in
the block and the slot's generation, and clears the accumulators. The hand-off
is valid only if the slot was enabled, its lane was enabled and its generation
did not change in the whole block, and every one of the block's 16 entries of
the band was valid.

Reference delay and accumulator storage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane holds each reference until its residual returns, six cycles later, and
keeps the four slots' running sums from one frame to the next. Both are stored
in place and addressed by a pointer. A shift register would clock every entry
in every cycle of the lane's datapath clock, which runs whenever the lane is
enabled. Stored in place, a cycle clocks only the entry that it writes, which
saves power.

=====================  ==============  =========  ====================================================
Storage                Entries         Pointer    At each edge of the lane's gated clock
=====================  ==============  =========  ====================================================
Reference delay        6 of 32 bits    Modulo 6   Reads ``{ref_c, ref_s}`` written six edges earlier
                                                  and writes the new pair into the same entry
Slot accumulators      4 of 2x37 bits  Modulo 4   Reads the current slot's ``acc_i`` and ``acc_q`` and
                                                  writes the new sums back into the same entry
=====================  ==============  =========  ====================================================

You find the entries as ``g_ref[k]`` and ``g_acc[k]`` in each lane. Each entry
has its own clock gate ``u_gate_entry``, clocked by the lane's gated clock,
enabled while the pointer selects the entry, and with its test enable on
``scan_en``. The pointers advance on every edge of the gated clock, exactly when
a shift register would shift, so the values read are those a shift register
would deliver.

Nothing uses the pointers' absolute values. The slot whose sum a cycle
updates is the one at the pointer, and the next edge moves on to the next
slot's sum, so the sum read four edges later is the one written four edges
earlier. In the first frame of a block (``corr_first``) every slot's write is
its product alone, which clears the sums one slot a cycle. In the block's last
frame (``corr_last``) the hand-off registers ``ci`` and ``cq`` of the slot take
the sum that is being written, so the hand-off never reads an entry later.

When the lane's clock pauses, the pointers stop with it and the sums move to
other entries. That block's hand-offs are already invalid, since its lane was
off, and from the next block on each slot's sum again starts from its product
and is read back four edges later, whatever entry holds it. The pointers are
reset to 0, so that a four-state simulation knows which entry is read. The
entries have no reset, as the shift registers they replace had none. In the
first edges after a reset of ``clk_dsp`` the reads return words written before
the reset ended, and these reach only hand-offs that are invalid.

RLS update
----------

The engine keeps for every slot the weight ``w_e`` (18-bit complex), the
covariance ``p`` (unsigned 17 bits, 14 fraction bits), the frequency correction
``c_e`` and the generation. The registers ``RLS_ENERGY`` (``E``, unsigned 17
bits, 16 fraction bits; reset value 109863, which is
``16 * 30000^2 / 2^33``), ``RLS_P0`` (reset value 65536, 4.0),
``RLS_CFG.lambda_shift`` (reset 5) and ``RLS_CFG.pll_shift`` (reset 20) set its
arithmetic. For a valid hand-off ``(c, w_used)`` of block ``b`` the engine
computes, in this order and bit for bit:

======  ==================================================================  =============================
Step    Operation                                                           Note
======  ==================================================================  =============================
1       ``t = p * E``                                                       36 bits, 30 fraction bits
2       ``d = (2^30 + t) >> 12``                                            18 fraction bits
3       ``r = min(floor(2^35 / d), 131071)``                                reciprocal, 17 fraction bits
4       ``g = (p * r) >> 17``                                               gain, 14 fraction bits
5       ``p' = min(g + (g >> lambda_shift), 131071)``                       forgetting factor
6       ``v = sat18(w_e - w_used)``                                         each of I and Q
7       ``k = c - ((E * v) >>> 16)``, then ``sat18``                        pending-weight correction
8       ``dw = (g * k) >>> 14``                                             each of I and Q
9       ``w_e' = sat18(w_e + dw)``                                          each of I and Q
10      ``err = dw_q*w_e_i - dw_i*w_e_q``                                   uses ``w_e`` before step 9
11      ``c_e' = sat16(c_e + sat12(((err*2^7 >>> pll_shift) + 1) >>> 1))``  only when ``CTRL.pll_enable``
======  ==================================================================  =============================

``sat18`` and ``sat16`` and ``sat12`` saturate a two's-complement value to that
many bits. Step 11 scales the phase error by ``2^6`` and rounds it half up
after the shift, since a plain arithmetic shift would step -1 for every small
negative ``err`` and 0 for every small positive one, and noise would then drive
the correction down by about half a unit a block. The loop gain per block is
about ``|w|^2 * 2*pi*16 / 2^(26 + pll_shift)``, so at the reset shift a spur of
600 LSB at the west port (``|w|`` about 21,000) pulls its correction in with a
time constant of about 1,600 blocks. A smaller shift pulls in faster and lets
noise and the weight's settling after a restart move the correction further.
Step 7 removes from the correlation the part that the weight change
still pending at measurement would have cancelled (``c - E*(w_e - w_used)``):
the correlation was measured against ``w_used``, while the engine already holds
a newer ``w_e``.

The new ``w_e'`` and ``c_e'`` become the lane's active weight and correction at
``B(b+3)``, the second block boundary after the hand-off at ``B(b+1)``. Every
slot therefore sees the same loop delay of two blocks. Until then the lane holds
them as a staged update. An invalid hand-off changes nothing and stages
nothing.

The engine issues the ``4*LANES`` updates of a block at fixed cycles after the
hand-off: spur ``id`` at cycle ``8*id`` (at ``LANES = 3``, at cycle
``floor(64*id/12)``, twelve issues on a 5, 5, 6 cycle pattern). A slot's state
is read at its issue and written back before its next issue. Each of the three
multipliers takes registered operands, selected one cycle earlier, and has two
pipeline stages.

The reciprocal of step 3 is formed by two restoring dividers behind one
interface. Both take the denominator and the first division step from one
shared path, and the gain stage reads the quotient through one multiplexer.
Unit ``id mod 2`` serves spur ``id``. A unit forms the first quotient bit as it
loads and two bits in each of the next eight cycles, so it is held for nine
cycles and its 17-bit quotient is read in the cycle after. One divider would
not serve, because the issues come 8 cycles apart at two lanes and 5 or 6
cycles apart at three (the 5, 5, 6 pattern), and each is shorter than the nine
cycles that a division holds the unit. With alternate issues a unit is loaded
every 16 cycles at two lanes and every 10 or 11 cycles at three.

In run u1 (``make unit-cells`` for both products) the units count as follows.
Each has 63 flops (divisor, remainder and quotient) and a clock gate. The
logic is given to the divider's registers by connection, and the shared path
is counted with unit 0.

===========  ==============  ==============  ==========================
Lanes        Unit 0 (cells)  Unit 1 (cells)  Share of the RLS engine
===========  ==============  ==============  ==========================
2            594             521             8.6% of 12,944 cells
3            586             530             7.2% of 15,533 cells
===========  ==============  ==============  ==========================

Reservation table
~~~~~~~~~~~~~~~~~

The cycles of the schedule count from phase 1 of the third frame of a block,
where the hand-off of spur 0 is complete. Every stage of an update falls at a
fixed offset from its issue and claims the resources below. A multiplier is
claimed in the cycle in which its operands are selected. The operand registers
load at the end of that cycle, the two multiplier stages follow, and the
product is read three cycles after the claim.

==============  ======  ==============================================================
Stage           Offset  Claims
==============  ======  ==============================================================
Deliver         -6      c read, for the result of the update issued in the block before
Issue           0       Multipliers 0, 1 and 2 (steps 1 and 7), p read, w read
Reciprocal      3       Reciprocal unit ``id mod 2``, loaded here and stepping through
                        offset 11
Gain            12      Multiplier 2 (step 4), p read, the quotient of the unit
Update          15      Multipliers 0 and 1 (step 8), p write
Weight          18      Multipliers 0 and 1 (step 10), w read, w write
Write           22      c read, c write
==============  ======  ==============================================================

Multipliers 0 and 1 take three products of each update and multiplier 2 takes
two, eight in all. Step 10 takes the high 18 bits of ``dw`` on the multipliers
and forms the products of its low three bits apart. At three lanes a multiplier
has room for at most 5 products of each update (15 in all), and at two lanes
for 8. The deliver stage reads ``w_e`` through a multiplexer of its own, so it
does not claim the w read.

The two tables below are printed by ``make rls-table``. It simulates the block
at both lane counts, reads the spur that each stage holds in every cycle of a
block from the engine's own stage decode, and fails if a resource is claimed
twice in a cycle or if the gain stage reads a quotient less than nine cycles
after its load. The first table gives the claims at three lanes over the 16
cycles from cycle 32, which holds the issues of spurs 6, 7 and 8. Each entry
names the stage and its spur, and a reciprocal entry also names the unit. The
pattern repeats every 16 cycles with the spur numbers advanced by 3 (modulo
12), and the reciprocal units change places.

=====  ================  ============  ==============  =======  ========  ==========  ========  ========  =======
Cycle  Multipliers 0, 1  Multiplier 2  Reciprocal      p read   w read    c read      p write   w write   c write
=====  ================  ============  ==============  =======  ========  ==========  ========  ========  =======
32     issue 6           issue 6                       issue 6  issue 6   write 2                         write 2
33                       gain 4        read 4, unit 0  gain 4
34     weight 3                                                 weight 3                        weight 3
35                                     load 6, unit 0
36     update 4                                                           deliver 8   update 4
37     issue 7           issue 7                       issue 7  issue 7
38                       gain 5        read 5, unit 1  gain 5             write 3                         write 3
39     weight 4                                                 weight 4                        weight 4
40                                     load 7, unit 1
41     update 5                                                                       update 5
42     issue 8           issue 8                       issue 8  issue 8   deliver 9
43                                                                        write 4                         write 4
44     weight 5          gain 6        read 6, unit 0  gain 6   weight 5                        weight 5
45                                     load 8, unit 0
46
47     update 6                                                           deliver 10  update 6
=====  ================  ============  ==============  =======  ========  ==========  ========  ========  =======

At two lanes the claims repeat every 8 cycles with the spur numbers advanced
by 1 (modulo 8), and the reciprocal units again change places. From cycle 32,
which holds the issue of spur 4, they are:

=====  ================  ============  ==============  =======  ========  =========  ========  ========  =======
Cycle  Multipliers 0, 1  Multiplier 2  Reciprocal      p read   w read    c read     p write   w write   c write
=====  ================  ============  ==============  =======  ========  =========  ========  ========  =======
32     issue 4           issue 4                       issue 4  issue 4
33
34     weight 2                                                 weight 2  deliver 5            weight 2
35                                     load 4, unit 0
36                       gain 3        read 3, unit 1  gain 3
37
38                                                                        write 2                        write 2
39     update 3                                                                      update 3
=====  ================  ============  ==============  =======  ========  =========  ========  ========  =======

Two stages that share a resource meet in one cycle when their offsets differ by
the distance between two issues, modulo 64. At two lanes every such distance is
a multiple of 8. At three lanes the issues fall at 0, 5 and 10 of every 16
cycles, and the distances are 0, 5, 6, 10 or 11 modulo 16. The offsets of the
stages that share a resource differ by 3, 15 and 18 on multipliers 0 and 1, by
12 on multiplier 2 and the p read, by 18 on the w read and by 28 on the c read.
None of these is 0 modulo 8, or 0, 5, 6, 10 or 11 modulo 16, so the table
holds no double claim at either lane count. Each field is written by one stage
alone, and its write can be claimed twice only by two issues in one cycle. A
reciprocal unit is held for nine cycles from its load at offset 3 and is read
at offset 12, and two issues of one unit are at least 10 cycles apart at three
lanes and 16 at two. A new offset must keep to these rules at both lane counts.

Assertions in the engine check the same schedule in every testbench run. In
every cycle after the frame is aligned they check that no multiplier, state
port or reciprocal unit is claimed twice, and stop the simulation with ``RLS
schedule conflict`` when one is. ``make rls-schedule-bad`` shows them failing
on broken copies of the schedule, and ``make rls-table-bad`` shows the table's
own check failing on the same copies.

Generations
-----------

Every slot has a 3-bit generation that increments when the slot restarts. Every
issue, hand-off and write-back carries it. A write-back whose generation differs
from the slot's current generation is discarded, both in the engine's state and
in the lane's staged update. A restart clears the slot's staged update, so that
a weight computed for the old spur is never loaded into the new one.

A restart anywhere in a block, its first frame included, makes that block's
hand-off invalid. Enabling a lane does not change the generations. A restart
sets, in the frame at which it applies: ``phi = 0``, ``w = 0``,
``c = 0``, the staged update cleared, the engine's ``w_e = 0``, ``c_e = 0`` and
``p = RLS_P0``, and the new frequency word. The hand-off at the end of that
block is invalid. Disabling a lane holds its slots in this restart state, and
enabling it restarts them at the next frame.

Harmonic predictor
------------------

Firmware programs up to four sources (two synthesizers, two reference clocks),
each with a 40-bit frequency ``F`` in NCO units (``35 MHz / 2^32`` a unit), an
order range and an enable, and each band's 40-bit centre ``C`` and 32-bit half
bandwidth ``H``. The predictor keeps a working copy of the source frequencies,
which retunes change.

A pass visits each enabled source ``s`` in order 0 to 3, each order ``o`` from
``order_min`` to ``order_max`` and each band in the order L1, L5, and writes one
candidate a cycle into the table at consecutive addresses from 0. It stops after
256 candidates. For each candidate

``h = o * F_s``, ``diff = h - C_band`` (signed), ``in_band = |diff| < H_band``

and the candidate word is:

=========  ==========  ======================================
Bits       Field       Meaning
=========  ==========  ======================================
[31:0]     freq        ``diff[31:0]``, the slot's frequency word
[51:32]    --          0
[59:52]    order       ``o``
[61:60]    source      ``s``
[62]       band        0 for L1, 1 for L5
[63]       in_band     Candidate lies in the band
=========  ==========  ======================================

The first harmonic of a source is computed with one sequential multiply and the
rest by repeated addition. A pass of 256 candidates ends within 300 cycles.

Selection takes, in table order, up to ``2*LANES`` in-band candidates of each
band. Slots are sticky. The selection is matched against the slot assignment
left by the newest earlier set, pending or applied (not against the slots now
active in the lanes). A selected candidate with the same source, order, band and
frequency word as an assigned slot of its band keeps that slot and all its state.
The other selected candidates fill the band's remaining slots in ascending slot
order, in table order, and restart them. A slot left without a candidate is
disabled. The result is the set: for every slot its enable, restart flag and
frequency word, and the slot's source and order for the ``SLOT`` registers.

Sets and retunes
----------------

Two things start a pass: a retune event and a write of 1 to ``COMMIT``. Both are
queued in one queue of two pending sets.

The retune event (``retune_valid``, ``retune_data = {source[1:0],
khz[21:0]}``) is accepted on ``clk_dsp``, one in any cycle. It replaces the
working frequency of its source by

``F = (khz * 31414618) >> 8``

(``2^32 * 1000 / 35e6``, scaled by ``2^8``). The events and the commit of one
frame are merged into one set. A register write executes in the ``clk_dsp``
cycle from E1+2, where E1 is the edge at which the first flop of the request
synchronizer takes the request, and takes effect from the cycle after its
execution cycle (E1+3). A ``COMMIT`` joins the set of the frame that holds that
cycle (a held ``COMMIT``, of the frame in which a set becomes free), and a lane
enable restarts its slots at the frame after that one.

Within a set a commit is taken first, then the retunes in the order they
arrived, so for one source the later retune wins. A commit copies the
programmed order ranges, enables and band settings into the working
configuration when its pass starts, and the programmed frequency of each source
whose ``SRC_FREQ`` registers were written since the pass of the previous commit
started. A source that was only retuned keeps its retuned frequency. A set's
commit and retunes reach the working frequencies (``WORK``) within 40 cycles
after its pass starts (``STATUS.pass_busy`` rises), not when the retune
arrives.

A set is allocated at the end of its frame. After alignment its index is
written with a mark into the entry of that frame's sample, and the set is
applied where that sample meets the subtractor, about ``L`` cycles after the
event. A set made in frame ``m``, and marked on that frame's sample, frees its
storage at the start of frame ``m+255``, so the retunes of frame ``m+255`` can
take it. ``STATUS.sets_pending`` falls in that cycle. Passes run in the order
the sets were allocated, one at a time.

From release 1.3, ``STATUS.retune_merged`` (bit 10, W1C) tells firmware that
an earlier retuned frequency never took effect. Here a merge is the entry of a
registered retune into the retunes held for its frame, not the step at the end
of the frame that turns them into a set. The flag is set in the ``clk_dsp``
cycle in which a registered retune enters a frame that already holds a retune
of the same source, and its register reads 1 from the next cycle. Every retune
of a source after its first in a frame sets it again. A frequency programmed in
``SRC_FREQ`` and taken by a ``COMMIT`` in the same frame is also replaced by a
retune of that source, but this is not flagged, because only a second retune
counts. The flag is set as well when the frame's retunes are then dropped.
Before alignment every retune makes a set of its own, so no merge happens
there.

You clear the flag by writing 1 to bit 10, which executes in the cycle from
E1+2 like any register write. A merge in that same cycle wins, as it does for
the other W1C flags. ``rst_dsp_n`` clears the flag and ``presetn`` leaves it as
it is. A write cut by ``presetn`` clears it if and only if the first flop of the
request synchronizer took the request. The cycles at the ports are given in the
interface (Pauridia-SPC interface, section Registers).

Release 1.3 built the flag by a metal-only ECO on spare cells of the
kit-update database, so its logic is kept small, and release 2.0 takes the
same logic into the RTL. ``u_pred`` drives the pulse
``retune_merged_set``, which is high while the registered retune is valid and
its source already holds a retune in this frame. ``u_apb`` holds one register,
clocked by ``clk_dsp`` and reset by the synchronized ``rst_dsp_n`` like the
other ``STATUS`` flags, and places its value in bit 10 of the ``STATUS`` word,
so a ``STATUS`` read takes it into the held read data of the crossing
(``rdata_hold[10]``) with the other bits. Releases up to 1.2 read 0 in bit 10.
The release testbench checks the flag at the ports in its ``retune_merged``
test, and a testbench of its own, ``tests/retune_merged_tb.sv``, which ``make
merge-flag-bench`` runs, also checks its internal cycles (Pauridia-SPC
testbench).

If two sets are pending when a frame's retunes are merged, the retunes are
dropped, no mark is written and ``STATUS.retune_dropped`` is set. A ``COMMIT``
write is instead held (its APB transfer stays in its access phase) until a set
is free. Before alignment there is no sample to mark: such a set is applied as
soon as its pass ends, and its storage is released then.

A retune takes about 330 cycles (22 for the multiply and the pass), well inside
the ``L``-cycle look-ahead, so a set is always ready before its mark is read.

Capture
-------

``CAPT_CTRL.start`` arms the capture buffer, which then stores the 256 valid
outputs of the selected band that leave the east port from cycle E1+4 of the
arming write on, as ``{q[15:0], i[15:0]}``, from address 0. With
``CAPT_CTRL.on_apply`` set, the capture starts at the first output at which a
set is applied. The band and ``on_apply`` are taken at the arm.
``STATUS.capt_busy`` is high from the arm until the last word is written, then
``STATUS.capt_done`` is set. A start while ``capt_busy`` is high arms the
capture again from address 0, and a write without start does not change a
running capture.

Clocks and modes
----------------

=============  ===========  ====================================  ===========
Clock          Port         Functional                            Scan shift
=============  ===========  ====================================  ===========
``clk_dsp``    ``clk_dsp``  140 MHz (7.142 ns), receiver PLL      25 MHz
``pclk``       ``pclk``     50 MHz, asynchronous to ``clk_dsp``   25 MHz
=============  ===========  ====================================  ===========

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1. There are 8 scan chains, chain 0 on ``pclk`` and chains 1
to 7 on ``clk_dsp``, so no chain mixes clocks. Every flop is a scan flop
(``sg13g2_sdfrbpq_1``, without ``QN``, which no register uses), and every
clock gate is ``sg13g2_slgcp_1`` with its test
enable on ``scan_en``. ``test_mode`` makes every reset synchronizer pass its
port reset straight through.

Resets
------

``rst_dsp_n`` and ``presetn`` are asserted asynchronously and released through
a two-flop synchronizer in their own domain.

=============  ===========================  ==============================================
Reset          Minimum length               What a reset of this domain alone does
=============  ===========================  ==============================================
``rst_dsp_n``  4 cycles of ``clk_dsp``      Clears the ``clk_dsp`` control registers.
                                            Datapath words whose value no output uses
                                            until they are written again (the lanes'
                                            reference delay and sums) keep theirs.
                                            West ports are ignored, and east valids are
                                            low. A transfer started while ``rst_dsp_n`` is
                                            low completes with ``apb_pslverr`` in its third
                                            access cycle, without the ``clk_dsp``
                                            handshake. The other transfers that meet the
                                            reset are given below.
``presetn``    4 cycles of ``pclk``         Clears the APB handshake. The ``clk_dsp`` logic
                                            keeps its configuration and runs on.
=============  ===========================  ==============================================

The minimum length of ``presetn`` covers the ``clk_dsp`` side seeing the request
fall through its synchronizer (three ``clk_dsp`` cycles) and dropping its
acknowledge, so that the handshake is idle when ``presetn`` ends. A ``COMMIT``
held when ``presetn`` falls still takes effect once a set is free, and the first
transfer after ``presetn`` waits for it. The ``clk_dsp`` side, after its own
reset, waits to see the request low before it takes a new one, so a request
still held from before its reset is never executed. Both resets may overlap in
any way.

APB register writes and reads cross through a four-phase request and
acknowledge handshake, with the address and write data held stable in ``pclk``
registers until the acknowledge. The held address, write data and read data
have no reset. Only the request, acknowledge and state flops are reset, so that
a reset in the capture window cannot tear a value. A write interrupted by
``presetn`` takes effect if and only if ``clk_dsp`` sampled its request, and then
completely.

A transfer ends with ``apb_pslverr`` if ``rst_dsp_n`` is low at any time from the
``pclk`` edge that ends its setup phase to the ``pclk`` edge that raises
``apb_pready``. A reset that ended before the first of these edges, or falls
after the second, leaves the transfer served normally. The ``pclk`` state
machine sees ``rst_dsp_n`` only through flops of its own clock (its reset
synchronizer's output through one more flop, and the level through a two-flop
synchronizer), so it sees a fall one or two ``pclk`` edges late. A reset that
falls within two ``pclk`` cycles before the edge that raises ``apb_pready`` may
instead leave the transfer served normally, because it has then executed. A
write whose execution cycle (E1+2) has ended when ``rst_dsp_n`` falls has taken
effect, completely, and the reset then clears the register. A write that the
reset meets earlier does not take effect. The sine/cosine table is a memory
that the reset does not clear, so a table write that has taken effect stays.

Memories
--------

=====================  =======  ==================  ==============================================
Instance               Macro    Use                 Port use
=====================  =======  ==================  ==============================================
``u_la_l1``            256x32   L1 look-ahead       One read and one write a frame
``u_la_l5``            256x32   L5 look-ahead       One read and one write a frame
``u_lane*.u_sincos``   256x32   Sine/cosine table   Read every cycle, written by APB while every
                                                    lane is disabled
``u_pred.u_cand``      256x64   Candidate table     Written by a pass, read by APB between passes
``u_capt.u_buf``       256x32   Residual capture    Written by a capture, read by APB after it
=====================  =======  ==================  ==============================================

The macros are ``RM_IHPSG13_1P_256x32_c2_bm_bist`` and
``RM_IHPSG13_1P_256x64_c2_bm_bist``, each behind its wrapper. The bit masks are
tied high, ``A_DLY`` is tied to 1 and the BIST pins are tied inactive. Read data
appears 5.19 ns after the clock at the slow corner and goes straight into a
register beside the macro. The macros' clock pins are clocked earlier than the
registers around them. This covers the macros' input hold (0.8 to 1.1 ns at the
slow corner) without delay cells and gives the read path the same time.

Size
----

The first estimate of about 32,000 cells was made before the arithmetic was
fixed. Each lane forms ten 16 by 18 products a cycle and the kit has no
full-adder cell, so the multipliers are built from simple gates. With ``LANES``
at 2, its lowest accepted value, synthesis gives 67,393 standard cells
(58,013 logic cells and 9,380 registers) and six SRAMs, 67,399 instances in
all, and this measurement replaces the estimate. The limits' size bar (1.5 times their 64,000 cells) is
met. The breakdown below comes from a second synthesis that keeps every module
apart, which counts 0.24% more instances than the flat one (67,562 against
67,399, SRAMs included; run r4). The table is of release 1.0. The RTL of
release 1.1 synthesizes to 66,149 standard cells, 9,390 of them registers (the
lanes' ten pointer flops are new), and six SRAMs, 66,155 instances in all
(``make count-cells`` at commit 665b861). The RTL of release 2.0, with the merge
flag, synthesizes to 66,058 standard cells, 9,391 of them registers, and six
SRAMs (``make count-cells`` at commit 9f2722a).

=============  ==========  =========  =====  =======
Unit           Logic       Registers  SRAMs  Share
=============  ==========  =========  =====  =======
``u_lane0``    16,435      2,090      1      27.4%
``u_lane1``    16,423      2,090      1      27.4%
``u_rls``      11,519      1,294      0      19.0%
``u_pred``     9,140       2,652      1      17.5%
``u_apb``      2,645       674        0      4.9%
``u_cancel``   933         133        0      1.6%
``u_la_l1``    125         205        1      0.5%
``u_capt``     152         81         1      0.3%
``u_la_l5``    86          97         1      0.3%
``u_frame``    27          62         0      0.1%
Top level      691         2          0      1.0%
Total          58,176      9,380      6      67,562
=============  ==========  =========  =====  =======

The two lanes and the RLS engine hold three quarters of the logic.

Floorplan
---------

The outline is that of release 1.0 and stays fixed, so that the chip's
floorplan does not change: a core of 320 rows of 5,093 sites, 2444.64 by
1209.60 um, in a die of 2464.80 by 1232.28 um. Release 1.0 derived it from the
synthesized netlist at RTL freeze (commit f37e6b6, run r2), with every flop
counted at the area of its scan flop, the six macros (0.341 mm2) added, and the
core sized for 53% utilization. The floorplan stage now takes the fixed outline
and stops if the cells, counted the same way, would need more than 53% of it. After scan, clock trees
and repair the cells and macros fill 57.6% of the core. The first synthesis,
at an earlier RTL, is recorded in runs/. The core lies 10.08 um inside the die on the west and east and
11.34 um on the north and south, so that sites and rows stay on the track grid.
The north macro row needs 1846.56 um, so the width is set by utilization alone.
The three-lane derivative has an outline and a north row of its own (Three-lane
derivative).

==========================  ===========================================================
Region                      Contents
==========================  ===========================================================
North row, west to east     ``u_la_l1``, ``u_la_l5``, ``u_lane0.u_sincos``,
                            ``u_lane1.u_sincos``, flush with the core top, pins facing
                            south (R0), 60 um channels with soft blockages
South row                   ``u_pred.u_cand`` in the south-west corner and
                            ``u_capt.u_buf`` in the south-east corner, pins facing
                            north (MX), the south pin window between them
Every macro                 10 um halo as a hard placement blockage
West edge                   L1 inputs in the upper half, L5 inputs, clocks, resets and
                            scan inputs in the lower half
East edge                   L1 outputs in the upper half, L5 outputs and scan outputs
                            in the lower half
South edge                  Retune, ``pclk``, ``presetn`` and APB between the south macros
==========================  ===========================================================

Signals route on Metal1 to TopMetal1. The grid has Metal1 rails, Metal5 straps
at a 20 um pitch over the macros crossing their Metal4 supply pins, TopMetal1
straps north to south and TopMetal2 straps west to east at a 100 um pitch, which
are the block's supply pins. The grid was sized for 0.5 W at 1.2 V, and each
level stays well inside the technology's DC current density. The derivation is
in the layout flow's README.

The placement by unit (run r4) shows the sample path running west to east:
the look-ahead SRAMs and the lanes' sine tables form the north row,
``u_pred`` fills the west half above its candidate SRAM, ``u_rls`` the
centre, the lanes the centre and east, and ``u_cancel`` sits by the east output
pins. The picture is generated by ``make unit-picture``.

.. image:: floorplan_units.png
   :alt: Base layout with each unit's cells in its own colour

Clock structure
---------------

Each clock has one tree within the kit's fanout limit of 8. A leaf buffer
drives up to 8 register clock pins, and its cluster spans at most 300 um. The
span comes from the leaf wire and the slew that the tree builder aims at on
register pins (0.185 ns at the slow corner, under the limit below). Run m2
fitted the slew of a ``sg13g2_buf_4`` leaf at the slow corner as 31 ps plus
0.172 ps a micron of wire plus 3.8 ps a sink, with the wire about 1.07 times
the span. At 8 sinks on a 300 um cluster that is 0.11 ns, and a
``sg13g2_buf_2`` leaf, with half the drive, comes to about 0.20 ns, over the
aim. The tree builder therefore takes ``sg13g2_buf_2`` to ``sg13g2_buf_16`` and
picks each drive from its load, the smaller buffer for the smaller clusters.
Its log gives 0.18 ns at the registers in release 2.0's base. Release 1.3 held
its clusters to 60 um, so its leaves drove 3 sinks on average and the tree had
3,996 buffers for 9,508 sinks.

Clock gates (``spc_clock_gate``) switch register groups that change at most
once a frame or block, and the capture and predictor logic while idle.
Clock gates stay where placement puts them, inside the box of the registers
that they clock (167 of 173 in run m2). Moving each gate to the centre of its
registers was tried (trial t9 against t10 in the release 2.0 record) and raised
the clock power by 0.47 mW, because the ungated branch above the gate then
runs farther, and it took 0.065 ns of setup slack from the gates' enables.

The SRAM clock pins of ``clk_dsp`` hang on a buffer of their own from a
higher net of the tree, so that they are clocked ahead of the registers around
them, which covers the macros' input hold and gives the read path time. Each
feed gets a ``sg13g2_buf_16`` every 400 um of its length, and each feed takes a
tree net of its own, so that no tree buffer drives several feeds. The net is
chosen 1 ns plus 0.3 ns for the feed buffer plus 0.12 ns for each repeater
ahead of the registers' clock, as far as the tree reaches. The stage logs each
SRAM's clock arrival, and hold repair pads the SRAM inputs where a long feed
leaves less than the macros' input hold. After the tree the SDC is read again,
so that port budgets count from the mean clock arrival.

In ``u_pred`` and ``u_apb`` you will find every register group wider than two
bits that loads on a condition of its own behind a clock gate of its own, in
place of a hold multiplexer. The gate's enable is exactly that condition (the
OR of its conditions where it has several), and where the group also sat
behind a wider gate it is the AND of both. The gate latches its enable while
its clock is low, so an enable that settles late in the cycle cannot glitch
the gated clock, and the sign-off times each enable to its gate's clock pin. A gate
costs about as much as two ``sg13g2_mux2_1``, so from three bits on it takes
less area than the multiplexers it replaces. In synthesis this took about
39,000 um2 of standard cells off the two units. The gates add clock-tree and
hold buffers, so the routed layout keeps about 24,000 um2 of that saving, and
the added tree costs about 1 mW of clock power on the workload. The held
address, data and result registers of the APB crossing keep their hold
multiplexers, because the crossing check judges them as they stand. If you add
a register group to these units, give it a gate in the same way.

The 0.30 ns clock-tree transition limit holds on every clock-network pin (tree
buffers, clock gates, register and SRAM clock pins) in both modes, by
``set_max_transition -clock_path``. The value is half the SRAM clock pin's
characterized limit (its Liberty allows 0.5952 ns on ``A_CLK``), which keeps
every SRAM clock edge in the inner half of its tables, and about 4% of the
``clk_dsp`` period, so that each clock phase is more than ten edges long. The
kit's default limit of 2.5 ns is the range of the cell tables, not a clock
rule. The trees are built to it at the slow corner, where edges are slowest;
the clock-path slew check measures it at every corner and mode of both
databases. The base is built to 0.27 ns at most at the slow corner, and the kit-update ECO
to 0.285 ns, so that both keep room under the limit. After the SRAM feeds are
added, each tree driver whose loads' edges come within 0.03 ns of 0.27 ns
gets the next larger buffer, because the extracted wires come out a little
slower than the tree's estimate. A clock gate has one size, so where the edges
at the tree buffers that a gate drives come within 0.03 ns of the target, those
buffers take the next smaller size instead. In release 1.2 the kit
update raised the worst clock-pin slew by 0.026 ns (0.272 to 0.298 ns). The
finishing stage and the ECO stop on any clock-network pin over its target.

Reset and scan-enable trees
---------------------------

``scan_en`` reaches every scan flop and the released ``rst_dsp_n`` reaches
6,100 reset pins, so each needs a buffer tree within the fanout limit.
Timing-driven placement builds these trees as chains that follow its late
paths, up to 19 buffers deep on ``scan_en`` and 36 deep from the reset
synchronizer to the spare flops in release 1.3. After the scan chains are
stitched, the placement stage therefore takes every buffer and inverter off
each net that drives more than 64 scan-enable or reset pins and builds its
tree anew by place. The loads are split across the longer side of their box
into groups of 8, each group gets a buffer at its centre, and the buffers form
the loads of the next level, so a tree of 9,700 loads is 4 levels deep. Leaves
are ``sg13g2_buf_1``, higher levels ``sg13g2_buf_2``, and a group that spans
more than 400 um gets a ``sg13g2_buf_8``. Loads that took the inverted signal
through an inverter of the old tree keep it behind one inverter of their own.
The tree cells are held from repair (``dont_touch``), so that no later step
strings them into chains again, and the stage stops unless every scan-enable
pin is on the rebuilt tree and a reset tree was built. ``scan_en`` does not
switch in the functional mode, so its tree costs area and no power. The
release of a reset is a timed path at 140 MHz (recovery and removal at every
reset pin), and the tree keeps its slack well over the margin. The constant
nets that tie off the reset pins of flops without a reset keep the buffers
that timing-driven placement gives them, because a tie of its own for each
load took 22,000 um2 more (trial t11 in the release 2.0 record).

The scan-enable tree is timed with ``scan_en`` free by its own check (``make
scan-enable``), since both modes hold it by case analysis: every scan-enable pin
must settle within 10 ns of the port, a quarter of the shift period, with an
edge under the cells' 2.5 ns limit.

Repair
------

Repair does what a limit asks for. The layout tool's repair also buffers nets
that switching neighbours could disturb (reset pins, SRAM inputs), which no
limit asks for but which guards the asynchronous resets against a glitch, so
those cures stay. After global routing, slew, capacitance and fanout are
repaired only where a pin off the clock network breaks its limit. Hold repair
pads only the ends that miss the 0.05 ns margin. On extracted wires the routing
stage repairs setup to 0.10 ns and hold to the margin in the flow's own timing,
then gives the setup slack above 0.15 ns back for area and power by sizing
cells down, except on the paths into the APB interface's registers, which a
register-level change joins. It repeats setup and hold repair until both
margins hold and stops otherwise.

Budgets
-------

==============================  ======================================================
Budget                          Value
==============================  ======================================================
``clk_dsp`` stage               7.142 ns less 0.2 ns uncertainty and 5% derate
Sample inputs                   2.9 ns outside, each input bit registered at the west edge
Sample outputs                  3.2 ns outside, each output bit from a register at the east edge
Retune inputs                   3.6 ns outside, registered at the south edge
APB                             9 ns outside each way on 20 ns, ``apb_prdata`` from a register
Setup margin at base sign-off   5% of the period, kept for the kit update
Setup margin on the eco         0.10 ns, room for a later metal-only change
Setup margin of routed repair   0.10 ns in the layout flow's extracted timing, which
                                reads about 0.33 ns below the sign-off's on the worst
                                ends (run lg1), 0.24 to 0.28 ns of it from the input
                                capacitance ranges of the kit's cell Liberty and 0.07
                                ns from the flow's extraction; slack above 0.15 ns is
                                given back for area and power after routing
Hold repair margin              0.05 ns over the 0.05 ns hold uncertainty, for the gap
                                between the layout flow's timing and the sign-off's
                                (0.028 ns on average over the worst 1,000 hold ends in
                                run lg1, nearly all of it from the kit's cell Liberty);
                                0.1 ns up to release 1.0.1
Latency                         ``L = 1036``, ``P = 12``
Spur updates                    One every 8 cycles, 8 a block
Retune turnaround               About 330 cycles, inside the ``L``-cycle look-ahead
Banned cells in the base        5% of instances at most
==============================  ======================================================

Kit update and ECO
------------------

After base sign-off a kit update is applied by script at build time to copies
outside the repository. It bars ``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_a22oi_1`` and
``sg13g2_a221oi_1``, and raises the unit wire capacitance by 12% on Metal1 to
Metal5 and TopMetal1, both in extraction and in the flow's layer RC. The ECO
starts from the signed-off routed database, replaces every barred instance,
repairs timing with the new capacitance and routes incrementally. Every target
stays as it is. No barred instance may remain, and at least 90% of the base's
standard-cell instances (fill, tap, decap and antenna cells aside) must keep
their name, master and location. The base bars the two complex gates already,
so the barred instances of the base are the delay cells of hold repair.

Spare cells
-----------

From release 1.2 on, the base layers of both databases are held: every cell
keeps its master and place, and a later change of function is made in the
metal and via masks alone. The layout therefore holds groups of spare cells
that such a change can wire up. They are inserted after a first legalization of
the global placement and before the clock tree, so that the tree, the reset
tree and the scan chains take their flops like any other.

A small change in this block is a register bit with its set, clear and read-back,
a decode of a few address bits, an extra multiplexer input or an inverted
polarity. Each group holds the cells for one such change:

=====================  ======  ==================================================
Cell                   Count   Serves
=====================  ======  ==================================================
``sg13g2_sdfrbpq_1``   1       A register bit, with reset and scan
``sg13g2_a21o_1``      1       A set and hold (``q & ~clear | set``), or an
                               AND-OR into a read multiplexer
``sg13g2_o21ai_1``     1       An OR-AND, such as a clear with priority
``sg13g2_nand2_1``     2       Two-input logic, a write strobe, a decode
``sg13g2_nor2_1``      2       Two-input logic, a decode
``sg13g2_nand3_1``     1       A decode of three address bits
``sg13g2_mux2_1``      1       An extra multiplexer input
``sg13g2_inv_1``       2       An inverted polarity
``sg13g2_buf_2``       1       A longer wire, or a hold fix
``sg13g2_tielo``       1       Ties every input of the group
=====================  ======  ==================================================

No spare is a cell that the kit update bars (the delay cells and
``sg13g2_a22oi_1`` and ``sg13g2_a221oi_1``), so the kit-update ECO leaves every
spare where it is. The buffer stands in for a delay cell where a hold fix needs
one.

The spacing follows from the wire that a change can afford. A change through
spares lengthens the path that it joins by the spare gate and by two wires, from
the logic that it taps to the group and back. At the slow corner an
``sg13g2_nand2_1`` drives 4.3 ps per fF, and Metal2 or Metal3 at 1.12 times the
nominal capacitance has 0.194 fF per um, so each um of wire costs 0.84 ps, and
about 15% more for the slower edge at the next input. A change may take 0.5 ns
on the path that it joins, 7% of the period. That is more than the worst setup
slack of the kit-update database, but the paths that a register-level change
joins (status, configuration, decode and read data) are far from the lanes'
multipliers that set the worst slack. Less 0.1 ns for the gate, each wire may
take 0.2 ns, which is about 200 um. Every register must therefore have a spare
group within 200 um, measured in x plus y from its centre to the centre of the
group's cells.

The core is divided into 14 by 7 tiles of 174.6 by 172.8 um. Half the width
plus half the height of a tile is 173.7 um, which leaves 26 um of the reach for
the spread of a group's cells around its point. Each tile that holds registers
gets one group, at the point that minimizes the largest distance to those
registers, so the groups follow the units' regions. A tile with more than 160
registers, about one and a half times the mean of 96, gets a second flop and
multiplexer, because a change in a dense datapath region more often needs a
register. A tile with 8 or more ``pclk`` registers gets a ``pclk`` flop as well,
because a change on the APB side of the crossing needs a register on that clock.
A register that is still farther than 180 um from every group gets a group of its
own. The cells of a group go on the free sites nearest to its point, found row
by row.

This gives 98 groups of 1,310 cells and 18,097 um2, 1.4% of the standard-cell
area, of which 118 are flops (114 on ``clk_dsp``, 4 on ``pclk``). That is more
than the usual 1%, because the block is large and its registers are spread over
the whole core: a reach of 200 um over 2.96 mm2 needs a group in about every
0.03 mm2. The figures of each database are in its release record.

Every input of a spare gate and the flop's data input are tied to the group's
own ``sg13g2_tielo``, and every output is left open. Each spare flop is
connected to its clock port and to the reset source that most registers of its
domain reach through buffers (the synchronized ``rst_dsp_n`` or ``presetn``)
before the tree is built,
so it gets a tree leaf within the skew of the others. Its scan enable is
``scan_en`` and the chains are stitched through it by place, so a spare flop
that a change puts to use stays in scan. Its data input is tied low, so in
function it holds 0 and draws only the power of its clock pin, which the
release record gives. A metal-only change could not build a clock tree, which
is why the flops are clocked from the start.

The gates, the ties and the tie nets are held from sizing, buffering and
removal from their insertion on, and the flops once the tree is built (the tree
builder refuses a held flop). Every layout stage and the kit-update ECO stop if
a spare cell is missing or sized, if its output gained a load or if an input
left its tie. The names are ``spare_NNN_<cell>_<k>`` for the gates,
``spare_NNN_flop_<k>`` for the flops, ``spare_NNN_tie`` and ``spare_NNN_low``
for the tie and its net, where ``NNN`` numbers the group.

Three-lane derivative
---------------------

``pauridia_spc3`` is this design at ``LANES`` = 3, for receivers that must
cancel six spurs in each band. It is a product of its own beside the two-lane
block, with its own database, and it replaces nothing. Its RTL is the two-lane
block's RTL. Its design description (``designs/pauridia_spc3.json``) sets the
defines ``SPC_TOP`` to ``pauridia_spc3`` and ``SPC_LANES`` to 3, and with no
define the same files give ``pauridia_spc`` at two lanes. No unit is copied.
Every difference between the two products is behind ``LANES``, as a generate
branch or a parameter whose two-lane value gives the released logic, or behind
the derivative's own settings, so that the two-lane block's netlist and routed
databases keep release 2.0.1's SHA-256 sums.

==============================  ==============================  ==============================
Item                            ``pauridia_spc``                ``pauridia_spc3``
==============================  ==============================  ==============================
Lanes, spur slots               2, 8 (4 a band)                 3, 12 (6 a band)
``ID``                          ``0x5350_0002``                 ``0x5350_0003``
``CTRL`` lane enable            bits 1:0                        bits 2:0
RLS issues a block              8, every 8 cycles               12, on a 5, 5, 6 pattern
Latency ``L``                   1,036 cycles (``P`` = 12)       1,036 cycles (``P`` = 12)
SRAMs                           6                               7
Kit                             as shipped, then the update     the update, from synthesis on
                                by ECO
Setup margin at sign-off        5% of the period (base)         0.10 ns
==============================  ==============================  ==============================

Lane 2 is the instance ``g_lane2.u_lane2``, because it sits in the generate
branch that only three lanes build, and its table is
``g_lane2.u_lane2.u_sincos``. It serves L1 and L5 spurs 8 and 9 (slots 8 to
11). The spur sum of each band has three lane terms, and the third term costs
no pipeline stage, so ``P`` stays 12 and the latency is the two-lane block's.
Ports, their widths, clocks, resets, modes and port budgets are the two-lane
block's. The RLS engine issues the twelve updates of a block on the 5, 5, 6
pattern, and the reservation table under RLS update shows that no multiplier,
reciprocal unit or state port is claimed twice in a cycle, which an assertion
in the engine checks in every simulation.

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis of the derivative, on the updated kit with the five banned
cells barred, gives 93,282 standard cells, 12,633 of them registers, and seven
SRAMs (93,289 cells in the synthesis report, which counts the SRAMs with the
cells). That is 1.41 times the two-lane block's 66,058 cells and 1.35 times its
9,391 registers, against the plan's estimate of about 92,000 and 12,700.

=====================  ==========  =========  =====  =======
Unit                   Logic       Registers  SRAMs  Share
=====================  ==========  =========  =====  =======
``g_lane2.u_lane2``    17,147      2,095      1      20.5%
``u_lane1``            16,977      2,095      1      20.4%
``u_lane0``            16,936      2,095      1      20.3%
``u_rls``              13,895      1,638      0      16.6%
``u_pred``             10,811      3,454      1      15.2%
``u_apb``              2,459       676        0      3.3%
``u_cancel``           1,314       133        0      1.5%
``u_la_l1``            127         205        1      0.4%
``u_capt``             150         81         1      0.2%
``u_la_l5``            90          97         1      0.2%
``u_frame``            23          62         0      0.1%
Top level              1,155       2          0      1.2%
Total                  81,084      12,633     7      93,724
=====================  ==========  =========  =====  =======

The table comes from a second synthesis that keeps every module apart
(``make PRODUCT=pauridia_spc3 unit-cells``), which counts 0.47% more cells
than the flat one.

The outline follows from that netlist. With every flop counted at the area of
its scan flop, the cells take 1,575,904 um2, and the seven macros 390,112 um2.
At 53% utilization the core needs 3,709,465 um2, which in a 2:1 rectangle is
about 2,724 by 1,362 um. The core is 359 rows of 5,707 sites, 2739.36 by
1357.02 um (52.9%), 10.08 um inside the die on the west and east and 11.34 um
on the north and south, so the die is 2759.52 by 1379.70 um (3,807,310 um2,
aspect 2.000). The outline is fixed at the derivative's RTL freeze and stands
as a goal on the die area in its sign-off configuration. The floorplan stage
stops if the cells, counted the same way, would need more than 53% of it.

Floorplan
~~~~~~~~~

The north row holds five macros, flush with the core top, pins facing south,
west to east ``u_la_l1``, ``u_la_l5``, ``u_lane0.u_sincos``,
``u_lane1.u_sincos`` and ``g_lane2.u_lane2.u_sincos``, with 60 um channels:
2,323 um of the 2,739 um core width. Every lane sits under its own table. The
south row, the halos, the pin sides and order, the layers, the grid and its
pitches, the clock structure, the scan chains (8, chain 0 on ``pclk``), the
spare cells and the reset and scan-enable trees are the two-lane block's, built
by the same scripts, which find their objects by query. The derivative's
outline and macro row are its own settings (``flow/settings_spc3.tcl``), read
over the two-lane block's.

Kit
~~~

The derivative is built on the kit update from synthesis on. Synthesis and
layout never use the five banned cells, hold repair included. Synthesis
estimates wires from the updated technology LEF, and the layout flow and the
sign-off extract with the updated rules and layer RC (wire capacitance of
Metal1 to Metal5 and TopMetal1 times 1.12). There is one database and no ECO.
The setup margin at sign-off is 0.10 ns at the slow corner, since no later kit
update is planned.

Internal interfaces
-------------------

The top ``pauridia_spc`` holds the instances ``u_frame``, ``u_la_l1``,
``u_la_l5``, ``u_lane0``, ``u_lane1``, ``u_rls``, ``u_cancel``, ``u_pred``,
``u_capt`` and ``u_apb``. Each SRAM wrapper is named ``u_ram`` in a look-ahead
line, ``u_sincos`` in a lane, ``u_cand`` in the predictor and ``u_buf`` in the
capture unit, and holds the macro as ``u_macro``. ``NS = 4*LANES`` is the slot
count. All signals below are on ``clk_dsp`` except the APB side of ``u_apb``.

``frame_phase`` counts 0 to 3 from alignment. Phase 0 is the cycle in which the
west input register holds the sample of a frame, one cycle after the valid was
at the port. The retune input register has the same delay, so the registered
retunes of frame ``f`` are seen in phases 0 to 3 of frame ``f``.

=========================  ==========================  ==========================================================
Signal                     From, to                    Meaning
=========================  ==========================  ==========================================================
``frame_aligned``          ``u_frame`` to all          The frame is aligned (``STATUS.aligned``)
``frame_phase[1:0]``       ``u_frame`` to all          Cycle within the frame
``slot_error_set``         ``u_frame`` to ``u_apb``    One-cycle pulse, sets ``STATUS.slot_error``
``filled_l1/l5``           look-ahead to ``u_apb``     Fill flags
``mark_valid``             ``u_pred`` to look-ahead    In phase 0: the previous frame's sample gets a mark
``mark_set``               ``u_pred`` to look-ahead    Index of the set, with ``mark_valid``
``mark_hit``               ``u_la_l1`` to ``u_pred``   One-cycle pulse: a marked entry was read with the fill
                                                       flag set
``mark_hit_set``           ``u_la_l1`` to ``u_pred``   Index read with the mark
``set_apply``              ``u_pred`` to lanes, RLS    One-cycle pulse, exactly one cycle after ``mark_hit``,
                                                       or when a set made before alignment ends its pass
``set_enable[NS-1:0]``     ``u_pred`` to lanes         Slot enables of the applied set, with ``set_apply``
``set_restart[NS-1:0]``    ``u_pred`` to lanes, RLS    Slots that restart, with ``set_apply``
``set_freq[32*NS-1:0]``    ``u_pred`` to lanes         Frequency words, slot ``id`` in bits ``32*id+31:32*id``
``commit_req``             ``u_apb`` to ``u_pred``     One-cycle pulse, only while ``commit_ready``
``commit_ready``           ``u_pred`` to ``u_apb``     A set is free
``src_freq_written``       ``u_apb`` to ``u_pred``     One-cycle pulse when a source's ``SRC_FREQ`` is written;
                                                       four bits, one a source
``sincos_we``              ``u_apb`` to lanes          One-cycle write of every lane's table
``sincos_addr[7:0]``,      ``u_apb`` to lanes          Entry and word, with ``sincos_we``
``sincos_wdata[31:0]``
``cand_rd_req``,           ``u_apb`` to ``u_pred``     Candidate read, one-cycle request
``cand_rd_addr[7:0]``
``cand_rd_valid``,         ``u_pred`` to ``u_apb``     Read data, with a one-cycle valid
``cand_rd_data[63:0]``
``capt_rd_req``,           ``u_apb`` to ``u_capt``     Capture read, one-cycle request
``capt_rd_addr[7:0]``
``capt_rd_valid``,         ``u_capt`` to ``u_apb``     Read data, with a one-cycle valid
``capt_rd_data[31:0]``
``capt_start``,            ``u_apb`` to ``u_capt``     Arm pulse and its settings
``capt_band``,
``capt_on_apply``
``capt_busy``,             ``u_capt`` to ``u_apb``     Status, and a pulse that sets ``STATUS.capt_done``
``capt_done_set``
``out_mark``               ``u_cancel`` to ``u_capt``  With the east valids: this output's entry carried a mark
``update_pulse``           ``u_rls`` to ``u_apb``      One cycle per valid hand-off issued (``UPDATE_COUNT``)
``pass_busy``,             ``u_pred`` to ``u_apb``     Status
``sets_pending[1:0]``,
``cand_count[8:0]``
``retune_dropped_set``     ``u_pred`` to ``u_apb``     One-cycle pulse
``retune_merged_set``      ``u_pred`` to ``u_apb``     Sets ``STATUS.retune_merged`` (from release 1.3). High
                                                       in every cycle in which a registered retune meets an
                                                       earlier one of its source in the frame, so up to
                                                       three cycles in a row (phases 1 to 3). It is decoded
                                                       from ``u_pred`` registers and has no register of its
                                                       own.
``work_freq[159:0]``       ``u_pred`` to ``u_apb``     Working source frequencies, 40 bits each
``slot_info[32*NS-1:0]``    ``u_pred`` to ``u_apb``     ``SLOT`` register words
``slot_freq[32*NS-1:0]``    ``u_pred`` to ``u_apb``     ``SLOT_FREQ`` register words
=========================  ==========================  ==========================================================

The configuration from ``u_apb`` is one signal per field: ``lane_enable``,
``pll_enable``, ``lambda_shift[4:0]``, ``pll_shift[4:0]``, ``rls_energy[16:0]``,
``rls_p0[16:0]``, ``src_freq[159:0]``, ``src_order_min[31:0]``,
``src_order_max[31:0]``, ``src_enable[3:0]``, ``l1_center[39:0]``,
``l1_half_bw[31:0]``, ``l5_center[39:0]`` and ``l5_half_bw[31:0]``.

An SRAM wrapper has the ports ``clk``, ``en``, ``we``, ``addr``, ``wdata`` and
``rdata``. A read (``en`` high, ``we`` low) returns its word in ``rdata`` two
cycles later, from a register beside the macro that holds it until the next
read. ``spc_clock_gate`` has ``clk``, ``enable``, ``test_en`` and ``gclk``.
``spc_sync`` has ``clk``, ``rst_n``, ``d`` and ``q`` (two flops, reset 0).
``spc_reset_sync`` has ``clk``, ``rst_n``, ``test_mode`` and ``rst_out_n``.
