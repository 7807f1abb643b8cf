Run m1: area and power of the base layout by unit
=================================================

Pauridia-SPC release 1.0 is signed off at 140 MHz (``clk_dsp``, 7.142 ns) with
9,380 scan flops (``sg13g2_sdfrbp_1``), 101 clock gates, six SRAMs and 81,691
standard cells of 1,358,242 um2. In the workload it draws 68.0 mW at the
typical corner. The next release must take 10% off the standard-cell area
(135,824 um2) and 15% off the workload power (10.20 mW) without changing the
function. This run measures where that area and power sit before anything is
changed. Nothing was rebuilt and nothing was signed off again.

You rebuild the reports with ``make measure``. It reads the routed base
database of release 1.0 in one layout session, the synthesized netlist and the
sign-off's power run of the workload, and writes to ``build/measure/`` in about
24 s. Each report has a table file beside it with the figures per instance,
flop, gate or tree, where you find any name that the tables below merge.

=========================  ==================  ====================================================
Report                     Target              Contents
=========================  ==================  ====================================================
``clock_gates.rst``        ``measure-gates``   Flops behind each gate, the share of cycles it is open
``hold_muxes.rst``         ``measure-holds``   Flops that hold through a mux, their enables and load
                                               shares, the two-input muxes
``repair_cells.rst``       ``measure-repair``  Cells by origin and unit, buffer trees, hold cells,
                                               the fan-out of the frame counter
``power_area.rst``         ``measure-power``   Power by unit, group and kind, area by unit and kind,
                                               flop power by clock, the QN count
=========================  ==================  ====================================================

How the figures are formed
--------------------------

An instance belongs to the unit that leads its name. Only flops, clock gates,
macros and the macros' tie cells carry one. Synthesis names its gates by number
(``_058603_``) and the layout flow names its cells by the step. Such a cell takes
the unit of the nearest register or macro that it feeds, through gates and
buffers alike, or failing that of the nearest one that feeds it. This is the
attribution of the unit-cells report and the placement picture, and it does not
follow nets of more than 100 pins. A clock buffer takes the unit of the flops
and macros below it when they all lie in one unit. The 133 buffers above
several units form the row "clock tree, shared".

==================================================  =========
Unit taken from                                     Instances
==================================================  =========
The nearest register or macro it feeds              67,651
Its own name                                        10,246
The flops and macros below it in the clock tree     3,393
The nearest register or macro feeding it            274
Shared clock tree                                   133
Total                                               81,697
==================================================  =========

A cell absent from the synthesized netlist takes the origin that its name
gives. ``rebuffer`` stands for setup repair, ``remap`` for the cones of logic that
setup repair rebuilt, ``fanout``, ``load_slew`` and ``max_cap`` for design-rule
repair, ``input`` and ``output`` for port buffers, ``hold`` for hold repair, and
``clkbuf``, ``sram_clock`` and ``sram_feed`` for the clock tree. Tie cells go by
their master. All 18,073 inserted cells match one of these, and the script
stops on any that does not.

The power table has one row per instance, with the columns ``instance``,
``cell``, ``internal_w``, ``switching_w``, ``leakage_w`` and ``total_w``, the
powers in watts. The sign-off computed it with
OpenSTA's instance power at the typical corner (1.20 V, 25 C) with the typical
SPEF and the workload's activity on every pin. Switching power is booked to
the instance that drives the net. The groups are formed as the sign-off forms
them, sequential for every register, clock for every instance with a clock on
an output (clock gates and clock buffers), macro for the SRAMs, combinational
for the rest. The sums give the report's 68.000 mW and each of its four group
figures to 0.005 mW, and the script stops if they do not.

The activity of each pin is a pair of transitions per second and share of
time at 1, over the whole workload run of 20,983 ``clk_dsp`` cycles. The first
6,850 of them (33%) are reset and register setup before the first frame, so
every share below averages the setup and the frames, as the 68.0 mW does.

A gate's open share is the toggle rate of its ``GCLK`` over that of the
``clk_dsp`` port. The ``sg13g2_slgcp_1`` latches its enable while the clock is
low and passes the whole high phase, so every open cycle gives exactly two
``GCLK`` transitions and a closed one none. The count of ``GCLK`` edges is
therefore the count of cycles in which the flops behind the gate are clocked.
``SCE`` was low through the run, which the script checks. The time share of
``GATE`` at 1 agrees within 0.01 percentage points on every gate, since a
simulation without cell delays changes the enables only at clock edges.

