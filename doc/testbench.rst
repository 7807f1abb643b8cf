Pauridia-SPC testbench
======================

The release testbench holds one ``pauridia_spc`` as ``dut`` and drives it at its
ports the way the modem, the synthesizers and the firmware do. It is
``tb/spc_tb.sv``, with the register map, reset values and candidate word in
``tb/spc_tb_pkg.sv``. Every run builds the same bench, and the plusarg
``+test=NAME`` selects what the run does. ``+seed=N`` sets its random streams
(seed 1 by default) and ``+period_ns`` the ``clk_dsp`` period. The ports,
registers and outcomes that it checks are those of the Pauridia-SPC interface
(sections Samples, Retune events, Registers and Requests that meet).

The bench follows the lane count of the design it is built with. The macro
``SPC_LANES`` sets ``LANES`` in ``tb/spc_tb_pkg.sv`` and ``SPC_TOP`` the cell
that the bench holds, 2 and ``pauridia_spc`` when they are not defined. The top
level's source defines both, from ``SPC_THREE_LANES`` for the three-lane
derivative ``pauridia_spc3``, which is tested by the same bench, built with the
defines of its design description (see Three lanes).

Stimulus
--------

The bench drives the following:

- west samples of both bands, from a case's vector files or random, with gaps
  and with valids off the frame slot
- retune events at chosen ``clk_dsp`` cycles
- APB transfers from a single master on ``pclk``, whose inputs change at
  ``pclk`` falling edges
- ``rst_dsp_n`` and ``presetn`` alone, together and overlapping, at times kept
  0.3 ns away from both clocks' rising edges
- ``test_mode``, while ``scan_en`` and ``scan_in`` stay at 0

``clk_dsp`` runs at 7.142 ns and ``pclk`` at 20 ns. The ``pclk`` phase is drawn
from the seed and set once at time 0. The one exception is a run of
``retune_merged`` on its own, which keeps its first ``pclk`` rising edge at 5 ns
(see Follow-on tests).

Checks
------

Every east valid is matched to the west sample of its band that entered 1036
cycles earlier. A missing or extra valid, another latency, or east data other
than 0 while the valid is low fails the run. The data is judged in two ways.
In a vector run each output must equal the reference model's, and with every
lane disabled each output must equal its input shifted left by 4 bits, from 40
cycles after the lanes were disabled. Register reads are compared with the
expected value under a mask, and each transfer is checked for ``apb_pslverr``
where the interface gives one and for its absence elsewhere.

A run prints ``BENCH`` lines as it goes and ends with ``BENCH PASS``, or with a
``BENCH FAIL`` line for each mismatch and a count. It stops after five
mismatches, and a watchdog ends a run that hangs. The lines ``FIGURE
latency_cycles``, ``FIGURE cycles``, ``FIGURE cycles_per_sample`` and ``FIGURE
updates_per_block`` give the sign-off its bench figures.

Runs
----

The sign-off runs every entry of the bench's ``plusargs`` in ``design.json``,
and its design check allows at most twelve runs. The bench has fourteen tests,
so ``select_source`` and ``retune_merged`` run as follow-on tests of two host
runs. The hosts are two of the short runs without vectors, so no run takes
longer than ``regs``, and the ``pclk`` offset of ``reset_apb`` with seed 5 lets
``retune_merged`` meet its phase exactly. The twelve entries are these:

==================================================  =======================================================  ===============================  =======
Run                                                 What it checks                                           Data                             Seconds
==================================================  =======================================================  ===============================  =======
``+test=workload``                                  3000 frames of eight spurs with two hops and gaps,       ``tests/cases/workload``         0.42
                                                    against the model; updates per block and cycles per
                                                    sample
``+test=converge``                                  4000 frames of eight spurs with the phase loop on,       ``tests/cases/converge``         0.51
                                                    four of them offset in frequency
``+test=retune_queue``                              Two sources in a frame, one source twice, the queue      ``tests/cases/retune_queue``     0.29
                                                    of two sets and a dropped third
