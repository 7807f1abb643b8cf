# The kit's main DRC rules. The extra rules take 43 minutes at this size on six jobs (one job alone was over 94),
# and a release run leaves them out above 10,000 cells in the same way
[decks]
extra_rules = false
