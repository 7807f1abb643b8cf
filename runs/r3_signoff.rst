Run r3: base sign-off with the recorded figures
===============================================

The whole sign-off of the base variant ran with ``--record`` at commit 8c6854e,
on the layout of RTL freeze (commit f37e6b6, the same layout as run r2) and the
bench that answers the mutant survivors. It wrote ``runs/signoff.csv``.

::

    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pauridia_spc-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal those of run r2 but for the mutant draw, where the control
draw rose from 18 to 19 of 20 caught (the all-logic draw stays at 26 of 30).
The project's own checks (scan shift, four-state simulation, barred cells,
current density) are run by ``make signoff-own`` and recorded in the README.

Not checked: the kit's extra DRC rules and density rules, and the SRAMs'
insides (black boxes in DRC and LVS).
