# The kit's main DRC rules and its density rules, for a run of the drc check alone (-D decks=density).
# The block holds no fill, so this run shows what chip fill must bring; it is no bar of the block
[decks]
extra_rules = false
density = true