Clock gates
-----------

8,344 of the 9,380 flops sit behind one of the 101 gates, and no gate sits
behind another. The average flop is clocked in 31.5% of the cycles.

=========  =====  =====  ============  =====  ==================
Unit       Flops  Gated  Free-running  Gates  Clock edges used %
=========  =====  =====  ============  =====  ==================
u_frame       62      0            62      0               100.0
u_la_l1      205    161            44      2                34.7
u_la_l5       97     57            40      1                51.1
u_lane0     2090   1935           155     29                44.8
u_lane1     2090   1935           155     29                44.8
u_pred      2652   2525           127      7                 5.5
u_rls       1294   1169           125     29                31.7
u_cancel     133     66            67      1                58.7
u_capt        81     32            49      1                60.5
u_apb        674    464           210      2                31.4
u_rst_dsp      2      0             2      0               100.0
Total       9380   8344          1036    101                31.5
=========  =====  =====  ============  =====  ==================

Clock edges used is the share of cycles in which a unit's flops get an edge,
averaged over its flops, a free-running flop counting 100% of its own clock. 92
of the free-running flops are the ``u_apb`` flops on ``pclk``. The gates of one
kind are taken together below.

================================  =====  ==========  =====  ==============
Gates                             Count  Flops each  Flops  Open %
================================  =====  ==========  =====  ==============
u_lane*.u_gate                        2         855   1710           72.55
u_pred.g_set[*].u_cg_set              2         365    730    0.11 to 0.14
u_pred.u_cg_pass                      1         695    695            2.35
u_rls.u_gate                          1         476    476           56.87
u_apb.u_cg_cfg                        1         421    421            0.21
u_lane*.g_slot[*].u_gate_staged       8          52    416    0.86 to 0.89
u_pred.u_cg_work                      1         372    372            0.12
u_pred.u_cg_asg                       1         368    368            0.12
u_lane*.g_slot[*].u_gate_hand         8          36    288            1.05
u_lane*.g_slot[*].u_gate_w            8          36    288  28.50 to 28.52
u_lane*.u_gate_prev                   2         144    288            1.05
u_rls.g_slot[*].u_gate_w              8          36    288    0.88 to 0.90
u_pred.u_cg_out                       1         272    272            0.12
u_lane*.g_slot[*].u_gate_freq         8          32    256    0.00 to 0.01
u_lane*.g_slot[*].u_gate_phi          8          32    256  44.45 to 44.46
u_rls.g_slot[*].u_gate_p              8          17    136    0.88 to 0.90
u_lane*.g_slot[*].u_gate_c            8          16    128  28.49 to 28.52
u_rls.g_slot[*].u_gate_c              8          16    128    0.88 to 0.90
u_la_l*.u_gate_frame                  2          57    114           16.82
u_la_l*.g_transport.u_gate_stage      1         104    104           16.82
u_pred.u_cg_acc                       1          88     88            0.12
u_lane*.u_gate_hold                   2          40     80           66.36
u_lane*.u_gate_l1                     2          40     80           16.82
u_lane*.u_gate_l5                     2          40     80           16.82
u_rls.u_gate_k                        1          72     72            8.41
u_cancel.u_gate_hold                  1          66     66           16.82
u_rls.g_recip[*].u_gate_divisor       2          23     46            4.20
u_apb.u_cg_cmd                        1          43     43            1.48
u_capt.u_cg                           1          32     32            0.11
u_rls.u_gate_err_low                  1          23     23            8.41
Total                               101               8344
================================  =====  ==========  =====  ==============

Registers that hold through a feedback mux
------------------------------------------

A flop holds through a feedback mux when the logic between its own ``Q`` and
its ``D`` selects ``Q`` under some condition. The script follows ``D`` back
over 4 logic levels (buffers and inverters not counted), keeps the cells on
paths from ``Q`` and takes every other input as free. It then builds the truth
table of ``D`` from the Liberty functions. "mux2 at D" is a ``mux2`` driving
``D`` with ``Q`` on a data pin. "And-or" is logic of AND, OR and inverting gates
alone that passes ``Q`` unchanged for some inputs and never inverts it. Counters
and other logic that can invert ``Q`` count as other feedback. The search starts
at the functional ``D`` pin, behind which the flop's own scan mux passes ``D``
while ``SCE`` is low. No flop uses its ``QN``, and none takes its own state back
at its scan input ``SCD``.

