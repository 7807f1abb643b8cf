Pauridia-SPC interface
======================

This is what you see at the ports and registers of ``pauridia_spc``. The
arithmetic behind the outputs is given in the specification (Pauridia-SPC
specification).

Ports
-----

=======================  =====  =====  ==========  ==================================================
Port                     Dir    Width  Clock       Meaning
=======================  =====  =====  ==========  ==================================================
``clk_dsp``              in     1      --          140 MHz sample clock
``rst_dsp_n``            in     1      async       Reset of the ``clk_dsp`` domain, active low
``l1_in_valid``          in     1      clk_dsp     L1 sample valid, one cycle in four
``l1_in_i``              in     12     clk_dsp     L1 sample I, two's complement
``l1_in_q``              in     12     clk_dsp     L1 sample Q
``l5_in_valid``          in     1      clk_dsp     L5 sample valid, same cycle as ``l1_in_valid``
``l5_in_i``              in     12     clk_dsp     L5 sample I
``l5_in_q``              in     12     clk_dsp     L5 sample Q
``l1_out_valid``         out    1      clk_dsp     L1 residual valid, ``L`` cycles after its input
``l1_out_i``             out    16     clk_dsp     L1 residual I, 0 while not valid
``l1_out_q``             out    16     clk_dsp     L1 residual Q, 0 while not valid
``l5_out_valid``         out    1      clk_dsp     L5 residual valid
``l5_out_i``             out    16     clk_dsp     L5 residual I
``l5_out_q``             out    16     clk_dsp     L5 residual Q
``retune_valid``         in     1      clk_dsp     Retune event from the modem
``retune_data``          in     24     clk_dsp     ``{source[1:0], khz[21:0]}``
``pclk``                 in     1      --          50 MHz APB clock
``presetn``              in     1      async       Reset of the APB handshake, active low
``apb_paddr``            in     12     pclk        Byte address, bits [1:0] ignored
``apb_psel``             in     1      pclk        APB3 select
``apb_penable``          in     1      pclk        APB3 enable
``apb_pwrite``           in     1      pclk        APB3 write
``apb_pwdata``           in     32     pclk        Write data
``apb_prdata``           out    32     pclk        Read data, from a register
``apb_pready``           out    1      pclk        Transfer complete
``apb_pslverr``          out    1      pclk        Transfer failed, with ``apb_pready``
``scan_en``              in     1      --          Scan shift enable, 0 in function
``test_mode``            in     1      --          Reset synchronizer bypass, 0 in function
``scan_in``              in     8      --          Scan chain inputs (chain 0 on pclk)
``scan_out``             out    8      --          Scan chain outputs
=======================  =====  =====  ==========  ==================================================

Samples
-------

A sample is taken when ``l1_in_valid`` (or ``l5_in_valid``) is high at a rising
edge of ``clk_dsp``. The first ``l1_in_valid`` sampled at the third ``clk_dsp``
edge after ``rst_dsp_n`` rises, or later, aligns the frame, and later valids must
come in multiples of four cycles after it. Valids and retunes at the first two
edges are ignored, because the domain is still in reset. A valid in any other
cycle is dropped and sets ``STATUS.slot_error``. No backpressure exists. The
residual of each sample leaves ``L = 1036`` cycles after it entered, on the same
band's east port, with its valid high for one cycle.

Retune events
-------------

A retune is taken when ``retune_valid`` is high at a rising edge of
``clk_dsp``. ``retune_data[23:22]`` is the source and ``retune_data[21:0]`` its
new frequency in kHz. The new frequency takes effect at the output sample whose
input shared the retune's frame, ``L`` cycles after that sample entered. See
the specification for merging, the two pending sets and dropped retunes.

APB transfers
-------------

Every transfer crosses into ``clk_dsp`` and takes several ``pclk`` cycles:
``apb_pready`` stays low in the access phase until the ``clk_dsp`` side has
acknowledged. Reads and writes are 32 bits wide. ``apb_pslverr`` is set for an
unmapped address, a write to a read-only window, an access to a memory window
while its memory is busy, and a transfer that meets a low ``rst_dsp_n`` (section
Requests that meet). Writes to read-only registers are ignored without error,
and reserved bits read 0.

Registers
---------

=========  =================  ====  ===========  ==========================================================
Address    Name               Type  Reset        Fields
=========  =================  ====  ===========  ==========================================================
``0x000``  ``ID``             RO    0x53500002   ``[31:8]`` 0x535000, ``[7:0]`` ``LANES``
``0x004``  ``CTRL``           RW    0            ``[LANES-1:0]`` lane_enable, ``[8]`` pll_enable
``0x008``  ``STATUS``         mix   0            ``[0]`` slot_error (W1C), ``[1]`` retune_dropped (W1C),
                                                 ``[2]`` aligned, ``[3]`` filled_l1, ``[4]`` filled_l5,
                                                 ``[5]`` pass_busy, ``[7:6]`` sets_pending,
                                                 ``[8]`` capt_busy, ``[9]`` capt_done (W1C),
                                                 ``[10]`` retune_merged (W1C, from release 1.3)
