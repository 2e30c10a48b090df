# Main DRC rules
# The extra rules run on one core and take about 40 minutes on this die, and
# a release leaves them out above 10,000 cells, so they run on their own
# with the configuration extra_rules.
[decks]
extra_rules = false