=========  =====  =======  =========  ==============  ======  ========  ==============
Unit       Flops  Holding  mux2 at D  mux2, gated     And-or  Behind a  Other feedback
                                      after                   gate
=========  =====  =======  =========  ==============  ======  ========  ==============
u_frame       62        2          0               0       2         0               9
u_la_l1      205       31         28               0       3         0               0
u_la_l5       97       29         26               0       3         0               0
u_lane0     2090       93         68               0      25         0              23
u_lane1     2090       93         69               0      24         0              22
u_pred      2652     2084       1415               5     664      1994              58
u_rls       1294       44         24               0      20         4              25
u_cancel     133        0          0               0       0         0               0
u_capt        81       35         32               0       3         0               8
u_apb        674      574        524               0      50       421              32
u_rst_dsp      2        0          0               0       0         0               0
Total       9380     2985       2186               5     794      2419             177
=========  =====  =======  =========  ==============  ======  ========  ==============

The mux count does not depend on the depth. Over 3 levels the search finds
2,828 holding flops (640 and-or), over 5 levels 3,037 (844 and-or, 8 with too
many free inputs to resolve), and 2,186 muxes at ``D`` each time. Of the 4,448
two-input muxes, 2,190 hold a flop, all ``mux2_1``.

=======  ======  =======  =====  ======  =====
Unit     mux2_1  Holding  Other  mux2_2  Other
=======  ======  =======  =====  ======  =====
u_la_l1      29       28      1       0      0
u_la_l5      26       26      0       0      0
u_lane0     654       68    586       9      9
u_lane1     675       69    606       4      4
u_pred     1948     1419    529       1      1
u_rls       501       24    477       4      4
u_capt       65       32     33       7      7
u_apb       525      524      1       0      0
Total      4423     2190   2233      25     25
=======  ======  =======  =====  ======  =====

1,740 of the hold muxes (31,570.6 um2) serve flops that a clock gate already
stops, and 450 (8,164.8 um2) serve free-running flops. The load share is the
share of time the load condition holds. For a mux it is the time share of its
select at the loading value. Where the condition takes several signals, each of
whose values makes the flop load, only bounds follow from the pins' activity,
and the table gives them. For 515 holding flops the hold condition is no simple
product of signals, and their load share is not known.

=========  ============  =====  ==============  =============  =====  ==============
Unit       Free-running  Known  Load %          Behind a gate  Known  Load %
=========  ============  =====  ==============  =============  =====  ==============
u_frame               2      1           14.29              0      0  none
u_la_l1              31     28           16.82              0      0  none
u_la_l5              29     27           16.82              0      0  none
u_lane0              93     87  44.52 to 46.48              0      0  none
u_lane1              93     87  44.52 to 46.23              0      0  none
u_pred               90     89            3.91           1994   1513  13.31 to 13.51
u_rls                40     40    6.37 to 7.12              4      0  none
u_capt               35     34            0.00              0      0  none
u_apb               153    143    3.79 to 3.84            421    421            0.09
Total               566    536  18.34 to 19.01           2419   1934  10.43 to 10.59
=========  ============  =====  ==============  =============  =====  ==============

The largest shared enables in ``hold_muxes.rst`` are these. The nets are
unnamed in the netlist, so the registers tell what they are.

::

    unit    load when                         flops gated load %  registers
    u_pred  _000954_ (_058858_/X, or2_2) = 0   272  272   0.00  u_pred.g_set[1].fq_q (256), u_pred.g_set[1].en_q (8), ...
    u_pred  _000954_ (_058858_/X, or2_2) = 1    93   93 100.00  u_pred.g_set[1].khz_q (88), u_pred.g_set[1].retuned_q (4), ...
    u_pred  u_pred.u_cand.read_issued = 1       64    0   0.00  u_pred.u_cand.rdata (64)
    u_apb   _010498_ (_068402_/X, and2_2) = 1   43    0   4.15  u_apb.hold_wdata (32), u_apb.hold_addr (10), ...
    u_lane0 u_lane0.u_sincos.read_issued = 1    32    0  98.78  u_lane0.u_sincos.rdata (32)
    u_capt  u_capt.u_buf.read_issued = 1        32    0   0.00  u_capt.u_buf.rdata (32)

