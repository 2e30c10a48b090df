# Router's own extraction of a routed database

source flow/settings.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(ROUTER_SPEF_DATABASE)

# Extract in the router's session, as the views did before release 1.5
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ROUTER_SPEF)
puts "Wrote $::env(ROUTER_SPEF)"
