# trc_top global placement

source [file join [file dirname [info script]] trc_top_setup.tcl]
read_db $top_build/pdn.odb
source [file join [file dirname [info script]] trc_top_constrain.tcl]
set_thread_count $::env(NUM_CORES)

# Remove the fanout buffers of synthesis, which knew no placement. The repair after placement buffers the
# placed nets again where they need it. The buffers on ports stay, held by dont-touch, or the constant
# outputs would lose their own nets.
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]]} {
      lappend port_buffers $inst
      $inst setDoNotTouch 1
      break
    }
  }
}
remove_buffers
foreach inst $port_buffers {
  $inst setDoNotTouch 0
}
puts "place: [llength $port_buffers] buffers on ports kept"

# Spread tie cells so that no tie drives pins far apart
foreach tag $vt_tags {
  if {[llength [get_cells -quiet -filter "ref_name == TIELOx1_ASAP7_75t_$tag" *]]} {
    repair_tie_fanout -separation 2 [get_lib_pins TIELOx1_ASAP7_75t_$tag/L]
  }
  if {[llength [get_cells -quiet -filter "ref_name == TIEHIx1_ASAP7_75t_$tag" *]]} {
    repair_tie_fanout -separation 2 [get_lib_pins TIEHIx1_ASAP7_75t_$tag/H]
  }
}

# Buffer every port before placement. A buffer that the resizer puts on a port's net later names the
# port's side anew and leaves the port's name on the inner net, which write_verilog then joins to the
# port. Free test_mode and scan_en for this, because buffer_ports skips inputs under case analysis.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Place at a high target density, because the top's logic fills a tenth of its rows and
# should stay next to the SRAM pins and ports that it serves. The timing-driven net weights are capped at
# 1.5, because with the default of 1.9 the placer diverged after its second reweight (GPL-0323) and kept a
# snapshot at 18% overflow, which global routing could not route.
global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1 -timing_driven_net_weight_max 1.5

# Release the evaluation port's fence now that its registers sit on the west edge. Repair and
# clock buffers join no group, and the legalizer cannot place those that land inside a fence.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

write_db $top_build/global_place.odb
