# Clock report session

# stop on a missing input, a read or link fault, or an unreadable result
proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# the printed output of a command, which must not fail
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts [string range $text 0 3000]
    stop "$command: $message"
  }
  return $text
}

# run a command that must print nothing, as a clean read does
proc silent {command} {
  set text [captured $command]
  if {[string trim $text] ne ""} {
    puts [string range $text 0 3000]
    stop "$command: [lindex [split [string trim $text] "\n"] 0]"
  }
}

# read the corner, database and parasitics that the environment names
set lib_corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set clock_db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/channel/9_final.odb"}]
set clock_parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "build/channel/views/trc_channel.spef"}]
if {$lib_corner ni {SS FF}} {
  stop "corner $lib_corner is neither SS nor FF"
}
if {![file exists $clock_db]} {
  stop "database $clock_db is missing"
}
if {$clock_parasitics ne "global_route" && ![file exists $clock_parasitics]} {
  stop "parasitics $clock_parasitics are missing"
}

if {[catch {source flow/trc_channel_setup.tcl} message]} {
  stop "flow/trc_channel_setup.tcl: $message"
}
puts "reading $clock_db at $lib_corner, functional mode, parasitics from $clock_parasitics"
silent [list read_db $clock_db]

# Every cell with a signal pin must have a Liberty view, or the tree would end at it unseen
set unbound 0
set cell_count 0
foreach cell [get_cells *] {
  incr cell_count
  if {[$cell liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$cell pin_iterator]
  set signal 0
  while {[$pins has_next]} {
    if {![[$pins next] is_pwr_gnd]} {
      set signal 1
    }
  }
  $pins finish
  if {$signal && [incr unbound] <= 10} {
    puts "  no Liberty cell: [get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {!$cell_count} {
  stop "$clock_db holds no cell"
}
if {$unbound} {
  stop "$unbound cells of $clock_db have no Liberty view at $lib_corner"
}

# Annotate every net from the SPEF, or estimate from the stored global route
if {$clock_parasitics eq "global_route"} {
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  captured {estimate_parasitics -global_routing}
} else {
  silent [list read_spef $clock_parasitics]

  # A driver without parasitics counts only where its net has a load
  set annotation_report [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation_report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation_report -> partial]} {
    stop "no annotation count in: $annotation_report"
  }
  set loaded 0
  set section ""
  foreach line [split $annotation_report "\n"] {
    if {[string match "Found * partially*" $line]} {
      set section partial
    } elseif {[string match "Found *" $line]} {
      set section none
    } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {![llength $driver] && [llength [get_ports -quiet $name]]} {
        set driver [sta::get_port_pin_error port [get_ports $name]]
      }
      if {![llength $driver]} {
        stop "unannotated driver $name is neither a pin nor a port"
      }
      set connected [$driver connected_pin_iterator]
      while {[$connected has_next]} {
        set pin [$connected next]
        if {[get_full_name $pin] ne [get_full_name $driver] && [$pin is_load]} {
          incr loaded
          break
        }
      }
      $connected finish
    }
  }
  if {$loaded || $partial} {
    puts [string range $annotation_report 0 3000]
    stop "$loaded loaded drivers have no parasitics and $partial have them for part of their net in $clock_parasitics"
  }
  puts "every loaded driver is annotated ($unannotated drivers without a load have no wire)"
}

# Read the functional constraints with the tree built, so that clocks are propagated
set ::clock_tree_built 1
silent [list read_sdc $func_sdc]
# The spare flops' clock pins, which sit on their cluster's tie by design (flow/trc_spare_cells.tcl), are
# counted apart
set unclocked {}
set spare_clock_pins 0
foreach line [split [captured {check_setup -verbose -no_clock}] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
    continue
  }
  if {[regexp {^(.*/)?spare_\d+_sdfh_\d+/CLK$} $line]} {
    incr spare_clock_pins
  } else {
    lappend unclocked $line
  }
}
if {[llength $unclocked]} {
  puts [string range [join $unclocked "\n"] 0 3000]
  stop "register clock pins without a clock"
}
puts "every register clock pin has a clock ($spare_clock_pins spare flops' tied clock pins apart)"
report_worst_slack -max

# find the early and late arrival (ps) of each clock's rising edge at a vertex
proc clock_arrivals {vertex} {
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      set key [list $clock $side]
      if {[dict exists $found $key]} {
        set time [tcl::mathfunc::$side $time [dict get $found $key]]
      }
      dict set found $key $time
    }
    $paths finish
  }
  return $found
}

# Arrivals at every register clock pin, clock gates left out, as {pin {clock {early late}}}
set register_arrivals {}
set register_clock_pin {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[string match ICG* [[$inst cell] name]]} {
    continue
  }
  set found [clock_arrivals [lindex [$pin vertices] 0]]
  foreach clock [lsort -unique [lmap key [dict keys $found] {lindex $key 0}]] {
    if {![dict exists $found [list $clock min]] || ![dict exists $found [list $clock max]]} {
      stop "[get_full_name $pin] has no early or no late arrival of $clock"
    }
    dict set register_arrivals [get_full_name $pin] $clock \
      [list [dict get $found [list $clock min]] [dict get $found [list $clock max]]]
  }
  dict set register_clock_pin [get_full_name $inst] [get_full_name $pin]
}
if {![dict size $register_arrivals]} {
  stop "no register clock pin has a propagated clock"
}

# Arrival at the clock pin itself, which its driving cell delays
set clock_pin [lindex [sta::get_port_pins_error clk_core [get_ports clk_core]] 0]
set port_arrival [clock_arrivals [lindex [$clock_pin vertices] 0]]
if {![dict exists $port_arrival {clk_core min}] || ![dict exists $port_arrival {clk_core max}]} {
  stop "no clk_core arrival at the clk_core pin"
}
set port_early [dict get $port_arrival {clk_core min}]
set port_late [dict get $port_arrival {clk_core max}]
puts [format "clk_core pin: arrival %.1f ps early, %.1f ps late" $port_early $port_late]
