Release 1.2: spare cells, runs g3 and r7
=========================================

Release 1.2 adds groups of spare cells to the layout, so that a later change
of function can be made in the metal and via masks alone. The synthesized
netlist is release 1.1's byte for byte (SHA-256 of ``build/synth/synth.v``
unchanged), and so are the function, the latency of 1,036 cycles, the 4 cycles
a sample and the 8 updates a block, the outline, the pin order and the macro
placement. The specification's section Spare cells derives the mix, the reach
and the placement rule. From this release on, the base layers of both
databases are held.

What changed in the flow
------------------------

The place stage now legalizes the global placement once, inserts the spare
groups on free sites (``flow/spares.tcl``), and only then stitches the scan
chains and buffers the reset and scan-enable nets, so that the spare flops join
both. The gates, the ties and the tie nets are held from repair at once and
the flops after the clock tree. Every stage from place to the kit-update ECO
ends by checking that no spare was sized, buffered, removed or wired to a load.
``make spare-check`` judges each routed database, and ``make signoff`` runs it
on both with its bad case.

The spares
----------

Run g3, ``make spare-check`` on each database (the figures are equal on both,
since the kit-update ECO left every spare in place):

=====================  =====  ============
Cell                   Count  Area (um2)
=====================  =====  ============
``sg13g2_sdfrbpq_1``   118    7,493.5
``sg13g2_mux2_1``      114    2,068.4
``sg13g2_nand2_1``     196    1,422.5
``sg13g2_nor2_1``      196    1,422.5
``sg13g2_a21o_1``      98     1,244.7
``sg13g2_inv_1``       196    1,066.9
``sg13g2_o21ai_1``     98     889.1
``sg13g2_nand3_1``     98     889.1
``sg13g2_buf_2``       98     889.1
``sg13g2_tielo``       98     711.2
All                    1,310  18,096.8
=====================  =====  ============

The 98 groups hold 1.39% of the base's standard-cell area (1,303,690 um2) and
1.38% of the eco's. Of the 118 flops, 114 are on ``clk_dsp`` and 4 on ``pclk``:
16 tiles hold more than 160 registers and got a second flop and multiplexer,
and 4 tiles hold 8 or more ``pclk`` registers and got a ``pclk`` flop. No register was left farther
than 180 um from a group point, so no group beyond the tiles' was needed. A
group's cells lie within 32.6 um of its centre.

Largest distance from a register to the centre of its nearest group, in x plus
y (reach 200 um):

=============  ===========  =========================================
Unit           Distance     Register
=============  ===========  =========================================
``u_pred``     168.7 um     ``u_pred.work_f[1][1]``
``u_lane1``    164.7 um     ``u_lane1.prev_wi[64]``
``u_rls``      162.4 um     ``u_rls.g_slot[1].c_value[12]``
``u_apb``      161.9 um     ``u_apb.src_freq[94]``
``u_lane0``    161.1 um     ``u_lane0.weight_i[2]``
``u_frame``    150.2 um     ``u_frame.west_l5_i[2]``
``u_capt``     144.3 um     ``u_capt.u_buf.rdata[31]``
``u_cancel``   142.4 um     ``u_cancel.y_l1_i[6]``
``u_la_l1``    139.4 um     ``u_la_l1.hold_i[10]``
``u_rst_dsp``  128.6 um     ``u_rst_dsp.stage[0]``
``u_la_l5``    111.9 um     ``u_la_l5.entry[0]``
=============  ===========  =========================================

Every spare flop is in a scan chain: the scan-shift check traced 9,508 scan
flops on the 8 chains, 118 of them spares, and shifted every bit through them
(96 flops on ``pclk`` and 1,344 or 1,345 on ``clk_dsp``). No spare is a cell
that the kit update bars, and the ECO kept all 1,310.

Before and after
----------------

Release 1.1 is run r6 (the layout of run g2), release 1.2 is run g3, which run
r7 rebuilt from a clean checkout. Setup is the worst slack at the slow corner,
hold at the fast corner. The table is written by ``scripts/compare_figures.py``
from the sign-off reports.

==========================  =========  =========  =========  =========
Figure                      1.1 base   1.2 base   1.1 eco    1.2 eco
==========================  =========  =========  =========  =========
Instances placed            79,166     82,132     79,369     83,145
Standard-cell area (um2)    1,273,533  1,303,690  1,274,395  1,310,512
Utilization                 54.6%      55.6%      54.6%      55.8%
Wire length (um)            4,192,033  4,268,820  4,193,690  4,277,253
Vias                        553,899    567,701    554,693    571,522
Setup (ns)                  +0.446     +0.403     +0.371     +0.340
Hold (ns)                   +0.109     +0.085     +0.114     +0.097
Power at the workload (mW)  59.84      61.08      60.88      62.22
Clock network (mW)          11.18      11.68      11.46      12.01
Sequential (mW)             21.33      22.01      21.44      22.13
Combinational (mW)          19.08      19.13      19.72      19.83
Leakage (mW)                0.017      0.018      0.017      0.018
Static drop (%)             0.066      0.078      0.068      0.081
==========================  =========  =========  =========  =========

The spares themselves take 18,097 um2. The rest of the 30,157 um2 that the
base gained is repair: the base now holds 2,137 hold cells against 1,031, and
the eco 3,150 against 1,234, while the clock tree has 3,996 buffers against
4,033. The spare flops are new leaves of the tree and the placement was
legalized once more before repair, so the tree and the hold repair came out
differently. Which of the two causes the hold cells follow was not measured
apart.

