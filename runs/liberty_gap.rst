Run lg1: the flow's setup slack against the sign-off's
======================================================

Pauridia-SPC release 2.0 is a flat block on IHP SG13G2 with six SRAMs,
``clk_dsp`` at 7.142 ns and ``pclk`` at 20 ns. The layout flow times its
routed database with the kit's own cell Liberty (revision 0.1.4) and its own
extraction, and the sign-off times the same layout with the layout platform's
copy (revision 0.1.3) and a fresh OpenROAD extraction. The release 2.0 record
(Release 2.0, Trials) put the flow's extracted setup slack 0.29 to 0.40 ns
below the sign-off's on the worst path of every trial, and gave cell delays
about 3% slower as the reason. This run measures that gap endpoint by
endpoint and splits it into its causes.

The databases are those of commit 529cfc1 of main, rebuilt by ``make
signoff`` in a fresh clone: the routed base (``7_finish.def``, SHA-256
``3a014e0b…``) and its sign-off run, which ended ``OPEN`` as run r9 did. The
flow's own timing at the end of the finishing stage gave +0.101 ns of setup
slack and +0.050 ns of hold slack, and the sign-off +0.433 and +0.061 ns.

Rebuilding the figures
----------------------

You compare the Liberty files with ``make liberty-compare`` (about 10 s) and
time the endpoints with ``make liberty-gap`` (about 3 minutes on four
threads). Both read the databases as they stand and write to
``build/liberty_gap/<run>``. ``make liberty-gap-bad`` shows the comparisons
refusing a cut Liberty file, a missing and a broken sign-off record, a sign-off
report that disagrees with its records and a missing timing dump. It passed.

=====================  ======================================================
Variable               Default
=====================  ======================================================
``LIBERTY_LAYOUT``     the flow folder, which holds ``7_finish.odb`` and
                       ``7_finish.def``
``LIBERTY_SIGNOFF``    the base's sign-off folder
``LIBERTY_RUN``        ``lg1``
``LIBERTY_THREADS``    4
``LIBERTY_COUNT``      1000, the sign-off's worst endpoints compared
``LIBERTY_PATH``       ``scan_out[2]``, the output whose path is shown
=====================  ======================================================

Run lg1 read copies of the clone's flow folder and base sign-off folder.

Liberty that each side reads
----------------------------

==========================  ===============================  ===============================
Library                     Layout flow                      Sign-off
==========================  ===============================  ===============================
Standard cells              the kit's, revision 0.1.4        the platform's, revision 0.1.3
256x32 SRAM                 the kit's                        the kit's, since the platform
                                                             has no view of it
256x64 SRAM                 the kit's                        its own copy of the platform's
                                                             view, equal to the kit's file
==========================  ===============================  ===============================

The fast corner takes the SRAMs' -55 C view on both sides. The platform's view
of the 256x64 SRAM differs from the kit's in one attribute alone, the
``max_capacitance`` of ``A_DOUT`` (0.064 against ``"6.4e-14"``, a value in
farads in a file whose unit is the picofarad), and no table differs. The sign-off's copy holds the
kit's value again, so the SRAMs add nothing to the gap.

``scripts/compare_liberty.py`` reads both files into groups and compares them
cell by cell, pin by pin and arc by arc. It reports every timing table that
differs with its largest change, every pin whose capacitance differs, and the
remaining attributes. The cell files compare as follows (revision 0.1.4
against 0.1.3, 84 cells, 384 timing arcs).

========================  ===============  ===============  ===============
Figure                    slow_1p08V_125C  typ_1p20V_25C    fast_1p32V_m40C
========================  ===============  ===============  ===============
Delay tables that differ  94 of 511        94 of 511        94 of 511
Largest delay change      0.23%            0.27%            0.21%
Slew tables that differ   94 of 511        94 of 511        94 of 511
Largest slew change       0.68%            0.50%            0.66%
Check tables that differ  13 of 177        9 of 177         4 of 177
Largest check change      2.7 ps           3.0 ps           2.8 ps
Input pins with a range   199 of 199       199 of 199       199 of 199
Largest top of range      +64.6%           +64.5%           +72.4%
Median top of range       +9.0%            +10.1%           +10.0%
Pin edges over +13%       83 of 398        105 of 398       119 of 398
Mean top, layout's pins   +9.6%            +10.4%           +11.7%
========================  ===============  ===============  ===============

