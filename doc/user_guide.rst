Pauridia-SPC user guide
=======================

Pauridia-SPC is built from one RTL in two products. The two-lane block
``pauridia_spc`` is built on the kit as shipped and carried onto the kit update
by an ECO on its routed database, so it has two databases, ``base`` and
``eco``. The three-lane derivative ``pauridia_spc3`` is built on the kit update
from synthesis on and has one database. You choose the product with
``PRODUCT=`` on the make command line, and the two-lane block is the default.

Products
--------

========================  ================================  ================================
Item                      ``pauridia_spc``                  ``pauridia_spc3``
========================  ================================  ================================
``PRODUCT``               ``pauridia_spc`` (default)        ``pauridia_spc3``
Lanes, SRAMs              2, 6                              3, 7
Design description        ``design.json``                   ``designs/pauridia_spc3.json``,
                                                            which defines ``SPC_THREE_LANES``
Sign-off configuration    ``signoff/pauridia_spc.toml``     ``signoff/pauridia_spc3.toml``
Layout settings           ``flow/settings.tcl``             ``flow/settings_spc3.tcl``, read
                                                            over the two-lane settings
Kit                       As shipped (``base``), kit        Kit update from synthesis on
                          update by ECO (``eco``)
Build folder              ``build``                         ``build/spc3``
Release sums              ``runs/release_3.1.sums``         ``runs/release_3.1_spc3.sums``
========================  ================================  ================================

Every difference of the derivative lies behind the lane count or behind its own
settings, so a change made for the derivative leaves the two-lane block's
netlist and databases as they are.

Setting up
----------

The README lists the tools that you need. Set ``PDK_ROOT`` to the folder that
holds ``ihp-sg13g2`` and ``FLOW_HOME`` to OpenROAD-flow-scripts. The scripts
that read a GDS (the views and their load-back, the unit picture and the mask
comparison) need KLayout's Python module. They run the Python that
``PYTHON_EXE`` names, or ``python3`` when it is not set. ``make check-tools``
says which tool is missing.

Outputs go under ``build/``, which can be a link to a roomy disk (the three
databases of run r12 took 21 GB). ``BUILD=`` names another build folder, which
is how a second build of the same tree is kept apart.

Make targets
------------

Each target works on the two-lane block unless you add
``PRODUCT=pauridia_spc3``. Only ``make ci`` and ``make signoff`` take both
products at once.

======================================  ===================================================
Target                                  What it makes
======================================  ===================================================
``make check-tools``                    A check that every tool is on ``PATH``
``make synth``                          Synthesized netlist
``make count-cells``                    Cell count of the synthesized netlist
``make equiv-synth``                    Equivalence of the synthesized netlist with the RTL
``make place``                          Floorplan, pins, grid, scan, placement
``make gds``                            Clock trees, routing, fill and the merged GDS
``make eco``                            The kit update and the ECO database with its GDS
``make bench``                          The sign-off's lock, design and bench checks on the
                                        RTL
``make bench-quality``                  The sign-off's coverage and mutant checks
``make views``                          The hand-off view sets under ``build/views``, from
                                        the databases of ``make gds`` and ``make eco`` (it
                                        never rebuilds a layout)
``make views-check``                    Load-back of the view sets
``make ci``                             The test command (below)
``make signoff``                        All of the above, the sign-offs and every check
``make signoff-release``                Every variant under the release bars
``make signoff-lib014``                 Timing, power and goals of every database on the
                                        kit's own cell Liberty
``make signoff-own VARIANT=base|eco``   Scan shift, scan enable, barred cells, current
                                        density, clock-path slew and four-state reset of
                                        one database
``make signoff-own-bad``                Every own check on its planted bad case
``make spare-check VARIANT=base|eco``   The spare groups of one routed database, their
                                        figures and their reach
``make drc-extra VARIANT=base|eco``     The kit's extra DRC rules on one database's GDS
``make layout-sums``                    The netlist, routed DEFs and GDS digests against
                                        the product's release sums
