# trc_channel fill

source [file join [file dirname [info script]] trc_channel_setup.tcl]

read_stage $build_dir/8_3_eco_hold.odb

# fill every empty site of every row and connect the fillers' rails
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build_dir/8_4_fill.odb
