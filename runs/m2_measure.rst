Run m2: clock trees, repair, hold cells and static trees of release 1.3
=========================================================================

Pauridia-SPC release 1.3 (commit 0b78b9b) is a flat block of 82,132 placed
cells on IHP SG13G2 at 140 MHz, with 9,390 scan flops (``sg13g2_sdfrbpq_1``),
173 clock gates, six SRAMs and 98 spare groups (1,310 cells, 118 of them
flops). Its base database holds 1,303,690 um2 of standard cells and draws
61.1 mW in the workload, its eco database 1,310,512 um2 and 62.2 mW. Release
2.0 must reach 1,222,000 um2 and 57.8 mW on both, so the base has 81,690 um2
and 3.3 mW to find and the eco 88,512 um2 and 4.4 mW. The changes planned are
in the clock trees, setup and hold repair, and the reset and scan-enable
trees. This run measures those parts of the two databases that run r8 built,
so that each change gets an estimate. Nothing was rebuilt or signed off
again.

Rebuilding the figures
----------------------

You rebuild the reports of one database with ``make measure-m2``. The target
reads the routed database, the sign-off's power table and report, the
sign-off's slow and fast SPEFs, the stage DEFs and the stage logs, and writes
to ``build/measure2/<variant>`` in about 20 s.

========================  ====================================================
Variable                  Default
========================  ====================================================
``MEASURE_VARIANT``       ``base``, or ``eco`` for the kit-update database
``MEASURE_DB``            the variant's ``7_finish.odb``
``MEASURE_SIGNOFF``       the variant's sign-off folder
``MEASURE_STAGES``        ``name=DEF`` of each stage in flow order, the last one
                          the database measured (``eco`` adds the eco DEF)
``MEASURE_LOGS``          the flow's log folder, and the eco's for ``eco``
``M2_DIR``                ``build/measure2/<variant>``
========================  ====================================================

For release 2.0 you run the same target on its databases and compare
``figures.tsv`` of each run.

======================  =====================================================
Report                  Contents
======================  =====================================================
``clock_trees.rst``     Clock cells by level, buffers by the gate above, gates
                        against their flops, leaves by sinks and span, and the
                        buffers that leaves of 8 sinks would take
``repair_reasons.rst``  Every inserted cell by the step that made it, with its
                        setup and hold slack, power and the pins it ends at
``hold_ends.rst``       Hold cells by the pin they pad, its kind, mode, clock
                        skew and slack before padding
``static_trees.rst``    Reset and scan-enable trees, their depth, the steps
                        that built them, and a planned tree of each
``stage_logs.rst``      The counting lines of each stage log
======================  =====================================================

Each report has a table file beside it with one row per cell, pin or gate.
Two timing sessions read the database with the sign-off's Liberty (the
platform's cells), its SPEF of each corner and ``func.sdc``. Their worst
slacks must agree with the sign-off report within 5 ps, and the power table
must sum to the report's figure within 0.005 mW, or the reports stop. Run m2
gave these.

============  ================  ================  ================  ================
Database      Setup here ns     Setup sign-off    Hold here ns      Hold sign-off
============  ================  ================  ================  ================
base          0.4030            0.4033            0.0849            0.0848
eco           0.3406            0.3401            0.0968            0.0969
============  ================  ================  ================  ================

``make measure-m2-bad`` shows the checks refusing a stage list that stops at
placement, the other database's sign-off report and its power table. It
passed on both databases.

How the figures are formed
--------------------------

A cell takes the stage of the first stage DEF that holds it. Within the
placement stage one name counter runs through every step, so the numbers in
the names give the step. Cells numbered below the first port buffer come from
timing-driven placement, cells between the port buffers and the ties from
design-rule repair, and cells above the last tie from setup repair. After
placement, design-rule repair and setup repair give the same names, so the
878 buffers of the routing stage are one row. The stage log counts 348 of
them from design-rule repair and 530 from setup repair, which found no
failing endpoint there.

Setup slack is the worst slack through the cell's output at the slow corner,
hold slack the same at the fast corner. Untimed cells lie on nets that case
analysis holds still (``scan_en``) or that end at tied pins. Power is the
sign-off's at the typical corner with the workload's activity, internal plus
switching, the switching booked to the driver. Removing a buffer saves its
internal power, while its output net keeps switching from the driver.