``make worst-paths``                    Worst setup and hold paths of one database
                                        (``VARIANT``, ``LIBERTY=kit`` for revision 0.1.4)
``make measure``                        Area and power of the routed base by unit (run m1)
``make measure-m2``                     Clock trees, repair and hold cells, reset and
                                        scan-enable trees of one database (run m2,
                                        ``MEASURE_VARIANT=base|eco``)
``make merge-flag-bench``               The merge flag bench on the RTL, and its broken
                                        copies with ``make merge-flag-bench-bad``
``make release-bench-bad``              The release bench's new runs on each broken copy
                                        of the RTL
``make fault-benches``                  The table-write and APB reset benches
                                        (``make reset-benches``) and the phase loop cases
                                        (``make pll-cases``), with their broken copies by
                                        ``make fault-benches-bad``
``make rls-schedule-bad``               The workload on four broken RLS schedules
``make rls-table``                      The specification's RLS reservation tables, from
                                        the engine's stage decode at both lane counts,
                                        with their bad cases by ``make rls-table-bad``
``make layout-sums-record``             A product's release sums file from the current
                                        build (``SUMS_RUN`` names the run)
``make liberty-gap``                    The flow's endpoint slacks against the sign-off's
                                        (run lg1), with ``make liberty-compare``
``make meco MECO_CHANGE=...``           A metal-only change on the routed eco database,
                                        then ``make masks`` (layout flow's README)
``make layout-picture``                 ``runs/layout.png`` from the routed base
``make unit-cells``                     Cells by unit, from a synthesis that keeps the
                                        hierarchy
``make unit-picture``                   The placement by unit in the specification
``make PRODUCT=pauridia_spc3 TARGET``   Any of the targets above for the three-lane
                                        derivative, under ``build/spc3`` (``synth``,
                                        ``place``, ``gds``, ``views``, ``signoff-lib014``,
                                        ``signoff-release``, ``drc-extra``, the checks),
                                        and ``bench-prehop``, its ``prehop`` run
======================================  ===================================================

The integration notes (Hand-off views) describe each file of a view set and
what its load-back reads. The unit-cells report and the placement picture
give each gate the unit of the register that it feeds. Tried where the answer
was known, that put 1.17% of the gates in another unit at release 1.0.

Running the tests
-----------------

``make ci`` is the test command, and ``.ci/run`` installs the Debian packages
that it uses and calls it. It checks that every tool is present, runs the
reference model's own tests at both lane counts and the own checks that need
no layout (and that each refuses its planted bad case). Then four parts run
side by side, each on a fixed number of threads so that together they take
the machine's 15 cores and no more:

===========  =======  ===================================================================
Part         Threads  Checks, in order
===========  =======  ===================================================================
``bench2``   4        Two-lane block: the sign-off's lock, design and bench checks, its
                      coverage and mutant checks, the merge flag bench, the merge flag
                      bench's nine broken copies, four at a time, and the fault benches
``bench3``   4        Derivative: the same sign-off checks, its ``prehop`` run, its
                      broken copy beside an unbroken one, the fault benches and their
                      broken copies
``flows``    3        Each product's flow through global placement with the floorplan
                      and scan check (the two-lane one also with the limit count's
                      planted violation), the equivalence of the placed netlist with the
                      RTL and the sign-off's early check, and the derivative's
                      four-state reset check
``copies``   4        The release bench's ten broken copies and an unbroken one, four at
                      a time, then the RLS schedule's broken copies, the reservation
                      table's bad cases and the fault benches' broken copies
===========  =======  ===================================================================

A broken copy builds the testbench on one thread at ``-O1``. The flow stops on
each fault that the requirements name: synthesis on a constraint that fails or
matches nothing, the layout stages on an unconstrained end, the grid stage on
an unconnected supply pin, and the floorplan check on an illegal macro. Each
part writes a log under
``build/ci``. At the end ``make ci`` prints the logs, each part's verdict and
the wall and CPU time of every check (``ci-time`` lines).

The testbench document says where each set of broken copies runs. The release
3.0.1 record gives the time of every part before and after this arrangement.
On a fresh clone with an empty home folder and nothing else on the machine,
CI passed in 839 s (run ci6, commit fe5207f) and in 732 s with at most 7.3 GiB
of memory in use (run ci7, commit 17c0da1), against 1,033 s before (run ci4).
The four parts end within about a minute of each other.

Signing off
-----------

``make signoff`` is the sign-off of the release. From a clean checkout it
builds the base to GDS, applies the kit update to copies outside the
repository and runs the ECO on the routed base, and builds the derivative on
the updated kit. It then runs two parts side by side, each a product's
sign-off runs followed by that product's checks:

- the derivative: its sign-off run, then its checks;
- the two-lane block: the sign-off runs of ``base`` and ``eco`` one after the
  other, then its checks.

A product's checks (``make signoff-checks``) sign off the timing, power and
goals again on the kit's own cell Liberty (``make signoff-lib014``), run the
project's checks on each database, write and load back the view sets, write
the worst-path reports on both Liberty revisions and the model-comparison,
clock-insertion, size and layout-sums reports, and run every check's bad case,
four at a time. Each sign-off run takes ``SIGNOFF_VARIANT_JOBS`` threads (5 by
default).

Two parts and no more keep the machine's memory in use under 38 GiB, 80% of
its 47 GiB. Measured in run m3, a sign-off run of the derivative peaks at 16.8 GiB
and one of the two-lane block at 12.8 GiB, so the three side by side, as release
3.0 ran them, could pass the budget. ``make signoff`` records the peak memory
(the proportional set size of its processes) and the wall time of every part,
and the machine's memory in use over the whole run, under
``build/own/memory``, and prints them at the end. Run nothing else large beside
it. Run r12, the clean-checkout run of release 3.0.1, took 129 minutes (7,753
s) alone on the machine, with at most 27.05 GiB in use, when the derivative's
and the ``base`` sign-off runs ran side by side. Its build took 21 GB of disk.
The release 3.0.1 record gives the peak of every part. Release 3.1's run r14
took 84 minutes beside CI and another DRC run, and its largest part peaked at
18.7 GiB.

``make layout-sums`` holds the two-lane netlist, routed DEFs and GDS digests to
release 3.1's sums (``runs/release_3.1.sums``), and with
``PRODUCT=pauridia_spc3`` the derivative's netlist, routed DEF and GDS digest
to release 3.1's (``runs/release_3.1_spc3.sums``). ``make layout-sums-record
SUMS_RUN=l1``, with and without ``PRODUCT=pauridia_spc3``, wrote both from the
build of run l1. It fails on any difference, so ``make signoff`` fails when a change rebuilds either product's
release, and it runs each product's bad case, a routed DEF changed by one
line.

The sign-off prints one line a variant and a check into
``build/own/signoff_summary.txt`` and exits non-zero if any variant or check
fails. A variant whose only failures stand on ``signoff/pending`` ends SIGNOFF
OPEN, and the last line then reads ``signoff: OPEN, items on the pending
lists``, which is not signed off.

``make signoff-release`` then runs every variant of a product under the release
bars, on the databases that ``make signoff`` built. Nothing may be open there,
so a goal on the pending list fails it.

The project's own checks
------------------------

The project's own checks measure what the sign-off does not. Each is seen to
fail on a planted bad case (``make signoff-own-bad``, run by ``make
signoff``). The derivative's results are in the release 3.0 record (run o3).

=========================  ==========================================================
Check                      Result in run r10, on each database
=========================  ==========================================================
Scan shift                 8 chains traced from each routed netlist, 9,507 flops
                           (95 on ``pclk``, 116 of them spares), every shifted bit
                           correct at ``scan_out``
Scan enable                ``scan_en`` free: 9,680 pins settle 2.73 ns (base) and
                           2.94 ns (eco) after the port, edges 1.29 and 1.41 ns at
                           most, against 10 ns and 2.5 ns
Setup margin               +0.433 ns on the base against 5% of the period (0.357 ns),
                           +0.246 ns on the eco against 0.10 ns
Four-state reset           No X or Z on the east valids, ``apb_pready``,
                           ``apb_pslverr`` or ``scan_out`` after reset (RTL)
Barred cells               0 in the synthesized netlist, 78 delay cells (0.10%) in
                           the routed base, 0 in the eco database
Current density            From each database's own drop analysis: worst Metal1,
                           15.7% (base) and 16.5% (eco) of the technology's limit
Clock-path slew            Every clock-network pin at each corner and mode against
                           0.30 ns: worst 0.229 ns (base) and 0.251 ns (eco), both
                           at the slow corner, under the layout's 0.27 and 0.285 ns
Spare cells                94 groups intact: the mix, each input on its group's own
                           tie, each output open, the flops on their domain's clock,
                           reset and scan, none barred, a group within 200 um of
                           every register (168.6 um at most)
ECO kept and barred        76,304 of 76,599 base cells kept (99.61%), 0 barred left
=========================  ==========================================================

Checks left out of the sign-off
-------------------------------

Some checks are left out of the sign-off or are not complete proofs:

- The kit's extra DRC rules are left out of the sign-off at this size. They
  were run on their own (``make drc-extra``) on release 2.0's databases (runs
  d3 and d3-eco), on release 1.0's (run d1), on release 1.3's meco database
  (run d2) and on the derivative's (run dx3), 862 rules with no marker. The
  base and eco databases of releases 1.1 and 1.2 were not run through them.
