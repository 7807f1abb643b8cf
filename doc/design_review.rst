Pauridia-SPC design review
==========================

The plan was reviewed before design work by readers who had no part in it,
with only the requirements and the plan. A second reading of the plan added
cases R10 to R13. Each row gives the failing case, its severity, the fix that
the specification adopted (or the reason for none) and the testbench run or
layout run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - After ``rst_dsp_n`` in mid-traffic the look-ahead ring replays entries
       written before the reset, so east valids appear about ``P`` cycles after
       the first west valid instead of ``L``. At power-up, random SRAM words give
       false valids and marks.
     - serious
     - A fill flag per band, cleared by reset and set at the first wrap of the
       write address, forces the read valid and mark to 0 until the ring has been
       rewritten.
     - ``reset_dsp``, ``reset_both`` (first east valid exactly ``L`` after the
       first west valid, no other east valid); gate-level runs from random
       starts.
   * - R2
     - Two retunes in one frame share one mark, and retunes at samples 0, 1 and
       129 are all accepted while a set stays pending for about ``L`` cycles, so
       three sets compete for two slots and every later retune applies the
       previous one's set.
     - serious
     - The mark carries its set index. Retunes in one frame merge into one set.
       A retune that arrives while two sets are pending is dropped without a
       mark and sets ``STATUS.retune_dropped``. A set is released when its
       marked sample reaches the subtractor.
     - ``retune_queue`` against the reference model.
   * - R3
     - An RLS update issued before a retune writes the old spur's weight and
       covariance back after the slot was restarted, and selection in table
       order moves kept spurs between lanes.
     - serious
     - Generation numbers on every issue, hand-off and write-back, with stale
       ones discarded. Sticky slots: a kept spur keeps its slot and state.
     - ``retune_phase`` (a restart at each of the eight issue phases, one kept
       and one changed spur) against the model.
   * - R4
     - Correlations are measured against an older weight and late slots have a
       longer loop delay, so a new spur's weight overshoots and late slots can
       diverge.
     - serious
     - Every slot's update takes effect at the second block boundary after its
       hand-off, and the correlation is corrected by the pending weight change
       ``c - E*(w_e - w_used)``, bit for bit as in the model.
     - ``converge`` (a spur in every slot, outputs bit for bit against the
       model, residual power per slot in the model's figures).
   * - R5
     - A reset during an APB crossing tears values: ``presetn`` clears held
       address and data flops in the capture window, and ``rst_dsp_n`` between
       acknowledge and capture returns torn read data without an error.
     - serious
     - Held address, write data and read data have no reset. A write takes
       effect exactly when ``clk_dsp`` sampled its request. A transfer that
       overlaps a ``clk_dsp`` reset ends with ``apb_pslverr``.
     - ``reset_apb``, ``reset_dsp``, ``reset_both`` (each reset in each cycle of
       a write and a read crossing; old or new value, never a mix).
   * - R6
     - With a full-scale table the first-order correction overflows near 0, 90,
       180 and 270 degrees and the reference flips sign.
     - serious
     - The table amplitude is specified as 30000 and the corrected value
       saturates to 16 bits.
     - ``sat_angle`` against the model; the model's own test of every table
       entry and fraction.
   * - R7
     - Three lanes do not close: twelve updates in 64 cycles need an issue every
       5.33 cycles, and a fifth macro does not fit the north row.
     - serious if three lanes are chosen
     - Issues at fixed cycles on a 5, 5, 6 pattern at three lanes, a reciprocal
       that accepts an operand at every issue, and the third table in the south
       row. Two lanes were chosen.
     - First synthesis counts at both lane counts; ``workload`` prints
       ``updates_per_block``.
   * - R8
     - The banned cells of the kit update can use the whole ECO budget, since
       each one is a changed instance.
     - serious
     - The banned share is budgeted at 5% of the base's instances and counted at
       the first synthesis and at every routed layout. The SRAM clocking keeps
       large hold repairs out of the base.
     - Banned-cell count in the first synthesis record and at every routed
       layout.
   * - R9
     - The standard-cell area is underestimated once every flop is a scan flop.
     - minor
     - The outline is derived from the first synthesis with scan flops.
     - First synthesis record in runs/.
   * - R10
     - Retunes before the first sample take both pending sets, whose marks are
       later forced to 0 by the fill flag, so the queue stays full until the
       next reset.
     - serious
     - Before alignment a set gets no mark and is applied as soon as its pass
       ends, and its storage is released then.
     - ``prehop`` (hops before the first sample, then a hop after alignment).
   * - R11
     - A second pending set is matched against the slots active in the lanes,
       so it can keep a slot that the first pending set has already replaced.
     - serious
     - Each new set is matched against the assignment left by the newest
       earlier set, pending or applied.
     - ``overlap`` against the model.
   * - R12
     - A firmware configuration change has no defined order against a pending
       retune, so the retune's set later undoes it.
     - serious
     - A write to ``COMMIT`` queues a pass with the retunes, with the same
       marking and storage. It is held while no set is free.
     - ``regs`` (a retune, then a commit that changes an order range; both take
       effect).
   * - R13
     - An update written back before a restart but not yet loaded is loaded
       into the restarted spur at the next boundary.
     - serious
     - A restart clears the slot's staged updates, and a write-back whose
       generation differs from the slot's is discarded.
     - ``restart_staged`` against the model.
   * - R14
     - The first synthesis put 16.5% of its instances on the two barred
       complex gates (11,898 ``a22oi_1`` and 918 ``a221oi_1``, mostly in the
       multipliers), three times the ECO budget of 5%, so the kit update could
       not keep 90% of the base's instances.
     - serious
     - The two gates are kept out of synthesis and layout in the base, for 4.8%
       more cell area. The delay cells stay free for hold repair. This reverses
       the plan's choice not to bar cells in the base, because the budget
       cannot be met otherwise.
     - Barred-cell count of the first synthesis record and of every routed
       layout in the sign-off scripts.
