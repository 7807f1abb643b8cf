Release 3.0.1: CI in four parts, the sign-off within the machine's memory, a short README, runs ci4, ci6, m3, r12, rel5 and ci7
===============================================================================================================================

Release 3.0.1 changes no layout. The two-lane block keeps release 2.0.1's
netlist, routed databases and GDS digests, and the derivative ``pauridia_spc3``
keeps release 3.0's. What changed is how the project is tested, signed off
and described:

- The testbench of release 3.0 (``tb/spc_tb.sv``, ``tb/spc_tb_pkg.sv`` and the
  nine three-lane cases) and the derivative's outline goal are in the locked
  limits, and the goal has left the derivative's configuration. ``signoff
  lock`` passes: 0 of 90 locked files missing or changed.
- ``make layout-sums`` holds the derivative's netlist, routed DEF and GDS digest
  to release 3.0's as well (``runs/release_3.0.sums``).
- CI runs in four parts on pinned threads, and prints each check's wall and CPU
  time.
- ``make signoff`` runs two parts side by side instead of three sign-off runs,
  and records the peak memory of every part.
- The README is short, and a user guide holds what left it.
- The specification describes the reciprocal as built, its reservation table is
  printed from the RTL by ``make rls-table``, and the derivative's cell count no
  longer holds its SRAMs (review rows D7 to D11).

CI
--

Run ci4 is ``.ci/run`` on a fresh clone of commit 2883f07 (release 3.0's CI
with a time table added) with an empty home folder and nothing else on the
machine. It passed in 1,033 s. The broken copies set its length: 28 bench
builds of about 160 CPU seconds each, four at a time with four compile threads
each, ran 1,027 s beside the two products' chains, whose sign-off runs took
eight jobs each. Up to 32 threads ran on the 15 cores.

CI now runs four parts on 4, 4, 3 and 4 threads, described in the user guide
(Running the tests). A broken copy compiles on one thread at ``-O1``, as the
sign-off compiles its own bench, which takes about 15% off its CPU time. Every
part that the requirements put in CI stays, for both products: the sign-off's
lock, design and bench checks with coverage and mutants, the flow through
global placement with its stops, the equivalence of the placed netlist with
the RTL, ``signoff run --early``, and the floorplan and scan check. Every
broken copy stays in CI as well, and the reservation table's bad cases joined
them. Run ci6, on a fresh clone of commit fe5207f alone on the machine, passed
in 839 s. The ``copies`` part ends last, at 833 s, and the others end within
90 s of it, so the cores are busy for most of the run (9,019 CPU seconds in
839 s, 72% of the machine). Run ci7, ``.ci/run`` alone on a fresh clone of
commit 17c0da1 (the final code and this record but for these lines) with an
empty home folder, passed in 732 s with at most 7.30 GiB of memory in use on
the machine. Its parts ended at 666 s (``bench2``), 665 s (``bench3``), 728 s
(``flows``) and 714 s (``copies``), so the flows to placement now set its
length.

The wall and CPU time of each check, from the ``ci-time`` lines of runs ci4 and
ci6. In ci4 the checks of each product ran one after the other beside the
copies. The early sign-off takes longer in ci6 because it runs on three jobs
instead of eight.

