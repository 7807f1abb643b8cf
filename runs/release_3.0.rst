Release 3.0: the three-lane derivative pauridia_spc3, runs s3 to r11
=====================================================================

Release 3.0 adds ``pauridia_spc3``, the design at ``LANES`` = 3, as a product
of its own beside the two-lane block: twelve spur slots, six in each band,
seven SRAMs, a 2759.52 by 1379.70 um outline, built on the kit update from
synthesis on, with one database and no ECO. The two-lane block keeps release
2.0.1's netlist and databases byte for byte. The specification's section
Three-lane derivative describes the derivative, and the integration notes give
its own section.

The two-lane block
------------------

Every difference of the derivative is behind ``LANES`` or behind its own
settings, which ``PRODUCT=pauridia_spc3`` selects: the design description
``designs/pauridia_spc3.json`` (define ``SPC_THREE_LANES``), the layout
settings ``flow/settings_spc3.tcl`` over the two-lane block's, the updated
kit's files, and the build folder ``build/spc3``. The top level's source names
each product's module in full under that define. A first version named it
through a macro, which the sign-off's mutant check could not find, so that its
bench build kept the unmutated design and every mutant passed at either lane
count (run b3); the full names mended that, and the two-lane mutant figures
are release 2.0.1's again (26 of 30, 19 of 20, survivors 3, 9, 14, 18 and 101).

``make layout-sums`` now compares the two-lane netlist, routed DEFs and GDS
digests with release 2.0.1's sums (``runs/release_2.0.1.sums``, from run r10)
and fails on a difference. ``make layout-sums-bad`` changes the base DEF by
one line and must see it refused:

.. code-block:: text

   layout sums: ok build/synth/synth.v 95a344f388c30e2e...
   layout sums: FAIL build/flow/7_finish.def is e77c5c49a09af15b..., the release's is 3a014e0b47c61b8a...
   layout sums: ok build/eco/7_finish.def 677c0cf40d7beae2...
   layout sums: ok build/flow/7_finish.gds cd2c21a438fe2521...
   layout sums: ok build/eco/7_finish.gds 850e090b94d44353...
   layout sums: FAIL, 1 differ

A separate build of the two-lane block from the tree with the derivative's
Makefile and flow changes (run g6, ``make BUILD=... gds eco layout-sums``)
gave all five sums of release 2.0.1, and so did run r11.

Function and testbench at three lanes
-------------------------------------

