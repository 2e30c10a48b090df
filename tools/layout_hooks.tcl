# Place-and-route tool settings

# Estimate wires from the platform's extraction rules
# OpenROAD has no such command, so this file stands apart from the flow and
# is empty for a tool without it.
set_extraction_rules_file $::platform/rcx_patterns.rules
