# trc_channel final database, DEF and netlist

source [file join [file dirname [info script]] trc_channel_setup.tcl]

read_stage $build_dir/8_4_fill.odb

# Write the database and DEF before any extraction, which drops the router's patches
write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def

# write the netlist without physical-only cells
write_verilog -remove_cells [concat $tap_master $fill_cells] $build_dir/9_final.v
