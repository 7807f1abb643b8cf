Runs
====

Each row is one run of the layout flow and, where noted, of the sign-off. WNS
and hold are the worst setup and hold slack over every mode and corner (slow
corner for setup, fast for hold) with 5% OCV and the specified uncertainty.
Overflow is the global router's, and DRC counts the sign-off's markers (router
checker and the kit's KLayout deck). Area is the standard-cell area. A record
of each run that decided something is beside this file.

======  ==========  ===============  ==========  ==========  ==========  ========  ======  ===========  =====================================
Run     Commit      Stage reached    WNS (ns)    TNS (ns)    Hold (ns)   Overflow  DRC     Area (um2)   Record
======  ==========  ===============  ==========  ==========  ==========  ========  ======  ===========  =====================================
s0      (RTL 1)     synthesis        --          --          --          --        --      1,114,648    ``first_synthesis.rst``, LANES 2 and 3
p0      (RTL 1)     placement        -0.350      -20.96      --          --        --      --           before repair; ``first_synthesis.rst``
r1      08b6d9a     sign-off         met         0           met         0         1 (+)   --           ``r1_first_signoff.rst``
r2      09a1b02     sign-off         +0.444      0           +0.123      0         0       1,362,863    ``r2_signoff.rst``
r3      8c6854e     sign-off PASS    +0.444      0           +0.123      0         0       1,362,863    ``r3_signoff.rst``, figures recorded
e1      0b10f94     ECO sign-off     +0.179      0           +0.125      0         0       --           ``e1_eco_signoff.rst``, PASS
======  ==========  ===============  ==========  ==========  ==========  ========  ======  ===========  =====================================

(+) One Metal1 spacing marker of the router's checker; the DRC deck did not
finish in r1.

``signoff.csv`` holds the main figures of the last whole sign-off run made
with ``--record``, against which the sign-off's ``record`` check holds later
runs.
