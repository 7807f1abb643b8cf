Release 2.0: clock trees, repair and static trees rebuilt, trials t1 to t17 and run r9
======================================================================================

Release 2.0 is a new revision of every layer for the chip's next mask set. It
keeps the function of release 1.3, with ``STATUS[10]`` ``retune_merged`` now
in the RTL, the model and the interface as release 1.3's patch made it, and
the latency, throughput, outline, pin order and macro placement. The layout
flow changes in four places that run m2 found to stand out in release 1.3:
the clock trees, the repair that no limit asks for, the hold cells, and the
scan-enable and reset trees. Standard-cell area falls from 1,303,690 to
1,237,969 um2 on the base and power at the workload from 61.1 to 56.9 mW, by
5% and 7%.
The base meets the power goal of release 1.1 and both databases stay 1.3% and
1.4% over its area goal, and the eco stays 0.2% over the power goal.

What was measured first
-----------------------

Run m2 (``runs/m2_measure.rst``, ``make measure-m2``) read release 1.3's base
and eco databases. Its main findings, and the estimate that each planned
change got from them, were these:

- The clock tree of ``clk_dsp`` had 3,996 buffers for 9,508 sinks, 3.0 sinks a
  leaf on average, 10 levels, and drew 11.7 mW. Leaves of 8 over 100 um were
  estimated at 33,000 um2 and 2.7 mW, over 200 um at 43,600 um2 and 3.9 mW.
- 1,177 of the 1,401 pins that hold repair padded on the base had met the
  0.05 ns margin before padding. Padding only the others was estimated at
  11,800 um2.
- Timing-driven placement had built the ``scan_en`` tree 19 buffers deep and
  the released reset 28 to 36 deep, 3,171 cells in all. Trees built by place
  were estimated at 16,900 um2.
- No repair cell lay on a path with less than 0.1 ns of setup slack, and 2,882
  placement buffers kept more than 1 ns. Repair on failing paths alone was
  estimated at 21,400 um2, and recovery after routing at 5,500 um2.

The five estimates summed to 88,600 um2 and 3.1 mW against gaps of 81,690 um2
and 3.3 mW on the base.

Trials
------

Each trial ran the flow from a saved stage database and was judged by the
sign-off's ``slack``, ``clocks``, ``electrical`` and ``power`` checks on its own
finished layout. Trials t1 to t16 ran on release 1.3's synthesized netlist and
placement stages in a scratch copy of the flow, t17 on release 2.0's committed
flow and netlist from the floorplan on. "Flow" is the layout flow's own extracted setup slack
of the finished base, the others are the sign-off's.

=====  =================================================  ==========  =======  ========  ========  ==========
Trial  Change against release 1.3                         Area um2    Power    Setup     Hold      Flow setup
                                                                      mW       ns        ns        ns
=====  =================================================  ==========  =======  ========  ========  ==========
r8     release 1.3 as built                               1,303,690   61.08    +0.403    +0.085    +0.008
t1     leaves over 200 um, hold only below the margin     1,258,141   58.71    +0.408    +0.061    +0.031
t3     t1 with placement that spends slack for area       1,244,940   --       --        --        -0.338
t5     t1 with ``sg13g2_buf_2`` in the clock tree         1,247,413   57.36    +0.377    +0.076    +0.053
t6     t5 with the static trees built by place            1,258,217   57.84    +0.530    +0.075    +0.131
t8     t6, design rules repaired at global route only     1,262,467   59.63    +0.591    +0.070    --
       where broken (tree leaves grown by the builder)
t9     t8 with leaves over 300 um, clock gates moved to   1,247,961   57.92    +0.266    +0.067    -0.027
       their registers' centre
t10    t9 without moving the clock gates                  1,243,387   57.36    +0.331    +0.070    +0.010
t11    t10 with the tie-off nets' buffers taken off       +22,000     --       --        --        --
       (at placement)
t12    t10 without setup repair at placement              1,252,321   58.02    +0.520    +0.063    --
t13    t10 at a placement density of 0.75                 1,238,646   56.92    +0.413    +0.063    +0.006
t14    t10 at a placement density of 0.85                 1,256,795   57.76    +0.414    +0.074    --
t15    t10 at a placement density of 0.70                 1,237,726   57.16    +0.220    +0.072    --
t17    release 2.0 (below), base                          1,237,969   56.87    +0.433    +0.061    +0.101
t17    release 2.0, eco                                   1,239,079   57.92    +0.246    +0.064    --
=====  =================================================  ==========  =======  ========  ========  ==========

