Run r4: make signoff of both databases from a fresh clone
=========================================================

``make signoff`` ran in a fresh clone of commit 2a66880, with an empty build
folder and an empty home folder, on 15 cores. It rebuilt synthesis, the base
layout to GDS, the kit update and the ECO, ran the whole sign-off of the
``base`` and ``eco`` variants side by side (seven jobs each), every project
check on both databases, the views and their load-back, the reports and every
check's bad case. Wall time: 2,199 s (36.7 minutes), of which about 4 minutes
built both layouts. Memory in use, sampled every 5 s from the 17th minute to the
end, peaked at 17.0 GB at the first sample; the first minutes of the two
sign-offs were not sampled. An earlier attempt of this run, beside two runs of
the extra DRC rules (about 6 GB each), ran out of the machine's 47 GB: the
eco sign-off was killed, and that attempt was stopped and not counted.

The routed DEFs equal those of the working tree's build of commit 002230b
(SHA-256 ``c790afc5…`` base, ``b6504a82…`` eco), and so does the synthesized
netlist (``8f829698…``), so the layout rebuilds exactly at the pinned thread
counts. The GDS files differ only in their time stamps.

Summary (``build/own/signoff_summary.txt``)
--------------------------------------------

::

    signoff base: SIGNOFF PASS pauridia_spc-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff eco: SIGNOFF PASS pauridia_spc-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    check scan-shift base: PASS
    check barred-cells base: PASS
    check current-density base: PASS
    check clock-slew base: PASS
    check scan-shift eco: PASS
    check barred-cells eco: PASS
    check current-density eco: PASS
    check clock-slew eco: PASS
    check eco-check eco: PASS
    check reset-x rtl: PASS
    views base eco: PASS
    report worst-paths VARIANT=base: PASS
    report worst-paths VARIANT=eco: PASS
    report views-compare: PASS
    report clock-insertion: PASS
    report unit-cells: PASS
    bad cases refused by every check: PASS
    signoff: PASS

The sign-off's ``lock`` check is not applicable in a clone outside the project's
home, where the locked limits are not at hand. It passed (2 of 2 items) in the
``--record`` runs of both variants at commit 002230b in the project's home,
whose figures ``runs/signoff.csv`` holds; in run r4 the ``record`` check held
every figure of both variants to that file (21 of 21 items each), and each of
the 19 recorded figures of each variant equals the file's value to its six
significant digits.

Sign-off figures
----------------

======================================  ===============  ===============
Figure                                  ``base``         ``eco``
======================================  ===============  ===============
Setup, slow corner                      +0.530 ns        +0.393 ns
Hold, fast corner                       +0.119 ns        +0.123 ns
Hold, slow corner                       +0.310 ns        +0.357 ns
Port skew (``clk_dsp``, slow)           0.206 ns         0.200 ns
Power at the workload, typical          68.0 mW          69.3 mW
Static IR drop (VSS)                    0.080%           0.081%
Standard-cell area                      1,358,242 um2    1,378,175 um2
Utilization of the core                 57.5%            58.1%
Wire length                             4.29 m           4.31 m
DRC markers (main rules), LVS           0, clean         0, clean
Coverage lines, branches                98.7%, 98.5%     same
Mutants all, control                    26 of 30, 19 of  same
                                        20
======================================  ===============  ===============

The ECO leaves +0.393 ns, 5.5% of the 7.142 ns period, as setup margin on the
updated kit (run e1, on the earlier layout, left 2.5%).

Project checks
--------------

==================  =====================================  =====================================
Check               ``base``                               ``eco``
==================  =====================================  =====================================
Scan shift          8 chains, 9,380 flops shifted: chain   same chains and lengths
                    0 92 on ``pclk``, chain 1 1,326,
                    chains 2 to 7 1,327 on ``clk_dsp``
Barred cells        379 delay cells (0.46%) in the         0
                    routed base, 0 in the netlist
Current density     Metal1 18.5% of the limit, every       Metal1 19.7%, vias 2.7% at most
                    via 2.7% at most
Clock-path slew     Worst 0.264 ns (slow), 0.193 (typ),    Worst 0.288 ns (slow), 0.211 (typ),
                    0.165 (fast), 16,640 pins, both modes  0.179 (fast), 16,640 pins, both modes
ECO check           --                                     0 barred, 394 of another master, 0
                                                           moved, 81,297 kept (99.52%)
Four-state reset    PASS on the RTL                        --
==================  =====================================  =====================================

Worst setup paths, slow corner
------------------------------

From ``make worst-paths`` (``build/reports/<variant>/worst_paths.rst``), timed
with sign-off's SPEF and Liberty; the worst slack of each equals sign-off's
within 1 ps. Depth counts the cells of the data path, buffers and inverters
among them. All are ``clk_dsp`` to ``clk_dsp``.

Base:

==  ========  ==============================  ======================================  ================  =====
#   Slack ns  Start                           End                                     Unit              Depth
==  ========  ==============================  ======================================  ================  =====
1   0.531     ``u_frame.phase[1]``            ``u_lane1.corr_q_low[19]``              u_frame to lane1  36
2   0.535     ``u_frame.aligned``             ``u_rls.g_slot[4].c_value[14]``         u_frame to u_rls  33
3   0.543     ``u_frame.aligned``             ``u_rls.g_slot[6].c_value[14]``         u_frame to u_rls  33
4   0.548     ``u_frame.phase[1]``            ``u_lane1.corr_q_low[22]``              u_frame to lane1  36
5   0.555     ``u_frame.aligned``             ``u_rls.g_slot[7].c_value[14]``         u_frame to u_rls  33
6   0.560     ``u_frame.phase[1]``            ``u_lane1.corr_q_low[18]``              u_frame to lane1  38
7   0.569     ``u_frame.phase[1]``            ``u_lane1.corr_q_low[21]``              u_frame to lane1  35
8   0.574     ``u_lane1.weight_q[0]``         ``u_lane1.rot_i_low[24]``               u_lane1           32
9   0.576     ``u_frame.phase[1]``            ``u_lane1.corr_q_low[23]``              u_frame to lane1  39
10  0.581     ``u_lane0.y_i_hold[9]``         ``u_lane0.g_slot[2].ci_value[15]``      u_lane0           27
==  ========  ==============================  ======================================  ================  =====