The delay and slew tables agree within 0.7%, and the check tables within
3 ps. The differing delay tables belong to 10
cells (``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_nand4_1`` and the like)
and the check tables to flops that the layout does not use. What changed is
the input capacitance. Revision 0.1.3 gives every input pin a range whose two
ends equal the pin's rise or fall capacitance, and revision 0.1.4 widens it on
all 199 input pins of 75 cells. At the slow corner the top lies 9.0% above the
old value at the median and up to 64.6% above it (the falling edge of
``sg13g2_slgcp_1/GATE``, the clock gate's enable, 173 instances). Over the
input pins of the base's instances the mean top lies 9.6% above. The bottom of
a range falls as low as 19% of the old value. Internal power tables of the same
199 pins differ too (up to 28.6%), and flop functions are written in another
notation.

The timer loads a net with the top of each range in max analysis and the
bottom in min analysis. A two-cell netlist in OpenSTA shows it
(``scripts/liberty_load.tcl``), with the same tables on both sides::

    kit, 0.1.4:       sg13g2_xnor2_1/A 0.00455 to 0.00633 pF, sg13g2_nand2_1 falls into it in 0.0791 ns
    platform, 0.1.3:  sg13g2_xnor2_1/A 0.00515 to 0.00525 pF, sg13g2_nand2_1 falls into it in 0.0726 ns

The cells are therefore not slower in the tables. They see about 10% more load
on every input pin, which makes setup paths slower and hold paths faster.

Endpoints
---------

The sign-off writes the slack of every endpoint of each mode and corner to
``timing/<mode>/<corner>/sta.tsv`` in its run folder, so its own figures serve
as the reference. Their worst slacks equal the report's (+0.432851 ns setup
and +0.061391 ns hold in ``func``, +26.999826 and +0.061413 ns in ``shift``).
``scripts/endpoint_slacks.tcl`` loads the base in the layout tool as the
finishing stage does, with the functional or shift constraints, and writes
the worst setup slack of every endpoint at the slow corner and the worst hold
slack at the fast corner. It times the database in four ways:

======  ======================  ======================  =============================
Way     Cell Liberty            Parasitics              Order
======  ======================  ======================  =============================
(a)     the kit's, as the flow  the flow's extraction,  constraints, then wires, as
                                capacitance times 1.12  the flow reads them
                                and 0.88
(b)     the sign-off's          as (a)                  as (a)
(c)     the sign-off's          the sign-off's SPEF     as (a)
(d)     the sign-off's          the sign-off's SPEF     wires, then constraints and
                                                        wires again, as the sign-off
======  ======================  ======================  =============================

``scripts/compare_endpoints.py`` compares each way with the sign-off on the
sign-off's 1,000 worst setup ends and its 1,000 worst hold ends of each mode.
A difference is the way's slack less the sign-off's, so a negative figure is
pessimistic. Every compared end was found in every way.

=====  =====  ========  ===========  ======  ======  =======
Mode   Check  Timing    Worst slack  Mean    Median  Largest
=====  =====  ========  ===========  ======  ======  =======
func   setup  sign-off  +0.433
func   setup  (a)       +0.101       -0.345  -0.349  -0.417
func   setup  (b)       +0.345       -0.070  -0.070  -0.135
func   setup  (c)       +0.432       -0.001  -0.001  -0.011
func   setup  (d)       +0.432       -0.001  -0.001  -0.011
func   hold   sign-off  +0.061
func   hold   (a)       +0.050       -0.028  -0.030  -0.045
func   hold   (b)       +0.066       -0.001  -0.001  -0.022
func   hold   (c)       +0.062       -0.001  -0.000  -0.018
func   hold   (d)       +0.062       -0.000  -0.000  -0.001
shift  setup  sign-off  +27.000
shift  setup  (a)       +26.873      -0.286  -0.337  -0.417
shift  setup  (b)       +26.967      -0.065  -0.067  -0.174
shift  setup  (c)       +27.004      -0.010  -0.001  -0.159
shift  setup  (d)       +27.000      -0.010  -0.001  -0.130
shift  hold   sign-off  +0.061
shift  hold   (a)       +0.050       -0.028  -0.030  -0.045
shift  hold   (b)       +0.066       -0.001  -0.001  -0.022
shift  hold   (c)       +0.062       -0.001  -0.000  -0.018
shift  hold   (d)       +0.062       -0.000  -0.000  -0.001
=====  =====  ========  ===========  ======  ======  =======

