# trc_top cross-ratio clock arrivals across the partitions and the top

set flat_divider_clocks 1
source scripts/top_clock_session.tcl
collect_clock_arrivals

set difference_limit 100.0
set failures 0

# find the register or port budget reference that a path end is clocked at, and its arrival there
proc arrival_at {pin clock side} {
  global register_arrivals register_clock_pin
  if {[$pin is_top_level_port]} {
    set reference ""
    foreach key [array names ::clock_arrival::chosen $clock,*] {
      set reference [get_full_name $::clock_arrival::chosen($key)]
    }
    if {$reference eq ""} {
      stop "port [get_full_name $pin] has no reference register for $clock"
    }
  } else {
    set inst [get_full_name [$pin instance]]
    if {![dict exists $register_clock_pin $inst]
        || ![dict exists $register_arrivals [dict get $register_clock_pin $inst] $clock]} {
      # take a clock gate that all_registers leaves out at the input that the clock reaches
      foreach input [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"] {
        set found [clock_arrivals [lindex [$input vertices] 0]]
        if {[dict exists $found [list $clock min]] && [dict exists $found [list $clock max]]} {
          dict set register_clock_pin $inst [get_full_name $input]
          dict set register_arrivals [get_full_name $input] $clock \
            [list [dict get $found [list $clock min]] [dict get $found [list $clock max]]]
        }
      }
    }
    if {![dict exists $register_clock_pin $inst]} {
      stop "[get_full_name $pin] is on no register"
    }
    set reference [dict get $register_clock_pin $inst]
  }
  if {![dict exists $register_arrivals $reference $clock]} {
    stop "$reference has no arrival of $clock"
  }
  lassign [dict get $register_arrivals $reference $clock] early late
  return [list $reference [expr {$side eq "early" ? $early : $late}]]
}

# Every timed path between two clocks: two ratios, or one ratio from two dividers. Setup sets the late
# launch against the early capture, and hold the early launch against the late capture. Paths from or
# to a port count at the register that its budget refers to. One search for each launch clock finds its
# paths to every other clock.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set counts {}
set overall 0.0
puts [format "%-5s %-12s %-12s %8s %8s %8s  %s -> %s" check launch capture launch capture diff startpoint endpoint]
foreach launch $clocks {
  set others [lsearch -all -inline -not -exact $clocks $launch]
  foreach check {setup hold} side {max min} launch_side {late early} capture_side {early late} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $others] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint]
    set seen {}
    foreach path $paths {
      set capture [get_name [get_property $path endpoint_clock]]
      set start_pin [get_property $path startpoint]
      set end_pin [get_property $path endpoint]
      lassign [arrival_at $start_pin $launch $launch_side] start_reference launch_time
      lassign [arrival_at $end_pin $capture $capture_side] end_reference capture_time
      set key "$check $launch $capture"
      if {[dict exists $seen $key "$start_reference $end_reference"]} {
        continue
      }
      dict set seen $key "$start_reference $end_reference" 1
      set difference [expr {$capture_time - $launch_time}]
      set worst [expr {[dict exists $counts $key] ? [lindex [dict get $counts $key] 1] : 0.0}]
      dict set counts $key [list [dict size [dict get $seen $key]] [expr {max($worst, abs($difference))}]]
      set overall [expr {max($overall, abs($difference))}]
      set mark [expr {abs($difference) > $difference_limit ? "FAIL " : ""}]
      if {$mark ne "" || abs($difference) > 0.8 * $difference_limit} {
        puts [format "%s%-5s %-12s %-12s %8.1f %8.1f %8.1f  %s -> %s" $mark $check $launch $capture $launch_time \
          $capture_time $difference [get_full_name $start_pin] [get_full_name $end_pin]]
      }
      if {$mark ne ""} {
        incr failures
      }
    }
  }
}

# summarize each pair of clocks with timed paths, and require paths to and from the divided clocks
puts "summary: check, launch, capture, register pairs, worst arrival difference (ps), limit $difference_limit ps"
set divided {clk_h 0 clk_q 0}
dict for {key value} $counts {
  lassign $value pairs worst
  puts [format "  %-32s %6d pairs  worst %6.1f ps" $key $pairs $worst]
  foreach clock [lrange $key 1 2] {
    if {[clock_family $clock] in {clk_h clk_q}} {
      dict incr divided [clock_family $clock] $pairs
    }
  }
}
dict for {family pairs} $divided {
  if {!$pairs} {
    puts "FAIL no timed path between $family and another clock"
    incr failures
  }
}

set summary [format "worst arrival difference %.1f ps over %d clock pairs, limit %.1f ps" $overall [dict size $counts] $difference_limit]
if {$failures} {
  puts "top_clock_cross_ratio $mode $lib_corner: FAIL $failures checks, $summary"
  exit 1
}
puts "top_clock_cross_ratio $mode $lib_corner: PASS $summary"
