Release 3.1: three RTL faults mended, the documents completed, both products laid out and signed off again; runs l1, s1, r13, l2, o1, s2, d4-eco, ci8, ci9, r14, rel6 and ci10
==============================================================================================================================================================================

Release 3.1 changes the RTL of both products for three faults, and nothing
else in their function:

- A sine/cosine table write that had executed was lost when ``rst_dsp_n`` fell
  in the next two cycles.
- The phase loop walked every frequency correction away instead of locking.
- A fall of ``rst_dsp_n`` near a ``pclk`` edge could leave the APB request high,
  after which every transfer hung.

The RTL change was laid out once: the two-lane ``base`` and ``eco`` and the
derivative ``pauridia_spc3`` were built again from synthesis and signed off
against the unchanged limits. The interface and the specification also gained
the behaviours that a reader had to guess, and a firmware procedure for
``STATUS.retune_merged`` that holds.

The table write
---------------

A table write leaves ``spc_apb`` as ``sincos_we``, registered at the end of its
execution cycle (E1+2), and each lane registers it again as ``table_we`` before
the macro. Both strobes took the synchronized ``clk_dsp`` reset, which asserts
at once, so a reset falling in E1+3 or E1+4 cleared a write that had executed.
Both strobes now have no reset. Their D input is 0 while ``dstate`` is held in
``D_IDLE``, so they clear at the first edge in reset, and the address and data
behind them were already held in registers without reset.

``reset_write_tb`` writes entries 0x00, 0x5C, 0xA3 and 0xFF with ``rst_dsp_n``
falling in the middle of E1+1 to E1+12 and reads every lane's table back
through the SRAM model:

==============================  ===================================  ===============
RTL                             Two lanes                            Three lanes
==============================  ===================================  ===============
Release 3.0.1                   FAIL, 16 errors (every E1+3 and      FAIL, 24 errors
                                E1+4 case, every lane)
Release 3.1                     PASS                                 PASS
Broken copy ``table_we_reset``  refused (entry 0x00, reset in E1+3)  refused
==============================  ===================================  ===============

.. code-block:: text

   fault-benches: table_we_reset refused: BENCH FAIL reset_write cycle 6129: entry 0x00, rst_dsp_n in E1+3: the executed write: lane 0 entry 0x00 holds ffff8acf, expected 7630a5c3

The phase loop
--------------

Step 11 was ``c_e' = sat16(c_e + sat12(err >>> pll_shift))`` with a floor
shift. Under noise ``err`` is small and of either sign, so the floor stepped -1
for every small negative ``err`` and 0 for every small positive one: every
correction walked down by about half a unit a block. At the reset shift of 20
the loop's own step stayed below one unit for any error within the range of
``c``, so no error was pulled in.

Step 11 is now ``sat12(((err*2^7 >>> pll_shift) + 1) >>> 1)``: the error is
scaled by ``2^6`` and rounded half up. The scale gives the reset value 20 the
gain that a shift of 14 had before, so ``RLS_CFG`` keeps its reset value
0x00001405, which the release bench checks after every reset. The shift was
chosen in model sweeps over 5,000 blocks of tones of 40 to 80 LSB at their
predicted frequencies with 12 LSB of noise, 8 seeds at both lane counts, with
rounding half away from zero:

==========================  ===  ===  ===  ===
Shift (old scale)           12   13   14   15
==========================  ===  ===  ===  ===
Largest correction (units)  575  461  241  111
==========================  ===  ===  ===  ===

14 is the fastest loop that keeps that case well under 500 units. Rounding
half away from zero was built first, with a 46-bit adder in front of the
shifter. It took the derivative's synthesis from 93,282 to 94,494 cells, and
its floorplan stopped at 53.1% of the fixed core, over the target utilization
of 53%. Rounding half up adds one after the saturation, on 14 bits, and the
derivative synthesizes to 93,183 cells. Half up rounds a tie upward, which
matters only where ``err*2^7 >>> pll_shift`` is odd, that is at shifts of 7 and
more where a tie is one value in ``2^(pll_shift-6)``.

The model (``model/test_model.py``, 39 passed) checks the loop at the RLS
reset values:

