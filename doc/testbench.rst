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
    SEED=3 BUILD_DIR=build/tb3 tb/run.sh reset_dsp

``tb/run.sh`` passes each entry as the sign-off does, with ``+period_ns``
last, and keeps the log of each run in ``BUILD_DIR`` under the run's sign-off
name (``test=reset_apb,seed=5,then=retune_merged.log``). It prints the verdict
and seconds of each run and the total. ``SEED`` applies only to tests named on
their own, since an entry carries its own seed. ``RTL_DIR=DIR`` builds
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
