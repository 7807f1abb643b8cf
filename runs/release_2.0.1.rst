Release 2.0.1: the release bench, timing on the kit's Liberty, runs g5, lg1, b2, r10 and rel3
=====================================================================================================

Release 2.0.1 keeps the RTL, constraints, layout flow and databases of release
2.0, the new revision of every layer for the chip's next mask set, and changes
what checks and describes them. The release bench now carries
the checks of the merge flag ``STATUS[10]`` ``retune_merged`` and of the first
L5 selection entry's source, both databases are signed off a second time on
the kit's own cell Liberty (revision 0.1.4), the flow's setup gap to the
sign-off is measured endpoint by endpoint, and the integration notes describe
release 2.0.1's own databases.

The layout
----------

Run g5 is the ``make signoff`` of a fresh clone of commit 529cfc1 (release
2.0's design and records) on the current machine, and run r10 that of release
2.0.1 (commit d1900fb). Both rebuild the databases of release 2.0:

=========================  =======================================================================
File                       SHA-256 in runs g5 and r10
=========================  =======================================================================
Synthesized netlist        ``95a344f388c30e2e6f6355a138fa9b41b2f01d6b5ea9110223fd3bef8c563d2c``
Base DEF                   ``3a014e0b47c61b8a5602454ff25881f648bf1f7cdd0c6cacfa458c3674f23473``
Eco DEF                    ``677c0cf40d7beae227433c460ad9fc1531cbd09faf111d54509701bc76661d52``
Base GDS, times cleared    ``cd2c21a438fe25218e190552064345d6ecec0792de5c768d28d00d410fce7aa4``
Eco GDS, times cleared     ``850e090b94d443535526de13db55a0695600fbe1fad43582b1fee40e1ea83e74``
=========================  =======================================================================

The GDS writer stamps the library and each cell with the time of the run, so
two builds of one layout never match byte for byte. ``make layout-sums``
(``scripts/gds_digest.py``) therefore hashes each GDS with the twelve date
fields of each such record cleared, and refuses a file cut short. A second GDS merge of
run g5's base DEF gave the same digest. Run r9 of release 2.0 recorded no
SHA-256 sums, so its files cannot be compared byte for byte. Every figure that
run r9 recorded in ``runs/signoff.csv`` was held again by the sign-off's
``record`` check in run g5 (21 of 21 items on each database), and the flow's
own figures (setup +0.101 ns, worst clock pin slew 0.229 ns) equal trial t17's,
so runs d3 and d3-eco, the kit's extra DRC rules on run r9's GDS, are taken
to stand for these databases. ``make layout-picture`` on run r10's base gives
the committed ``runs/layout.png`` of run r9 byte for byte.

The release bench
-----------------

Release 2.0's release bench was release 1.0's, with twelve runs. It caught 25
of the 30 mutants of the sign-off's draw (83.3%, the bar is 26), because no
run set bit 0 of the source of the first L5 selection entry (``u_pred.sel_src[6]``
stuck at 0 survived), and it never read ``STATUS[10]``. Two extra benches
covered those, which the release bars do not count, so ``make
signoff-release`` failed on the mutants (run rel2).

The release bench now carries the checks of both extra benches as two new
tests, ``select_source`` and ``retune_merged`` (the merge flag bench's port
checks). The sign-off's design check allows at most twelve runs, so each new
test runs as a follow-on of a host run (``+then=NAME``): ``retune_merged``
after ``reset_apb`` with seed 5 and ``select_source`` after ``reset_both`` with
seed 7. The host runs exactly as before and prints the same lines, and the
follow-on starts from its own reset of both domains. ``retune_merged`` waits
for the ``pclk`` phase of its run on its own and then prints the same 54
progress lines, with every cycle shifted. Every run and check of release
1.0's bench stays as it was: ``git diff 3a3e4bf -- tb/`` adds 817 lines and
removes none. The cases in ``tests/cases`` are unchanged. The testbench
document (Pauridia-SPC testbench) describes every run.

===============================================  ==========================  ==========================
Figure (runs rel2 and b2)                        Release 2.0                 Release 2.0.1
===============================================  ==========================  ==========================
Runs in ``design.json``                          12                          12 (two with a follow-on)
Bench time, twelve runs                          not recorded                6.2 s
Mutants, release bench alone                     25 of 30                    26 of 30
Mutants in control logic, release bench alone    not recorded                19 of 20
Line and branch coverage                         98.8%, 98.6%                98.8%, 98.6%
Extra benches in the sign-off                    2                           0
===============================================  ==========================  ==========================

Run b2 is ``make bench bench-quality`` on the committed bench. The five
survivors are release 2.0's, and none reaches a port by a reading of the RTL
(testbench document, Coverage and mutants): a saturation compare at exactly
32767, the capture write address and lane 0's ``hand_valid`` without reset
(both rewritten before use), lane 1's drain bit in its clock enable while the
lane is disabled, and the RLS flight generation of spur 3, which changes only
in frame 2 of a block. The source bit mutant is now caught by ``select_source``
and a frame alignment mutant by ``retune_merged``.

Each new check was seen failing on a broken copy of the RTL. ``make
release-bench-bad`` passes an unbroken copy and then refuses all ten copies,
the merge flag's nine (``tests/cases/retune_merged_bad``) and a new one that
holds the source bit at 0 (``tests/cases/select_source_bad``), which fails at
the ``SLOT2`` read after the commit. It runs in ``make ci`` and among the bad
cases of ``make signoff``. The selection source bench is retired. The merge
flag bench stays as a project bench (``make merge-flag-bench``), because its
build with probes inside the design also checks internal cycles that the ports
do not show, and it is no longer an extra bench of the sign-off.

Timing on the kit's current cell Liberty
----------------------------------------

The sign-off reads the layout platform's copy of the cell Liberty (revision
0.1.3). The configuration ``-D liberty=kit`` (``signoff/liberty-kit.toml``)
reads the kit's own cells (revision 0.1.4) and the kit's own views of both
SRAMs at every corner, and names its runs ``pauridia_spc_lib014-base`` and
``-eco``. ``make signoff`` runs its timing, power, placement, bench and goals
checks on the databases that it built (``make signoff-lib014``), and the
worst paths on both revisions. Figures of run r10, in ns and mW:

===============================  ===========  ===========  ===========  ===========
Figure                           base, 0.1.3  base, 0.1.4  eco, 0.1.3   eco, 0.1.4
===============================  ===========  ===========  ===========  ===========
Setup, func, slow                +0.433       +0.167       +0.246       +0.103
Setup, func, typical             +2.444       +2.404       +2.395       +2.354
Setup, func, fast                +2.797       +2.763       +2.769       +2.734
Setup, shift, slow               +27.000      +26.906      +26.882      +26.787
Setup, shift, typical            +28.089      +28.021      +28.022      +27.954
Setup, shift, fast               +28.718      +28.668      +28.679      +28.629
Hold, func, slow                 +0.198       +0.178       +0.232       +0.189
Hold, func, typical              +0.124       +0.104       +0.132       +0.108
Hold, func, fast                 +0.061       +0.046       +0.064       +0.050
Hold, shift, slow                +0.198       +0.178       +0.232       +0.189
Hold, shift, typical             +0.124       +0.104       +0.132       +0.108
Hold, shift, fast                +0.061       +0.046       +0.064       +0.050
Port budgets (``sdc``,           met          met          met          met
``constrained``)
Slew, capacitance, fanout        met          met          met          met
Clock slew figure of the         0.102        0.103        0.106        0.109
sign-off's ``clocks`` check
Clock skew at the registers      0.253        0.254        0.291        0.290
Mean ``clk_dsp`` arrival, slow   1.942        1.943        2.021        2.020
Power at the workload            56.87        57.98        57.92        59.04
Switching power                  18.27        19.38        19.30        20.42
Clock network power              8.17         8.33         8.47         8.63
===============================  ===========  ===========  ===========  ===========

Every timing limit holds on both revisions, and the eco keeps +0.103 ns of
setup at the slow corner on revision 0.1.4, over the 0.10 ns that the
specification reserves for a later metal-only change. The power goal of
release 1.1 (57.8 mW) is missed on both databases with revision 0.1.4, which
``signoff/pending`` lists with its cause. The project's clock-slew check,
which reads revision 0.1.4 as the layout flow does, gives 0.229 ns (base) and
0.251 ns (eco) at the slow corner over 13,765 clock pins a mode.