A design-rule buffer whose pins end mostly at reset pins or at SRAM inputs is
counted as a set/reset and SRAM buffer. At placement the design repair found 2
slew, 11 fan-out and 17 capacitance violations, and it also buffered 51 nets
ahead of set or reset pins or into the SRAMs against neighbours that switch,
and 18 nets into or over the SRAMs for sharper edges. No limit of the
constraints asks for these 69 nets, and the routing stage added 4 more. Names
do not tell them from fan-out repair on the same nets.

Clock trees
-----------

The level of a cell counts the clock cells from the root port, gates
included. Both databases hold the same trees. Power differs with the kit
update's wire capacitance.

========  =====  =======  =====  =====  ======  =====  ======  =======  ========  ======  ======
Clock     Level  Buffers  buf_4  buf_8  buf_16  Gates  Leaves  Wire um  Area um2  base    eco
                                                                                  mW      mW
========  =====  =======  =====  =====  ======  =====  ======  =======  ========  ======  ======
clk_dsp       1        1      0      0       1      0       0      798        45   0.039   0.041
clk_dsp       2        1      0      1       0      0       0    1,164        24   0.040   0.043
clk_dsp       3        1      0      0       1      0       0    3,536        45   0.110   0.119
clk_dsp       4        6      1      3       2      2       0    5,305       238   0.250   0.263
clk_dsp       5       18      0      6      12      4       4    7,395       809   0.538   0.557
clk_dsp       6       32      1     15      16     17      15   14,169     1,618   0.812   0.839
clk_dsp       7       53      6     21      26    103       1   32,371     4,939   1.053   1.090
clk_dsp       8      297    115     74     108     40       0   91,833     9,547   1.782   1.855
clk_dsp       9    1,423  1,161    224      38      7   1,009  144,242    24,075   4.266   4.359
clk_dsp      10    2,133  2,093     40       0      0   2,133   89,268    31,324   2.590   2.631
pclk        1-3       31      0     24       7      0      25    3,237       883   0.206   0.209
Total              3,996  3,377    408     211    173   3,187  393,730    73,549  11.682  12.004
========  =====  =======  =====  =====  ======  =====  ======  =======  ========  ======  ======

Area and power include the gates. The buffers alone hold 68,212 um2 and draw
11.16 mW (base) and 11.48 mW (eco). At the slow corner the registers of
``clk_dsp`` are clocked from 1.992 to 2.357 ns on the base (2.083 to 2.469 ns
on the eco), and the SRAMs from 1.139 to 1.510 ns, early on purpose.

The 173 gates sit among their flops. 127 lie within 25 um of their flops'
centroid, and 167 inside the box around their flops. Five lie 200 um or more
away, the two ``u_lane*.u_gate`` (372 flops each, spread over 430 um, six
buffer levels below the gate), ``u_cancel.u_gate_hold``, ``u_apb.u_cg_cmd``
and ``u_la_l5.u_gate_frame``. Above every gate, 417 buffers carry the clock to the
gates and to 1,081 ungated flops and draw 5.39 mW, nearly half of the tree.

Leaves hold 3.0 sinks on average. The leaf sinks give the tree builder's
fan-out distribution of its log within a few percent.

======  ============  ============  ============  =============
Sinks   Leaf buffers  Mean span um  Mean wire um  Worst slew ns
======  ============  ============  ============  =============
1                321          36.3          34.6          0.058
2              1,020          35.2          35.6          0.102
3                842          43.8          46.6          0.118
4                548          45.6          51.0          0.069
5                306          49.0          57.0          0.086
6                120          47.4          57.5          0.072
7                 23          62.7          78.6          0.075
8                  7          52.1          72.3          0.077
======  ============  ============  ============  =============

Span is the half-perimeter of the box around the leaf buffer and its sinks,
and slews are at the slow corner on the base. Over the 3,104 ``buf_4`` leaves the slew
fits 31.3 ps plus 0.172 ps a micron of wire plus 3.76 ps a sink, with wire 1.07
times the span. At 0.27 ns and 8 sinks that allows about 1,200 um of wire,
which is far beyond any leaf measured (376 um at most), so the slew limit does
not bind at the spans below. The leaf estimate gathers each gate's or root's
sinks into leaves of up to 8 within a span, joins them by ``buf_8`` of fan-out
8 and scales the power group by group (internal with the buffer count, the
nets above the leaves with its square root, the leaf nets unchanged).

=======  ======  ============  =======  ========  ========  ========
Span um  Leaves  Above leaves  Buffers  Area um2  base mW   eco mW
=======  ======  ============  =======  ========  ========  ========
now       3,187           809    3,996    68,212    11.160    11.481
60        2,835           397    3,232    50,515     9.709    10.010
100       1,937           234    2,171    33,635     8.113     8.388
150       1,577           148    1,725    26,381     7.302     7.562
200       1,393           118    1,511    23,003     6.862     7.112
=======  ======  ============  =======  ========  ========  ========