``0x00C``  ``RLS_CFG``        RW    0x00001405   ``[4:0]`` lambda_shift, ``[12:8]`` pll_shift
``0x010``  ``RLS_ENERGY``     RW    109863       ``[16:0]`` E, 16 fraction bits
``0x014``  ``RLS_P0``         RW    65536        ``[16:0]`` initial covariance, 14 fraction bits
``0x018``  ``UPDATE_COUNT``   RO    0            Valid hand-offs issued to the RLS engine, wraps
``0x01C``  ``COMMIT``         WO    --           Write 1 to bit 0 to queue a pass; reads 0
``0x020``  ``CAPT_CTRL``      RW    0            ``[0]`` start (write 1, reads 0), ``[1]`` band,
                                                 ``[2]`` on_apply
``0x024``  ``CAND_COUNT``     RO    0            ``[8:0]`` candidates written by the last pass
``0x028``  ``CAND_HIGH``      RO    0            Bits [63:32] of the last candidate read
``0x040``  ``SRC0_FREQ_LO``   RW    0            Source 0 frequency ``[31:0]``, NCO units
``0x044``  ``SRC0_FREQ_HI``   RW    0            Source 0 frequency ``[39:32]`` in ``[7:0]``
``0x048``  ``SRC1_FREQ_*``    RW    0            Source 1, as source 0 (``0x048``, ``0x04C``)
``0x050``  ``SRC2_FREQ_*``    RW    0            Source 2 (``0x050``, ``0x054``)
``0x058``  ``SRC3_FREQ_*``    RW    0            Source 3 (``0x058``, ``0x05C``)
``0x060``  ``SRC0_ORDER``     RW    0            ``[7:0]`` order_min, ``[15:8]`` order_max, ``[31]`` enable
``0x064``  ``SRC1_ORDER``     RW    0            Source 1
``0x068``  ``SRC2_ORDER``     RW    0            Source 2
``0x06C``  ``SRC3_ORDER``     RW    0            Source 3
``0x070``  ``L1_CENTER_LO``   RW    0            L1 centre ``[31:0]``
``0x074``  ``L1_CENTER_HI``   RW    0            L1 centre ``[39:32]`` in ``[7:0]``
``0x078``  ``L1_HALF_BW``     RW    0            L1 half bandwidth, NCO units
``0x080``  ``L5_CENTER_LO``   RW    0            L5 centre ``[31:0]``
``0x084``  ``L5_CENTER_HI``   RW    0            L5 centre ``[39:32]`` in ``[7:0]``
``0x088``  ``L5_HALF_BW``     RW    0            L5 half bandwidth
``0x090``  ``WORK0_FREQ_LO``  RO    0            Working frequency of source 0 ``[31:0]``
``0x094``  ``WORK0_FREQ_HI``  RO    0            ``[39:32]`` in ``[7:0]``; sources 1 to 3 follow at
                                                 ``0x098`` to ``0x0AC``
``0x100``  ``SLOT0``          RO    0            ``[31]`` enable, ``[30]`` band, ``[29:28]`` source,
                                                 ``[27:20]`` order, ``[2:0]`` generation;
                                                 ``SLOT1`` to ``SLOT7`` follow every 4 bytes
``0x140``  ``SLOT0_FREQ``     RO    0            Frequency word of spur 0; spurs 1 to 7 follow
``0x400``  sine/cosine table  WO    --           Entry ``paddr[9:2]`` of every lane's table,
                                                 ``{sin[15:0], cos[15:0]}``
``0x800``  capture buffer     RO    --           Word ``paddr[9:2]``, ``{q[15:0], i[15:0]}``
``0xC00``  candidate table    RO    --           Bits [31:0] of candidate ``paddr[9:2]``; the read
                                                 latches bits [63:32] into ``CAND_HIGH``
=========  =================  ====  ===========  ==========================================================

``STATUS.retune_merged`` tells you that a retuned frequency never took effect.
The second and every later retune of one source in a frame set it: a retune
sampled at the ``clk_dsp`` edge E into a frame that already holds a retune of
its source makes bit 10 read 1 from edge E+1. Only retunes count. A retune that
replaces a frequency programmed in ``SRC_FREQ`` and committed in the same frame
does not set the flag. The flag stays set until you write 1 to bit 10.

A transfer raises its request at the ``pclk`` edge that ends its setup phase,
or later if the acknowledge of the previous transfer is still seen or the
``clk_dsp`` domain has just left reset. If E1 is the first ``clk_dsp`` edge
after that ``pclk`` edge, the transfer executes in the cycle from E1+2. A write
takes effect from the cycle after its execution cycle (E1+3). A ``COMMIT`` joins
the set of the frame that holds that cycle (a held ``COMMIT``, of the frame in
which a set becomes free), and a lane enable restarts its slots at the frame
after that one. So after a write of 1 to bit 10, bit 10 reads 0 from E1+3, and a
read does not yet see a merge in its own execution cycle. A ``STATUS`` read
started after the clear's ``apb_pready`` returns 0 in bit 10 unless a merge came
in between.