``+test=retune_phase``                              Eight hops whose restarts fall at block cycles 0 to 56   ``tests/cases/retune_phase``     0.34
``+test=prehop``                                    Retunes before alignment, then two after it              ``tests/cases/prehop``           0.46
``+test=overlap``                                   A second hop matched against the first set's slots       ``tests/cases/overlap``          0.27
``+test=restart_staged``                            Hops that restart slots holding two staged updates       ``tests/cases/restart_staged``   0.29
``+test=sat_angle``                                 Saturation and a spur whose phase flips by 180 degrees   ``tests/cases/sat_angle``        0.34
``+test=reset_dsp +seed=3``                         ``rst_dsp_n`` during a write crossing, before and        none                             0.55
                                                    during transfers, from a busy state, during a pass and
                                                    during a capture
``+test=reset_apb +seed=5 +then=retune_merged``     ``reset_apb``: ``presetn`` in each cycle of a write      none                             0.91
                                                    and of a read crossing, between transfers and behind
                                                    a held ``COMMIT``. Then ``retune_merged``:
                                                    ``STATUS.retune_merged`` set by a second retune of a
                                                    source in a frame, not before alignment or by one
                                                    retune over a commit, kept by ``presetn``, cleared by
                                                    ``rst_dsp_n``, set and clear in the same and in
                                                    adjacent cycles, reads in the merge cycle, a merge in
                                                    a dropped frame, and resets that cut a clear
``+test=reset_both +seed=7 +then=select_source``    ``reset_both``: both resets together and overlapping     none                             0.43
                                                    in seven orders, with and without a transfer, and in
                                                    test mode. Then ``select_source``: odd sources in
                                                    every selection entry, with ``SLOT``, ``SLOT_FREQ``,
                                                    ``WORK_FREQ`` and ``CAND_COUNT`` after a commit and
                                                    after a retune that keeps two slots and refills two
``+test=regs``                                      Reset values, read and write masks, errors, sine table,  none                             1.42
                                                    candidate table, order ranges, captures, one spur on
                                                    lane 0 and two on lane 1 replayed after restarts
==================================================  =======================================================  ===============================  =======

Run b2 measured this bench with ``make bench``, ``make bench-quality``, ``make
release-bench-bad`` and ``make merge-flag-bench``. The seconds are the
simulator's wall time for each run in its bench check, 6.2 s for the twelve
runs against the sign-off's guide of 40 s. The check took 34 s with the
build.

Follow-on tests
~~~~~~~~~~~~~~~

The plusarg ``+then=NAME`` names a follow-on test, ``select_source`` or
``retune_merged``. The host test runs exactly as it does alone and prints the
same lines. With the bench of run b2, the logs of ``reset_apb`` and
``reset_both`` without ``+then`` equal those of release 1.0's bench line for
line, and with ``+then`` they differ only from the follow-on line on. When the
host test ends without an error, the bench prints ``follow-on NAME from cycle
N`` and runs the follow-on test under its own name, so its ``BENCH`` and
``BENCH FAIL`` lines carry that name. The follow-on test stops
the host's stimulus, resets both domains itself and counts its watchdog budget
from the cycle it starts at. After it, the run ends as any run does, and the
latency checks and figures then cover both tests. A host that failed, or that
the watchdog ended, starts no follow-on test. ``+test=select_source`` and
``+test=retune_merged`` still run each test on its own, which is the quickest
way to debug it.

``retune_merged`` aims transfers at single ``clk_dsp`` cycles, so it was written
for one ``pclk`` phase. It waits for a ``clk_dsp`` falling edge that has a
``pclk`` rising edge exactly 5 ns later, which is the phase of its run on its
own, and takes that edge as its time 0. At 7.142 ns and 20 ns the ``pclk`` edges
step through the ``clk_dsp`` period in 2 ps steps and repeat after 3571
``pclk`` cycles. A host with an even ``pclk`` offset in ps meets the phase
exactly and one with an odd offset within 1 ps. Behind ``reset_apb`` with seed 5
(offset 8.736 ns) the wait takes 5309 ``clk_dsp`` cycles, and the test starts
at cycle 12308. Its 54 progress lines then equal those of its run on its own,
with every cycle number 12308 higher and the reset epochs one higher. It adds 6
matched outputs in each band and 12 outputs equal to the input shifted by 4,
as in its run on its own. The same holds behind ``regs``, and behind
``reset_dsp`` and ``reset_both``, whose odd offsets move six of the printed
reset distances by 1 ps. If no such edge comes within 4000 ``pclk`` cycles, as
with ``+period_ns`` of 7.5, the test fails at once.

