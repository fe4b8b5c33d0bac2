# trc_top clock balance at global route

source [file join [file dirname [info script]] trc_top_setup.tcl]
read_db $top_build/cts_hold.odb

# constrain with the tree built
set ::clock_tree_built 1
source [file join [file dirname [info script]] trc_top_constrain.tcl]
set_thread_count $::env(NUM_CORES)

# route with the global route stage's layer adjustments
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
pin_access
global_route {*}$::top_route_args -congestion_report_file $top_build/reports/clock_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Balance the partitions' trunk again with global route parasitics, which read the clock gates' long wires
# later than the placement estimate did. The leaves are left as they are: a second global route moved them by
# up to 20 ps, so they are trimmed on the routed database's extraction instead (flow/trc_top_eco.tcl).
# This runs in a session of its own, because repair after these edits stopped with EST-0104 in the same session.
set balance_prefix clock_route_balance
source [file join [file dirname [info script]] trc_top_clock.tcl]
balance_trunk [top_register_sinks] [partition_clock_pins] [partition_insertion $::env(CHANNEL_LIB)] global_routing
puts "clock: $balance_index delay buffers added"

# give the new clock nets the clock rule and legalize the new buffers
assign_ndr -ndr clock_spacing -all_clocks
detailed_placement
check_placement -verbose

write_db $top_build/clock_route.odb