=======================================  ======================================  ========================
Test                                     Release 3.0.1's model                   Release 3.1
=======================================  ======================================  ========================
Tones of 40 to 80 LSB, 12 LSB of noise,  largest ``|c|`` 2,381 to 2,439 (two     largest 149 (two lanes),
5,000 blocks, every ``|c|`` under 250    lanes), 2,395 to 2,437 (three)          107 (three)
Grid spurs of 500 to 800 LSB offset by   worst 5,152 (two lanes), 5,501 (three)  worst 171, 331
+1,500 and -1,500 units, 8,000 blocks,
within 500 over the last 1,000 blocks
=======================================  ======================================  ========================

The seven cases that run the loop were regenerated (``converge`` at shift 16
and ``sat_angle`` at 14, the gains of their old 10 and 8), and the vector
cases ``pll_hold`` and ``pll_pull`` run it at the reset values on the RTL
through ``tests/run_pll_cases.sh``. On release 3.0.1's RTL both fail at their
first output after the loop moves; on release 3.1's both pass at both lane
counts, and the broken copy ``pll_floor`` (the rounding bit removed) is
refused:

.. code-block:: text

   fault-benches: pll_floor refused: pll_hold: FAIL BENCH FAIL sat_angle cycle 8937: L5 frame 276 at cycle 8938: expected I 146 Q -181, got I 146 Q -182

``pll_pull`` runs 500 blocks, which the release bench's limit of 8,192 frames
sets, so it shows only the start of a pull-in (22% to 48% of an error of
20,000 units). The full pull-in is in the model tests above.

The APB request
---------------

``u_dsp_alive``, a reset synchronizer on ``pclk`` cleared by the raw
``rst_dsp_n``, falls at once and was data into ``pstate``, ``req``,
``apb_pready`` and ``apb_pslverr``. Near a ``pclk`` edge these flops could
split. With ``pstate`` in ``P_WAKE`` and ``req`` still 1, the cut transfer ends
with ``apb_pslverr``, the ``clk_dsp`` side never arms, since it waits for a
low request after its reset, and every later transfer hangs.

The state machine now takes the flag through one ``pclk`` flop
(``dsp_alive``), so every flop of the machine sees one value. A two-flop
synchronizer was tried first and failed two runs of the release bench: an
access in the first ``pclk`` cycle after a short reset ended with
``apb_pslverr``, and a minimum reset in a write ended OKAY, because the flag
came two edges late against the level sampler's alignment. With one flop the
outcome near the edge that raises ``apb_pready`` can be either within one
``pclk`` cycle, which the interface's window of two cycles covers. The
sign-off's crossing entry for ``u_apb.u_dsp_alive.stage`` now says that the
synchronizer clears no register and is sampled by one flop.

Every other asynchronously asserted signal was read for the same fault. The
level sampler ``u_dsp_level``, ``ack_sync`` and ``req_sync`` are two-flop
synchronizers. ``prst_n`` and ``rst_n`` are used as resets, and ``~rst_n``
opens clock gates only while the registers behind them are held in reset.

``apb_split_tb`` runs ``rst_dsp_n`` falling 1 ps before and 1 ps after three
edges of an ``ID`` read and deposits every mix of the machine's flop values
after the edge:

===========================  =================================  ============================
Edge                         Release 3.0.1                      Release 3.1
===========================  =================================  ============================
End of the setup phase       ``pstate[1]`` and ``req`` differ;  A and B agree, 1 of 1 served
                             ``P_WAKE`` with ``req`` high
                             hangs the next read
Waiting for the acknowledge  32 mixes, 17 fail (11 hang, 6      A and B agree, 1 of 1 served
                             end OKAY with stale data)
Raising ``apb_pready``       only ``apb_pslverr`` differs,      A and B agree, 1 of 1 served
                             both served
===========================  =================================  ============================

.. code-block:: text

   fault-benches: alive_direct refused: BENCH FAIL apb_split cycle 65790: edge ending the setup phase: mixture pstate 1 req 1 watch 0 apb_pready 0 apb_pslverr 0: cut read apb_pslverr, read 1 got no apb_pready in 2000 cycles

Documents
---------

The interface's procedure for ``STATUS.retune_merged`` (clear bit 10, then
read ``WORK``) read a working frequency before the merged set's pass had
written it. Waiting for one read of ``STATUS.pass_busy`` at 0 is not enough
either: between two passes ``pass_busy`` reads 0 for one ``clk_dsp`` cycle while
the next set waits. A scratch testbench outside the repository, on release
3.1's RTL, read ``WORK`` after each procedure:

========================================  ==================  ==========================
Procedure                                 240 trials, random  480 trials, polls aimed at
                                          delays              the end of the first pass
========================================  ==================  ==========================
``pass_busy`` at 0 once                   1 stale read        21 stale reads
``pass_busy`` at 0 in two reads in a row  0                   0
``pass_busy`` and ``sets_pending`` at 0   0                   0
========================================  ==================  ==========================

Reads are at least 19 cycles apart and at most one pass runs ahead of the
merged set, so two reads in a row cannot both fall in the idle cycle, and the
interface asks for them. The third procedure also waits for the set to be
applied (about 900 cycles against 207) and never ends while retunes keep
coming. The same probe measured the window between a ``STATUS`` read and its
clear as 19 to 23 cycles, which the interface gave as about 12. This testbench
is not part of the project's benches.

The interface and the specification now state the frame of a register write
and of a ``COMMIT`` and a lane enable, when a set frees its storage, that
``WORK`` changes within 40 cycles after a pass starts, which part of a
transfer a reset must meet to end it with ``apb_pslverr``, that an executed
write takes effect and a table entry keeps it, that valids before alignment
set no flag, the third ``clk_dsp`` edge after ``rst_dsp_n`` rises, capture's
first word, re-arm and band, a held ``COMMIT`` across ``presetn``, ``SRC_FREQ``
written between a ``COMMIT`` and its pass, ``CAND_HIGH`` after a refused read,
and RLS settings written while updates are in flight. Each was checked against
the RTL. The design review gains cases D12 to D15.

Layout
------

Run l1 built the three databases in the working tree from synthesis (``make
gds``, ``make eco``, ``make PRODUCT=pauridia_spc3 gds``, five layout threads).
A fresh clone built at the default eight threads gave the same netlists,
routed DEFs and GDS digests, so a thread count does not change a layout. Runs
s1, s1-e and s1-3, full sign-off runs with ``--record`` on l1's databases,
passed every check but the two-lane goals:

=============================  ====================  ====================  ====================
Figure (l1)                    ``base`` (s1)         ``eco`` (s1-e)        ``pauridia_spc3``
                                                                           (s1-3)
=============================  ====================  ====================  ====================
Verdict                        OPEN, area goal       OPEN, area and power  PASS, 29 checks
                                                     goals
Setup, slow corner             +0.518 ns             +0.304 ns             +0.334 ns
Hold, fast corner              +0.058 ns             +0.064 ns             +0.064 ns
Power at the workload          57.78 mW              58.82 mW              85.93 mW
Cell area                      1,246,250 um2         1,246,400 um2         1,781,300 um2
=============================  ====================  ====================  ====================

Run r13, the ``make signoff`` of a fresh clone of commit 8aafe6c with l1's
sums and figures, was stopped after the derivative's checks: its spare check
failed.

.. code-block:: text

   spares: FAIL spare_000_flop_0 does not take the reset of the clk_dsp registers
   spares: FAIL, 155 faults

Every ``clk_dsp`` spare flop of the derivative was on a tie's net
(``net1327``). The flow took the single net that most registers' ``RESET_B``
pins share, and by the time the spares go in, repair has split the reset's net
(8,027 registers) into pieces while a piece of the tie of the registers without
reset (4,593) was the largest. The two-lane block kept its reset
(``net8477``). The flow now traces each net back through buffers to its source,
as the spare check does, and takes the most shared net of the source that most
registers reach. The two-lane ``pclk`` spares moved from ``net762`` to
``net1015`` with it.

The derivative then stopped at the finish stage's clock-pin slew target of
0.27 ns: 0.285 ns at three pins, the two tree buffers (a ``buf_16`` and a
``buf_8``) that the clock gate ``u_lane0.g_slot[3].u_gate_c`` drives from 51 and
56 um away. A clock gate has one size, so the tree's growth loop cannot help
it, and a larger guard (0.05 ns) with four rounds still gave 0.287 ns. The tree
buffers behind a clock gate whose load pins come within the guard of the
target now take the next smaller size: two in the derivative, none in the
two-lane block. The worst clock-pin slew after routing is 0.205 ns on the base
and 0.255 ns on the derivative.