Revision 0.1.4 moves no delay or transition table by more than 0.7%. It widens
the capacitance of every input pin into a range whose top lies about 10% above
the old value, so setup paths see more load and hold paths less (run lg1,
``liberty_gap.rst``). Setup at the slow corner falls by 0.266 ns on the base
and 0.143 ns on the eco, hold at the fast corner by 0.015 and 0.014 ns, and
switching power rises by 1.12 mW on each. Internal, leakage and SRAM power
do not change.

The flow's setup gap
--------------------

Run lg1 (``liberty_gap.rst``, ``make liberty-gap``) timed run g5's base in
the layout tool in four ways and compared each endpoint with the sign-off's
own record, over the sign-off's 1,000 worst setup ends and 1,000 worst hold
ends of each mode:

=====  =====  =========================================  ===========  ======  =======
Mode   Check  Timing in the layout tool                  Worst slack  Mean    Largest
=====  =====  =========================================  ===========  ======  =======
func   setup  sign-off                                   +0.433
func   setup  (a) as the flow: kit Liberty, own wires    +0.101       -0.345  -0.417
func   setup  (b) sign-off's Liberty, own wires          +0.345       -0.070  -0.135
func   setup  (c) sign-off's Liberty and SPEF            +0.432       -0.001  -0.011
func   hold   sign-off                                   +0.061
func   hold   (a)                                        +0.050       -0.028  -0.045
func   hold   (b)                                        +0.066       -0.001  -0.022
func   hold   (c)                                        +0.062       -0.001  -0.018
=====  =====  =========================================  ===========  ======  =======

