# Main and extra DRC rules
# Run with -D decks=extra_rules --only drc and an output folder of its own.
[decks]
extra_rules = true
