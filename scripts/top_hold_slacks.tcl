# trc_top hold slack at every register input

# The stage's database and parasitics: a global route estimate, or a SPEF
foreach name {CHECK_DB SLACK_FILE CHECK_MODE} {
  if {![info exists ::env($name)]} {
    puts "FAIL top_hold_slacks: set $name"
    exit 1
  }
}
set lib_corner FF
if {[info exists ::env(CHECK_SPEF)]} {
  set vt_tags {L R SL}
}
source $::env(FLOW_ROOT)/flow/trc_top_setup.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
# The shift mode frees test_mode as the flow's shift stage does
if {$::env(CHECK_MODE) eq "shift"} {
  set mode_sdc $::env(TOP_SHIFT_SDC)
}
source $::env(FLOW_ROOT)/flow/trc_top_constrain.tcl
if {$::env(CHECK_MODE) eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# read parasitics as sign-off does, or estimate them from the global route
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -global_routing
}

# write the worst hold slack at each register and SRAM data input
set count 0
set stream [open $::env(SLACK_FILE) w]
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  puts $stream "[get_full_name $pin] $slack"
  incr count
}
close $stream
if {$count == 0} {
  puts "FAIL top_hold_slacks: no register input timed"
  exit 1
}
puts "top_hold_slacks: $count register inputs written to $::env(SLACK_FILE)"
