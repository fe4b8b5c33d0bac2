# trc_top constraints and estimates

# Estimate wires with the kit's layer values, and clock wires on M5, where the tree will run
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Read a stage's extracted parasitics ahead of the constraints where it names them, so that each
# mean-arrival reference is the register that sign-off picks on the same wires. Nets that the stage
# changes fall back to placement estimates.
if {[info exists parasitics_file]} {
  estimate_parasitics -placement
  read_spef $parasitics_file
}

# read the mode's constraints, the functional mode unless a stage names another, with 5% OCV and uncertainty
if {![info exists mode_sdc]} {
  set mode_sdc $::env(TOP_SDC)
}
read_sdc $mode_sdc

# keep the kit's dont-use list, and DFFHQx4 because it has no scan twin
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
