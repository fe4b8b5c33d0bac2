# trc_top hold repair after global route, fast corner, functional mode

set lib_corner FF
source [file join [file dirname [info script]] trc_top_setup.tcl]
read_db $top_build/leaf_balance.odb

# constrain with the tree built
set ::clock_tree_built 1
source [file join [file dirname [info script]] trc_top_constrain.tcl]
set_thread_count $::env(NUM_CORES)

# At the fast corner, global route estimates read hold a few ps better than extraction
set route_hold_margin 18

# repair hold with global route parasitics, rerouting what moved
estimate_parasitics -global_routing
report_worst_slack -min
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $top_build/reports/global_route_congestion_hold.rpt

# report timing with global route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $top_build/global_route_hold.odb
