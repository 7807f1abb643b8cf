# The kit's main DRC rules. The extra rules run on one core and take over an hour at this size,
# and a release run leaves them out above 10,000 cells in the same way
[decks]
extra_rules = false
