# trc_top fill

source [file join [file dirname [info script]] trc_top_setup.tcl]
read_db $top_build/eco_limits.odb

# Fill every empty site of every row with plain filler cells, since a decap cell's M1 can break
# spacing to a routed wire, and connect the fillers' rails
filler_placement [concat {*}[lmap tag $vt_tags {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
check_placement -verbose
global_connect

write_db $top_build/fill.odb

# write the netlist for the flat session that measures the partitions' clock band
write_verilog -remove_cells [concat {*}[lmap tag $vt_tags {
  list TAPCELL_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}]] $top_build/fill.v
