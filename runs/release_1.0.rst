Release 1.0
===========

=====================  ==========================================================
Version                1.0
Design commit          2a66880: RTL, constraints, layout flow, ECO, checks and
                       views as signed off
Signed off by          run r4 (``make signoff``, fresh clone of 2a66880) and run
                       rel1 (``make signoff-release`` in the same clone)
Databases              ``base`` (kit as shipped) and ``eco`` (kit update); the
                       eco database is the one to integrate on the kit update
Layout, SHA-256        base DEF ``c790afc5…``, eco DEF ``b6504a82…``, synthesized
                       netlist ``8f829698…``
=====================  ==========================================================

The commits after 2a66880 that complete the release change only documents
(the README, the integration notes, the specification's count of cells, two
comments on the time of the extra DRC rules) and ``runs/``, and add ``signoff/decks-density.toml``, which only the density run
dn1 reads; no file of the design, its constraints, flow or checks changed.
``git diff --stat 2a66880`` on the release shows it.

Verdicts
--------

Run r4, the whole sign-off of both variants from a fresh clone, 36.7 minutes:

::

    signoff base: SIGNOFF PASS pauridia_spc-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff eco: SIGNOFF PASS pauridia_spc-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Run rel1, both variants with ``--release`` (the release bars, in which nothing
may be open), 22.4 minutes:

::

    release base: SIGNOFF PASS pauridia_spc-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    release eco: SIGNOFF PASS pauridia_spc-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The release runs gave the same figures as run r4 and passed the ``record``
check against ``runs/signoff.csv`` (21 of 21 items each). Their notes say what
they left out: the kit's extra DRC rules ("not run: this is a release of over
10,000 cells"), density, the SRAMs' insides, and, in the ``rtl`` check, 1,169
of 29,292 compare points that rest on 20,000 random cycles rather than a proof.
``lock`` is not applicable in a clone outside the project's home; it passed in
runs g1 and g1-eco.

Project checks (run r4)
-----------------------

==============================  ==========  ==========
Check                           ``base``    ``eco``
==============================  ==========  ==========
Scan shift, 8 chains            PASS        PASS
Barred cells                    PASS        PASS
Current density                 PASS        PASS
Clock-path slew                 PASS        PASS
ECO kept and barred instances   --          PASS
Four-state reset (RTL)          PASS        --
Views written and loaded back   PASS        PASS
Worst-path report               PASS        PASS
Model against routed layout     PASS        PASS
Clock insertion report          PASS        PASS
Size by unit                    PASS        --
Every check's bad case refused  PASS        --
==============================  ==========  ==========

The kit's extra DRC rules
-------------------------

Left out of the release runs at this size, they were run once on each
database's final GDS from the same clone (run d1), the drc check alone with the
extra rules on, six jobs each
(``signoff run signoff/pauridia_spc.toml -D variant=<variant> -D decks=extra
--only drc -j 6``, as ``make drc-extra VARIANT=<variant> SIGNOFF_JOBS=6``):

::

    base: PASS  drc  3 of 3 items passed, 2529 s   (deck: ran 862 KLayout rules)
    eco:  PASS  drc  3 of 3 items passed, 2598 s   (deck: ran 862 KLayout rules)

No marker on either database. Runs of the same on one job each were stopped
after 94 minutes unfinished, once the six-job runs had ended; they count for
nothing. The density rules fail on the block without fill, as expected (run
dn1, integration notes).