Each ``u_pred.g_set`` gate opens for two register groups that load on different
conditions (``store`` for ``fq_q``, ``en_q`` and ``rs_q``, ``load`` for
``khz_q``, ``commit_q`` and ``retuned_q``), so each group keeps a mux of its
own. Their common select net stands at the value that holds ``fq_q`` in nearly
every cycle, so ``fq_q`` holds whenever the gate opens for ``load``.

Repair and hold cells
---------------------

==================  =====  ===========  ================================================
Origin              Cells  Area um2     Masters
==================  =====  ===========  ================================================
Synthesis           63618  1,189,186.8  sdfrbp_1 9380, nand2_1 8253, a21oi_1 7544, ...
Setup repair         8834     61,789.4  buf_1 4210, inv_1 2981, buf_2 819, inv_2 527,
                                        inv_4 196, buf_4 72, inv_8 20, buf_8 9
Logic rebuilt        1145     10,597.9  nand2_1 186, a21oi_1 166, inv_1 141, nor2_1 93,
                                        and 30 more masters
Design-rule repair    934      7,223.1  buf_1 764, buf_2 150, buf_4 16, buf_8 3,
                                        dlygate4sd1_1 1
Port buffers          237      2,200.9  buf_1 168, dlygate4sd3_1 25, dlygate4sd2_1 25,
                                        buf_2 12, dlygate4sd1_1 7
Hold repair          2634     21,596.8  buf_1 2273, dlygate4sd1_1 192, dlygate4sd2_1 116,
                                        buf_2 30, dlygate4sd3_1 13, buf_4 10
Tie cells             763      5,537.5  tielo 528, tiehi 235
Clock buffers        3526     60,109.3  buf_4 2885, buf_8 498, buf_16 143
Total               81691  1,358,241.7
==================  =====  ===========  ================================================

The layout flow also swapped the 9,380 ``dfrbpq_1`` of synthesis for
``sdfrbp_1``, resized 1,525 other synthesized cells (-834.6 um2) and removed
3,775 of them (32,269.1 um2, mostly buffers and inverters, with inv_1 1130,
buf_2 893, buf_4 278, inv_2 273 and buf_1 231). The flow's logs count 2,635
hold buffers over its repair steps against 2,634 in the database, 921 of them
at the clock-tree stage and 1,587 after extraction on the routed wires.

::

    cts.log:   [INFO RSZ-0032] Inserted 921 hold buffers.
    route.log: [INFO RSZ-0032] Inserted 1587 hold buffers.

==========  ======  =======  ======  ======  =====  =====  ======
Unit        Setup   Logic    Design  Port    Hold   Tie    Clock
            repair  rebuilt  rule    buffer  cells  cells  buffer
==========  ======  =======  ======  ======  =====  =====  ======
u_frame         46        1       1      51     19      2      15
u_la_l1        170        3      11       0     24    111      65
u_la_l5         94        2      20       0     25    110      21
u_lane0       2232      263     198       0    715    111     752
u_lane1       2269      508     160       7    562    111     810
u_pred        1941       62     292      31    898    207     957
u_rls         1188      182     184       0    246      1     507
u_cancel        69       86       5      66     40      0      30
u_capt         114        5       7       0      6    110      32
u_apb          709       33      55      82     99      0     204
u_rst_dsp        2        0       1       0      0      0       0
Shared           0        0       0       0      0      0     133
Total         8834     1145     934     237   2634    763    3526
==========  ======  =======  ======  ======  =====  =====  ======

A buffer tree is every buffer and inverter outside the clock network behind
one net with another driver. Most setup-repair buffers split fan-out. 8,043 of
the 8,834 drive two loads or more (5.13 loads a cell, median output wire
95.6 um), and only 180 drive one load over 200 um or more, as long-wire
repeaters. Their output nets hold 1,248,295 um of the 4.3 m of routed wire.
The trees by what they carry:

=================  =====  =====  ======  ======  =====  ========  =====  =========
Tree carries       Trees  Cells  Setup   Design  Hold   Area um2  Sinks  Wire um
                                 repair  rule
