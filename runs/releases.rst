Releases
========

Every release of Pauridia-SPC is one commit of this repository. A fresh clone
of that commit and ``make signoff`` rebuild its databases, views and sign-off.
Only the verdict SIGNOFF PASS counts as signed off. A release ends SIGNOFF OPEN
when the only failures are the items on ``signoff/pending``.

Two mask sets come from these releases, and release 2.0 is meant for a
third:

- The first mask set is the layout of release 1.0, which release 1.0.1 keeps
  byte for byte. Build commit 3a3e4bf (release 1.0.1) for it.
- The current mask set holds the base layers of release 1.2 and the metal of
  release 1.3 (Metal1 to Metal5 and Via1 to Via4). Build commit 0b78b9b
  (release 1.3) for it. Its ``make signoff`` rebuilds release 1.2's ``base``
  and ``eco`` databases byte for byte and the ``meco`` database on top of
  ``eco``.
- The next mask set is release 2.0, a new revision of every layer, which
  release 2.0.1 keeps byte for byte. Build commit d1900fb (release 2.0.1) for
  it.

Release 3.0 adds the three-lane derivative ``pauridia_spc3``, a product with
its own database and mask set, and rebuilds the two-lane block's release 2.0.1
layout byte for byte beside it. Build commit ceb0717 (release 3.0) for the
derivative; for the two-lane block's next mask set it gives the same layout as
commit d1900fb.

Release 3.1 mends three faults of the RTL of both products and is a new
revision of every layer of both: the two-lane block's next mask set and the
derivative's own mask set take it. Build commit 500ae9b (release 3.1) for
either. Releases 2.0.1 and 3.0 hold the faults, so their layouts should not
go to masks.

Releases 1.3 and 1.0.1 must stay buildable. ``make signoff`` of a fresh clone
of commit 0b78b9b rebuilds release 1.3, and of commit 3a3e4bf release 1.0.1.
Release 2.0 takes the patched copy and its ``meco`` database out of the tree,
so the metal of the current mask set is rebuilt from commit 0b78b9b and no
longer from the newest commit.

=======  ===========  ======================================  ==================  ====================  ======================
Release  Commit       What changed                            Mask set            Verdict               Record
=======  ===========  ======================================  ==================  ====================  ======================
1.0      2a66880      First release, handed over as the       First               SIGNOFF PASS (run     ``release_1.0.rst``
                      ``base`` (kit as shipped) and ``eco``                       r4), also under the
                      (kit update) databases                                      release bars (rel1)
1.0.1    3a3e4bf      Layout and netlist of 1.0 byte for      First               SIGNOFF PASS (run     ``release_1.0.1.rst``
                      byte, new hand-off views                                    r5)
1.1      fbfe246      Area and power taken off with the       None                SIGNOFF OPEN (run     ``release_1.1.rst``
                      function, latency, outline, pins and                        r6), area and power
                      macro placement of 1.0                                      goals open
1.2      5efaa98      98 groups of spare cells, netlist of    Current, base       SIGNOFF OPEN (run     ``release_1.2.rst``
                      1.1, base layers held from here on      layers              r7), same goals open