A merge that comes between your ``STATUS`` read and your clear is lost, because
the clear removes it. With back-to-back transfers this window is 19 to 23
``clk_dsp`` cycles, and longer with anything between them. So when bit 10 reads
1, write 1 to bit 10 first, then read ``STATUS`` until ``pass_busy`` reads 0 in
two reads in a row, and then read the working frequencies (``WORK0_FREQ`` to
``WORK3_FREQ``) that you act on. A merge after the clear sets
the flag again and is seen at your next read.

Release 1.3 added the bit by a metal-only ECO, and from release 2.0 it is
part of the RTL. Releases up to 1.2 read 0 there. ``ID`` reads the same value
in all of them, so the block cannot tell you whether bit 10 exists. Firmware
must learn the release from outside the block, for example from the revision
of the chip that contains it. The internal cycle of the set and the clear is
given in the specification (Pauridia-SPC specification, section Sets and
retunes).

The ``SLOT`` registers show the slot assignment of the newest set, pending or
applied, which is the assignment that the next pass is matched against. The
generation field is the slot's count of restarts, modulo 8. A disabled slot
reads its generation only, and its ``SLOT_FREQ`` reads 0. ``UPDATE_COUNT``
counts every valid hand-off when it is issued, including one whose write-back a
restart later discards, so that the count does not depend on cycle timing.

Requests that meet
------------------

=====================================  ===================================================================
Requests                               Outcome
=====================================  ===================================================================
Look-ahead read and write              Fixed cycles of each frame; they never meet
Sine table write while a lane is       The write is refused with ``apb_pslverr`` and no table changes
enabled
Sine table read                        ``apb_pslverr``; the window is write-only
Candidate read during a pass           ``apb_pslverr``; the pass is not disturbed and ``CAND_HIGH``
                                       keeps its value
Capture read while ``capt_busy``       ``apb_pslverr``; the capture is not disturbed
Write to a memory window that is RO    ``apb_pslverr``
Retune while a pass runs               Queued as the second pending set
Retune while two sets are pending      Dropped, no mark, ``STATUS.retune_dropped`` set
Two retunes of one source in a frame   One set; the later frequency wins and, from release 1.3,
                                       ``STATUS.retune_merged`` is set
Two retunes of one source in a         No set and both are lost; ``STATUS.retune_dropped`` and, from
dropped frame                          release 1.3, ``STATUS.retune_merged`` are set
Set of a W1C ``STATUS`` flag and a     The set wins, and the flag reads 1 from the next cycle whether it
write of 1 to its bit, in the cycle    was 0 or 1 before. This holds for ``slot_error``,
in which the write executes            ``retune_dropped``, ``capt_done`` and, from release 1.3,
                                       ``retune_merged``
Retune merge in the cycle in which a   That read returns bit 10 as it was before the merge, and the
``STATUS`` read executes               next read returns 1 (from release 1.3)
Retune merge between a ``STATUS``      The merge is lost (from release 1.3); clear bit 10 before you act
read and the clear of bit 10           on what you read
Retune and ``COMMIT`` in one frame     One set; the commit is applied first, then the retunes. A retune
                                       that replaces the committed frequency of its source does not set
                                       ``STATUS.retune_merged``
``COMMIT`` while two sets are pending  The transfer is held until a set is free
Configuration write after ``COMMIT``   The pass takes the programmed values at its start, so a write
before its pass starts                 that lands before ``STATUS.pass_busy`` rises is included
Set applied while an update of the     The restart wins; the update is discarded in the engine and in
same slot is in flight                 the lane
``RLS_CFG``, ``RLS_ENERGY``,           Each step reads its setting when it runs, so which update first
``RLS_P0`` or ``CTRL.pll_enable``      uses the new value is not specified
written while updates are in flight
Transfer while ``rst_dsp_n`` is low    Completes with ``apb_pslverr`` in its third access cycle, without
                                       the ``clk_dsp`` handshake
``rst_dsp_n`` during a transfer        The transfer ends with ``apb_pslverr`` if ``rst_dsp_n`` is low at
                                       any time from the ``pclk`` edge that ends its setup phase to the
                                       ``pclk`` edge that raises ``apb_pready``. A reset that ended
                                       before the first of these edges, or falls after the second,
                                       leaves the transfer served normally. A reset that falls within
                                       two ``pclk`` cycles before the edge that raises ``apb_pready``
                                       may instead leave the transfer served normally, because it has
                                       then executed. A write whose execution cycle (E1+2) has ended
                                       when ``rst_dsp_n`` falls has taken effect, completely, and the
                                       reset then clears the register (a sine/cosine table entry keeps
                                       it). A write that the reset meets earlier does not take effect
``presetn`` during a transfer          The transfer is abandoned; a write takes effect if and only if
                                       ``clk_dsp`` sampled its request, and then completely
First access after either reset        Served normally, after ``presetn`` once a held ``COMMIT`` has
                                       been taken
=====================================  ===================================================================