=================  =====  =====  ======  ======  =====  ========  =====  =========
Flop outputs        3649   5879    1591     313   2566    42,756  21214    908,116
Logic outputs       2121   5278    2873     287     51    34,769  23459    719,259
Scan enable            1   1928    1920       8      0    13,038   9481    193,667
Reset                  2   1130     926     204      0     8,675   5967     94,692
Mux selects           67    729     561      84      5     4,855   3224    112,519
Tie to reset pins      2    675     670       5      0     4,614   3419     94,480
Frame counter         28    309     212      10      0     2,553   1169     62,134
Other input ports    130    147       1       4     12     1,413    138     72,187
Macro outputs         90     90      71      19      0       720     90     73,799
Tie to other pins      2      9       9       0      0        74     32      5,298
Total               6092  16174    8834     934   2634   113,469  68193  2,336,150
=================  =====  =====  ======  ======  =====  ========  =====  =========

The three largest trees carry nets that stay still in the workload apart from
its resets. The ``scan_en`` tree (1,928 cells, 29 levels, 9,481 ``SCE`` pins)
is held at 0 by case analysis in function. The reset tree behind the
``test_mode`` mux of ``u_rst_dsp`` reaches 5,950 ``RESET_B`` pins, and the
largest tie tree holds the ``RESET_B`` of 3,390 flops high through 670 buffers.
The trees of scan enable, reset and reset ties hold 3,733 cells of 26,327 um2
and draw 0.000 mW. The largest trees on switching nets are the hold-mux selects
of ``u_pred`` (92, 69 and 59 cells for 398, 275 and 260 sinks).

Hold cells sit on short flop-to-flop nets. There are 2,313 chains of one cell,
155 of two and 2 of three, 2,407 of them behind a flop output. Of the 2,724 pins they
delay, 2,184 are scan inputs ``SCD``, 461 functional ``D``, 35 logic inputs, 25
SRAM inputs and 19 output ports. 1,420 of these pins are in the lanes and 878
in ``u_pred``.

Fan-out of the frame counter
----------------------------

The worst setup paths start at ``u_frame.phase[1]`` and ``u_frame.aligned``.
Their fan-out is taken as the logic that depends on nothing but
``u_frame.aligned``, ``u_frame.phase[0]``, ``u_frame.phase[1]`` and
``u_frame.west_l1_valid`` (``frame_aligned`` decodes the west valid too). A sink
is the first pin of a cell that also takes another signal. This logic holds 344
nets with 62,654 um of routed wire and 340 cells of 2,846.8 um2, namely 31
decode gates, 123 buffers and 186 inverters. 212 of the buffers and inverters come from
setup repair and 10 from design-rule repair.

========  =========
Unit      Sink pins
========  =========
u_frame          26
u_la_l1          49
u_la_l5          14
u_lane0         474
u_lane1         430
u_pred           10
u_rls            44
u_cancel         68
u_apb             1
Total          1116
========  =========

======================  ==========  =============  =====================  =========  =======
Frame flop              Loads on Q  Cells reached  Buffers and inverters  Sink pins  Wire um
======================  ==========  =============  =====================  =========  =======
u_frame.aligned                  2            329                    299       1108   60,222
u_frame.phase[0]                 2            311                    283       1074   56,746
u_frame.phase[1]                 2            280                    253        968   48,661
u_frame.west_l1_valid            1             39                     29        137    9,216
======================  ==========  =============  =====================  =========  =======

Of the 1,116 sink pins, 1,094 are logic inputs, 10 clock-gate enables, 8
functional ``D`` and 4 scan inputs. The fan-out draws 0.538 mW in its buffer
trees.

Power
-----

=========  ==========  ======  =============  ======  ======  =======
Unit       Sequential  Clock   Combinational  Macro   Total   Share %
           mW          mW      mW             mW      mW
=========  ==========  ======  =============  ======  ======  =======
u_frame         0.676   0.131          0.308   0.000   1.115      1.6
u_la_l1         0.634   0.230          0.109   0.480   1.453      2.1
u_la_l5         0.380   0.068          0.104   0.478   1.031      1.5
u_lane0        10.232   2.859          7.363   3.639  24.093     35.4
u_lane1        10.510   3.115          7.302   3.636  24.562     36.1
u_pred          1.162   0.367          0.205   0.014   1.748      2.6
u_rls           4.631   1.174          2.614   0.000   8.419     12.4
u_cancel        0.813   0.182          0.238   0.000   1.233      1.8
u_capt          0.333   0.190          0.019   0.000   0.542      0.8
u_apb           0.873   0.377          0.026   0.000   1.275      1.9
u_rst_dsp       0.012   0.000          0.000   0.000   0.012      0.0
Shared          0.000   2.515          0.000   0.000   2.515      3.7
Total          30.257  11.208         18.288   8.247  68.000    100.0
=========  ==========  ======  =============  ======  ======  =======