The spare flops draw power from their clock pins alone, since their data
input is tied. By the sign-off's power per instance, the 118 flops take
0.72 mW and the clock tree 0.51 mW more than in release 1.1 on the base (0.52
on the eco), so the spares cost about 1.2 mW of clock power. The other spare
cells draw only leakage. Setup fell by 0.043 ns on the base and 0.031 ns on
the eco, and the worst setup path is still from ``u_frame.aligned`` into the
RLS multiplier (``make worst-paths``). The deepest new paths are the reset
recovery paths to the spare flops, through up to 36 buffers of the reset tree,
which keep 0.380 ns of slack on the eco. The worst clock-path transition on the
eco is 0.298 ns against its limit of 0.30 ns (0.246 ns in release 1.1), at the
input of a leaf buffer of ``clk_dsp``. It passes, with little margin.

The area and power goals of release 1.1 stay open in ``signoff/pending`` with
these figures, and the reason names the spares' share.

Run r7
------

Run r7 is ``make signoff`` of a fresh clone of commit 5efaa98 with an empty
build folder and an empty home folder, on 15 cores.
It took 2,433 s (40.6 minutes). Its routed DEFs equal those of run g3 byte
for byte (SHA-256 ``70e5e5d6...`` base, ``36564079...`` eco), its synthesized
netlist equals release 1.1's (``6d03b870...``), and the sign-off's ``record``
check held its figures to ``runs/signoff.csv``, which g3 wrote. Summary::

    signoff base: SIGNOFF OPEN pauridia_spc-base (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    signoff eco: SIGNOFF OPEN pauridia_spc-eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
    check scan-shift base: PASS
    check barred-cells base: PASS
    check current-density base: PASS
    check clock-slew base: PASS
    check spare-check base: PASS
    check scan-shift eco: PASS
    check barred-cells eco: PASS
    check current-density eco: PASS
    check clock-slew eco: PASS
    check spare-check eco: PASS
    check eco-check eco: PASS
    check reset-x rtl: PASS
    views base eco: PASS
    report worst-paths VARIANT=base: PASS
    report worst-paths VARIANT=eco: PASS
    report views-compare: PASS
    report clock-insertion: PASS
    report unit-cells: PASS
    bad cases refused by every check: PASS
    signoff: OPEN, items on the pending lists

Both databases end SIGNOFF OPEN, with the area and power goals as the only
open items, as in release 1.1. Both view sets were rebuilt and loaded back (18
of 18 checks each): the plain SDCs gave the sign-off's worst slacks within
0.35 ps at every mode and corner, and the models were within 3 ps of the routed
databases in all 120 rows of the comparison. With the kit's own cell Liberty
(revision 0.1.4) the setup slack at the slow corner is +0.119 ns on the base and
+0.132 ns on the eco. ``make spare-check-bad`` refused its broken copy on each
planted fault (a gate input on a signal net, a gate output with a load, a
barred cell, a flop without its scan enable, and registers left out of reach
by removing ten groups).

Not run here
------------

The release bars and the kit's extra DRC rules were not run on release 1.2.
The hold cells' cause (the spare flops' leaves or the added legalization) was
not separated. The reach of 200 um rests on the derivation in the
specification and is not yet shown by a change; release 1.3 is the first.

Targets and results of release 1.2
----------------------------------

This table stood in the README for release 1.2 (run r7).

=======================================  ======================  =====================  =====================
Target (specification)                   Limit or goal           ``base``               ``eco`` (kit update)
=======================================  ======================  =====================  =====================
Clock ``clk_dsp``, setup                 140 MHz (7.142 ns)      +0.403 ns              +0.340 ns
Hold, every corner and mode              >= 0                    +0.085 ns              +0.097 ns
Port budgets (2.9 / 3.2 / 3.6 / 9 ns)    as specified            met (sdc, slack)       met (sdc, slack)
Latency west to east                     one value, <= 1040      1036, spread 0         1036, spread 0
Throughput                               4 cycles a sample       4                      4
Spur updates                             8 a block               8                      8
Outline (fixed since release 1.0)        <= 3,037,324 um2        2464.80 x 1232.28 um   same outline
Static IR drop                           <= 3% per rail          0.078%                 0.081%
Grid current density                     DC limits of the LEF    16.8% of the limit     17.9% of the limit
Clock-path transition                    0.30 ns (constraints)   0.272 ns, slow         0.298 ns, slow
DRC (kit's main rules) and LVS           no marker, no waiver    0, clean               0, clean
Coverage                                 90% lines, branches     98.8%, 98.6%           same bench
Mutants                                  85% of all, 70% of      26 of 30, 19 of 20     same bench
                                         the control draw        (extra bench in)
Standard-cell area (goal of 1.1)         <= 1,222,000 um2        1,303,690 um2 (open)   1,310,512 um2 (open)
Power at the workload (goal of 1.1)      <= 57.8 mW              61.1 mW (open)         62.2 mW (open)
Spare cells (specification)              a group within 200 um   98 groups, 1,310       same cells, all kept
                                         of every register       cells, 18,097 um2,
                                                                 168.7 um at most
ECO barred instances                     0                       --                     0
ECO kept instances                       >= 90%                  --                     99.76%
Size                                     about 32,000 cells      66,149 synthesized     same netlist
                                         (estimate)              cells
=======================================  ======================  =====================  =====================
