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

Mutant survivors
----------------

The bench was extended for every survivor of the first draw that reaches an
output (register patterns, empty order ranges, lane 1 alone, resets during a
pass, a capture and a held commit, test mode). For the survivors that remain,
a running hash of every output and APB result in all twelve runs was compared
between the design and a hand-made copy with the mutant, and was the same.
None was proved unobservable.

=========  ==================================================  =====================================================
Survivor   Mutant                                              Why no output shows it
=========  ==================================================  =====================================================
2          ``value > 32767`` becomes ``> 32766`` (L1 Q)        A value of exactly 32767 saturates to 0x7FFF either way
9          capture write address not reset                     Every arm clears the address before the first write
15         lane 1 ``drain`` bit 3 inverted                     Acts only while the lane is disabled, when its weights
                                                               are 0 and its slots restart at the next enable
16         lane 0 ``hand_valid`` not reset                     Each bit is rewritten in frame 2 of a block, before its
                                                               slot's first issue
100        RLS ``flight_gen`` condition inverted (spur 3)      The generation changes only in frame 2 of a block,
                                                               never between this spur's issue and write-back
=========  ==================================================  =====================================================