==================  =====  ===========  ========  =========  ========  =======
Kind                Cells  Area um2     Internal  Switching  Total mW  Share %
                                        mW        mW
==================  =====  ===========  ========  =========  ========  =======
Scan flops           9380    646,724.7    28.439      1.810    30.257     44.5
Clock gates           101      3,115.3     0.279      0.054     0.334      0.5
Clock buffers        3526     60,109.3     5.754      5.119    10.874     16.0
Hold muxes           2190     39,735.4     0.054      0.011     0.066      0.1
Setup repair         8834     61,789.4     0.470      2.430     2.902      4.3
Design-rule repair    934      7,223.1     0.078      0.343     0.421      0.6
Port buffers          237      2,200.9     0.070      0.344     0.415      0.6
Hold cells           2634     21,596.8     0.074      0.039     0.114      0.2
Logic rebuilt        1145     10,597.9     0.116      0.187     0.302      0.4
Tie cells             763      5,537.5     0.000      0.000     0.000      0.0
Logic               51947    499,611.4     5.639      8.423    14.069     20.7
Macros                  6    340,623.0     8.211      0.035     8.247     12.1
Total               81697  1,698,864.7    49.186     18.796    68.000    100.0
==================  =====  ===========  ========  =========  ========  =======

Leakage is 0.0186 mW in all. A flop's power is mostly the internal power of
its clock pin, so it follows the share of cycles its clock runs.

===================================  =====  ===========  ========
Flops                                Count  uW per flop  Total mW
===================================  =====  ===========  ========
Free-running                           470         7.59     3.565
Free-running, holding through a mux    566         5.64     3.190
Gated, open under 1%                  3507         0.29     1.025
Gated, open 1% to 10%                 1455         0.63     0.922
Gated, open 10% to 50%                1116         2.58     2.878
Gated, open 50% or more               2266         8.24    18.677
Total                                 9380         3.23    30.257
===================================  =====  ===========  ========

=====================================  =====  ========  ========
Clock network                          Cells  Area um2  Total mW
=====================================  =====  ========  ========
Buffers above every gate                 339     6,069     4.438
Clock gates                              101     3,115     0.334
Buffers below a gate open under 1%      1562    26,456     0.066
Buffers below a gate open 1% to 10%      526     8,709     0.117
Buffers below a gate open 10% to 50%     527     9,426     1.678
Buffers below a gate open 50% or more    572     9,449     4.575
Total                                   3627    63,225    11.208
=====================================  =====  ========  ========

The registers of most flop power in ``power_area.rst`` are these.

::

    register                     flops  clock edges used %  holding  uW per flop  total mW
    u_lane1.ref_delay              192                72.6        0         9.20     1.767
    u_lane0.ref_delay              192                72.6        0         9.09     1.745
    u_lane1.acc_i                  148                72.6        0         8.25     1.221
    u_lane1.acc_q                  148                72.6        0         8.21     1.215
    u_lane0.acc_q                  148                72.6        0         8.11     1.201
    u_lane0.acc_i                  148                72.6        0         8.08     1.196
    u_rls.mul_res                   92                56.9        0         7.36     0.678
    u_lane0.g_slot[*].phi_value    128                44.5        0         4.56     0.584
    u_lane1.g_slot[*].phi_value    128                44.5        0         4.49     0.574
    u_rls.mul_lo                    75                56.9        0         5.86     0.440
    u_pred.rt_data                  24               100.0        0        16.30     0.391
    u_pred.u_cand.rdata             64               100.0       64         6.11     0.391
    these 20 registers            1825                                              13.856

Area
----

The kinds are merged here into six columns. Repair buffers are setup repair,
design-rule repair and port buffers, and logic takes in the logic rebuilt by
repair and the tie cells. ``power_area.rst`` gives every kind apart.

==========  =======  ======  ============  =======  ======  =======  =========  =======
Unit        Scan     Hold    Clock gates   Repair   Hold    Logic    Total um2  Share %
            flops    muxes   and buffers   buffers  cells