``select_source`` does not depend on the phase. Behind ``reset_both`` it prints
the same phase lines as on its own, at cycles up to 16 away from those of its
run on its own, and it adds 274 matched outputs in each band and 548 equal to
the input shifted by 4, as on its own.

Running the bench
~~~~~~~~~~~~~~~~~

You run the bench by hand with::

    tb/run.sh                                       # every run of design.json
    RUNS_OF=retune_merged tb/run.sh                 # the runs of design.json that take a test
    tb/run.sh "+test=regs +then=retune_merged"      # runs given in full
    tb/run.sh regs select_source                    # tests on their own, seed 1
    SEED=3 BUILD_DIR=build/tb_seed3 tb/run.sh reset_dsp
    DESIGN_JSON=designs/pauridia_spc3.json BUILD_DIR=build/tb3 tb/run.sh

``tb/run.sh`` passes each entry as the sign-off does, with ``+period_ns``
last, and keeps the log of each run in ``BUILD_DIR`` under the run's sign-off
name (``test=reset_apb,seed=5,then=retune_merged.log``). It prints the verdict
and seconds of each run and the total. ``SEED`` applies only to tests named on
their own, since an entry carries its own seed. ``DESIGN_JSON`` names another
design description, whose ``defines`` the build takes and whose runs it makes.
Give such a build its own ``BUILD_DIR``. ``RTL_DIR=DIR`` builds
the bench on a copy of the RTL in place of ``rtl/``. The vector runs read
``setup.hex``, ``frames.hex``, ``expected.hex`` and ``final.hex`` from their
folder, which ``model/gen_cases.py`` writes.

Broken copies
-------------

The two follow-on tests were each seen to fail on broken copies of the RTL. A
copy is a patch against ``rtl/`` in a folder under ``tests/cases``, applied
with ``patch -F0``.

==============================================  ==========================================================  ===============================
Copy                                            What is broken                                              First failure
==============================================  ==========================================================  ===============================
``select_source_bad/first_l5_entry_source``     Bit 0 of the source of the first L5 selection entry is 0    ``SLOT2`` after the commit
``retune_merged_bad/any_retune``                Every retune sets the flag                                  Retunes before alignment
``retune_merged_bad/clear_needs_request``       The clear also needs the synchronized request               ``presetn`` at point 2 of a
                                                                                                            clear
``retune_merged_bad/clear_wins``                A clear wins over a set in the same cycle                   Set and clear together
``retune_merged_bad/commit_sets``               A retune in a commit's frame sets the flag                  Commit and one retune
``retune_merged_bad/late_clear``                The clear acts one cycle late                               Set and clear together
``retune_merged_bad/late_set``                  The set acts one cycle late                                 Clear one cycle after a set
``retune_merged_bad/no_set``                    The flag is never set                                       Merge in frame 0
``retune_merged_bad/read_ahead``                A read sees a merge in its own cycle                        Read in the merge cycle
``retune_merged_bad/reset_kept``                ``rst_dsp_n`` does not clear the flag                       First read after ``rst_dsp_n``
==============================================  ==========================================================  ===============================

You run them with::

    make release-bench-bad

It first runs the entries of ``design.json`` that take ``select_source`` or
``retune_merged`` on an unchanged copy, and both must pass. Then it builds each
broken copy and runs the entry that takes the test of its folder. That run must
end with exit code 1 and a ``BENCH FAIL`` line under the test's own name, so a
copy that only the host test caught would not count. A patch that does not
apply, a copy that does not build, a folder without a patch or a test that no
entry takes fails the target. In run b2 each of the ten copies was refused at
the check in the table.

Where the broken copies run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every set of broken copies runs on every landing in ``make ci`` and again in
the bad cases of ``make signoff``. In CI each copy builds the bench on one
thread at ``-O1`` (``BENCH_BUILD_JOBS``), and the sets are spread over the
parts so that the 15 cores are never oversubscribed.

============================================  ======================================  ===============================  ==========================
Copies                                        Target                                  CI part (make jobs)              ``make signoff``
============================================  ======================================  ===============================  ==========================
``select_source_bad`` (1),                    ``make release-bench-bad``              ``copies`` (4)                   two-lane bad cases
``retune_merged_bad`` (9), unbroken copy
``retune_merged_bad`` (9) on the merge flag   ``make merge-flag-bench-bad``           ``bench2``, after the bench (4)  two-lane bad cases
bench
``mutant17_bad`` (1), unbroken copy           ``make PRODUCT=pauridia_spc3            ``bench3``, after the bench (2)  derivative's bad cases
                                              release-bench-bad``
