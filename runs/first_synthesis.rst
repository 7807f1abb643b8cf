First synthesis
===============

The first complete RTL was synthesized at the slow corner (1.08 V, 125 C)
against the functional constraints, with every register kept under its RTL name.
``LANES`` was set to 2 and to 3 on the synthesis command line alone
(``make synth`` and ``make synth LANES=3``). The cell counts below come from
``make count-cells``, which reads the netlist, and the tools and their versions
are listed in the tools folder's README.

Counts
------

The kit update bars ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``, ``sg13g2_a22oi_1`` and ``sg13g2_a221oi_1``, and the
base may hold them in 5% of its instances at most.

==============================  ============  ============  ================
Figure                          LANES = 2     LANES = 3     LANES = 2, barred
==============================  ============  ============  ================
Instances                       77,777        107,875       77,547
Registers                       9,956         13,433        9,959
Macros                          6             7             6
Cell area (um2)                 1,114,648     1,532,939     1,167,757
Macro area (um2)                340,623       390,112       340,623
``sg13g2_a22oi_1``              11,898        16,094        0
``sg13g2_a221oi_1``             918           1,550         0
Delay cells                     0             0             0
Barred cells, share             16.5%         16.4%         0%
==============================  ============  ============  ================

At 16.5% the first netlist is over the 5% budget. The two complex gates are
therefore barred in synthesis and layout (last column), which costs 4.8% of cell
area and no instances. The delay cells stay free for hold repair, so the budget
of about 3,900 instances is kept for them.

Both lane counts exceed the ceiling of 64,000 synthesized cells in the limits
(twice the planned 32,000). The lanes hold most of it:

==============  ===========  =========
Unit            Instances    Registers
==============  ===========  =========
``u_lane0``     22,498       2,363
``u_lane1``     22,565       2,363
``u_rls``       14,053       1,330
``u_pred``      12,812       2,652
``u_apb``       3,437        668
``u_cancel``    1,141        133
``u_la_l1``     730          205
``u_la_l5``     340          97
``u_capt``      319          81
``u_frame``     174          62
Top             219          2
==============  ===========  =========

The unit counts are from a second build of the same RTL with the units kept
apart, which comes to 78,288 instances, 0.7% more than the flat build.

Core and die
------------

The core is sized for 53% utilization of the cell area, with every flop counted
at the area of the scan flop ``sg13g2_sdfrbp_1`` (68.95 um2 against 48.99 um2),
plus the macros. The die is twice as wide as high, with margins of 10.08 um
west and east and 11.34 um north and south, and the core is a whole number of
rows (3.78 um) and sites (0.48 um).

==============================  ===================  ===================  ===================
Figure                          LANES = 2            LANES = 3            LANES = 2, barred
==============================  ===================  ===================  ===================
Cell area with scan flops       1,313,354 um2        1,801,040 um2        1,366,523 um2
Core (um)                       2512.80 x 1243.62    2890.56 x 1432.62    2557.92 x 1266.30
Die (um)                        2532.96 x 1266.30    2910.72 x 1455.30    2578.08 x 1288.98
Utilization                     52.9%                52.9%                52.7%
==============================  ===================  ===================  ===================

The north macro row (four 416.64 um macros and three 60 um channels, 1846.56
um) fits each of these cores, so the width is set by utilization alone. The
layout is made from the barred netlist.

Not checked
-----------

The LANES = 3 netlist was not laid out, and its macro row would need a fifth
macro. Neither netlist at LANES = 3 was checked for equivalence.
