# trc_top timing repair after the clock tree, slow corner

source [file join [file dirname [info script]] trc_top_setup.tcl]
read_db $top_build/scan_order.odb

# Constrain with the tree built, so that the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
source [file join [file dirname [info script]] trc_top_constrain.tcl]
set_thread_count $::env(NUM_CORES)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold with margin for the flat timing across the hierarchy. The SRAM inputs need
# 50 ps of hold, so most hold buffers land in front of them.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10

# legalize the new and resized cells
detailed_placement
check_placement -verbose

# report timing with placement wires
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $top_build/cts_repair.odb
