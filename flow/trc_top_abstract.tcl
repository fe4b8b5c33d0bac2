# trc_top abstract for the chip, from the final database

# the clock trim's SLVT buffers need their Liberty; reading it before the trim changes no figure
set vt_tags {L R SL}
source [file join [file dirname [info script]] trc_top_setup.tcl]
read_db $top_build/final.odb
file mkdir $top_build/views

write_abstract_lef -bloat_occupied_layers $top_build/views/trc_top.lef

# check that the abstract carries both supply pins and every signal port
set stream [open $top_build/views/trc_top.lef]
set abstract [read $stream]
close $stream
foreach supply {VDD VSS} {
  if {![regexp "PIN $supply\\s.*?USE (POWER|GROUND) ;.*?END $supply" $abstract]} {
    error "abstract has no $supply pin"
  }
}
set ports [llength [[ord::get_db_block] getBTerms]]
set pins [llength [regexp -all -inline {\n  PIN } $abstract]]
if {$pins != $ports} {
  error "abstract has $pins pins for $ports ports"
}
puts "views: abstract of trc_top with $pins pins, VDD and VSS among them"