Slacks and differences are in ns. The worst slack of a way is over all its
endpoints. Hold checks do not depend on the period, and both modes give the
same worst hold ends.

Causes
------

The Liberty revision makes most of the gap. On the functional setup ends it
takes 0.275 ns of the mean 0.345 ns, and 0.244 ns of the 0.332 ns between the
two worst slacks (+0.101 to +0.345 ns). On hold it takes nearly all of the
0.028 ns.

The residual after the Liberty change is extraction. The flow's extraction
gives 643.49 pF of net capacitance at the slow corner against 622.64 pF in
the sign-off's SPEF (3.35% more, both with the factor of 1.12). Both use the
same rules, via resistances and capacitance factors, so the difference lies in
the extraction engines, as the tool notes record for the typical corner (Tools,
Notes). With the sign-off's SPEF in (c) the mean difference on the worst
functional setup ends falls from -0.070 to -0.001 ns and the worst slack
comes within 0.9 ps of the sign-off's. The largest differences left on
registers, up to -0.015 ns, are at registers loaded straight from an SRAM's
``A_DOUT`` (``u_la_l5.u_ram``, ``u_pred.u_cand``, ``u_capt.u_buf``,
``u_lane1.u_sincos``) and were not traced further.

Uncertainty and clock propagation add nothing, because both sides read the
same constraints and propagate the same trees, and the registers of (c) agree
with the sign-off within 1 ps on average. What remains sits at the ports,
which the worst functional ends do not include. Over every endpoint of (c):

- Inputs read -0.012 ns on hold and +0.022 ns on setup on average (up to
  -0.018 and +0.034 ns). The flow reads its constraints before its wires, so
  the port budgets are set from the clock arrivals of a design without
  parasitics. Read after the wires in (d), the inputs agree within 1 ps in
  function mode and 3 ps in shift mode.
- Outputs read -0.117 ns on setup and -0.028 ns on hold on average (up to
  -0.159 and -0.037 ns), and (d) does not remove it (-0.091 and -0.040 ns).
  The layout tool counts an output budget from the early arrival at the
  reference register, with a pessimism credit, and the sign-off's timer from
  the late one, without credit.

The path to ``scan_out[2]`` in shift mode, with the budget counted from the
sign-off's own reference register in both tools, shows the 5% derate on
either side of that register's arrival of 1.9415 ns, which the sign-off
records. In the layout tool (``path.rpt`` of way (d), the second path)::

       0.0015   41.8447 ^ u_pred.u_cand.rdata[13]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.2000   41.6447   clock uncertainty
       0.0658   41.7106   clock reconvergence pessimism
     -10.0000   31.7106   output external delay
                28.5163   slack (MET)

In the sign-off's timer, on its own database (``signoff_path.rpt``)::

       0.0017   42.0386 ^ u_pred.u_cand.rdata[13]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.2000   41.8386   clock uncertainty
       0.0000   41.8386   clock reconvergence pessimism
     -10.0000   31.8386   output external delay
                28.6456   slack (MET)

The data arrives at 3.1942 ns in the layout tool and at 3.1930 ns in the
sign-off's timer. The layout tool also picks other reference registers than
the sign-off (``u_rls.g_recip[1].remainder[12]`` or
``u_lane0.g_slot[0].freq_value[30]`` for ``clk_dsp`` against
``u_pred.u_cand.rdata[13]``), which moves the input budgets by under 3 ps once
the wires are read first.

So the flow's extracted setup slack reads low by about 0.34 ns on the worst
ends of this database, 0.28 ns of it from the pin capacitance ranges of
revision 0.1.4 and 0.07 ns from the layout tool's extraction. The output ports
read a further 0.09 to 0.16 ns low in the flow's terms from the budgets'
reference clock, and the inputs differ by up to 34 ps from the order in which
the flow reads constraints and wires.

Not checked
-----------

- The eco database, the typical corner, and recovery and removal beyond their
  inclusion in the endpoint sets.
- The flow's timing inside the routing stage's repair rounds. Only the
  finished database was timed, as the finishing stage times it.
- The differences at the SRAM-fed registers (up to 15 ps) and the layout
  tool's choice of reference register.
- The internal power tables that differ between the revisions, which bear on
  power, not on timing.
- The claim of 418 input pins with a top up to about 13% above the old value.
  The files hold 199 input pins, every one with a new range, and 83 of their
  398 edges lie more than 13% above at the slow corner.