Repair cells by reason
----------------------

================================  =====  ========  ======  =====  ========  ======
Reason                            base                     eco
--------------------------------  -----------------------  -----------------------
                                  Cells  Area um2  mW      Cells  Area um2  mW
================================  =====  ========  ======  =====  ========  ======
Timing-driven placement           7,381    51,672   2.525  7,381    51,694   2.683
Port buffers                        236     1,860   0.347    236     1,729   0.371
Fan-out, placement                  374     2,807   0.322    374     2,820   0.340
Slew and capacitance, placement      16       118   0.006     16       118   0.007
Set/reset and SRAM nets             116     1,060   0.006    116     1,060   0.006
Ties                                761     5,523   0.000    761     5,523   0.000
Setup repair, buffers               885     6,517   0.529    885     6,554   0.561
Setup repair, logic rebuilt       2,336    21,854   0.766  2,336    21,902   0.791
Design-rule or setup (route)        878     6,958   0.340    878     6,960   0.352
Hold                              2,137    16,210   0.116  3,150    22,947   0.192
Clock tree and SRAM feeds         3,996    68,212  11.162  3,996    68,212  11.483
================================  =====  ========  ======  =====  ========  ======

The placement stage also removed 4,115 synthesized cells (36,000 um2), 2,426
of them inverters and buffers and most of the rest in the cones that setup
repair rebuilt. The synthesized cells still placed were resized by only
-1,880 um2 in all stages together. The
1,263 cones rebuilt at placement and 275 at the clock-tree stage hold 2,336
cells of 21,854 um2. The eco turned 104 delay cells into ``buf_1``, added
1,013 hold cells and resized 44 synthesized cells.

The table gives the setup slack of the cells outside the reset and
scan-enable trees of the base, as cells and um2. The eco's is in its report.

==============================  ==========  =============  =============  ===========
Reason                          0.1 to 0.5  0.5 to 1       over 1         untimed
==============================  ==========  =============  =============  ===========
Timing-driven placement         26, 192     1,147, 8,243   2,882, 19,390  15, 125
Port buffers                    --          --             236, 1,860     --
Fan-out, slew, capacitance      --          97, 755        273, 2,016     --
Set/reset and SRAM nets         --          --             15, 136        --
Ties                            --          --             --             759, 5,509
Setup repair, buffers           5, 40       468, 3,349     307, 1,967     --
Setup repair, logic rebuilt     54, 526     1,881, 17,643  401, 3,685     --
Design-rule or setup (route)    1, 7        158, 1,210     418, 3,034     3, 33
Hold                            --          15, 109        2,122, 16,101  --
Clock tree                      15, 479     396, 7,415     3,573, 59,904  --
==============================  ==========  =============  =============  ===========

No repair cell lies on a path of less than 0.1 ns, on either database. On the
eco, 167 timing-driven buffers (1,343 um2) and 448 rebuilt-logic cells lie
between 0.1 and 0.5 ns. The internal power of all repair cells outside the
trees is small, 0.37 mW for timing-driven placement and 0.08 mW each for
setup repair buffers and the routing stage's buffers (base).

The stage logs give the rest. Timing-driven placement reports two design
repairs of 83,818 and 2,787 um2 (86,605 um2, 6.3% of the placed area), of
which 7,381 buffers of 51,672 um2 are left. Setup repair at placement started
from 162 failing endpoints at -0.341 ns with ideal clocks, removed 1,336
buffers, inserted 1,089, resized 10,941 cells (6,628 up) and rebuilt 1,263
cones. At the clock-tree stage it resized 4,490 cells for 8 failing endpoints.
At routing it inserted 530 buffers and resized 2,065 cells with none failing.

Hold cells
----------

A hold cell pads the pin at the end of its chain. Its slack before padding is
the hold slack of that pin now, at the fast corner, less the delay of the
chain on the worst hold path through it. Skew is the capture clock arrival
less the launch clock arrival on that path. A cell shared by several pins
counts once.

=================  =====  =====  ======  ==========  =====  =====  ======  ==========
Pin kind           base                              eco
-----------------  --------------------------------  --------------------------------
                   Pins   Cells  um2     Met before  Pins   Cells  um2     Met before
