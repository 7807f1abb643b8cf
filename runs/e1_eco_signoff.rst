Run e1: kit-update ECO and its sign-off
=======================================

``make kit-eco eco eco-check`` applied the kit update to copies of the
platform's technology LEF, extraction rules and layer RC (12% more capacitance
on Metal1 to Metal5 and TopMetal1) and took the routed base database of run r3
through the ECO stage, which runs in about 30 seconds. The whole sign-off of
the ``eco`` variant then ran with ``--record`` at commit 0b10f94, with the
updated LEF and extraction rules as its platform and corners, and the base DEF
as its ``[frozen]`` start.

On the updated kit the base itself still met setup, at +0.145 ns by the
router's extraction, because the base kept 5% of the period for it. The 304
delay cells of the base's hold repair were swapped for ``sg13g2_buf_1`` in
place, and hold repair added 1,479 buffers.

::

    PASS  slack        39 of 39 items passed
    PASS  frozen       4 of 4 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    SIGNOFF PASS pauridia_spc-eco: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ===============  ===============
Figure                          Base (r3)        ECO (e1)
==============================  ===============  ===============
Setup slack, slow corner        +0.444 ns        +0.179 ns
Hold slack, fast corner         +0.123 ns        +0.125 ns
Barred instances                304              0
Kept instances (own check)      --               99.63%
Cells added / resized / moved   --               1,479 / 305 / 0
Nets rerouted                   --               3,419
Power                           68.6 mW          69.8 mW
Static IR drop                  0.074%           0.076%
==============================  ===============  ===============

Note that the setup margin fell from 6% of the period to 2.5%. The kit's extra
DRC rules and density rules were not run.
