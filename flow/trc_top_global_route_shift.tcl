# trc_top hold repair after global route, fast corner, scan shift mode

set lib_corner FF
source [file join [file dirname [info script]] trc_top_setup.tcl]
read_db $top_build/global_route_hold.odb

# Constrain the shift mode with the tree built. Free test_mode again, because OpenSTA passes no edge through a
# clock gate whose test enable is held at 1, and the registers behind the gates would go untimed.
set ::clock_tree_built 1
set mode_sdc $::env(TOP_SHIFT_SDC)
source [file join [file dirname [info script]] trc_top_constrain.tcl]
unset_case_analysis [get_ports test_mode]
set_thread_count $::env(NUM_CORES)

# Repair hold with global route parasitics, rerouting what moved. The margin is the worst amount by which
# global route read a scan input's hold slack above sign-off's in run 14, among the inputs that it left
# within 25 ps of its margin (scripts/top_shift_hold_slacks.tcl on both databases).
set route_hold_margin 14.7
estimate_parasitics -global_routing
report_worst_slack -min
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $top_build/reports/global_route_congestion_shift.rpt

# report timing with global route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $top_build/global_route_shift.odb