=============================================================  ============  ===========  ============  ===========
Part                                                           ci4 wall (s)  ci4 CPU (s)  ci6 wall (s)  ci6 CPU (s)
=============================================================  ============  ===========  ============  ===========
Tools                                                          0.5           0.5          0.4           0.4
Reference model tests                                          2.0           2.0          1.9           1.9
Own checks without layout                                      2.3           3.2          2.4           2.9
Bench, two-lane (lock, design, bench)                          28            78           33            90
Coverage and mutants, two-lane                                 278           1,380        385           1,419
Bench, derivative (lock, design, bench)                        33            91           36            98
Coverage and mutants, derivative                               350           1,786        512           1,851
Merge flag bench, two-lane                                     65            199          61            173
``prehop`` run, derivative                                     61            181          54            154
Flow to placement, two-lane (with floorplan checks)            47            151          64            122
Kit update, derivative                                         0.4           0.4          0.5           0.5
Flow to placement, derivative (with floorplan and scan check)  58            187          89            183
Four-state reset, derivative                                   0.7           1.4          1.1           2.1
Equivalence of the placed netlist, two-lane                    136           279          75            183
Equivalence of the placed netlist, derivative                  83            255          117           293
Early sign-off, two-lane                                       72            198          188           254
Early sign-off, derivative                                     96            263          222           323
Broken copy: merge flag any_retune                             109           110          97            96
Broken copy: merge flag clear_needs_request                    72            108          100           101
Broken copy: merge flag clear_wins                             75            105          104           107
Broken copy: merge flag commit_sets                            104           105          95            95
Broken copy: merge flag late_clear                             85            102          98            97
Broken copy: merge flag late_set                               101           101          96            96
Broken copy: merge flag no_set                                 96            96           97            97
Broken copy: merge flag read_ahead                             94            102          97            102
Broken copy: merge flag reset_kept                             87            102          74            94
Broken copy: two-lane retune_merged_bad/any_retune             187           157          136           134
Broken copy: two-lane retune_merged_bad/clear_needs_request    204           166          133           130
Broken copy: two-lane retune_merged_bad/clear_wins             178           170          147           147
Broken copy: two-lane retune_merged_bad/commit_sets            180           170          155           155
Broken copy: two-lane retune_merged_bad/late_clear             171           161          141           141
Broken copy: two-lane retune_merged_bad/late_set               170           167          145           145
Broken copy: two-lane retune_merged_bad/no_set                 151           151          150           153
Broken copy: two-lane retune_merged_bad/read_ahead             152           152          136           145
Broken copy: two-lane retune_merged_bad/reset_kept             154           156          126           145
Broken copy: two-lane select_source_bad/first_l5_entry_source  197           160          140           139
Broken copy: two-lane unbroken                                 200           163          138           137
Broken copy: derivative mutant17_bad/sel_match_stuck           65            172          146           146
Broken copy: derivative unbroken                               62            170          151           152
Broken copy: rls gain_early at 3 lanes                         48            147          58            156
Broken copy: rls recip_held at 3 lanes                         56            145          54            150
Broken copy: rls two_lane_spacing at 3 lanes                   50            136          54            150
Broken copy: rls unbroken at 2 lanes                           64            133          50            130
Broken copy: rls unbroken at 3 lanes                           58            158          54            147
Broken copy: rls weight_on_issue at 2 lanes                    47            119          48            133
Release bench copies, two-lane (11, four at a time)            --            --           430           1,572
Merge flag bench copies (9, four at a time)                    --            --           268           886
Derivative copies (2, two at a time)                           127           342          152           299
RLS schedule copies (6, one at a time)                         --            --           319           867
Reservation table bad cases                                    --            --           83            245
All broken copies (ci4: one part, -j4)                         1,027         3,543        --            --
Part: two-lane chain (ci4)                                     629           2,286        --            --
Part: derivative chain (ci4)                                   809           3,108        --            --
Part ``bench2`` (ci6)                                          --            --           748           2,569
Part ``bench3`` (ci6)                                          --            --           754           2,403
Part ``flows`` (ci6)                                           --            --           757           1,362
Part ``copies`` (ci6)                                          --            --           833           2,686
=============================================================  ============  ===========  ============  ===========

The sign-off's memory
---------------------

Run m3 measured the memory of the sign-off runs in run r11's tree: the
derivative's run and the base's run side by side on five jobs each, each under
``scripts/mem_peak.py``, which samples the proportional set size (PSS) of a
command and every process below it every 5 s, with the machine's memory in use
sampled every 10 s beside them.

================================  ==========  ==========
Sign-off run (run m3)             Peak (GiB)  Wall (s)
================================  ==========  ==========
``pauridia_spc3``                 16.8        3,163
``pauridia_spc``, ``base``        12.8        2,133
================================  ==========  ==========

