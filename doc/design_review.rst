Pauridia-SPC design review
==========================

The plan was reviewed before design work by readers who had no part in it,
with only the requirements and the plan. A second reading of the plan added
cases R10 to R13. The plan as changed for release 1.1 (in-place storage in the
lanes, clock gates for register groups in the predictor and the APB interface,
the scan flop, the fixed outline and the hold margin) was read the same way
and gave cases R15 to R22. The release 1.3 change (``STATUS.retune_merged``,
as changed in the specification and the interface) was read the same way with
the requirements and gave cases R23 onward. Each row gives the failing case,
its severity, the fix that the specification adopted (or the reason for none)
and the testbench run or layout run that covers it. Bench runs are named by
their ``+test`` argument, and cases of the merge flag testbench
(``make merge-flag-bench``, which in release 1.3 was ``make meco-bench`` on the
patched copy) by the name in their progress lines. The layout plan of release
2.0 (clock trees, reset and scan-enable trees, repair) was read the same way,
with the requirements, the specification and the layout scripts, and gave
cases R33 onward. The three-lane derivative ``pauridia_spc3`` was read once
against the requirements and the whole plan, and gave cases D1 to D6. The
measurements of release 3.0.1 (CI by part, the sign-off's memory by part) and
the reservation table's generator gave cases D7 to D11. Faults found in the
RTL of release 3.0.1 and a firmware procedure that did not hold gave cases D12
to D15, which release 3.1 closes.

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
   * - R15
     - The plan did not say how a slot's sum is handed off once the sums are
       stored in place and only one entry is clocked a cycle, nor how the
       sums are cleared at a block boundary.
     - gap
     - The plan now says that the first frame's write of each slot is its
       product alone, and that the hand-off registers take the sum that is
       being written in the block's last frame.
     - Every vector run of the release bench against the model (``workload``,
       ``converge``, ``restart_staged``, ``overlap``): hand-offs and weights
       equal the model's.
   * - R16
     - After a pause of a lane's clock the sums move to other entries; if
       the hand-off read an entry by slot number, every later valid block
       would hand off another slot's sum.
     - gap
     - The hand-off takes the value being written at the pointer, never an
       entry by number (plan, Reference delay and accumulator storage).
     - ``converge`` and ``workload`` enable and disable lanes against the
       model. A pause in mid-block followed by valid blocks is not a bench run.
       A side-by-side simulation of the old and the new lane with random
       pauses, 10 million cycles, matched at every lane port while the change
       was made; it is not kept in the project.
   * - R17
     - The reset table said that ``rst_dsp_n`` clears every ``clk_dsp``
       register, while the lanes' new entries have no reset.
     - error
     - The table now names control registers; datapath words that no output
       uses before they are written again keep their value. The replaced
       shift registers had no reset either.
     - ``reset_dsp``, ``reset_both`` and the four-state reset check
       (``make reset-x``): no unknown value on any control output.
   * - R18
     - The configuration registers load from held write data on the crossing
       into ``clk_dsp``; gating them differently might change what the
       crossing check judges.
     - gap
     - The held address, data and result registers keep their structure; the
       configuration registers are behind new gates on the ``clk_dsp`` side.
     - The sign-off's ``crossings`` check of release 1.1.
   * - R19
     - Gate enables that settle late could glitch the gated clock, and a
       register group with several load conditions needs the OR of them.
     - wording
     - The plan says that the gate latches its enable while its clock is low,
       that the enable is the OR of the conditions, and that the sign-off
       times every enable to its gate.
     - The sign-off's ``slack`` check (clock-gating setup and hold) and
       ``make bench`` (registers load as before).
   * - R20
     - The plan gave no area, power or timing figure for the changes, and the
       size table predates them.
     - gap
     - The figures stand in the release 1.1 record with the run that gave
       them; the size section names that run.
     - Run r6 (``make signoff`` of release 1.1) and ``runs/release_1.1.rst``.
   * - R21
     - Halving the hold repair margin gave no measured reason, and added gate
       skew and the kit update's capacitance raise the risk.
     - gap
     - The margin's reason is the flow-to-sign-off gap; the sign-off judges
       hold at every corner and mode on both databases with the 0.05 ns
       uncertainty of the limits.
     - Run r6, ``slack`` of base and eco.
   * - R22
     - The new hold buffers and gates change the count of barred delay cells
       in the base, on which the ECO's 90% retention depends.
     - gap
     - None in the plan; the ECO check measures it.
     - ``eco-check`` and ``barred-cells`` in run r6.
   * - R23
     - "Merged" named two cycles in the specification, the entry of a
       registered retune into its frame and the end-of-frame step, while the
       interface said the flag is set when a retune arrives. The set cycle was
       not given at the ports.
     - wording
     - The specification defines a merge as the entry into the frame. The
       interface says that a second retune of a source sampled at edge E in
       the frame makes bit 10 read 1 from E+1.
     - "merge in frame 0" and "merge in frame 0 after rst_dsp_n" (pulse at E,
       rise at E+1).
   * - R24
     - The clear had no anchor at the APB port, and the row of a set and a
       clear in one cycle did not say which cycle it means.
     - gap
     - The interface says that the request rises at the ``pclk`` edge that
       ends the setup phase (later if the previous acknowledge is still seen
       or ``clk_dsp`` just left reset), that the clear executes in the cycle
       from E1+2 and bit 10 reads 0 from E1+3, and that a read started after
       ``apb_pready`` returns 0 unless a merge came in between. The row names
       the cycle in which the write executes.
     - "clear", "set and clear together", "clear after a set" (the executing
       cycle is derived from the ``pclk`` edge and asserted).
   * - R25
     - The table of requests that meet was incomplete and partly false. Two
       retunes of one source in a dropped frame make no set, a merge in the
       cycle in which a ``STATUS`` read executes was missing, the row of a set
       and a clear said the flag stays 1 although it may have been 0, and the
       set-wins rule of ``slot_error``, ``retune_dropped`` and ``capt_done`` was
       stated nowhere.
     - error
     - Rows for the dropped frame, the read in the merge cycle and the merge
       between a read and a clear. One row now gives the set-wins rule for
       every W1C flag, whatever the flag was before.
     - "merge in a dropped frame", "read in the merge cycle" (bit 10 reads 0,
       the next read 1), "read after a merge", "set and clear together";
       broken copy ``read_ahead``.
   * - R26
     - A merge between the firmware's ``STATUS`` read and its clear is lost,
       in a window of 19 ``clk_dsp`` cycles or more.
     - gap
     - The interface says so and tells you to clear bit 10 first and then,
       after the wait that D15 adds, read the working frequencies that you
       act on. The ECO is not changed,
       because the other W1C flags behave the same way.
     - "clear after a set" (a merge one cycle before the clear is cleared).
   * - R27
     - A frequency programmed in ``SRC_FREQ`` and committed in a frame is
       replaced by a retune of its source in the same frame without a flag,
       since only a second retune counts.
     - gap
     - Both documents say so. The design is kept, because the flag reports
       retunes that never took effect.
     - "commit and one retune" (flag clear, working frequency is the
       retune's), "commit and two retunes" (rise at the second retune's edge
       plus one); broken copy ``commit_sets``.
   * - R28
     - Firmware cannot tell release 1.3 from release 1.2, because ``ID`` is
       unchanged, and it must stay so.
     - gap
     - The interface says that ``ID`` reads the same in both and that the
       release must be learnt from outside the block.
     - None needed; the locked runs of the patched copy (release 1.3's
       ``make meco-bench``) read ``ID`` as before.
   * - R29
     - ``retune_merged_set`` can be high for up to three cycles in a row, one
       for every retune of a source after its first in the frame, which the
       table of internal interfaces did not say.
     - wording
     - The table says so.
     - "phase run" (retunes in phases 0, 1 and 3, clear in phase 2: rise,
       fall, rise again) and "four retunes of one source" (pulse in phases 1
       to 3).
   * - R30
     - A set one cycle after a clear was not tested, nor a set and a clear in
       one cycle with the flag already at 1.
     - gap
     - None in the documents; the cases were added.
     - "set one cycle after a clear" (fall at the executing cycle plus one,
       rise one cycle later), "set and clear together, flag set" (no fall);
       broken copies ``clear_wins`` and ``late_clear``.
   * - R31
     - Resets were not tested as the requirements ask: ``rst_dsp_n`` only for
       6 cycles against a minimum of 4, both resets only at power-up with the
       flag clear, no reset inside a clear and no clear as the first access
       after ``rst_dsp_n``.
     - gap
     - None in the documents; the specification now says that a clear cut by
       ``presetn`` takes effect if and only if the first synchronizer flop took
       the request.
     - "4-cycle rst_dsp_n", "both resets", "presetn at point 0" to "point 5 of
       a clear" (kept before the first flop's edge, cleared after),
       "rst_dsp_n at point 1, 3 and 5 of a clear" (``apb_pslverr``, bit 10 reads
       0), "clear at once after rst_dsp_n", "clear as the first access after
       rst_dsp_n"; broken copies ``reset_kept`` and ``clear_needs_request``.
   * - R32
     - The specification described the pulse as a structure (an OR over the
       sources), while the metal-only ECO builds the same function from a 4:1
       multiplexer of the held flags selected by the retune's source, and it
       did not mention the read-back path into the held read data.
     - wording
     - The specification describes the function and says that bit 10 reaches
       ``rdata_hold[10]`` with the other ``STATUS`` bits.
     - The meco database's sign-off, equiv and slack; the merge flag
       testbench's ``STATUS`` reads.
   * - R33
     - Every SRAM clock feed was tapped from the same tree net, which one
       ``sg13g2_buf_8`` drove together with a ``sg13g2_buf_16`` 1.3 mm away and
       six feed repeaters. The finished base had 8 clock pins up to
       0.327 ns at the slow corner, over the 0.30 ns limit, and only the last
       check of ``make signoff`` would have seen it.
     - fault
     - Each feed takes a tree net of its own, a tree driver whose loads' edges
       come within 0.03 ns of 0.27 ns gets the next larger buffer, and the
       finishing stage and the ECO stop on any clock pin over 0.27 and
       0.285 ns.
     - ``make clock-slew`` on both databases, the finishing and ECO stages'
       slew check (run r9).
   * - R34
     - The tap of an SRAM feed was chosen 1.3 ns ahead of the registers
       whatever the feed's length, while each 400 um repeater adds about
       0.12 ns, so a 2 mm feed left its SRAM clocked only 0.7 ns early, under
       the macros' input hold.
     - fault
     - The tap is chosen with 0.12 ns for each repeater, the stage logs each
       SRAM's clock arrival, and hold repair pads the SRAM inputs where a feed
       still leaves too little.
     - The clock-tree stage's log and the sign-off's hold slack at the SRAM
       inputs (run r9).
   * - R35
     - After the power recovery the routing stage ended at 0.065 ns of setup
       and 0.046 ns of hold in its own timing, under its margins of 0.10 and
       0.05 ns, and went on. At the low end of the flow's gap to the sign-off,
       the base would have signed off at 0.355 ns, under the 5% margin.
     - fault
     - The recovery keeps 0.15 ns, and the stage repairs setup and hold on
       extracted wires in up to three rounds until both margins hold and stops
       otherwise. The 5% margin of the base and the 0.10 ns of the eco are held
       by a project check of each sign-off run.
     - ``make setup-margin`` on both databases and its bad case; the routing
       stage's log (run r9).
   * - R36
     - A recovery of all spare slack would take the 0.5 ns that the spare cells'
       reach assumes on the register-level paths (status, configuration,
       decode, read data), which a metal-only change cannot get back.
     - fault
     - The 3,700 cells on the paths into the APB interface's registers are
       held out of the recovery, and the stage logs the worst setup slack into
       those registers.
     - The routing stage's log (0.437 ns in its own timing on run r9's base).
   * - R37
     - Hold repair now pads only ends that miss the 0.05 ns margin, so many
       ends sit just above it in the flow's timing, and the gap between the
       flow's hold slack and the sign-off's was not measured.
     - gap
     - The gap was measured: the sign-off reads the worst hold slack above the
       flow's on every release 2.0 trial, by 0.01 to 0.03 ns. The margin stays.
     - Release 2.0 record, trials and run r9 (flow against sign-off hold).
   * - R38
     - Both modes hold ``scan_en`` by case analysis, so the scan-enable tree is
       outside every timing and electrical check, and the integration notes
       gave no settle time for a change between shift and capture.
     - gap
     - ``make scan-enable`` times the tree with ``scan_en`` free at the slow
       corner: every scan-enable pin settles within 10 ns of the port with an
       edge under 2.5 ns. The integration notes state the 10 ns.
     - ``make scan-enable`` on both databases and its bad case (run r9).
   * - R39
     - Turning off the repair's cures of nets that neighbours could disturb
       left the asynchronous resets, the scan enable and the SRAM inputs
       without them, and no check analyses crosstalk glitches.
     - gap
     - The cures stay on in release 2.0; they cost about a hundred buffers.
       Crosstalk glitches are still not analysed by any check.
     - Listed as open in the release 2.0 record.
   * - R40
     - The rebuilt reset tree was reshaped by later repair into 13 levels with
       344 inverters, so the database did not hold the tree that the
       specification describes, and the tie-off nets still carried 687
       buffers and inverters that the specification said were gone.
     - wording
     - The tree cells are held from repair, and the specification says that
       the tie-off nets keep their buffers, with the trial that measured the
       alternative. The repair's cures still add buffers on the reset tree's
       nets (223 on run r9's base), so its deepest pin is 14 buffers down and
       the mean 9.6, against 36 and 28 in release 1.3; the scan-enable tree
       stays 4 deep everywhere.
     - ``make measure-m2`` on run r9's databases (tree depth and cells).
   * - R41
     - The tree stage stopped only if it found no tree at all, so a lost reset
       root would have left one tree rebuilt and passed.
     - gap
     - The stage stops unless every scan-enable pin is on the rebuilt tree and
       a reset tree was built.
     - The placement stage's log (run r9).
   * - R42
     - The count of limit violations that decides whether routing repairs
       design rules read 0 on every run and had never been seen to count.
     - gap
     - ``make limit-violations-bad`` plants a capacitance limit on the placed
       layout and expects the count to rise; CI runs it.
     - ``make ci``.
   * - R43
     - The specification's leaf slew for ``sg13g2_buf_2`` (0.17 ns) was wrong
       by the fit it cited, the step from 0.27 to 0.285 ns was not derived, the
       sentence on which register groups the clock gates switch was dropped,
       and the budgets did not say how repair changed.
     - wording
     - Corrected in the specification (Clock structure, Repair, Budgets) and
       in the tools' notes.
     - None needed.
   * - D1
     - A fix for the derivative in shared logic rebuilds the two-lane block:
       one more register in ``spc_cancel`` makes ``P`` 13 and ``L`` 1,037 at
       two lanes too, so the signed-off base, its ECO and the receiver's
       calibrated latency change. The same holds for a floorplan script edited
       to place a third table.
     - serious
     - Every difference of the derivative is behind ``LANES`` (the two-lane
       value gives the released logic) or behind its own settings (its design
       description, ``flow/settings_spc3.tcl`` and the updated kit's files,
       selected by ``PRODUCT=pauridia_spc3``). The two-lane netlist, routed
       DEFs and GDS digests keep release 2.0.1's SHA-256 sums.
     - ``make layout-sums`` in ``make signoff`` against the release's sums,
       and ``make layout-sums-bad``, which changes the base DEF by one line
       and must be refused.
   * - D2
     - At the 5, 5, 6 issue pattern RLS stages of different spurs fall in one
       cycle (gaps of 5, 6, 10, 11, 16, 21 and 22 cycles, against multiples of
       8 at two lanes), so a binding free of conflicts modulo 8 can claim one
       multiplier or state port twice.
     - serious
     - The specification gives the reservation table of the multipliers, the
       reciprocal units and the state ports over the 16-cycle period of three
       issues, and the engine holds an assertion that fails on a second claim
       in one cycle at either lane count.
     - Every bench run at both lane counts; ``make rls-schedule-bad`` (a
       broken schedule must fail the three-lane workload on the assertion);
       ``workload`` at three lanes against the model with 12 updates a block.
   * - D3
     - The Floorplan section put the third table in the south row with a
       300 um pin window, while the derivative section puts five macros in the
       north row.
     - minor
     - The derivative has a floorplan of its own in the specification, five
       macros in the north row.
     - ``make PRODUCT=pauridia_spc3 check-floorplan`` in CI: macro places,
       orientation, pin sides, chains and layers.
   * - D4
     - The reading took the timing on the kit's cell Liberty (revision 0.1.4)
       for a home-made copy of the sign-off's setup check.
     - minor
     - Not adopted as a fault: the timing on revision 0.1.4 is the sign-off
       command itself, run by a configuration that reads that Liberty.
     - ``make PRODUCT=pauridia_spc3 signoff-lib014``, run by
       ``make signoff``.
   * - D5
     - The cell estimate mixed two baselines: 1.39 times the first
       synthesis's 67,393 cells is 93,676, and 13,400 registers is 1.43 times,
       not 1.39.
     - minor
     - One basis, 1.39 times the instances and 1.35 times the registers
       applied to 66,058 cells and 9,391 registers, gives about 92,000 cells
       and 12,700 registers.
     - The derivative's first synthesis, recorded with its count by unit
       (release 3.0 record).
   * - D6
     - A second product may read as a second design in a repository that
       holds one.
     - minor
     - The derivative is the same RTL at the other accepted lane count, set
       by its own design description with no unit copied, and a product of
       its own.
     - The README and the release table name it as a derivative with its own
       database.
   * - D7
     - The derivative's synthesized count, 93,289, held its seven SRAMs,
       while the two-lane block's 66,058 holds none.
     - minor
     - The specification, the README and the records give 93,282 standard
       cells and seven SRAMs. The ratio to the two-lane block stays 1.41.
     - The sign-off's ``synth_cells`` figure, 93,282 (run t2, recorded in
       ``runs/signoff.csv``).
   * - D8
     - ``make signoff`` ran the three sign-off runs side by side. Their peaks
       (16.8, 12.8 and 12.8 GB, run m3) add up to more than 80% of the
       machine's 47 GB, and runs started beside it were stopped by the memory
       limit.
     - serious
     - Two parts side by side, the derivative's runs and checks beside the
       two-lane block's, with the peak memory of every part recorded.
     - The memory table of ``make signoff``: 27.05 GiB at most in run r12.
   * - D9
     - CI ran up to 32 threads on 15 cores: four broken copies each building
       on four threads beside two sign-off runs of eight jobs. The copies set
       its length (1,033 s, run ci4).
     - minor
     - Four parts on pinned threads, 15 in all, with the copies built on one
       thread at ``-O1``.
     - The ``ci-time`` lines of ``make ci`` (runs ci6 and ci7).
   * - D10
     - The reservation table was written from the RTL's offsets with a
       harness outside the repository.
     - minor
     - ``make rls-table`` prints the table from the engine's stage decode.
     - ``make rls-table-bad`` in CI: the four broken schedules and four bad
       dumps refused.
   * - D11
     - Neither the engine's assertion nor the table checked that a quotient
       is complete when the gain stage reads it. The one broken schedule that
       reads it early is refused only because it also claims multiplier 2
       twice.
     - minor
     - The table's check refuses a read less than nine cycles after the load.
       The engine's assertion still does not check it.
     - ``make rls-table-bad``: a dump with one read moved a cycle early is
       refused.
   * - D12
     - A sine/cosine table write that had executed in E1+2 was lost when
       ``rst_dsp_n`` fell in E1+3 or E1+4, because ``sincos_we`` and each
       lane's ``table_we`` took the reset.
     - serious
     - Both strobes have no reset. The interface and the specification state
       that a write whose execution cycle has ended when the reset falls has
       taken effect.
     - ``make reset-benches`` (``reset_write_tb``: resets from E1+1 to E1+12
       at four entries, every lane's table read back), in CI and
       ``make signoff``; broken copy ``table_we_reset``.
   * - D13
     - The phase loop's floor shift in step 11 stepped -1 for every small
       negative error, so under noise every correction walked down by half a
       unit a block, and at ``pll_shift`` 20 no frequency error was pulled in.
     - serious
     - Step 11 scales the error by ``2^6`` and rounds half up, so the reset
       shift of 20 locks the loop.
     - Model tests ``phase_loop_holds_at_reset`` and
       ``phase_loop_pulls_in_at_reset``; vector cases ``pll_hold`` and
       ``pll_pull`` on the RTL (``make pll-cases``); broken copy
       ``pll_floor``.
   * - D14
     - The raw-reset synchronizer ``u_dsp_alive`` fed several ``pclk`` flops
       as data, so a fall of ``rst_dsp_n`` near a ``pclk`` edge could leave
       the request high in ``P_WAKE`` and hang every later transfer.
     - serious
     - The state machine takes the flag through one ``pclk`` flop, so its
       flops see one value.
     - ``make reset-benches`` (``apb_split_tb``: every mix of the machine's
       flop values from a reset just before and just after three edges);
       broken copy ``alive_direct``.
   * - D15
     - R26's procedure (clear bit 10, then read ``WORK``) read a working
       frequency before the merged set's pass had written it, and waiting for
       one read of ``STATUS.pass_busy`` at 0 could land in the one idle cycle
       between two passes.
     - error
     - The interface asks for two reads in a row with ``pass_busy`` at 0
       before ``WORK`` is read.
     - A scratch testbench outside the repository: 21 stale reads in 480
       trials with one read, none with two; not in the project's benches.