``rls_schedule_bad`` (4, three at three       ``make rls-schedule-bad``               ``copies``, after the above      two-lane bad cases
lanes, one at two), unbroken copy at each
``fault_bad`` (3) on the reset benches and    ``make fault-benches-bad``, and with    ``copies``, last (3), and        bad cases of each product
the phase loop cases                          ``PRODUCT=pauridia_spc3``               ``bench3``, last (2)
============================================  ======================================  ===============================  ==========================

Other benches
-------------

``select_source`` carries the checks of the selection source bench that stood
beside the release bench, so that bench is retired.

``retune_merged`` carries the port checks of the merge flag bench
(``tests/retune_merged_tb.sv``). In run b2, its progress lines in a run on its
own came at the same cycles as those of that bench's build on the ports alone.
The merge flag bench stays as a project bench, because its build with probes
inside the design also checks the cycle of the set pulse, of the applied
clear, of a read's execution and of ``commit_req``, which the ports do not
show. The sign-off cannot take that build, since its
mutant runs flatten the design. You run it, with and without the probes, by
``make merge-flag-bench``, and its broken copies by ``make
merge-flag-bench-bad``. It is no longer an extra bench of the sign-off,
because its port checks are part of the release bench.

Three benches stand beside the release bench for faults that it cannot show,
at both lane counts. ``make fault-benches`` runs them, and ``make
fault-benches-bad`` runs each on its broken copy in ``tests/cases/fault_bad``:

==================================  ==========================================================  ==================
Bench                               What it checks                                              Broken copy
==================================  ==========================================================  ==================
``reset_write_tb``                  A sine/cosine table write with ``rst_dsp_n`` falling in     ``table_we_reset``
                                    the middle of E1+1 to E1+12: from E1+3 on every lane's
                                    table holds the new word, before it the old one, and the
                                    transfer ends with ``apb_pslverr`` unless the reset came
                                    within two ``pclk`` cycles of its end
``apb_split_tb``                    Every mix of the APB machine's flop values from
                                    ``rst_dsp_n`` falling 1 ps before and 1 ps after three      ``alive_direct``
                                    edges of an ``ID`` read, deposited after the edge: the
                                    cut read and the next two reads end
``pll_hold``, ``pll_pull`` (vector  The phase loop at the RLS reset values against the model,   ``pll_floor``
cases, ``tests/run_pll_cases.sh``)  bit for bit, on the release bench built as the sign-off
                                    builds it
==================================  ==========================================================  ==================

The release bench knows its vector cases by name, so ``tests/run_pll_cases.sh``
links each phase loop case as ``sat_angle``, which adds no check of its own, in
a run folder of its own. The reset benches read internal names (the APB
machine's flops and the SRAM model's array), so they run on the RTL only, and
``apb_split_tb`` covers one clock phase and ``rst_dsp_n`` alone, without
``presetn``.

Coverage and mutants
--------------------

The figures are those of ``make bench-quality`` in run b2, on the twelve runs
above.

========================================  ====================  ======
Measure                                   Result                Run
========================================  ====================  ======
Lines of the RTL reached                  98.8%, 1192 of 1207   b2
Branches of the RTL reached               98.6%, 503 of 510     b2
Mutants caught, 30 drawn over all logic   26 of 30 (86.7%)      b2
Mutants caught, 20 drawn in control       19 of 20 (95%)        b2
========================================  ====================  ======

