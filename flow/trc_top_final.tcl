# trc_top final database, DEF and netlist

# the clock trim brought SLVT buffers in
set vt_tags {L R SL}
source [file join [file dirname [info script]] trc_top_setup.tcl]
read_db $top_build/clock_trim.odb

# Write the database and DEF before any extraction, which drops the router's patches
write_db $top_build/final.odb
write_def $top_build/final.def

# write the netlist without physical-only cells
write_verilog -remove_cells [concat {*}[lmap tag $vt_tags {
  list TAPCELL_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}]] $top_build/final.v
