# trc_top netlist and estimated parasitics of a stage before detailed routing

source [file join [file dirname [info script]] trc_top_setup.tcl]

# Read the stage that TOP_ESTIMATE_STAGE names
set stage $::env(TOP_ESTIMATE_STAGE)
read_db $top_build/$stage.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] trc_top_constrain.tcl]
set_thread_count $::env(NUM_CORES)

# route globally with the global route stage's adjustments and write the estimate for the flat clock reports
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
pin_access
global_route {*}$::top_route_args
estimate_parasitics -global_routing -spef_file $top_build/${stage}_estimate.spef
write_verilog -remove_cells [concat {*}[lmap tag $vt_tags {
  list TAPCELL_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}]] $top_build/${stage}_estimate.v
