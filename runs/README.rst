Runs
====

Each row is one run of the layout flow and, where noted, of the sign-off. WNS
and hold are the worst setup and hold slack over every mode and corner (slow
corner for setup, fast for hold) with 5% OCV and the specified uncertainty.
Overflow is the global router's, and DRC counts the sign-off's markers (router
checker and the kit's KLayout deck). Area is the standard-cell area. A record
of each run that decided something is beside this file, and ``releases.rst``
lists the releases with their commits and mask sets.

======  ==========  ===============  ==========  ==========  ==========  ========  ======  ===========  =====================================
Run     Commit      Stage reached    WNS (ns)    TNS (ns)    Hold (ns)   Overflow  DRC     Area (um2)   Record
======  ==========  ===============  ==========  ==========  ==========  ========  ======  ===========  =====================================
s0      (RTL 1)     synthesis        --          --          --          --        --      1,114,648    ``first_synthesis.rst``, LANES 2 and 3
p0      (RTL 1)     placement        -0.350      -20.96      --          --        --      --           before repair; ``first_synthesis.rst``
r1      08b6d9a     sign-off         met         0           met         0         1 (+)   --           ``r1_first_signoff.rst``
r2      09a1b02     sign-off         +0.444      0           +0.123      0         0       1,362,863    ``r2_signoff.rst``
r3      8c6854e     sign-off PASS    +0.444      0           +0.123      0         0       1,362,863    ``r3_signoff.rst``, figures recorded
e1      0b10f94     ECO sign-off     +0.179      0           +0.125      0         0       --           ``e1_eco_signoff.rst``, PASS
g1      002230b     sign-off PASS    +0.530      0           +0.119      0         0       1,358,242    ``--record``; ``signoff.csv`` of 461cd16
g1-eco  002230b     sign-off PASS    +0.393      0           +0.123      0         0       1,378,175    ``--record``; ``signoff.csv`` of 461cd16
r4      2a66880     make signoff     +0.530      0           +0.119      0         0       1,358,242    ``r4_signoff.rst``, fresh clone, PASS
r4-eco  2a66880     make signoff     +0.393      0           +0.123      0         0       1,378,175    ``r4_signoff.rst``, PASS
rel1    2a66880     release PASS     +0.530      0           +0.119      0         0       1,358,242    ``release_1.0.rst``, ``--release``
rel1-e  2a66880     release PASS     +0.393      0           +0.123      0         0       1,378,175    ``release_1.0.rst``, ``--release``
dn1     2a66880     density (eco)    --          --          --          --        (*)     --           integration notes, Metal fill and density
d1      2a66880     extra DRC        --          --          --          --        0       --           base, 862 rules, 42 min; ``release_1.0.rst``
d1-eco  2a66880     extra DRC        --          --          --          --        0       --           eco, 862 rules, 43 min; ``release_1.0.rst``
r5      3a3e4bf     make signoff     +0.530      0           +0.119      0         0       1,358,242    ``release_1.0.1.rst``, fresh clone, PASS
r5-eco  3a3e4bf     make signoff     +0.393      0           +0.123      0         0       1,378,175    ``release_1.0.1.rst``, PASS
m1      9d927e9     measurement      --          --          --          --        --      1,358,242    ``m1_area_power.rst``, release 1.0 by unit
x1      41576f2     layout           --          --          --          --        --      1,290,026    ``release_1.1.rst``, flop, outline, hold margin
x2      56895de     layout           --          --          --          --        --      1,307,899    ``release_1.1.rst``, in-place lane storage
x3      351826d     layout           --          --          --          --        --      1,266,275    ``release_1.1.rst``, gates for register groups
x4      --          layout           --          --          --          --        --      1,282,458    ``release_1.1.rst``, synthesis at high effort
g2      34a35c9     sign-off OPEN    +0.446      0           +0.109      0         0       1,273,533    ``--record``; ``signoff.csv`` of fbfe246
g2-eco  34a35c9     sign-off OPEN    +0.371      0           +0.114      0         0       1,274,395    ``--record``; ``signoff.csv`` of fbfe246
r6      fbfe246     make signoff     +0.446      0           +0.109      0         0       1,273,533    ``release_1.1.rst``, fresh clone, OPEN
r6-eco  fbfe246     make signoff     +0.371      0           +0.114      0         0       1,274,395    ``release_1.1.rst``, OPEN
g3      292f24d     sign-off OPEN    +0.403      0           +0.085      0         0       1,303,690    ``--record``; ``signoff.csv`` of 00a761e
g3-eco  292f24d     sign-off OPEN    +0.340      0           +0.097      0         0       1,310,512    ``--record``; ``signoff.csv`` of 00a761e
r7      5efaa98     make signoff     +0.403      0           +0.085      0         0       1,303,690    ``release_1.2.rst``, fresh clone, OPEN
r7-eco  5efaa98     make signoff     +0.340      0           +0.097      0         0       1,310,512    ``release_1.2.rst``, OPEN
g4      05a8c8d     sign-off (meco)  +0.277      0           +0.097      0         0       1,310,512    ``--record`` of meco; ``release_1.3.rst``
r8      0b78b9b     make signoff     +0.403      0           +0.085      0         0       1,303,690    ``release_1.3.rst``, fresh clone, OPEN
r8-eco  0b78b9b     make signoff     +0.340      0           +0.097      0         0       1,310,512    ``release_1.3.rst``, OPEN
r8-m    0b78b9b     make signoff     +0.277      0           +0.097      0         0       1,310,512    ``release_1.3.rst``, meco, OPEN
d2      3c38330     extra DRC        --          --          --          --        0       --           meco, 862 rules, 55.5 min; ``release_1.3.rst``
m2      4d3e2bf     measurement      +0.403      --          +0.085      --        --      1,303,690    ``m2_measure.rst``, release 1.3 (r8) trees and repair
t1-t16  --          trials           see record  --          see record  --        --      see record   ``release_2.0.rst``, flow changes on 1.3's netlist
t17     46591d1     sign-off (part)  +0.433      0           +0.061      0         --      1,237,969    ``--record``; ``signoff.csv`` of 46591d1
t17-e   46591d1     sign-off (part)  +0.246      0           +0.064      0         --      1,239,079    ``--record``; ``signoff.csv`` of 46591d1
r9      46591d1     make signoff     +0.433      0           +0.061      0         0       1,237,969    ``release_2.0.rst``, fresh clone, OPEN
r9-eco  46591d1     make signoff     +0.246      0           +0.064      0         0       1,239,079    ``release_2.0.rst``, OPEN
d3      46591d1     extra DRC        --          --          --          --        0       --           base, 862 rules, 58.6 min; ``release_2.0.rst``
d3-eco  46591d1     extra DRC        --          --          --          --        0       --           eco, 862 rules, 58.0 min; ``release_2.0.rst``
rel2    46591d1     release FAIL     +0.433      0           +0.061      0         0       1,237,969    ``release_2.0.rst``, mutants and goals
rel2-e  46591d1     release FAIL     +0.246      0           +0.064      0         0       1,239,079    ``release_2.0.rst``, mutants and goals, run alone
g5      529cfc1     make signoff     +0.433      0           +0.061      0         0       1,237,969    ``release_2.0.1.rst``, rebuild of 2.0, OPEN
g5-eco  529cfc1     make signoff     +0.246      0           +0.064      0         0       1,239,079    ``release_2.0.1.rst``, OPEN
lg1     529cfc1     timing study     +0.101      --          +0.050      --        --      --           ``liberty_gap.rst``, flow against sign-off, g5's base
dn2     529cfc1     density (eco)    --          --          --          --        (*)     --           g5's eco GDS, 20.7 min; integration notes
b2      d1900fb     bench, mutants   --          --          --          --        --      --           ``release_2.0.1.rst``, release bench 26/30, 19/20
r10     d1900fb     make signoff     +0.433      0           +0.061      0         0       1,237,969    ``release_2.0.1.rst``, fresh clone, OPEN
r10-e   d1900fb     make signoff     +0.246      0           +0.064      0         0       1,239,079    ``release_2.0.1.rst``, OPEN
r10-k   d1900fb     kit Liberty      +0.167      0           +0.046      --        --      1,237,969    base on revision 0.1.4, power goal open
r10-ke  d1900fb     kit Liberty      +0.103      0           +0.050      --        --      1,239,079    eco on revision 0.1.4, power goal open
rel3    d1900fb     release FAIL     +0.433      0           +0.061      0         0       1,237,969    ``release_2.0.1.rst``, goals alone
rel3-e  d1900fb     release FAIL     +0.246      0           +0.064      0         0       1,239,079    ``release_2.0.1.rst``, goals alone
g6      83aa5f1     two-lane build   +0.433      0           +0.061      0         0       1,237,969    ``release_3.0.rst``, sums of release 2.0.1
s3      4c2e589     synthesis (3L)   --          --          --          --        --      1,392,534    ``release_3.0.rst``, 93,282 cells, 7 SRAMs
p3      4c2e589     placement (3L)   -0.283      -16.28      --          --        --      --           before repair; ``release_3.0.rst``
f3      4c2e589     routed (3L)      +0.100      0           +0.051      0         0       --           the flow's extraction; ``release_3.0.rst``
t1      4c2e589     sign-off (3L)    +0.193      0           +0.059      0         0       1,751,008    layout, logic, timing and decks only
b4      254b654     bench, mutants   --          --          --          --        --      --           26/30 and 19/20 at both lane counts
b5      28a3d19     bench, mutants   --          --          --          --        --      --           three lanes, 27/30 and 19/20
rs1     4c2e589     RLS schedule     --          --          --          --        --      --           four broken schedules refused
t2      28a3d19     sign-off PASS    +0.193      0           +0.059      0         0       1,751,008    ``release_3.0.rst``, derivative, ``--record``
t2-k    28a3d19     kit Liberty      +0.146      0           +0.047      --        --      1,751,008    derivative on revision 0.1.4, all passed
v3      28a3d19     views (3L)       --          --          --          --        --      --           18 of 18 loaded back, 60 model rows
r11     ceb0717     make signoff     +0.433      0           +0.061      0         0       1,237,969    ``release_3.0.rst``, fresh clone, OPEN, sums of 2.0.1
r11-e   ceb0717     make signoff     +0.246      0           +0.064      0         0       1,239,079    ``release_3.0.rst``, OPEN, goals alone
r11-3   ceb0717     make signoff     +0.193      0           +0.059      0         0       1,751,008    ``release_3.0.rst``, derivative, PASS
r11-3k  ceb0717     kit Liberty      +0.146      0           +0.047      --        --      1,751,008    derivative on revision 0.1.4, all passed
rel4    ceb0717     release PASS     +0.193      0           +0.059      0         0       1,751,008    ``release_3.0.rst``, derivative, 30 checks
ci3     5cdb231     CI PASS          --          --          --          --        --      --           fresh clone, 2,400 s beside r11, niced
dx3     ceb0717     extra DRC        --          --          --          --        0       --           derivative, 862 rules, 97 min; ``release_3.0.rst``
ci4     2883f07     CI PASS          --          --          --          --        --      --           ``release_3.0.1.rst``, alone, 1,033 s
ls1     3f1b98b     layout sums      --          --          --          --        --      --           derivative's sums from r11's build, bad case refused
rt1     c035e27     RLS table        --          --          --          --        --      --           ``release_3.0.1.rst``, tables as specified
u1      c035e27     unit cells       --          --          --          --        --      --           dividers 594 + 521 (2L), 586 + 530 (3L)
ci5     cffb64f     CI PASS          --          --          --          --        --      --           1,205 s beside m3, not a measure of time
m3      ceb0717     sign-off memory  --          --          --          --        --      --           ``release_3.0.1.rst``, 16.8 and 12.8 GiB
ci6     fe5207f     CI PASS          --          --          --          --        --      --           ``release_3.0.1.rst``, alone, 839 s
r12     59b0715     make signoff     +0.433      0           +0.061      0         0       1,237,969    ``release_3.0.1.rst``, fresh clone, OPEN, 27.05 GiB
r12-e   59b0715     make signoff     +0.246      0           +0.064      0         0       1,239,079    ``release_3.0.1.rst``, OPEN, goals alone
r12-3   59b0715     make signoff     +0.193      0           +0.059      0         0       1,751,008    ``release_3.0.1.rst``, derivative, PASS
rel5    59b0715     release PASS     +0.193      0           +0.059      0         0       1,751,008    ``release_3.0.1.rst``, derivative
ci7     17c0da1     CI PASS          --          --          --          --        --      --           ``release_3.0.1.rst``, alone, 732 s, 7.3 GiB
l1      ceafa1a     GDS, all three   --          --          --          --        --      --           ``release_3.1.rst``, sums of release 3.1
o1      59b0715     GDS, base        --          --          --          --        --      --           release 3.0.1's base rebuilt with its sums
s1      94c3da8     sign-off OPEN    +0.518      0           +0.058      0         0       1,246,250    ``--record`` on l1; area goal open
s1-e    94c3da8     sign-off OPEN    +0.304      0           +0.064      0         0       1,246,400    ``--record`` on l1; area, power goals
s1-3    94c3da8     sign-off PASS    +0.334      0           +0.064      0         0       1,781,300    ``--record`` on l1; derivative
ci8     94c3da8     CI PASS          --          --          --          --        --      --           ``release_3.1.rst``, 699 s beside s1-e
r13     8aafe6c     make signoff     --          --          --          --        --      --           stopped: derivative's spares on a tie net
l2      9788821     GDS, all three   --          --          --          --        --      --           ``release_3.1.rst``, spare and clock gate fixes
s2      9788821     sign-off checks  +0.495      0           +0.063      0         --      1,244,457    ``--record``, figure checks only, on l2
s2-e    9788821     sign-off checks  +0.219      0           +0.060      0         --      1,244,577    ``--record``, figure checks only, on l2
s2-3    9788821     sign-off checks  +0.436      0           +0.064      0         --      1,745,857    ``--record``, figure checks only, on l2
ci9     500ae9b     CI PASS          --          --          --          --        --      --           ``release_3.1.rst``, 770 s beside r14
r14     500ae9b     make signoff     +0.495      0           +0.063      0         0       1,244,457    ``release_3.1.rst``, fresh clone, OPEN, goals alone
r14-e   500ae9b     make signoff     +0.219      0           +0.060      0         0       1,244,577    ``release_3.1.rst``, OPEN, goals alone
r14-3   500ae9b     make signoff     +0.436      0           +0.064      0         0       1,745,857    ``release_3.1.rst``, derivative, PASS
d4-eco  500ae9b     extra DRC        --          --          --          --        0       --           kit's extra rules on l2's eco GDS, PASS
rel6    500ae9b     release PASS     +0.436      0           +0.064      0         0       1,745,857    ``release_3.1.rst``, derivative
ci10    ef327b3     CI PASS          --          --          --          --        --      --           ``release_3.1.rst``, alone, 646 s
ci11    c0c1066     CI PASS          --          --          --          --        --      --           documents only after 3.1, alone, 625 s
======  ==========  ===============  ==========  ==========  ==========  ========  ======  ===========  =====================================

(+) One Metal1 spacing marker of the router's checker; the DRC deck did not
finish in r1.

(*) The kit's density rules on the eco GDS, which holds no fill: the
minimum-density rules of Activ and of the metals fail (12 rules, 80 markers),
as they must in a block without fill; no maximum-density rule fails, and
GatPoly's passes. Density is the chip's check after its fill.

``signoff.csv`` holds the main figures of the last whole sign-off run made
with ``--record``, against which the sign-off's ``record`` check holds later
runs.