The mutant bars are 26 of 30 and 14 of 20. The release bench is the only bench
of the sign-off, so these are also the figures of a release. Two mutants were
caught by a follow-on test after its host test had passed. Mutant 7 (the frame
alignment term ``frame_phase != 2'd0`` stuck at 0) failed ``retune_merged``
where ``slot_error`` is set beside the flag, and mutant 31 (bit 0 of
``sel_src[6]`` stuck at 0) failed ``select_source`` at the ``SLOT2`` read after
the commit. The draw over all logic replaced two mutants that were
proved equivalent and two that the sign-off's rules set aside, and the control
draw two that were proved equivalent. Five mutants survive. By a reading of the
RTL, none of them can change a port, but no proof of that finished.

========  ====================================================  ========================================================
Survivor  Mutant                                                Why no port shows it
========  ====================================================  ========================================================
3         ``value > 32767`` becomes ``> 32766`` in the L1 Q     A value of exactly 32767 gives 0x7FFF either way
          saturation
9         Capture write address not reset                       Every arm loads address 0 before the first write, and
                                                                no write happens while the capture is idle
14        Lane 1 ``drain`` bit 3 inverted in its clock enable   Changes the gated clock only while the lane is
                                                                disabled, when its weights are 0, and in the restart
                                                                block after the next enable, whose hand-off is dropped
18        Lane 0 ``hand_valid`` not reset                       Each bit is rewritten in frame 2 of a block, before the
                                                                first issue of its spur after alignment
101       RLS ``flight_gen`` condition inverted for spur 3      The spur's hand-off generation changes only in frame 2
                                                                of a block, never between its issue and its write-back
========  ====================================================  ========================================================

Three lanes
-----------

``pauridia_spc3`` is the same RTL at ``LANES = 3``, with twelve spur slots,
six in each band, a 3-bit lane enable and ``ID`` reading 0x53500003. The
engine issues the twelve updates of a block at cycles 0, 5, 10, 16, 21, 26, 32,
37, 42, 48, 53 and 58 after the hand-off. Its design description,
``designs/pauridia_spc3.json``, sets the define ``SPC_THREE_LANES``, which the
sign-off passes to the bench build as well, and from which the top level's
source defines ``SPC_TOP`` as ``pauridia_spc3`` and ``SPC_LANES`` as 3.

At three lanes the bench takes its slot count, lane enable masks, ``ID``
value, issue count and register list (61 registers) from ``LANES``. A vector
run reads its case from ``tests/cases/NAME_lanes3``, which ``model/gen_cases.py
--lanes 3`` writes. Three checks run only at three lanes:

- ``regs`` ends with two L5 spurs on lane 2 (slots 10 and 11), behind four
  that source 0 keeps on lanes 0 and 1. It replays their tones after a restart
  on noise and after lane 2 alone was disabled and enabled in mid-traffic. With
  lane 2 disabled every output must equal its input shifted by 4, and a table
  write with lane 2 alone enabled must end with ``apb_pslverr``. It then
  narrows source 0 so that L5 slots 2 to 5 are kept in place while slots 0
  and 1 are emptied (see Mutant 17).
- ``converge`` measures each slot's tone at the ports over the window that the
  case's ``figures.txt`` gives, and every slot must be at least 40 dB below its
  input. This holds each slot to the bar on its own, beside the match with the
  model.
- ``lane_toggle`` makes the ``CTRL`` writes of its case's ``writes.hex`` in
  mid-run (see Writes in mid-run).

Runs at three lanes
~~~~~~~~~~~~~~~~~~~

Run b3 made the sign-off's bench check at both lane counts (``signoff run
CONFIG --only lock,design,bench``), coverage and mutants at three lanes, the
two-lane comparison below and the broken copies. Both bench checks ended
``SIGNOFF PARTIAL`` with the bench passing, the three-lane one with 12 updates
per block, 4 cycles per sample and a latency of 1036 cycles with a spread of
0. Run b5 made the same bench checks, and coverage and mutants at three lanes,
after the check for mutant 17 was added to ``regs``. Both bench checks again
ended ``SIGNOFF PARTIAL`` with the bench passing and the same figures.

The twelve entries of the ``bench`` ``plusargs`` of
``designs/pauridia_spc3.json`` are these. The seconds are the simulator's wall
time for each run in the bench check of run b5, 9.9 s for the twelve runs
against the guide of 40 s. The check took 67 s with the build, on a shared
machine.

==================================================  =======================================================  =====================================  =======
Run                                                 What it checks                                           Data                                   Seconds
==================================================  =======================================================  =====================================  =======
``+test=workload``                                  3000 frames of twelve spurs with two hops and gaps,      ``tests/cases/workload_lanes3``        0.70
                                                    against the model; 12 updates per block and 4 cycles
                                                    per sample
``+test=converge``                                  4000 frames with a spur in each of the six slots of      ``tests/cases/converge_lanes3``        1.01
                                                    both bands and the phase loop on, six of them offset
                                                    in frequency; each slot's tone 40 dB down