=================  =====  =====  ======  ==========  =====  =====  ======  ==========
Functional D         362    519   3,774         338    422    723   5,265         395
Scan SCD (shift)     867  1,434  10,827         757  1,106  2,162  15,727         981
SRAM input           103    170   1,508          13    103    237   1,751          23
Logic input           58      3      22          58     72     10      73          72
Spare flop            11     11      80          11     12     18     131          12
Total              1,401  2,137  16,210       1,177  1,715  3,150  22,947       1,483
=================  =====  =====  ======  ==========  =====  =====  ======  ==========

No hold cell pads a reset pin. "Met before" counts the pins whose slack
before padding already met the repair's 0.05 ns margin, 1,177 of 1,401 on the
base and 1,483 of 1,715 on the eco. Their chains hold 1,585 cells (11,806 um2,
0.098 mW) on the base and 2,329 cells (16,946 um2, 0.164 mW) on the eco.

=========================  =====  =====  =====  =====
Slack before padding ns    base          eco
-------------------------  ------------  ------------
                           Pins   Cells  Pins   Cells
=========================  =====  =====  =====  =====
under 0                       22     25     28    117
0 to 0.05                    202    527    204    704
0.05 to 0.1                  615  1,031    623  1,374
0.1 to 0.2                   555    547    853    948
0.2 or more                    7      7      7      7
=========================  =====  =====  =====  =====

The 22 pins under 0 on the base are SRAM inputs, 20 of them on the candidate
table, whose clock runs about 0.21 ns ahead of the launching flops. The eco
adds 7 flop pins under 0. On the flops the skew is positive. 1,058 of the
base's padded pins (1,219 on the eco) see 0.1 to 0.2 ns, 20 (44) see 0.2 to
0.4 ns, and 162 (274) less than 0.1 ns. Most chains are one or two cells
long on the base. On the eco, 549 chains are three to seven cells long, and
417 of them mix the eco's cells with earlier ones.

Reset and scan-enable trees
---------------------------

Depth counts the buffers and inverters between the root net and a sink. The
trees are the same in both databases.

==========================  =====  =======  ========  =======  =======  ==========
Root                        Sinks  Buffers  Area um2  Wire um  Deepest  Mean depth
==========================  =====  =======  ========  =======  =======  ==========
``scan_en`` port            9,681    1,682    11,667  243,708       19        10.5
``rst_dsp_n`` synchronized  6,129    1,489    12,278  110,890       36        15.0
Tie to reset pins           3,423      670     4,645   93,247       19         9.4
``presetn`` synchronized        8        1         7      131        1         0.5
Both reset ports               10        7       165    1,378        5         3.8
==========================  =====  =======  ========  =======  =======  ==========

``test_mode`` drives the select pins of three reset multiplexers directly. The
``scan_en`` tree reaches every ``SCE`` pin, 173 of them on gates. Its buffers
come from timing-driven placement (1,634 of 1,682), as do 1,023 of the reset
tree's and 658 of the tie tree's. The tie tree holds the reset pins of 3,415
flops that have no reset high through 670 buffers behind a single tie cell.

The reset tree of ``clk_dsp`` is deepest at the spare flops. The 114 spare
flops on it sit 22.2 buffers deep on average and up to 36, against 14.9 and 28
for the other 5,960 flops. The recovery paths to ``spare_095_flop_0`` and
``spare_096_flop_0`` run through 36 buffers, 17 from setup repair at
placement and the clock-tree stage, 11 from timing-driven placement and 8 from
design repair, and still keep 0.56 ns at the slow corner. None of these trees
switches in the workload, so they draw no measurable power.

A tree that placement would build, with ``buf_2`` leaves of up to 16 sinks
within 200 um and ``buf_4`` above them, takes 655 cells (6,171 um2) for
``scan_en`` and 429 (4,044 um2) for the reset, and 226 ties (1,633 um2) would
replace the tie tree. That is 16,878 um2 less than today.

Figures corrected
-----------------

================================  ====================  ==========================================
Known before                      Databases of run r8   Note
================================  ====================  ==========================================
About 100 clock gates             173 gates             ``sg13g2_slgcp_1``
``rebuffer*`` 8,157 cells         8,155, 56,974 um2,    7,381 from timing-driven placement, 774
                                  3.04 mW               from setup repair at placement
Ties 758 cells, 5,500 um2         761, 5,523 um2        527 low and 234 high, spare ties apart
Clock latency 2.06 to 2.22 ns     1.99 to 2.36 ns       the tree builder's estimate before the
                                                        SRAM feeds, repair and routing