Synthesis aimed at area kept the balanced netlist (it rated the area build
0.1% worse). Recovering power at placement, and at the clock-tree stage in a
trial t7 of t6, changed nothing or gave 500 um2 at the end. The flow's own
setup slack read 0.29 to 0.40 ns below the sign-off's on every evaluated
trial. Release 2.0 gave cell delays about 3% slower as the reason, which run
lg1 of release 2.0.1 corrected: the flow times with the kit's cells of
revision 0.1.4, whose tables equal the sign-off's revision 0.1.3 within 0.7%
but whose input pins carry capacitance ranges about 10% above it, and its
extraction gives 3.35% more net capacitance (0.275 and 0.07 ns of a mean
0.345 ns over the sign-off's 1,000 worst setup ends, ``liberty_gap.rst``). The
routed margins are therefore set in the flow's terms (specification, Budgets). Its worst hold slack read 0.01 to
0.03 ns below the sign-off's.

Trials t9 and t10 differ only in the clock gates: moved to the centre of their
registers, the gates raised clock power from 8.20 to 8.68 mW, because the
ungated branch above each gate then runs farther, and setup fell by 0.065 ns.
They stay where placement puts them. Between t10 and t13 the density alone
took 4,700 um2 and 0.45 mW off, from shorter wires and fewer buffers.

What release 2.0 does
---------------------

The specification (Clock structure, Reset and scan-enable trees, Repair,
Budgets) and the layout flow's README describe each change. A reading of the
changed plan against the requirements by a reader who had no part in it gave
review cases R33 to R43 (design review), among them three faults that trial
t17 fixes: all SRAM clock feeds on one tree net (8 clock pins up to 0.327 ns
in an earlier build), feed repeaters not counted in the SRAMs' lead, and a
routing stage that ended under its margins.

=====================================  =============  ===============  ==========  =============
Change                                 Estimate (m2)  Saved, base      Saved, eco  Power, base
=====================================  =============  ===============  ==========  =============
Clock trees (leaves of 8 over 300 um,  33,000 to      37,937 um2       37,937 um2  -3.51 mW
buffers from ``sg13g2_buf_2``)         43,600 um2                                  (clock group)
Hold repair only below the margin      11,800 um2     14,120 um2       20,218 um2  --
Static trees by place, repair of       38,300 um2     18,868 um2       18,719 um2  --
failing paths and broken limits
Recovery after routing                 5,500 um2      about 2,500 um2  --          --
                                                      (1,374 cells)
Placement density 0.75                 not planned    about 4,700 um2  --          -0.45 mW
                                                      (t10 to t13)
Release 1.3 to 2.0 in all              88,600 um2     65,721 um2       71,433 um2  -4.21 mW
=====================================  =============  ===============  ==========  =============

The recovery and the density saved cells of the kinds counted in the rows
above them, and the synthesized logic grew by 5,629 um2 (the merge flag and
fewer cells sized down), so the rows do not add up to the total. The clock
trees and the hold cells saved more than their estimates. The
static trees and the placement repair saved half of theirs. Run m2's tree
estimate assumed 16 loads a leaf, over the fanout limit of 8, and the trees
that the fanout limit needs hold 2,262 cells (17,658 um2), while placement's
own buffering of the data paths stayed at 6,856 cells. Recovery after routing
gives back only what the flow's pessimistic timing sees as spare. The base
saves 4.21 mW, 3.51 of it in the clock trees; the rest comes from
combinational power (shorter wires, smaller cells).

Release 1.3 and release 2.0
---------------------------

Release 1.3's figures are of run r8 (release 1.2's databases), release 2.0's
of run r9, the ``make signoff`` of a fresh clone at commit 46591d1, whose DEFs
are byte-equal to trial t17's. Cells are counted from the routed DEFs by the
step that made them, and area is the standard-cell area.

=========================================  ================  ================  ================  ================
Figure                                     1.3 base          2.0 base          1.3 eco           2.0 eco
=========================================  ================  ================  ================  ================
Registers (scan flops)                     9,390             9,391             9,390             9,391
Synthesized logic cells                    52,142            52,863            52,142            52,863
Placement and setup repair cells           10,493            6,856             10,493            6,856
Design-rule repair cells                   1,495             617               1,495             621
Scan-enable and reset tree cells           (in the above)    2,262             (in the above)    2,262
Clock tree buffers                         3,996             1,953             3,996             1,953
Hold cells                                 2,137             224               3,150             370
Spare cells (groups)                       1,310 (98)        1,263 (94)        1,310 (98)        1,263 (94)
Placed cells                               82,132            76,601            83,145            76,751
Standard-cell area (um2)                   1,303,690         1,237,969         1,310,512         1,239,079
Power at the workload (mW)                 61.08             56.87             62.22             57.92
Clock group (mW)                           11.68             8.17              12.01             8.47
Sequential group (mW)                      22.01             21.88             22.13             21.99
Combinational group (mW)                   19.13             18.57             19.83             19.21
SRAMs (mW)                                 8.25              8.25              8.26              8.25
Setup, slow corner (ns)                    +0.403            +0.433            +0.340            +0.246
Hold, fast corner (ns)                     +0.085            +0.061            +0.097            +0.064
Clock-path transition, slow (ns)           0.272             0.229             0.298             0.251
Mean clock latency, slow (ns)              2.080             1.942             2.170             2.021
Clock skew, sign-off (ns)                  0.348             0.253             0.368             0.291
Wire length (m)                            4.27              4.04              4.28              4.04
=========================================  ================  ================  ================  ================