A difference is the layout tool's slack less the sign-off's, in ns. The
Liberty revision makes 0.275 ns of the mean 0.345 ns setup gap, and the
residual of 0.07 ns is the layout tool's extraction, which gives 3.35% more net
capacitance than the sign-off's with the same rules. With the sign-off's SPEF
the registers agree within 1 ps on average and 15 ps at most (registers fed
straight from an SRAM's read data). The release 2.0 record's cause, "cell
delays about 3% slower", was wrong: the cell tables are equal within 0.7%. An
earlier count of 418 input pins with tops up to about 13% above the old value
was not reproduced either: the files hold 199 input pins, every one with a
range, whose tops lie 9% to 10% above at the median and up to 65% above
(``sg13g2_slgcp_1/GATE``). The tools README, the specification's budgets,
the flow README and the release 2.0 record now give this cause.

Worst paths
-----------

``make worst-paths`` (``LIBERTY=kit`` for revision 0.1.4) times each database
from the sign-off's SPEF at the corner and lists the worst path to each
endpoint, with the units that the data path enters in order. Buffers that the
layout flow added sit at the top and are left out of that list. Run r10, the
five worst setup paths at the slow corner and the three worst hold paths at the
fast corner, in the functional mode, all on ``clk_dsp``:

========  =======  =====  =====  =========================================  ===========================================  ================
Database  Liberty  Check  Slack  Start                                      End                                          Units crossed
========  =======  =====  =====  =========================================  ===========================================  ================
base      0.1.3    setup  0.432  ``u_lane0.weight_i[1]``                    ``u_lane0.rot_i_low[24]/D``                  u_lane0
base      0.1.3    setup  0.433  ``u_lane0.ref_pointer[1]``                 ``u_lane0.corr_q_low[24]/D``                 u_lane0
base      0.1.3    setup  0.433  ``u_lane0.ref_pointer[1]``                 ``u_lane0.corr_q_low[25]/D``                 u_lane0
base      0.1.3    setup  0.441  ``u_lane0.ref_pointer[1]``                 ``u_lane0.corr_i_low[24]/D``                 u_lane0
base      0.1.3    setup  0.444  ``u_frame.aligned``                        ``u_rls.err_low[20]/D``                      u_frame, u_rls
base      0.1.3    hold   0.061  ``u_lane0.table_wdata[21]``                ``u_lane0.u_sincos.u_macro/A_DIN[21]``       u_lane0
base      0.1.3    hold   0.063  ``u_lane1.table_wdata[17]``                ``u_lane1.u_sincos.u_macro/A_DIN[17]``       u_lane1
base      0.1.3    hold   0.064  ``u_lane1.table_wdata[8]``                 ``u_lane1.u_sincos.u_macro/A_DIN[8]``        u_lane1
base      0.1.4    setup  0.167  ``u_frame.aligned``                        ``u_rls.err_low[20]/D``                      u_frame, u_rls
base      0.1.4    setup  0.170  ``u_frame.aligned``                        ``u_lane1.g_slot[2].ci_value[10]/D``         u_frame, u_lane1
base      0.1.4    setup  0.174  ``u_lane1.ref_pointer[0]``                 ``u_lane1.corr_q_low[24]/D``                 u_lane1
base      0.1.4    setup  0.174  ``u_lane1.ref_pointer[0]``                 ``u_lane1.corr_q_low[25]/D``                 u_lane1
base      0.1.4    setup  0.179  ``u_frame.aligned``                        ``u_lane1.g_slot[2].ci_value[8]/D``          u_frame, u_lane1
base      0.1.4    hold   0.046  ``spare_093_flop_0``                       ``u_lane0.g_acc[3].entry_i[11]/SCD``         top, u_lane0
base      0.1.4    hold   0.047  ``spare_080_flop_0``                       ``u_lane0.g_acc[0].entry_i[24]/SCD``         top, u_lane0
base      0.1.4    hold   0.048  ``u_lane0.table_wdata[21]``                ``u_lane0.u_sincos.u_macro/A_DIN[21]``       u_lane0
eco       0.1.3    setup  0.246  ``u_apb.cmd_addr[0]``                      ``u_apb.rdata_hold[11]/D``                   u_apb
eco       0.1.3    setup  0.333  ``u_apb.cmd_addr[8]``                      ``u_apb.rdata_hold[17]/D``                   u_apb
eco       0.1.3    setup  0.345  ``u_frame.aligned``                        ``u_rls.k_q[11]/D``                          u_frame, u_rls
eco       0.1.3    setup  0.347  ``u_frame.aligned``                        ``u_rls.k_q[4]/D``                           u_frame, u_rls
eco       0.1.3    setup  0.348  ``u_lane0.ref_pointer[1]``                 ``u_lane0.corr_q_low[24]/D``                 u_lane0
eco       0.1.3    hold   0.064  ``u_lane0.table_wdata[9]``                 ``u_lane0.u_sincos.u_macro/A_DIN[9]``        u_lane0
eco       0.1.3    hold   0.065  ``u_lane0.table_wdata[10]``                ``u_lane0.u_sincos.u_macro/A_DIN[10]``       u_lane0
eco       0.1.3    hold   0.066  ``u_lane0.table_wdata[16]``                ``u_lane0.u_sincos.u_macro/A_DIN[16]``       u_lane0
eco       0.1.4    setup  0.103  ``u_apb.cmd_addr[0]``                      ``u_apb.rdata_hold[11]/D``                   u_apb
eco       0.1.4    setup  0.115  ``u_frame.aligned``                        ``u_rls.k_q[11]/D``                          u_frame, u_rls
eco       0.1.4    setup  0.123  ``u_frame.aligned``                        ``u_rls.k_q[9]/D``                           u_frame, u_rls
eco       0.1.4    setup  0.125  ``u_frame.aligned``                        ``u_rls.k_q[4]/D``                           u_frame, u_rls
eco       0.1.4    setup  0.126  ``u_frame.aligned``                        ``u_rls.k_q[13]/D``                          u_frame, u_rls
eco       0.1.4    hold   0.050  ``u_lane0.g_slot[2].staged_wi_value[7]``   ``u_lane0.g_slot[2].wq_value[4]/SCD``        u_lane0
eco       0.1.4    hold   0.050  ``u_lane0.g_slot[2].staged_wi_value[13]``  ``u_lane0.g_slot[2].wq_value[17]/SCD``       u_lane0
eco       0.1.4    hold   0.050  ``spare_017_flop_1``                       ``u_lane0.g_slot[2].staged_c_value[3]/SCD``  top, u_lane0
========  =======  =====  =====  =========================================  ===========================================  ================

Slacks are in ns. Registers are named without their cell suffix (``$_DFF_P_``
and the like), and ``top`` is a spare flop, which stands outside the units.

The base's setup paths are the lanes' correlation and rotation products and
the RLS engine's error and gain terms, which start at the frame counter's
alignment flag and cross into ``u_rls`` or ``u_lane1``. The eco's worst path
runs from the APB interface's command address through its read data
multiplexer, 0.087 ns below the next path on revision 0.1.3 and 0.012 ns on
revision 0.1.4. Every worst hold end is a write data pin of a lane's sine and
cosine SRAM (one buffer of hold repair, or none) or, on revision 0.1.4, a scan
data pin fed from a neighbouring flop.

Runs r10 and rel3
-----------------

Run r10 is the ``make signoff`` of a fresh clone of commit d1900fb with an
empty build folder. It took 112 minutes (6,704 s) on 15 cores, with the
continuous integration run of the next commit and run rel3 beside it for part
of that time. Both databases end SIGNOFF OPEN with only the goals open, and
both again on the kit's Liberty, where the goals add the power goal:

::

    signoff base: SIGNOFF OPEN pauridia_spc-base (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    signoff eco: SIGNOFF OPEN pauridia_spc-eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
    signoff base, Liberty 0.1.4, timing,power,placement,bench,goals: SIGNOFF PARTIAL pauridia_spc_lib014-base (not signed off): 11 passed; open: goals; not run: ...
    signoff eco, Liberty 0.1.4, timing,power,placement,bench,goals: SIGNOFF PARTIAL pauridia_spc_lib014-eco (not signed off): 11 passed; open: goals; not run: ...
    check eco-check eco: PASS
    views base eco: PASS
    report worst-paths VARIANT=eco LIBERTY=kit: PASS
    report layout-sums: PASS
    bad cases refused by every check: PASS
    signoff: OPEN, items on the pending lists

Every project check passed on both databases (scan shift, scan enable, setup
margin, barred cells, current density, clock-path slew, spare cells, the ECO
check on the eco, four-state reset on the RTL). Both view sets were written
and loaded back with 18 of 18 checks each, the worst-path reports on both
Liberty revisions, the model comparison (120 rows within 1 ps), clock
insertion, size and layout sums were written, and every check refused its bad
case, the release bench's ten broken copies among them. The sign-off's
``record`` check held every figure of ``runs/signoff.csv`` (21 of 21 items on
each database), and the layout sums equal run g5's (table above).

Run rel3 is ``make signoff-release`` on run r10's databases, in the same
clone, started while run r10 wrote its views and bad cases. It took 38.6
minutes. Both databases end SIGNOFF FAIL under the release bars on the goals
alone, with 28 checks passed on the base and 29 on the eco. The mutant check
passed on both with the release bench alone, where release 2.0's failed::

    release base: SIGNOFF FAIL pauridia_spc-base (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults
    release eco: SIGNOFF FAIL pauridia_spc-eco (not signed off): 29 passed; failed: goals; not applicable: lock, rebuilt, levels, faults

The failing goals are the ones that ``signoff/pending`` lists: the area goal
on both databases and the power goal on the eco. Release 2.0.1 is therefore
not signed off. It is declared on commit d1900fb, and the commits after it
change only documents, ``runs/`` and the package list of the continuous
integration script, which gained ``bc`` for the bench script's timing.

What is open
------------

- Standard-cell area is 1.3% over the goal on the base and 1.4% on the eco,
  and power 0.2% over on the eco, with the sign-off's Liberty. With the kit's
  revision 0.1.4 power is over the goal on both databases (57.98 and 59.04
  mW). All stand on ``signoff/pending`` with their causes. Release 2.0.1
  changes no layout, so none of them moved.
- Five mutants survive in the release bench (26 of 30 and 19 of 20 caught),
  none of which reaches a port by a reading of the RTL, though no proof of
  that finished.
- The reset tree's deepest pin is 14 buffers down on the base and 15 on the
  eco, from the repair's crosstalk cures, and no check analyses crosstalk
  glitches (release 2.0 record).
- The residual setup differences of up to 15 ps at registers fed from an
  SRAM's read data, and the layout tool's output port budgets (0.09 to 0.16 ns
  low), were not traced further (run lg1). The eco database was not compared
  endpoint by endpoint.