==========  =======  ======  ============  =======  ======  =======  =========  =======
u_frame       4,275       0           218      978     154      466      6,091      0.4
u_la_l1      14,134     508         1,170    1,372     174    1,745     19,104      1.4
u_la_l5       6,688     472           385      947     189    1,392     10,072      0.7
u_lane0     144,100   1,234        14,074   16,878   5,895  153,995    336,176     24.8
u_lane1     144,100   1,252        14,644   17,199   4,260  154,275    335,729     24.7
u_pred      182,848  25,746        15,281   16,043   7,501   68,515    315,934     23.3
u_rls        89,218     435        10,021    9,489   2,210  106,547    217,920     16.0
u_cancel      9,170       0           579    1,237     290    9,558     20,835      1.5
u_capt        5,585     581           593      924      49    2,010      9,742      0.7
u_apb        46,470   9,507         3,651    6,127     875   17,242     83,872      6.2
u_rst_dsp       138       0             0       20       0        0        158      0.0
Shared            0       0         2,609        0       0        0      2,609      0.2
Total       646,725  39,735        63,225   71,213  21,597  515,747  1,358,242    100.0
==========  =======  ======  ============  =======  ======  =======  =========  =======

No flop uses its ``QN`` output. As ``sg13g2_sdfrbpq_1`` (63.5040 um2 against
68.9472 um2) the 9,380 flops would take 595,667.5 um2 instead of 646,724.7 um2,
51,057.2 um2 less.

What the figures point to
-------------------------

For area, against the 135,824 um2 to find, you have these items that do not
touch the arithmetic.

=================================================  ===========  ===============
Item                                               Area um2     Share of the
                                                                10% target
=================================================  ===========  ===============
Scan flops that use no ``QN``, as sdfrbpq_1        51,057.2     37.6%
Hold muxes, all                                    39,735.4     29.3%
Hold muxes of flops already behind a gate          31,570.6     23.2%
Buffer trees of scan enable, reset and reset tie   26,327       19.4%
Hold cells, 80% of their pins scan inputs          21,596.8     15.9%
=================================================  ===========  ===============

The swap to ``sg13g2_sdfrbpq_1`` is barred today by the layout flow's cell
list, which keeps every flop the ``sg13g2_sdfrbp_1``. The 9,481 scan-enable
pins and the reset pins will always need some tree, so the figure of the static
trees is an upper bound. Most of the remaining area is the logic of the lanes
and the RLS engine (logic 499,611 um2, of which the lanes hold 299,477 and
``u_rls`` 104,878) and the clock tree (60,109 um2).

For power, against the 10.20 mW to find, the lanes draw 48.655 mW (71.55%).
The 2,266 flops behind gates open half the cycles or more draw 18.677 mW, most
of them behind ``u_lane*.u_gate`` (1,710 flops, open 72.55%) and
``u_rls.u_gate`` (476 flops, open 56.87%). ``u_lane*.ref_delay`` (384 flops,
3.512 mW) and the four accumulators ``u_lane*.acc_i`` and ``u_lane*.acc_q``
(592 flops, 4.833 mW) lead the registers. The 1,036 free-running flops draw
6.755 mW, of which the 566 that hold through a mux draw 3.190 mW while loading
in 18.34 to 19.01% of the cycles. Among them ``u_pred.u_cand.rdata`` (64
flops, 0.391 mW) loads in 0.00% of them. The clock buffers above every gate
draw 4.438 mW and those below gates open half the cycles or more 4.575 mW.
Repair cells draw little. Setup repair takes 2.902 mW, the hold cells
0.114 mW, the hold muxes 0.066 mW and the static trees 0.000 mW.

What was not measured
---------------------

- No saving was estimated. Moving a hold mux into a clock gate, swapping the
  flop or removing buffers changes timing, which was not analysed here.
- Glitch power is not in the figures, since the activity comes from a
  simulation without cell delays, as the sign-off notes.
- The load share of 515 holding flops whose hold condition is not a product of
  signals is not known, and for conditions of several signals only bounds are
  given. The per-pin activity holds no joint probabilities.
- Units of cells without a unit name come from the attribution by connection.
  It was not checked against the synthesis that keeps the hierarchy in this
  run. Shared logic such as the frame decode lands in whichever unit it feeds
  first.
- Wire lengths are the database's own. They sum to 4,308,807 um where the
  sign-off reports 4,285,130 um (0.55% more).
- The ECO database was not measured.