The ``eco`` run is the same design on the same jobs as the ``base``. The three
runs side by side, as release 3.0's ``make signoff`` ran them, can therefore
reach 16.8 + 12.8 + 12.8 = 42.4 GiB, over the budget of 38 GiB (80% of the
machine's 47 GiB), before anything runs beside them. ``make signoff`` now runs
two parts side by side: the derivative's run and then its checks, and the
two-lane block's ``base`` run, its ``eco`` run and then its checks. With the
derivative's run beside the ``base`` run the machine held at most 32.2 GiB in
run m3, with CI run ci5 beside them as well. The bad cases of each product now
run four at a time, each bench build on one thread.

Run r12, the ``make signoff`` of a fresh clone of commit 59b0715 alone on the
machine, recorded every part (``build/own/memory/peaks.txt``). Memory figures
are in GiB, as is the machine's 47. The largest parts:

=====================================================  ==========  ==========
Part of run r12                                        Peak (GiB)  Wall (s)
=====================================================  ==========  ==========
Whole run: the machine's memory in use                 27.05       7,753
``pauridia_spc3``: sign-off run                        16.72       2,766
``pauridia_spc``: sign-off run of ``eco``              15.07       2,065
``pauridia_spc``: both runs on Liberty 0.1.4           13.46       799
``pauridia_spc``: sign-off run of ``base``             12.63       1,809
``pauridia_spc3``: run on Liberty 0.1.4                10.73       1,052
``pauridia_spc3``: views, 6 side by side               5.22        245
``pauridia_spc``: views, 6 side by side                3.77        168
``pauridia_spc``: bad cases, 4 side by side            3.38        1,158
``pauridia_spc3``: views load-back                     2.00        331
``pauridia_spc``: views load-back                      1.63        378
``pauridia_spc3``: scan shift                          1.57        467
``pauridia_spc3``: bad cases, 4 side by side           1.49        139
=====================================================  ==========  ==========

Every other part peaked under 1.3 GiB. A part that ends within the 5 s
sampling interval has no sample and is printed with 0.00; its memory was not
measured (14 parts of a few seconds, such as the setup-margin and barred-cell
checks). The machine's peak, 27.05 GiB, came 1,730 s into the run, with the
derivative's and the ``base`` sign-off runs side by side. It is 58% of the
machine and 11 GiB under the budget. Run m3 did not measure the ``eco`` run
and took it to equal the ``base`` run. In run r12 it peaked 2.4 GiB higher.

The derivative's sums
---------------------

Run ls1 is ``make PRODUCT=pauridia_spc3 layout-sums-record SUMS_RUN=r11`` on
run r11's build, which wrote ``runs/release_3.0.sums``, and then ``make
layout-sums`` and ``make layout-sums-bad`` for the derivative on the same
build. Both passed, and the bad case was refused::

   layout-sums refused a DEF of pauridia_spc3 changed by one line, whose sum differs from release 3.0's

Run r12 rebuilt both products with the release sums:

.. code-block:: text

   layout sums: ok build/synth/synth.v 95a344f388c30e2e...
   layout sums: ok build/flow/7_finish.def 3a014e0b47c61b8a...
   layout sums: ok build/eco/7_finish.def 677c0cf40d7beae2...
   layout sums: ok build/flow/7_finish.gds cd2c21a438fe2521...
   layout sums: ok build/eco/7_finish.gds 850e090b94d44353...
   layout sums: PASS, equal to the release
   layout sums: ok build/spc3/synth/synth.v b15aadaa9f33bd9b...
   layout sums: ok build/spc3/flow/7_finish.def 912d631b5f289715...
   layout sums: ok build/spc3/flow/7_finish.gds cb6476584e7cd87b...
   layout sums: PASS, equal to the release

The reservation table and the dividers
--------------------------------------

Run rt1 is ``make rls-table`` and ``make rls-table-bad`` on the tree of commit
c035e27. The tables that it printed at two and three
lanes are the specification's, unchanged. The four broken schedules and the
bad dumps were refused, and run r12 refused them again with the early-read
dump added::

   rls-table-bad: recip_held refused at 3 lanes: rls table: FAIL reciprocal unit 0 claimed twice: spur 2 loads it at cycle 13 while it holds spur 0, loaded at cycle 3
   rls-table-bad: early dump refused: rls table: FAIL reciprocal unit 0 read by the gain of spur 6 at cycle 59, 8 cycles after its load, before its 9-cycle division ends

Run u1 is ``make unit-cells`` for both products with the dividers' part rows
(units 0 and 1: 594 and 521 cells at two lanes, 586 and 530 at three). The
flat netlists of that synthesis had the release sums. The split between the
units depends on which unit takes the about 50 shared gates of the first
division step, which the report gives to unit 0, and the sum of the two
(about 1,115) does not.

A trial of the new ``make signoff``
-----------------------------------

Before run r12, the new ``make signoff`` ran on a copy of run r11's tree
checked out at commit fe5207f, with a stand-in for the sign-off command that
printed a verdict after 30 s. The builds rerun from the clock-tree stage on
gave the release sums of all three databases. The parts started in the
intended order (the derivative's and the ``base`` run first, the ``eco`` run
after the ``base``), each status file read 0, and the checks began. The trial
was stopped in the checks to leave the machine to run r12, so its end was not
seen; run r12 exercised it.

Sign-off
--------

Run r12 took 7,753 s (129 minutes) on 15 cores, against 10,670 s for run r11,
and ended ``signoff: OPEN, items on the pending lists``, with the two-lane
block open on release 1.1's goals alone, as in run r11:

.. code-block:: text

   signoff base: SIGNOFF OPEN pauridia_spc-base (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
   signoff eco: SIGNOFF OPEN pauridia_spc-eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
   signoff pauridia_spc3: SIGNOFF PASS pauridia_spc3: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff base, Liberty 0.1.4, timing,power,placement,bench,goals: SIGNOFF PARTIAL pauridia_spc_lib014-base (not signed off): 11 passed; open: goals; ...
   signoff pauridia_spc3, Liberty 0.1.4, timing,power,placement,bench,goals: SIGNOFF PARTIAL pauridia_spc3_lib014 (not signed off): 12 passed; ...
   views base eco: PASS
   views spc3: PASS
   bad cases of pauridia_spc refused by every check: PASS
   bad cases of pauridia_spc3 refused by every check: PASS
   signoff: OPEN, items on the pending lists

Every project check of the three databases, both products' views with their
load-back, every report and every bad case passed. The sign-off's figures of
the three databases equal run r11's, apart from the bench's simulation time,
so the targets table of the README stands with run r12 as its source. The
``lock`` check is not applicable in a clone outside the project's home tree.
``signoff lock`` in the home tree passed (0 of 90 locked files missing or
changed).

Run rel5 is ``make PRODUCT=pauridia_spc3 signoff-release
SIGNOFF_VARIANT_JOBS=10`` on run r12's database of the derivative, alone on
the machine after r12 (1,648 s, at most 23.63 GiB in use). It passed the
release bars. The ``lock`` check is not applicable in the clone, so 29 checks
passed against run rel4's 30:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pauridia_spc3: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Open
----

- The two-lane block's area goal (1.3% and 1.4% over) and the ``eco``'s power
  goal (0.2% over), and the power goal on Liberty 0.1.4, stay on
  ``signoff/pending``. No layout changed in this release.
- The engine's own assertion does not check that a quotient is complete when
  it is read. The reservation table's check does, on one dump a run.
- Four mutant survivors of the derivative (4, 15, 20 and 105) and the two-lane
  block's are unproved.
- No check analyses crosstalk glitches.
- CI ran alone in 839 s (ci6) and 732 s (ci7), so the time of one run varies
  by about 15% with the machine's state. Both are under the 1,200 s target.