Eco:

==  ========  ==============================  ======================================  ================  =====
#   Slack ns  Start                           End                                     Unit              Depth
==  ========  ==============================  ======================================  ================  =====
1   0.393     ``u_lane1.ref_delay[161]``      ``u_lane1.corr_q_low[21]``              u_lane1           21
2   0.422     ``u_frame.phase[1]``            ``u_lane0.corr_q_low[22]``              u_frame to lane0  32
3   0.422     ``u_frame.phase[1]``            ``u_lane0.corr_q_low[17]``              u_frame to lane0  31
4   0.432     ``u_lane1.weight_q[0]``         ``u_lane1.rot_i_low[24]``               u_lane1           32
5   0.443     ``u_frame.phase[1]``            ``u_lane0.corr_q_low[19]``              u_frame to lane0  32
6   0.452     ``u_lane0.ref_s[3]``            ``u_lane0.rot_q_low[25]``               u_lane0           29
7   0.452     ``u_lane0.ref_s[3]``            ``u_lane0.rot_q_low[26]``               u_lane0           29
8   0.453     ``u_lane0.wq_high[2]``          ``u_lane0.sum_l1_i[18]``                u_lane0           33
9   0.460     ``u_frame.aligned``             ``u_rls.err_low[16]``                   u_frame to u_rls  31
10  0.463     ``u_frame.phase[1]``            ``u_lane1.corr_q_low[19]``              u_frame to lane1  36
==  ========  ==============================  ======================================  ================  =====

What limits them: every one ends in the low half of a lane's or the RLS
engine's 16 by 18 products (``corr_q_low``, ``rot_*_low``, ``c_value``,
``err_low``), which the kit, having no full-adder cell, builds from simple
gates, 21 to 39 cells deep. Most start at the frame counter (``u_frame.phase``,
``u_frame.aligned``), a few registers that fan out to every lane and RLS slot,
so that such a path first crosses the core through 2 or 3 buffers and 8 or 9
inverters. On the eco database the 12% more wire capacitance took 0.07 ns from
the base's worst path (``u_frame.phase[1]`` to ``u_lane1.corr_q_low[19]``,
0.531 to 0.463 ns), and the worst is now one inside ``u_lane1``
(``ref_delay`` to ``corr_q_low``, 21 gates, no buffer).

Worst hold paths, fast corner
-----------------------------

Base:

==  ========  ==========================================  ==========================================  =======  =====
#   Slack ns  Start                                       End                                         Unit     Depth
==  ========  ==========================================  ==========================================  =======  =====
1   0.119     ``u_rls.g_slot[3].p_value[6]``              ``u_rls.g_slot[0].p_value[6]/SCD``          u_rls    0
2   0.120     ``u_lane0.g_slot[3].staged_wi_value[15]``   ``u_lane0.g_slot[2].staged_wi_value[15]``   u_lane0  0
                                                          ``/SCD``
3   0.121     ``u_frame.index[7]``                        ``u_lane1.g_slot[0].c_value[10]/SCD``       (1)      0
4   0.122     ``u_rls.g_slot[4].p_value[1]``              ``u_rls.g_slot[1].p_value[1]/SCD``          u_rls    0
5   0.122     ``u_lane0.g_slot[3].staged_wq_value[10]``   ``u_lane0.g_slot[2].staged_wq_value[10]``   u_lane0  0
                                                          ``/SCD``
==  ========  ==========================================  ==========================================  =======  =====

Eco:

==  ========  ==========================================  ==========================================  =======  =====
#   Slack ns  Start                                       End                                         Unit     Depth
==  ========  ==========================================  ==========================================  =======  =====
1   0.123     ``u_lane1.g_slot[2].phi_value[6]``          ``u_lane1.g_slot[2].phi_value[5]/SCD``      u_lane1  0
2   0.135     ``u_lane0.acc_q[90]``                       ``u_lane0.acc_q[53]/SCD``                   u_lane0  0
3   0.136     ``u_rls.mul_lo[29]``                        ``u_rls.mul_lo[32]/SCD``                    u_rls    0
4   0.136     ``u_lane0.acc_q[54]``                       ``u_lane0.acc_q[17]/SCD``                   u_lane0  0
5   0.138     ``u_lane0.acc_q[90]``                       ``u_lane0.acc_q[53]/D``                     u_lane0  0
==  ========  ==========================================  ==========================================  =======  =====

(1) From ``u_frame`` to ``u_lane1``.

What limits them: each is a direct wire from one flop's output to the next
flop's scan or data input, with no cell between. Sign-off times them in the
functional mode too: its worst functional hold ends on such a scan data pin.
The layout's hold repair works to a margin of 0.1 ns, so the worst hold lands
just above it.

Not checked here: the kit's extra DRC rules and density rules, which the
sign-off leaves out of a design of this size (see the runs table), and the
SRAMs' insides (black boxes in DRC and LVS).