``+test=retune_queue``                              Two sources in a frame, one source twice, the queue      ``tests/cases/retune_queue_lanes3``    0.42
                                                    of two sets and a dropped third; the queued sets
                                                    restart every slot of lane 2
``+test=retune_phase``                              Twelve hops that restart slots 9, 10 and 11 in the       ``tests/cases/retune_phase_lanes3``    0.54
                                                    frames of the twelve issue cycles, each with an update
                                                    in flight
``+test=overlap``                                   A second hop matched against the first set's slots 10    ``tests/cases/overlap_lanes3``         0.40
                                                    and 11
``+test=restart_staged``                            Hops that restart slots 9 to 11 and others, each         ``tests/cases/restart_staged_lanes3``  0.43
                                                    holding two staged updates
``+test=sat_angle``                                 Saturation, a slow spur in slot 9 through all four       ``tests/cases/sat_angle_lanes3``       0.53
                                                    quadrants and a spur in slot 10 whose phase flips
``+test=lane_toggle``                               Lane 2 disabled while its updates are issued and         ``tests/cases/lane_toggle_lanes3``     0.44
                                                    enabled after a set restarted its slots, then
                                                    disabled and enabled within one block, with lanes 0
                                                    and 1 on
``+test=reset_dsp +seed=3``                         As at two lanes, with every lane enabled and a pass      none                                   0.97
                                                    that fills all twelve slots
``+test=reset_apb +seed=5 +then=retune_merged``     As at two lanes                                          none                                   1.29
``+test=reset_both +seed=7 +then=select_source``    As at two lanes, with ``SLOT4`` to ``SLOT11`` empty      none                                   0.65
``+test=regs``                                      As at two lanes over 61 registers, then the two spurs    none                                   2.49
                                                    on lane 2, then L5 slots 2 to 5 kept in place while
                                                    slots 0 and 1 are emptied
==================================================  =======================================================  =====================================  =======

A vector run passes only if every output equals the model's, so lane 2's
spurs also show that the sine table of the third lane was loaded by the APB
writes of the case's setup. The sign-off takes at most twelve runs, so the case
``prehop_lanes3`` is not among them. Its retunes before alignment are also
made by ``select_source`` and ``retune_merged``, and it passes when you run
it by hand (``DESIGN_JSON=designs/pauridia_spc3.json tb/run.sh prehop``).

Writes in mid-run
~~~~~~~~~~~~~~~~~

A case folder can hold ``writes.hex``, with one write a line: the input frame,
the address and the data, and the end marker ``FFFFF FFF 00000000``. The model
takes each write at the output of that frame. The lanes sample ``CTRL`` once a
frame, at their commit, so the bench aims each write at a ``clk_dsp`` cycle 14
to 17 cycles before that output leaves the east port. It picks the ``pclk``
rising edge at which the request rises, counts two ``clk_dsp`` edges after the
first edge that follows it and skips edges closer than 100 ps to a ``clk_dsp``
edge. A write that cannot be aimed, a line out of order and a missing end
marker each fail the run.

The four cycles were found on ``lane_toggle`` with twelve seeds, whose
``pclk`` phases put the writes at different cycles. Writes 14, 15 and 17
cycles ahead of the output matched the model. At 12 and 13 cycles ahead a
write reached the next frame's output, and at 18 cycles ahead the frame
before, and each failed the match. Since the lanes sample ``CTRL`` once in four
cycles, 16 cycles ahead lies in the same window. Two writes four frames apart
could not both be aimed, because a write takes six ``pclk`` cycles (about 17
``clk_dsp`` cycles) before the next can start, so the writes of a case must be
at least eight frames apart.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was seen to fail once, on a broken copy of the RTL built with
``RTL_DIR`` or on a broken copy of a case.

=====================================================  ==================================================================
Broken input                                           First failure
=====================================================  ==================================================================
Lane 2 takes lane 1's enable bit                       ``lane_toggle``: output of frame 507 differs from the model;
                                                       ``regs``: lane 2 changed 0 of 256 tone outputs
