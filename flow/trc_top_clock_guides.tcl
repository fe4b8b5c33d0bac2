# trc_top clock guides: give back the clock layers to the inner clock nets that the incremental global routes
# moved off them
#
# The global route stages repair after a full global route and reroute what moved incrementally. The
# incremental reroutes do not keep the clock rule's layers (M4 to M7) on every clock net: in run 21e, 6 of
# the 413 clock nets between clock buffers came out with travel on M2 and M3, among them the clk_q net from
# clkbuf_1_0__f_clk_q to clock_balance307 with 103 um, which went round the macro row and made the readback
# control's registers the latest clk_q sinks (91 ps of wire at the detailed route's extraction). A full global
# route of the same database keeps the layers on every one of them, but reroutes every signal net away from
# the routes that the repairs were timed on (setup -162.8 ps against +7.0 on run 21e's database).
#
# So the stage runs in two sessions. CLOCK_GUIDES_STEP=route routes the repaired database again in full and
# writes the guides of every inner clock net to a file. CLOCK_GUIDES_STEP=apply reads the repaired database,
# replaces the guides of each inner clock net with travel on M2 or M3 by that file's, leaves every other
# net's guides as the incremental route made them, checks that no inner clock net travels on M2 or M3
# (scripts/top_clock_layers.tcl) and writes clock_guides.odb for the detailed router. CLOCK_GUIDES_STEP=report
# times clock_guides.odb on its guides, which the global router reads back from the database.

#
# The stage runs twice: on the global route stage's database (CLOCK_GUIDES_INPUT=global_route, written as
# route_guides.odb), before the leaf balance and the hold repairs read the tree, and on the last global route
# stage's (the defaults). In run 24 the global route stage's incremental reroute had left 37.6 um of
# clknet_1_0_0_clk_root, a 120 um net to the leaf buffers of the banks' clock gates, on M2/M3: the hold
# repair at global route then read those gates' registers up to 38 ps behind the median leaf at FF and added
# 371 hold buffers (run 22: 112), against the tree that the detailed route, with the guides given back, made.

source [file join [file dirname [info script]] trc_top_setup.tcl]
source [file join [file dirname [info script]] .. scripts top_clock_layers.tcl]
set guides_input [expr {[info exists ::env(CLOCK_GUIDES_INPUT)] ? $::env(CLOCK_GUIDES_INPUT) : "global_route_shift"}]
set guides_output [expr {[info exists ::env(CLOCK_GUIDES_OUTPUT)] ? $::env(CLOCK_GUIDES_OUTPUT) : "clock_guides"}]
read_db $top_build/[expr {$::env(CLOCK_GUIDES_STEP) eq "report" ? $guides_output : $guides_input}].odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] trc_top_constrain.tcl]
set_thread_count $::env(NUM_CORES)

set guide_file $top_build/reports/$guides_output.txt
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc guide_record {guide} {
  set box [$guide getBox]
  set via [$guide getViaLayer]
  list [[$guide getLayer] getName] [expr {$via eq "NULL" || $via eq "" ? "-" : [$via getName]}] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] \
    [$guide isConnectedToTerm]
}

switch -- $::env(CLOCK_GUIDES_STEP) {
  route {
    # the global route stage's adjustments
    set_global_routing_layer_adjustment M2-M5 0.25
    set_global_routing_layer_adjustment M6-M7 0.05
    pin_access
    global_route {*}$::top_route_args -congestion_report_file $top_build/reports/clock_guides_congestion.rpt
    set faults [clock_layer_faults]
    if {[llength $faults]} {
      error "clock guides: the full global route leaves inner clock nets on M2/M3: $faults"
    }
    set stream [open $guide_file w]
    puts $stream "# guides of the inner clock nets from a full global route of $guides_input.odb,\
      written by flow/trc_top_clock_guides.tcl: net, then layer, via layer, box in database units and flags"
    foreach net [clock_layer_inner_nets $block] {
      puts $stream [list [$net getName] [lmap guide [$net getGuides] {guide_record $guide}]]
    }
    close $stream
    puts "clock guides: [llength [clock_layer_inner_nets $block]] inner clock nets written to $guide_file"
  }
  apply {
    set stream [open $guide_file]
    set routed [dict create]
    while {[gets $stream line] >= 0} {
      if {[string match #* $line]} continue
      dict set routed [lindex $line 0] [lindex $line 1]
    }
    close $stream

    set faults [clock_layer_faults]
    foreach fault $faults {
      lassign $fault name travel
      if {![dict exists $routed $name]} {
        error "clock guides: no full route guides for $name"
      }
      set net [$block findNet $name]
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      foreach record [dict get $routed $name] {
        lassign $record layer via x0 y0 x1 y1 congested jumper term
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] \
          [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}] [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $term
      }
      puts "clock guides: $name, $travel um on M2/M3, takes the full route's [llength [dict get $routed $name]] guides"
    }
    set left [clock_layer_faults]
    if {[llength $left]} {
      error "clock guides: inner clock nets still travel on M2/M3: $left"
    }
    puts "clock guides: [llength $faults] of $::clock_layer_inner_count inner clock nets replaced, none left on M2/M3"
    write_db $top_build/$guides_output.odb
  }
  report {
    set faults [clock_layer_faults]
    if {[llength $faults]} {
      error "clock guides: inner clock nets travel on M2/M3: $faults"
    }
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_clock_skew
  }
  default {
    error "set CLOCK_GUIDES_STEP to route, apply or report"
  }
}
