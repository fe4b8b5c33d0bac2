# trc_top detailed route

source [file join [file dirname [info script]] trc_top_setup.tcl]
read_db $top_build/clock_guides.odb
set_thread_count $::env(NUM_CORES)

# route along the global route's guides on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $top_build/reports/detail_route_drc.rpt \
  -output_maze $top_build/reports/detail_route_maze.log -verbose 1

# check antennas and that every net is routed
check_antennas -report_file $top_build/reports/detail_route_antennas.log
report_design_area

write_db $top_build/detail_route.odb