Table writes refused only while lane 0 or 1 is         ``regs``: sine table write with lane 2 enabled ended without
enabled                                                ``apb_pslverr``
``ID`` reads 0x53500002                                ``regs``: ``ID`` after reset
Spur sum of lane 2 left out of the subtraction         ``converge`` and ``workload``: output of frame 48
``writes.hex`` with a write out of order               ``lane_toggle``: write 2 is malformed or out of order
``writes.hex`` without its end marker                  ``lane_toggle``: write 4 is malformed or out of order
Every write one frame late                             ``lane_toggle``: output of frame 507 differs from the model
Wrong tone frequency for slot 10 in ``figures.txt``    ``converge``: slot 10 removed 23.7 dB of its tone
Tone frequency of slot 11 missing                      ``converge``: the window or a slot's tone frequency is missing
Bit 2 of the first L5 selection entry's match flags    ``regs``: ``SLOT2`` reads ``cec00002`` after source 0 was narrowed,
held at 0 (``mutant17_bad/sel_match_stuck``)           expected ``00000001``
=====================================================  ==================================================================

Two-lane runs
~~~~~~~~~~~~~

Built without the defines, the bench makes every two-lane run as before. The
twelve runs of ``design.json`` were made with the bench of release 2.0.1
(commit d1900fb) and with this bench, on the same RTL, and
their ``BENCH`` and ``FIGURE`` lines were equal line for line (312 lines).
Only the simulator's own closing lines differ, in the source line of
``$finish`` and the wall time. In run b5 the bench with the check for mutant
17 was compared in the same way with the bench of commit 254b654, and the 310
``BENCH`` and ``FIGURE`` lines of the twelve two-lane runs were again equal,
those of the sign-off's two-lane bench check among them. Against d1900fb,
``tb/`` only adds lines, except for these, each of which now follows the lane
count and gives the same value at two lanes:

==================  ==========================================================  ==============================================================
File                Was                                                         Is now
==================  ==========================================================  ==============================================================
``spc_tb_pkg.sv``   ``LANES = 2``                                               ``LANES = `SPC_LANES``
``spc_tb_pkg.sv``   ``NREGS = 53``                                              ``NREGS = 37 + 2 * SLOTS``
``spc_tb_pkg.sv``   ``if (n < 45) return A_SLOT + 4 * (n - 37)``                ``if (n < 37 + SLOTS) ...``
``spc_tb_pkg.sv``   ``return A_SLOT_FREQ + 4 * (n - 45)``                       ``return A_SLOT_FREQ + 4 * (n - 37 - SLOTS)``
``spc_tb_pkg.sv``   ``CTRL`` write mask ``32'h0000_0103``                       ``32'h0000_0100 | ALL_LANES``
``spc_tb.sv``       ``pauridia_spc dut``                                        ```SPC_TOP dut``
``spc_tb.sv``       Case folder ``tests/cases/NAME/``                           ``tests/cases/NAME`` followed by ``CASE_SUFFIX``
``spc_tb.sv``       ``reset_dsp``: refused ``CTRL`` write ``32'h0000_0003``     ``ALL_LANES``
``spc_tb.sv``       ``reset_dsp``: ``CTRL`` write ``32'h0000_0103``             ``32'h0000_0100 | ALL_LANES``
``spc_tb.sv``       ``reset_dsp``: ``CTRL`` write ``32'h0000_0003`` before the  ``ALL_LANES``
                    capture
``spc_tb.sv``       ``regs``: unmapped addresses ``12'h120`` and ``12'h160``    ``A_SLOT + 4 * SLOTS`` and ``A_SLOT_FREQ + 4 * SLOTS``
``spc_tb.sv``       ``regs``: ``CTRL`` write ``32'h0000_0003`` at the           ``ALL_LANES``
                    reconfiguration
``run.sh``          Entries read from ``design.json``                           Read from ``$DESIGN_JSON`` (default ``design.json``), two lines
``run.sh``          ``no run of design.json takes``                             ``no run of $DESIGN_JSON takes``
==================  ==========================================================  ==============================================================

Coverage and mutants at three lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are those of ``signoff run signoff/pauridia_spc3.toml --only
lock,design,bench,coverage,mutants`` in run b5, on the twelve runs above, which
makes the checks of ``make PRODUCT=pauridia_spc3 bench-quality`` after the
bench check. Run b3 had measured no mutant, because the top level then named
its module through a macro, which the mutant check cannot find, so its bench
build kept the unmutated design. The top level now names each product's module
in full, and run b4 was the first to measure mutants at three lanes.