The spare groups fall from 98 to 94 because the denser placement leaves four
tiles without registers. Every register still has a group within 200 um
(spare check, run r9). The eco's setup slack of +0.246 ns is the room that a
later metal-only change has; release 1.3's took 0.063 ns.

``make measure-m2`` on run r9's databases gives the trees' structure. The
clock tree of ``clk_dsp`` has 10 levels as before, with 1,501 leaves against
3,187, and 338 mm of routed wire against 390 mm. The scan-enable tree is 4
buffers deep at every pin (1,384 buffers), against 19 at most in release 1.3.
The reset tree holds the 878 buffers that placement built and 223 that the
repair's cures of nets that neighbours could disturb added on its nets, so its
deepest pin is 14 buffers down on the base and 15 on the eco (mean 9.6 and
9.7), against 36 in release 1.3. The tie-off net of the flops without a reset
keeps 646 buffers of timing-driven placement. The 224 hold cells of the base
pad 197 pins: 98 scan-data pins, 93 SRAM inputs and 6 others.

Run r9
------

Run r9 is the ``make signoff`` of a fresh clone of commit 46591d1 with an
empty build folder. It took 58.2 minutes (3,493 s) on 15 cores, and its routed
DEFs are byte-equal to trial t17's. Both databases end SIGNOFF OPEN with only
the goals open, the base with 28 checks passed and the eco with 29:

::

    signoff base: SIGNOFF OPEN pauridia_spc-base (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    signoff eco: SIGNOFF OPEN pauridia_spc-eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
    check scan-enable eco: PASS
    check setup-margin eco: PASS
    views base eco: PASS
    bad cases refused by every check: PASS
    signoff: OPEN, items on the pending lists

Every project check passed on both databases (scan shift, scan enable, setup
margin, barred cells, current density, clock-path slew, spare cells, the ECO
check on the eco, four-state reset on the RTL), both view sets were written and
loaded back with 18 of 18 checks each, the worst-path, model-comparison (120
rows), clock-insertion and size reports were written, and every check refused
its bad case. The record check held the run's figures to ``runs/signoff.csv``
(21 of 21 items). Coverage is 98.8% of lines and 98.6% of branches, and the
mutants 26 of 30 and 19 of 20 (the release bench alone 25 of 30), as in
release 1.3.

CI (``.ci/run`` on a fresh clone of commit c34ec30 with an empty home folder)
passed in 631 s, with the new limit count refusing its planted violations.

Run d3 and d3-eco ran the kit's extra DRC rules on run r9's GDS of each
database (``make drc-extra VARIANT=base`` and ``VARIANT=eco``, six jobs each,
side by side): 862 rules and no marker on either, in 58.6 and 58.0 minutes.
The SRAMs are black boxes there, and density was not checked.

Run rel2 ran ``make signoff-release`` on run r9's databases. The base ended
SIGNOFF FAIL under the release bars on exactly two checks: the goals (the area
goal) and the mutants, where the release bench alone catches 25 of 30
(83.3%, the bar is 85%, as since release 1.1); 27 checks passed. The eco's run
beside it and the two DRC runs was killed for memory (exit 137) after 727 s and
counts for nothing, and it was run again alone (20.2 minutes): SIGNOFF FAIL on
the same two checks, the goals (area and power) and the mutants, with 28
checks passed.

What is open
------------

- Standard-cell area is 1.3% over the goal on the base and 1.4% on the eco,
  and power 0.2% over on the eco (``signoff/pending``, with what limits each).
- The reset tree is 14 to 15 buffers deep at its deepest pin because the
  repair's cures add buffers on its nets; the cures were kept for the
  asynchronous resets, and no check analyses crosstalk glitches (review case
  R39).
- The flow's own extracted setup slack reads 0.29 to 0.40 ns below the
  sign-off's. Its margins allow for that gap as measured on the trials, but it
  was measured on worst paths, not endpoint by endpoint. Run lg1 of release
  2.0.1 measured it endpoint by endpoint on the rebuilt base: 0.345 ns on
  average over the sign-off's 1,000 worst setup ends, 0.275 ns from the input
  capacitance ranges of the kit's cell Liberty and 0.07 ns from the flow's
  extraction (``liberty_gap.rst``).
- The estimate of hold slack before padding counts 110 of the 197 padded pins
  as over the margin before padding, although repair padded only pins under
  it; the estimate takes today's chain delay off today's slack, and the repair
  saw other wires at each stage.