The reference model takes the lane count as a setting, and
``model/gen_cases.py --lanes 3`` writes nine cases into folders of their own
(``tests/cases/*_lanes3``, 17,100 frames): the eight vector cases of the
two-lane bench at three lanes, with lane 2's slots in use, and
``lane_toggle_lanes3``, in which lane 2 is disabled and enabled in
mid-traffic. The eight two-lane cases regenerate byte for byte, except
``retune_queue``'s final ``STATUS``, whose bit 10 (``retune_merged``) the model
has set since release 2.0 while the locked case still holds the older value;
the bench compares bits 4:0 of that register, so no run changes.

The bench follows the lane count of the design it is built with. Its diff
against d1900fb adds lines and turns 15 two-lane constants into ones that
follow ``LANES`` (listed in the testbench document), and the twelve two-lane
runs print the same lines as before. The derivative's twelve runs (the
sign-off's cap) are the two-lane bench's with ``lane_toggle`` in place of
``prehop``, which runs on its own in CI (``make PRODUCT=pauridia_spc3
bench-prehop``). They reach every slot of the third lane: a spur in each of the
six slots of each band converging against the model and checked at the ports,
hops whose restarts land at every one of the twelve issue cycles, with lane 2's
slots restarted while their updates are in flight at the 5-cycle gaps, lane 2
off and on in mid-traffic, and vector runs whose lane 2 reads its own sine and
cosine table, loaded by APB. ``regs`` reads ``ID`` as ``0x5350_0003`` and the
3-bit lane enable. The workload prints ``updates_per_block`` 12,
``cycles_per_sample`` 4 and a latency of 1036 cycles with spread 0, so ``P``
stays 12 at three lanes.

==============================================  ======================  ======================
Figure                                          Two lanes               Three lanes
==============================================  ======================  ======================
Bench runs, simulation time                     12, 6.2 s (b2)          12, 9.9 s (b5)
Line and branch coverage                        98.8%, 98.6%            98.8%, 98.6% (b5)
Mutants, all logic                              26 of 30 (b4)           27 of 30 (b5)
Mutants, control logic                          19 of 20 (b4)           19 of 20 (b5)
==============================================  ======================  ======================

Run b4 is ``make bench-quality`` at both lane counts after the module names
were mended. At three lanes it left survivor 17, ``u_pred.sel_match`` of the
first L5 selection entry stuck at 0 for L5 slot 2, which no run reached
because no pass put the candidate held in slot 2 first. ``regs`` now makes
that pass at three lanes and checks every ``SLOT`` and ``SLOT_FREQ`` register,
and its broken copy (``tests/cases/mutant17_bad``, in ``make
PRODUCT=pauridia_spc3 release-bench-bad``) is refused::

    release-bench: sel_match_stuck refused: BENCH FAIL regs cycle 82660: L5 slots kept behind emptied ones, SLOT2: 0x108 reads cec00002, expected 00000001 (mask ffffffff)

The four survivors left at three lanes are the two-lane block's (testbench
document). The same check does not run at two lanes, so that every two-lane
run stays as it was, and the broken copy passes the two-lane bench.

RLS schedule at three lanes
---------------------------

The specification now gives the reservation table of the three multipliers,
the two reciprocal units and the state ports over the 16-cycle period of
three issues (RLS update, Reservation table), derived from the RTL's stage
offsets. A throwaway harness around the engine, not kept in the repository,
dumped its stage decode over 64 cycles at both lane counts and matched the
table. In this release the table was written from the RTL's offsets, and the
assertion below is what checks it. Release 3.0.1 commits a generator, ``make
rls-table``, whose output is the table. No stage pair that shares a resource is an issue distance apart,
so the RTL has no conflict and needed no change. An assertion in the engine,
active in every simulation at both lane counts, fails on a second claim of a
multiplier, a reciprocal unit or a state port in one cycle. ``make
rls-schedule-bad`` (run rs1, in CI) runs the workload on four broken
schedules:

.. code-block:: text

   rls-schedule: unbroken copy passed at 2 lanes: test=workload,verilator+error+limit+100      pass    0.60 s
   rls-schedule: unbroken copy passed at 3 lanes: test=workload,verilator+error+limit+100      pass    0.91 s
   rls-schedule: gain_early refused at 3 lanes: ... RLS schedule conflict: multiplier 2 and the p read claimed twice at block cycle 0
   rls-schedule: recip_held refused at 3 lanes: ... RLS schedule conflict: a reciprocal unit claimed twice at block cycle 61
   rls-schedule: two_lane_spacing refused at 3 lanes: ... RLS schedule conflict: a field write claimed twice at block cycle 15
   rls-schedule: weight_on_issue refused at 2 lanes: ... RLS schedule conflict: multipliers 0 and 1 claimed twice at block cycle 56

First synthesis (run s3)
------------------------

Runs s3, p3, f3 and t1 were made in the working tree while the bench and the
engine's assertion were being written, and the runs table names the commit
whose netlist they had: every synthesis of the derivative from then on gave
the same netlist (SHA-256 ``b15aadaa9f33bd9b...``), as the assertion and the
module names change no gate.

``make PRODUCT=pauridia_spc3 synth``, on the updated kit's technology LEF with
the five banned cells barred, gives 93,282 standard cells, 12,633 of them
registers, and seven SRAMs, with no banned cell (``make PRODUCT=pauridia_spc3
count-cells``; its total of 93,289, which this record gave until release
3.0.1, counts the SRAMs with the cells). That is 1.41 times the two-lane block's 66,058 cells and 1.35
times its 9,391 registers, against the plan's estimate of about 92,000 and
12,700. The count by unit (``make PRODUCT=pauridia_spc3 unit-cells``) is in
the specification: the three lanes take 61% of the cells, the RLS engine 17%
and the predictor 15%. Synthesis estimated the clock met with 0.10 ns to spare.

With every flop at the scan flop's size the cells take 1,575,904 um2 and the
macros 390,112 um2. At 53% in a 2:1 die this gives a core of 359 rows of 5,707
sites (2739.36 by 1357.02 um, 52.9%) and a die of 2759.52 by 1379.70 um,
fixed at the derivative's RTL freeze (commit 4c2e589) and set as the goal
``die_area_um2`` at most 3,807,310 in ``signoff/pauridia_spc3.toml``. The five
north macros need 2,323 um of the 2,739 um core width.

First placement (run p3)
------------------------

The first placement with scan flops, clock gates, 5% OCV and 0.2 ns
uncertainty at the slow corner, before any repair, missed by 0.283 ns (4.0% of
the period), TNS -16.28 ns over 199 ends. By unit:

=====================  ===================  ==============
Unit                   Worst slack (ns)     Failing ends
=====================  ===================  ==============
``g_lane2.u_lane2``    -0.283               41
``u_lane0``            -0.262               82
``u_lane1``            -0.104               73
``u_rls``              -0.030               3
``u_cancel``           +0.054               0
``u_la_l5``            +0.074               0
``u_la_l1``            +0.185               0
``u_pred``             +0.236               0
=====================  ===================  ==============

The worst paths run from the frame counter's phase (``u_frame.phase[0]``)
through its broadcast to every lane into the lanes' correlator products
(``corr_i_low`` and ``corr_q_low``), 44 cells deep, the same class as the
two-lane block's worst paths, longer in lane 2, which lies farthest east. Of
the three classes that the plan named, the RLS engine's operand selection at
the 5-cycle interval (``u_rls.mul_b``) missed by 0.030 ns, and the three-term
spur sum and the sample path across the longer die (``u_cancel``) met with
0.054 ns. Placement repair took every class to +0.294 ns by the flow's
estimate. No RTL change followed: a change to the lanes' phase broadcast or
the operand selection would have been a change behind ``LANES`` for 0.03 to
0.28 ns that repair already closes, and the routed database kept +0.193 ns at
sign-off, above the derivative's 0.10 ns margin.

Full pass and sign-off
----------------------

``make PRODUCT=pauridia_spc3 gds`` (run f3) runs the two-lane block's stages
with the derivative's settings: 8 scan chains (chain 0 on ``pclk``, 97 flops;
7 chains of 1,813 or 1,814), clock trees to 0.250 ns of clock-pin slew at the
slow corner, 560 hold buffers (the kit update bans the delay cells), 125 spare
groups of 1,692 cells, no routing violation or antenna net, in about 5
minutes on 8 threads. The flow's own extraction gave setup +0.100 ns and hold
+0.051 ns.

=========================================  ===============  ===============  ==================
Figure                                     First placement  Flow, routed     Sign-off (run t2)
                                           (p3, no repair)  (f3)
=========================================  ===============  ===============  ==================
Setup, slow corner                         -0.283 ns        +0.100 ns        +0.193 ns
TNS                                        -16.28 ns        0                0
Hold, fast corner                          --               +0.051 ns        +0.059 ns
Standard-cell area                         --               --               1,751,008 um2
Utilization of the core                    52.9% (synth.)   --               57.6%
Routing violations, DRC markers            --               0                0, 0
=========================================  ===============  ===============  ==================

The flow reads 0.09 ns less setup slack than the sign-off, the gap of the
layout tool's extraction and the platform's Liberty measured in run lg1.

Run t1 was the sign-off's layout, logic, timing and deck groups on the first
full pass: 22 checks passed, with setup +0.193 ns and hold +0.059 ns. Run t2 is
the whole sign-off of the derivative's database with ``--record``, which wrote
its 19 figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... die_area_um2=3.8073e+06 ... power_mw=82.727 period_ns=7.142 setup_slack_ns=0.19321 hold_slack_ns=0.058975 ...
   SIGNOFF PASS pauridia_spc3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run t2-k is the same database on the kit's own cell Liberty (``make
PRODUCT=pauridia_spc3 signoff-lib014``): timing, power, placement, bench and
goals passed, with setup +0.146 ns at the slow corner, hold +0.047 ns at the
fast corner and 84.39 mW at the workload, so no item goes on the pending list.

The project's own checks of the database (run o3) all passed: scan shift
through all eight chains (12,794 flops), the scan-enable tree (13,022 pins
settle 3.51 ns after the port), no banned cell in the netlist or the routed
DEF, current density at most 18.3% of the limit (Metal1 of ``VDD``), clock-path
slew at every corner and mode (worst 0.250 ns, slow corner), every spare group
intact within 167.5 um of every register, setup margin +0.193 ns against
0.10 ns, and the four-state reset check. The views (run v3, ``make
PRODUCT=pauridia_spc3 views views-check``) load back 18 of 18, the model
comparison holds 60 rows within 1 ps and the clock insertion is in the
integration notes.

The clean-checkout run (r11)
----------------------------

Run r11 is ``make signoff`` of a fresh clone of commit ceb0717, the commit on
which release 3.0 is declared. It built the two-lane base and eco and the
derivative, signed off the three databases side by side and then ran each
product's checks side by side:

.. code-block:: text

   signoff base: SIGNOFF OPEN pauridia_spc-base (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
   signoff eco: SIGNOFF OPEN pauridia_spc-eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
   signoff pauridia_spc3: SIGNOFF PASS pauridia_spc3: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff pauridia_spc3, Liberty 0.1.4, timing,power,placement,bench,goals: SIGNOFF PARTIAL pauridia_spc3_lib014 (not signed off): 12 passed; ...
   report pauridia_spc layout-sums: PASS

The derivative's record check held all 19 figures of run t2, and its netlist
and routed DEF are those of runs t2 and t2-k byte for byte (SHA-256
``b15aadaa...`` and ``912d631b...``). The two-lane netlist, DEFs and GDS
digests are release 2.0.1's (``make layout-sums``), and the two-lane
databases end SIGNOFF OPEN on the goals alone, as in run r10. Every project check of the three
databases, both view sets with their load-back, every report and every bad
case passed, and the run ended ``signoff: OPEN, items on the pending lists``
on the two-lane goals alone. It took 178 minutes (10,670 s) on 15 cores, with
run rel4, an extra-DRC run and CI run ci3 beside it for part of that time.
With the three sign-off runs side by side its memory in use came close to the
machine's 47 GB.

Run rel4 is ``make PRODUCT=pauridia_spc3 signoff-release`` on the
derivative's database (that of runs t2 and r11, SHA-256 ``912d631b...``),
made in the working tree beside run r11:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pauridia_spc3: 30 passed; not applicable: frozen, rebuilt, levels, faults

An earlier attempt beside the start of run r11 was stopped by the machine's
memory limit and is not counted.

Run dx3 is ``make PRODUCT=pauridia_spc3 drc-extra`` on the same GDS: the kit's
main and extra DRC rules, 862 rules, with no marker, in 97 minutes (5,838 s) on
four jobs, partly at low priority beside run r11. An earlier attempt was
stopped by the memory limit as well.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5838 s
   deck ran 862 KLayout rules; markers in build/spc3/signoff/drc-extra-base/drc

Worst paths
-----------

From ``make PRODUCT=pauridia_spc3 worst-paths`` on run t2's parasitics:

=====  ========  ===================================  ==========================================  ==========  =====
Setup  Slack ns  Start                                End                                         Units       Depth
=====  ========  ===================================  ==========================================  ==========  =====
1      0.194     ``u_capt.u_buf.u_macro``             ``u_capt.u_buf.rdata[6]``                   u_capt      3
2      0.368     ``u_pred.sel_count[1][3]``           ``u_pred.g_set[1].fq_q[1][4][8]``           u_pred      29
3      0.382     ``u_frame.aligned``                  ``u_rls.u_gate`` (clock gate enable)        u_frame,    19
                                                                                                  u_rls
4      0.388     ``u_pred.sel_count[1][3]``           ``u_pred.g_set[0].fq_q[1][4][8]``           u_pred      29
5      0.426     ``u_capt.u_buf.u_macro``             ``u_capt.u_buf.rdata[14]``                  u_capt      3
=====  ========  ===================================  ==========================================  ==========  =====

=====  ========  ===================================  ==========================================  ==========  =====
Hold   Slack ns  Start                                End                                         Units       Depth
=====  ========  ===================================  ==========================================  ==========  =====
1      0.059     ``u_lane1.table_wdata[16]``          ``u_lane1.u_sincos.u_macro/A_DIN[16]``      u_lane1     2
2      0.060     ``u_lane1.table_wdata[25]``          ``u_lane1.u_sincos.u_macro/A_DIN[25]``      u_lane1     2
3      0.066     ``u_lane1.table_wdata[17]``          ``u_lane1.u_sincos.u_macro/A_DIN[17]``      u_lane1     2
=====  ========  ===================================  ==========================================  ==========  =====

The worst setup path is the capture buffer's SRAM read (5.19 ns after its
clock at the slow corner) into the register beside it. Setup is at the slow
corner and hold at the fast one. The report holds the same tables on the kit's
own Liberty.

Closure
-------

No miss was left to burn down: the derivative met every target at its first
full pass, so no class of violation needed a fix and the routed database was
not changed by ECO.

What went unchecked
-------------------

- The two-lane ``prehop`` case's three-lane counterpart runs outside the
  sign-off's twelve runs (CI's ``bench-prehop``), so the sign-off's coverage and
  mutant figures do not count it.
- The check that catches mutant 17 runs at three lanes only; the same stuck
  flag passes the two-lane bench, whose draw holds another flag of that array.
  Other match flags of the selection entries are not covered by a check of
  their own.
- The sign-off's comparison of the final netlist with the RTL rests 2,219 of
  39,203 compare points of the derivative on 20,000 random cycles; the chain
  is proved by its ``equiv`` check and by the equivalence of the placed
  netlist in CI.
- Crosstalk glitches are not analysed, as for the two-lane block.
- The kit's density rules were not run on the derivative (a chip rule).