Run l2 built the three databases again with these steps, and ``make
layout-sums-record SUMS_RUN=l2`` wrote ``runs/release_3.1.sums`` and
``runs/release_3.1_spc3.sums``. Run o1 rebuilt release 3.0.1's base on this
machine from commit 59b0715, with its release sums, to compare. The
derivative's floorplan check passes at its fixed outline. Against o1, the
two-lane base has 6,488 um2 more cell area:

==========================  ========  =============  ========  =============  ==========
Cells of the routed base    o1 count  o1 area (um2)  l2 count  l2 area (um2)  Difference
==========================  ========  =============  ========  =============  ==========
Buffers, inverters, delays  14,468    114,828        14,611    119,963        +5,135
Logic                       51,595    507,849        51,526    509,095        +1,246
Flops and latches           9,507     603,733        9,509     603,860        +127
Clock gates                 173       5,336          173       5,336          0
Ties and antenna diodes     858       6,223          855       6,203          -20
==========================  ========  =============  ========  =============  ==========

The synthesized netlist has 228 more cells (66,286). Most of the area came
from the layout's repair: more and larger buffers.

Sign-off
--------

Runs s2, s2-e and s2-3 are sign-off runs with ``--record`` on l2's databases,
limited to the checks that give the recorded figures (bench, size, placement,
routing, power, slack, sdc, constrained, exceptions, clocks, corners and
parasitics), each with every check passed. They renewed ``runs/signoff.csv``.

=============================  ====================  ====================  ====================  ====================
Figure                         ``base`` (s2)         ``eco`` (s2-e)        ``pauridia_spc3``     Release 3.0.1 (r12)
                                                                           (s2-3)
=============================  ====================  ====================  ====================  ====================
Setup, slow corner             +0.495 ns             +0.219 ns             +0.436 ns             +0.433, +0.246,
                                                                                                 +0.193 ns
Hold, fast corner              +0.063 ns             +0.060 ns             +0.064 ns             +0.061, +0.064,
                                                                                                 +0.059 ns
Power at the workload          57.66 mW              58.69 mW              84.33 mW              56.87, 57.92,
                                                                                                 82.73 mW
Cell area                      1,244,457 um2         1,244,577 um2         1,745,857 um2         1,237,969,
                                                                                                 1,239,079,
                                                                                                 1,751,008 um2
Synthesized cells              66,286                66,286                93,183                66,058, 93,282
=============================  ====================  ====================  ====================  ====================

The area goal of release 1.1 is missed by 1.8% on both two-lane databases
(1.3% and 1.4% before) and the eco's power goal by 1.5% (0.2% before), and
both stay on ``signoff/pending`` with the new figures. The base meets its power
goal. Power rose by about 0.8 mW on both two-lane databases and 1.6 mW on the
derivative; how much of it is the added buffers and how much the workload's
activity, which the mended phase loop changes, was not split.

Run r14 is the ``make signoff`` of a fresh clone of commit 500ae9b. It rebuilt
the three databases with l2's sums, ended ``signoff: OPEN, items on the pending
lists``, and every project check, view set with its load-back, report and bad
case passed, the three fault benches and their broken copies included:

.. code-block:: text

   signoff base: SIGNOFF OPEN pauridia_spc-base (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
   signoff eco: SIGNOFF OPEN pauridia_spc-eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
   signoff pauridia_spc3: SIGNOFF PASS pauridia_spc3: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   check fault-benches rtl pauridia_spc: PASS
   check fault-benches rtl pauridia_spc3: PASS
   report pauridia_spc layout-sums: PASS
   report pauridia_spc3 layout-sums: PASS
   bad cases of pauridia_spc refused by every check: PASS
   bad cases of pauridia_spc3 refused by every check: PASS
   signoff: OPEN, items on the pending lists

Its figures equal s2's. With the kit's own cell Liberty (revision 0.1.4):

=============================  ====================  ====================  ====================
Figure, Liberty 0.1.4 (r14)    ``base``              ``eco``               ``pauridia_spc3``
=============================  ====================  ====================  ====================
Setup, slow corner             +0.226 ns             +0.097 ns             +0.190 ns
Hold, fast corner              +0.035 ns             +0.021 ns             +0.030 ns
Power at the workload          58.79 mW (open)       59.82 mW (open)       85.99 mW
=============================  ====================  ====================  ====================

The eco keeps +0.097 ns of setup on revision 0.1.4, 3 ps under the
specification's 0.10 ns margin for a later metal-only change; release 2.0.1's
eco kept +0.103 ns. The margin is the specification's budget, which the project's
setup-margin check holds on the sign-off's revision 0.1.3 (+0.219 ns), and no
check holds it on revision 0.1.4, so it is written here and in the README as
unmet.

Mutants are 26 of 30 and 19 of 20 on the two-lane block and 27 of 30 and 19
of 20 on the derivative, with the survivors of release 3.0.1 (3, 9, 14, 18 and
101 at two lanes; 4, 15, 20 and 105 at three); coverage is 98.8% of lines and
98.6% of branches on both. The project's own checks gave:

=============================  ====================  ====================  ====================
Check (r14)                    ``base``              ``eco``               ``pauridia_spc3``
=============================  ====================  ====================  ====================
Static IR drop, worst rail     0.082%                0.086%                0.081%
Current density, Metal1        22.8% of the limit    24.1%                 17.1%
Clock-path transition, slow    0.205 ns              0.225 ns              0.255 ns
Spare groups, cells, reach     93, 1,255, 169.9 um   the base's            124, 1,677, 167.9 um
Barred cells, ECO kept         n/a                   0, 99.89%             0, n/a
=============================  ====================  ====================  ====================

Run r14 took 5,052 s (84 minutes) with CI run ci9 beside it for its first 17
minutes and the extra DRC run d4-eco throughout, so neither its time nor the
machine's peak of 39.44 GiB in use is a measure of ``make signoff`` alone; the
peak is over the budget of 38 GiB because of those runs. Its largest parts
were the derivative's sign-off run (18.69 GiB, against 16.72 in run r12), the
eco's (14.57 GiB) and the base's (12.89 GiB). Its build took 24 GB of disk.

Run d4-eco is ``make drc-extra VARIANT=eco`` on l2's eco database, the kit's
extra DRC rules on the mask set's GDS: it passed, in 2,595 s on three jobs. The
density rules and the extra rules on the derivative were not run on release
3.1's layouts.

Run rel6 is ``make PRODUCT=pauridia_spc3 signoff-release`` on r14's
derivative, with ``SIGNOFF_VARIANT_JOBS=10``. It ended ``SIGNOFF PASS pauridia_spc3: 29
passed``, so the derivative is signed off under the release bars as well.

CI
--

Run ci8, ``.ci/run`` on a fresh clone of commit 94c3da8 with an empty home
folder, beside the sign-off run s1-e, passed in 699 s. Run ci9, on a fresh
clone of commit 500ae9b beside the first 17 minutes of r14, passed in 770 s.
Its parts ended at 603 s (``bench2``), 725 s (``bench3``), 542 s (``flows``)
and 605 s (``copies``). Run ci10, ``.ci/run`` alone on a fresh clone of commit
ef327b3 (this record but for these lines) with an empty home folder, passed in
646 s; its parts ended at 536, 616, 531 and 524 s. The fault benches added one build of the release bench
and two of the reset benches to each bench part, and three broken copies to
``copies`` and to ``bench3``.

Open
----

- The area goal of release 1.1 (1.8% over on both two-lane databases) and its
  power goal (1.5% over on the eco; on revision 0.1.4 on both) stay on
  ``signoff/pending``. The split of the power increase between the layout's
  buffers and the workload's activity was not measured.
- The eco's setup on revision 0.1.4 is 3 ps under the 0.10 ns margin.
- The five two-lane and four derivative mutant survivors are unproved.
- ``apb_split_tb`` covers one clock phase and ``rst_dsp_n`` alone, without
  ``presetn``; both reset benches read internal names, so they run on the RTL
  only. ``pll_pull`` shows only the start of a pull-in, which the bench's frame
  limit sets; the full pull-in is in the model tests.
- The two-reads procedure for ``STATUS.retune_merged`` rests on a scratch
  testbench and on reading the RTL; no project bench checks it.
- Crosstalk glitches are not analysed. The ``lock`` check is not applicable in
  a clone outside the project's home tree; ``signoff lock`` in the home tree
  passed (0 of 54 locked files missing or changed).