1.3      0b78b9b      ``STATUS[10]`` ``retune_merged`` as a   Current, Metal1     SIGNOFF OPEN (run     ``release_1.3.rst``
                      metal-only ECO on 1.2's kit-update      to Metal5 and       r8), same goals open
                      database (``meco``)                     Via1 to Via4
2.0      46591d1      New revision of every layer: clock      Next                SIGNOFF OPEN (run     ``release_2.0.rst``
                      trees, scan-enable and reset trees and                      r9), area goal open
                      repair rebuilt, the merge flag in the                       on both, power goal
                      RTL                                                         on the eco
2.0.1    d1900fb      Layout of 2.0 byte for byte; release    Next                SIGNOFF OPEN (run     ``release_2.0.1.rst``
                      bench with the merge flag, timing on                        r10), same goals
                      the kit's own Liberty, integration                          open, power goal
                      notes of its databases                                      on both with 0.1.4
3.0      ceb0717      The three-lane derivative               Two-lane: next      Two-lane: SIGNOFF     ``release_3.0.rst``
                      ``pauridia_spc3`` on the kit update     (unchanged);        OPEN (run r11), as
                      beside the two-lane block, whose        derivative: its     2.0.1; derivative:
                      layout stays 2.0.1's byte for byte      own                 SIGNOFF PASS (r11),
                                                                                  also under the
                                                                                  release bars (rel4)
3.0.1    59b0715      No layout change; CI in four parts      Unchanged           As 3.0 (run r12);     ``release_3.0.1.rst``
                      (732 s), ``make signoff`` within the                        derivative also
                      memory budget, a short README, the                          under the release
                      testbench of 3.0 locked                                     bars (rel5)
3.1      500ae9b      Three RTL faults mended (a table        Two-lane: next;     Two-lane: SIGNOFF     ``release_3.1.rst``
                      write lost to ``rst_dsp_n``, the        derivative: its     OPEN (run r14), area
                      phase loop's drift, an APB request      own                 goal on both, power
                      left high); both products laid out                          goal on the eco;
                      again                                                       derivative: SIGNOFF
                                                                                  PASS (r14), also
                                                                                  under the release
                                                                                  bars (rel6)
=======  ===========  ======================================  ==================  ====================  ======================

The runs named here are listed in ``README.rst`` beside this file. Release
1.1's layout is in neither mask set, because release 1.2 inserted the spare
cells and legalized the placement again before its base layers were held.

Release 1.0
-----------

Release 1.0 is the design of commit 2a66880. Run r4 signed it off from a fresh
clone (``make signoff``), and run rel1 passed both databases under the release
bars (``make signoff-release``), in which nothing may be open. The commits
after 2a66880 that complete the release change only documents, ``runs/`` and
the deck configuration of the density run dn1.

Release 1.0.1
-------------

Release 1.0.1 changes only the hand-off views. Run r5 gave the routed DEFs and
the synthesized netlist of release 1.0 byte for byte (SHA-256 ``c790afc5...``
base, ``b6504a82...`` eco, ``8f829698...`` netlist). The views gained a plain
SDC for each mode and corner, scan-shift timing models, the sign-off's SPEFs
and Liberty, a LEF that leaves TopMetal2 free between the supply straps, and a
load-back of 18 checks a database. The release bars and the kit's extra DRC
rules were not run again, since the layout is release 1.0's.

Release 1.1
-----------

Release 1.1 sets two goals in the sign-off configuration, standard-cell area
at most 1,222,000 um2 and power at the workload at most 57.8 mW. Three
attempts brought the base from 1,358,242 to 1,273,533 um2 and from 68.0 to
59.8 mW, and the eco database to 1,274,395 um2 and 60.9 mW, so both goals
stay open on ``signoff/pending``. Every other check passed in run r6.

Release 1.2
-----------

Release 1.2 adds 98 groups of spare cells (1,310 cells, 18,097 um2, 1.4% of
the standard-cell area), placed so that every register has a group within
200 um. Their inputs are tied, their outputs open, and their 118 flops are on
the clock trees, the resets and the scan chains. The spares and the repair
around them raised the base to 1,303,690 um2 and 61.1 mW. From this release on,
the base layers of both databases are held, and a change of function is made
in the metal and via masks alone.

Release 1.3
-----------

Release 1.3 adds the merge flag ``STATUS[10]`` ``retune_merged``, which is set
when a retune is merged into a frame that already holds a retune of the same
source. It is made by wiring up 15 spare cells of release 1.2's kit-update
database, and no cell is added, moved or resized. The frozen RTL, model and
bench are untouched, and the change is the patch ``eco/retune_merged.patch``,
which the build applies to a copy of the sources. The ``meco`` database is
proved equal to that copy's synthesized netlist, and the chip takes it on the
kit update. Its setup slack is +0.277 ns against the eco database's +0.340 ns.
Metal4 and Metal5 changed as well as the lower metals, because the tapped nets
ran there. The kit's extra DRC rules passed on the meco GDS with no marker
(run d2).

Release 2.0
-----------

Release 2.0 is the design of commit 46591d1, and the commits after it change
only documents, ``runs/`` and the measurement scripts. It is a new revision of
every layer for the next mask set, with the function of release 1.3: the merge flag is in the RTL, the
model and the interface as release 1.3's patch made it. The clock trees, the
scan-enable and reset trees, hold repair and the repair after routing are
rebuilt, and standard-cell area falls to 1,237,969 um2 on the base and
1,239,079 um2 on the eco, and power at the workload to 56.87 and 57.92 mW.
Run r9, the ``make signoff`` of a fresh clone of 46591d1, ended SIGNOFF OPEN on
both databases with every project check, both view sets and their load-back
passing: the area goal of release 1.1 is still missed on both by 1.3% and
1.4%, and its power goal on the eco by 0.2%, while the base meets it.

Release 2.0.1
-------------

Release 2.0.1 is the design of commit d1900fb, and the commits after it change
only documents and ``runs/``. Its RTL, constraints, layout flow and databases
are release 2.0's: run r10, the ``make signoff`` of a fresh clone of d1900fb,
rebuilt the synthesized netlist and both DEFs with the SHA-256 sums of run g5,
a rebuild of release 2.0, and both GDS with the same content. The release
bench gains the checks of the merge flag and of the first L5 selection entry's
source, and catches 26 of 30 drawn mutants and 19 of 20 in control logic alone. Both databases are also
signed off on the kit's own cell Liberty (revision 0.1.4), where every timing
limit holds, the eco keeps +0.103 ns of setup, and the power goal is missed on
both. Run rel3, ``make signoff-release`` on run r10's databases, failed both
databases on the goals alone, with the mutants passing on the release bench
alone.

Release 3.0.1
-------------

Release 3.0.1 is the design of commit 59b0715, and the commits after it change
only documents and ``runs/``. It changes no layout: run r12, the ``make
signoff`` of a fresh clone of 59b0715, rebuilt release 2.0.1's two-lane
databases and release 3.0's derivative with their sums, ended SIGNOFF OPEN on
the two-lane block's goals alone and SIGNOFF PASS on the derivative, and kept
the machine's memory in use under 27.1 GiB. CI runs in four parts on pinned
threads, the testbench of release 3.0 and the derivative's outline goal are
locked, and the README is short.

Release 3.1
-----------

Release 3.1 is the design of commit 500ae9b, and the commits after it change
only documents, ``runs/`` and the wording of the pending rows. It changes the
RTL of both products for three faults: a sine/cosine table write that had
executed was lost to ``rst_dsp_n`` in the next two cycles, the phase loop
walked every correction away, and a fall of ``rst_dsp_n`` near a ``pclk`` edge
could leave the APB request high and hang the bus. Both products were laid out
again from synthesis (run l2), and ``runs/release_3.1.sums`` and
``runs/release_3.1_spc3.sums`` hold their netlists, DEFs and GDS digests. Run
r14, the ``make signoff`` of a fresh clone of 500ae9b, rebuilt them with those
sums, ended SIGNOFF OPEN on the two-lane block's goals alone (area missed by
1.8% on both databases, power by 1.5% on the eco) and SIGNOFF PASS on the
derivative, which run rel6 passed under the release bars too.