368 mm of clock wire              390.2 mm              routed ``clk_dsp``, ``pclk`` 3.5 mm more
Hold pads ends already met        1,177 of 1,401 pins   1,483 of 1,715 on the eco
                                  met the margin
================================  ====================  ==========================================

The other figures stand, ``clkbuf*`` 3,984 cells (3,377 ``buf_4``) of
67,799 um2 and 10.90 mW, ``hold*`` 2,137 cells of 16,210 um2, ``fanout*``
1,317 cells of 10,262 um2, 10 levels on ``clk_dsp``.

Estimates for release 2.0
-------------------------

Each saving comes from the figures above. The rows do not share cells: (d)
takes the whole reset and scan-enable trees, and (b) and (e) only cells
outside them.

=====================================  ========  =======  ========  =======
Change                                 base um2  base mW  eco um2   eco mW
=====================================  ========  =======  ========  =======
(a) clock leaves of 8 within 100 um    33,000    2.7      33,000    2.7
(b) placement, failing paths only      21,400    0.24     18,400    0.19
(c) hold padding only below margin     11,800    0.10     16,900    0.16
(d) static trees built by placement    16,900    0.00     16,900    0.00
(e) recovery after routing             5,500     0.09     4,700     0.07
Sum                                    88,600    3.13     89,900    3.12
Gap to the goals                       81,690    3.3      88,512    4.4
=====================================  ========  =======  ========  =======

(a) The 100 um row of the leaf estimate saves 34,577 um2 and 3.05 mW on the
base (3.09 mW on the eco). Keeping today's 48 trunk buffers above the gates
as repeaters costs back about 1,600 um2 and 0.36 mW. With leaves of 200 um the
same reasoning gives 43,600 um2, 3.9 mW on the base and 4.0 mW on the eco.

(b) Without its own buffering, placement leaves out the 2,882 timing-driven
buffers outside the trees whose paths keep more than 1 ns (19,390 um2 on the
base, 16,979 on the eco), and repair on failing paths alone leaves out the 307
(226) setup-repair buffers of the same slack. Their internal power is the
saving. The 1,147 timing-driven buffers between 0.5 and 1 ns (8,243 um2) may
go as well, but their paths could then fail.

(c) The chains of the pins that met the margin before padding go, and the
pins that missed it keep theirs. Trimming those chains to the margin is worth
up to 3,602 um2 more on the base and 4,969 um2 on the eco.

(d) From the planned trees above. The trees do not switch in the workload.

(e) After the other changes, the routing stage's repair buffers outside the
trees whose paths keep more than 1 ns (3,034 um2 on the base, 2,649 on the
eco) go, and the synthesized cells above the smallest drive of their function
on paths of more than 0.5 ns (2,466 and 2,024 um2 saved) are sized down. The
base's worst path keeps 0.403 ns, so the 0.357 ns bar leaves room only away
from it, and the eco's 0.340 ns lies well above its 0.10 ns bar.

The sum covers the area gap of the base with about 6,900 um2 to spare and that
of the eco with about 1,400 um2. It leaves the power gap open by about 0.2 mW
on the base and 1.3 mW on the eco at 100 um leaves. Only the clock trees save
power in mW, because repair and hold cells draw little internal power and the
static trees do not switch. With leaves of 200 um the sum reaches 4.3 mW on
the base and 4.4 mW on the eco, just the eco's gap. The eco draws 1.15 mW more
than the base from the kit update's wire capacitance (644 against 573 pF at
the typical corner), and its 1,013 extra hold cells account for 0.08 mW of
it.

What was not measured
---------------------

- The split of the routing stage's 878 buffers between design-rule and setup
  repair (348 and 530 in the stage log), and which of the 116 set/reset and
  SRAM buffers at placement the crosstalk rule asked for, cannot be read from
  the names.
- The slack before padding is today's slack less today's chain delay. The
  repair saw other parasitics at each stage, and removing a chain also changes
  the driver's load.
- The leaf estimate leaves out skew, latency and repeaters on long wires
  beyond today's trunk, and its leaf gathering is simpler than the tree
  builder's (at a 40 um span it takes more leaves than today's tree). The
  slew fit holds for leaf wires up to 376 um.
- Timing after (b) and (e) was not analysed. The slack bins only say which
  cells have room.
- Glitch power is not in the sign-off's figures, as before.
- Run m1's ``make measure`` still stops on release 1.2 and later databases,
  because its repair-cell report does not know the spare cells. It was left
  as the record of release 1.0.
