# Global route estimate

source flow/settings.tcl
open_stage detail_place

# Keep 30% of each signal layer back for the detailed router
set_global_routing_layer_adjustment Metal1-Metal5 0.3

# Route globally and report overflow and timing on the routes
# The clocks are ideal until the tree is built, so their nets are left out.
global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 -congestion_report_file $build/detail_place/congestion.rpt
estimate_parasitics -global_routing

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -path_group clk -fields {cap slew} -digits 3 > $build/detail_place/congestion_timing.rpt
exit
