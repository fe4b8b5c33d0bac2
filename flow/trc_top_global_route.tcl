# trc_top global route, slow corner

source [file join [file dirname [info script]] trc_top_setup.tcl]
read_db $top_build/clock_route.odb

# constrain with the tree built
set ::clock_tree_built 1
source [file join [file dirname [info script]] trc_top_constrain.tcl]
set_thread_count $::env(NUM_CORES)

# Leave a quarter of the tracks of M2 to M5 to the detailed router, and nearly all of M6 and M7 to the
# global router. Over the SRAMs, whose obstructions reach M4, M6 is the only horizontal layer, and with
# a quarter of it held back, nets 20 um long went 200 um round the bank stacks on M2 and M3.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
pin_access
global_route {*}$::top_route_args -congestion_report_file $top_build/reports/global_route_congestion.rpt -verbose

# time with global route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair slew and capacitance with margin, then setup and hold, rerouting what moved. Without the margin,
# 33 pins came out over the slew limit after extraction.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $top_build/reports/global_route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $top_build/reports/global_route_congestion_timing.rpt

# report timing with global route parasitics
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $top_build/global_route.odb