- The kit's density rules are chip rules and were not run on the block. The
  integration notes say what the chip must do about fill and density.
- The SRAMs are the kit's macros and are black boxes inside DRC and LVS.
- The sign-off's ``lock`` check is not applicable in a clone outside the
  project's home tree. It passed in runs g1 and g1-eco.
- The sign-off's comparison of the final netlist with the RTL rests some
  compare points on random cycles. The chain is proved instead by the
  ``equiv`` check (final netlist against synthesized) and ``make equiv-synth``
  (synthesized against RTL, in ``make ci``). Neither looks for glitches on
  clocks or resets.
- No check analyses crosstalk glitches.
- Power is estimated without cell delays, so glitch power is left out.

Releases
--------

Every release is one commit of this repository. To rebuild a release, clone
the repository, check out the release's commit and run ``make signoff`` with an
empty build folder::

    git clone <repository> pauridia-spc
    cd pauridia-spc
    git checkout 0b78b9b
    make signoff

The list of releases (Releases) gives every release with its commit, mask set,
verdict and record. Build these commits for the layouts that the chip takes:

==========================================  ==========  =========
Layout                                      Commit      Release
==========================================  ==========  =========
The derivative ``pauridia_spc3``            500ae9b     3.1
Two-lane block, next mask set               500ae9b     3.1
Current mask set (1.2 base, 1.3 metal)      0b78b9b     1.3
First mask set                              3a3e4bf     1.0.1
==========================================  ==========  =========

The newest release is 3.1, commit 500ae9b. It mends three faults of the RTL
and lays out both products again, so its layouts replace those of releases
2.0.1 (d1900fb) and 3.0 (ceb0717), which hold the faults.

Only the sign-off's verdict SIGNOFF PASS counts as signed off. Releases 1.0
and 1.0.1 are signed off: both databases passed in runs r4 and r5, the ``make
signoff`` of a fresh clone at 2a66880 and at 3a3e4bf, and under the release
bars in run rel1. Releases 1.1 to 1.3 end SIGNOFF OPEN (runs r6, r7 and r8) on
every database, because the area and power goals of release 1.1 are missed.
Releases 2.0 and 2.0.1 end SIGNOFF OPEN on both databases (runs r9 and r10)
on the same goals. Releases 3.0 to 3.1 end SIGNOFF OPEN on the two-lane databases (runs r11, r12
and r14) on the same goals. The derivative is signed off in releases 3.0 and
3.0.1 (runs t2, r11 and r12, and rel4 and rel5 under the release bars) and 3.1
(run r14, and rel6 under the release bars).