========================================  ==========================================  ======
Measure                                   Result                                      Run
========================================  ==========================================  ======
Lines of the RTL reached                  98.8%, 1207 of 1222                         b5
Branches of the RTL reached               98.6%, 509 of 516                           b5
Mutants caught, 30 drawn over all logic   27 of 30 (90%)                              b5
Mutants caught, 20 drawn in control       19 of 20 (95%)                              b5
========================================  ==========================================  ======

The coverage bars are 90% of lines and of branches. The seven branches not
reached are two ``case`` defaults (``spc_apb.sv`` line 512 and
``spc_predictor.sv`` line 446) and five arms of ``if`` statements, in the APB
crossing (``spc_apb.sv`` lines 240 and 244), the capture unit
(``spc_capture.sv`` line 100) and the predictor (``spc_predictor.sv`` lines 174
and 206).

The mutant bars are 26 of 30 and 14 of 20. Run b4 caught 26 of 30 and 19 of 20
and left five survivors. Four of them are the two-lane survivors of run b2
under other numbers, with the same reasons (see the table of the release bench
above), and they still survive in run b5. Mutant 17 was new at three lanes,
and ``regs`` catches it from run b5 on. No proof finished on the four that
survive.

========  ======================================================  ========================================================
Mutant    Change                                                  Why no port shows it
========  ======================================================  ========================================================
4         ``value > 32767`` becomes ``> 32766`` in the L1 Q        Survivor 3 at two lanes
          saturation
15        Lane 1 ``drain`` bit 3 inverted in its clock enable     Survivor 14 at two lanes
17        ``u_pred.sel_match`` bit 32 of 72 stuck at 0, which is  A port shows it. Caught by ``regs`` in run b5 (see
          bit 2 of the match flags of the first L5 selection      Mutant 17)
          entry
20        Lane 0 ``hand_valid`` not reset                         Survivor 18 at two lanes
105       RLS ``flight_gen`` condition inverted                   Survivor 101 at two lanes
========  ======================================================  ========================================================

Mutant 17
~~~~~~~~~

The mutant check names a flop of an unpacked array by its bit in the
flattened array, so ``u_pred.sel_match[32]`` is bit 2 of ``sel_match[1][0]``,
the first L5 selection entry. Bit ``s`` of an entry is set when the candidate
equals the newest assignment of slot ``s`` of its band in source, order and
frequency word, and that slot then keeps the candidate with all its state
(Harmonic predictor in the specification). With bit 2 held at 0, a first L5
candidate that L5 slot 2 holds counts as new. It fills the lowest free slot of
the band and restarts there, and slot 2 is disabled. The ``SLOT`` and
``SLOT_FREQ`` registers show the move as soon as the pass ends, and the
restart changes the L5 output while the lane is enabled.

No run of the bench of run b4 made a pass whose first in-band L5 candidate was
the one held in slot 2, and the broken copy below passed all twelve of its
runs. ``regs`` now ends, at three lanes only, by narrowing source 0 to orders
236 and 237 behind the lane 2 spurs. The four L5 candidates of that pass match
slots 2 to 5, which must keep their generations, and slots 0 and 1 are emptied.
Every ``SLOT`` and ``SLOT_FREQ`` register is compared with the bench's model of
the selection, and the run fails if that model does not show the first
candidate kept in slot 2.

The broken copy ``tests/cases/mutant17_bad/sel_match_stuck.patch`` holds the
bit at 0. You run it, beside an unbroken copy, with::

    make PRODUCT=pauridia_spc3 release-bench-bad

In run b5 it passed eleven of the twelve runs and failed ``regs`` with::

    BENCH FAIL regs cycle 82660: L5 slots kept behind emptied ones, SLOT2: 0x108 reads cec00002, expected 00000001 (mask ffffffff)

The entry had restarted in L5 slot 0 (spur 2) with generation 2, and ``SLOT6``
read disabled. The unbroken RTL passed all twelve runs.

The same copy built at two lanes passed all twelve two-lane runs in run b5,
because the check runs at three lanes only, so that every two-lane run stays
as it was. The two-lane draw holds another flag of the same array (bit 2 of
the third L5 entry, which ``overlap`` catches) and not this one, so the
two-lane figures do not show the gap.
