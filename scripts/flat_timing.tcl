# Flat timing of trc_top and its partitions

source scripts/top_clock_session.tcl
set failures {}

# a figure from a report line, which must parse
proc figure {command pattern} {
  set text [captured $command]
  if {![regexp $pattern $text -> value]} {
    stop "no figure in the output of '$command': $text"
  }
  return $value
}

# the level of an instance or pin name: the top or a partition copy
proc level_of {name} {
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return top
}

# Every endpoint is constrained
set unconstrained [captured {check_setup -verbose -unconstrained_endpoints}]
if {[string trim $unconstrained] ne ""} {
  puts [string range $unconstrained 0 3000]
  lappend failures "unconstrained endpoints"
}

# Summarize setup and hold over the whole design
set setup_wns [figure {report_worst_slack -max -digits 1} {worst slack max (-?[0-9.]+)}]
set hold_wns [figure {report_worst_slack -min -digits 1} {worst slack min (-?[0-9.]+)}]
set setup_tns [figure {report_tns -max -digits 1} {tns max (-?[0-9.]+)}]
set hold_tns [figure {report_tns -min -digits 1} {tns min (-?[0-9.]+)}]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]

# Summarize each level by the endpoints that lie in it
set levels [concat top $partitions]
foreach level $levels {
  foreach side {max min} {
    dict set worst $level $side ""
    dict set total $level $side 0.0
    dict set count $level $side 0
  }
  dict set endpoints $level 0
}
foreach pin [sta::endpoints] {
  set level [level_of [get_full_name $pin]]
  dict incr endpoints $level
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    set previous [dict get $worst $level $side]
    if {$previous eq "" || $slack < $previous} {
      dict set worst $level $side $slack
    }
    if {$slack < 0} {
      dict set total $level $side [expr {[dict get $total $level $side] + $slack}]
      dict set count $level $side [expr {[dict get $count $level $side] + 1}]
    }
  }
}
puts "\nSlack by level of the endpoint (ps)"
puts [format "%-8s %9s %10s %10s %6s %10s %10s %6s" level endpoints "setup WNS" "setup TNS" viol "hold WNS" "hold TNS" viol]
foreach level $levels {
  set row [list $level [dict get $endpoints $level]]
  foreach side {max min} {
    if {[dict get $worst $level $side] eq ""} {
      stop "no $side slack at any endpoint of $level"
    }
    lappend row [dict get $worst $level $side] [dict get $total $level $side] [dict get $count $level $side]
  }
  puts [format "%-8s %9d %10.1f %10.1f %6d %10.1f %10.1f %6d" {*}$row]
}
puts [format "%-8s %9s %10.1f %10.1f %6d %10.1f %10.1f %6d" all "" $setup_wns $setup_tns $setup_count \
  $hold_wns $hold_tns $hold_count]

# Report the worst endpoints of each path group and the worst path of each check
sta::set_report_path_format full_clock_expanded
foreach side {max min} {
  puts "\nWorst [expr {$side eq "max" ? "setup" : "hold"}] endpoints by path group"
  report_checks -path_delay $side -format end -group_path_count 5 -digits 1
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 1
}

# Find the paths through each copy's pins, into and out of it, with their clocks. The clock pin and the
# case-analysis pins carry no data path.
puts "\nPaths across partition pins, by copy, direction and clocks, each endpoint at its worst path"
set crossing_worst {max "" min ""}
set crossing_groups {}
set into_all {}
set out_of_all {}
foreach partition $partitions {
  set into {}
  set out_of {}
  foreach pin [get_pins $partition/*] {
    if {[$pin port_name] in {clk_core test_mode scan_en}} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend into $pin
    } else {
      lappend out_of $pin
    }
  }
  lappend into_all {*}$into
  lappend out_of_all {*}$out_of

  foreach way {in out} pins [list $into $out_of] {
    foreach check {setup hold} side {max min} {
      set groups {}
      set chosen {}
      foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set launch [get_full_name [get_property $end startpoint_clock]]
        set capture [get_full_name [get_property $end endpoint_clock]]
        set slack [get_property $end slack]
        set key [list $check $partition $way $launch $capture]
        if {![dict exists $groups $key]} {
          dict set groups $key [list 0 $slack 0]
        }
        lassign [dict get $groups $key] ends group_worst violations
        incr ends
        if {$slack < 0} {
          incr violations
        }
        dict set groups $key [list $ends [expr {min($slack, $group_worst)}] $violations]

        # keep the worst path, and the worst on a divided clock
        set kinds all
        if {[clock_family $launch] in {clk_h clk_q} || [clock_family $capture] in {clk_h clk_q}} {
          lappend kinds divided
        }
        foreach kind $kinds {
          if {![dict exists $chosen $kind] || $slack < [lindex [dict get $chosen $kind] 0]} {
            dict set chosen $kind [list $slack $end]
          }
        }
      }

      puts ""
      puts [format "%-5s %-8s %-4s %-14s %-14s %9s %9s %6s" check partition way launch capture endpoints "worst ps" viol]
      foreach key [lsort [dict keys $groups]] {
        lassign [dict get $groups $key] ends group_worst violations
        puts [format "%-5s %-8s %-4s %-14s %-14s %9d %9.1f %6d" {*}$key $ends $group_worst $violations]
        dict set crossing_groups $key $group_worst
      }

      # Report these paths now, since the next search frees them
      set direction [expr {$way eq "in" ? "into" : "out of"}]
      foreach kind {all divided} {
        if {![dict exists $chosen $kind]} {
          continue
        }
        lassign [dict get $chosen $kind] slack end
        if {$kind eq "all" && ([dict get $crossing_worst $side] eq "" || $slack < [dict get $crossing_worst $side])} {
          dict set crossing_worst $side $slack
        }
        if {$kind eq "divided" && $slack == [lindex [dict get $chosen all] 0]} {
          continue
        }
        puts "\nWorst $check path $direction $partition[expr {$kind eq "all" ? "" : " on a divided clock"}]"
        sta::report_path_end $end
      }
    }
  }
}

# Every copy has timed paths both ways, in the functional mode on each of its divided clocks too
foreach partition $partitions {
  set wanted [list "in $root_clock" "out $root_clock"]
  if {$mode eq "func"} {
    lappend wanted "in ${partition}_clk_h" "out ${partition}_clk_h" "out ${partition}_clk_q"
  }
  foreach check {setup hold} {
    foreach pair $wanted {
      lassign $pair way clock
      set found 0
      dict for {key slack} $crossing_groups {
        lassign $key key_check key_partition key_way launch capture
        if {$key_check eq $check && $key_partition eq $partition && $key_way eq $way
            && $clock eq [expr {$way eq "in" ? $capture : $launch}]} {
          set found 1
        }
      }
      if {!$found} {
        puts "FAIL no $check path [expr {$way eq "in" ? "into" : "out of"}] $partition on $clock"
        lappend failures "untimed partition pins"
      }
    }
  }
}

# A path out of a copy and back into one would be a loop through the top without a register
set loops [find_timing_paths -through $out_of_all -through $into_all -path_delay min_max -group_path_count 10 -endpoint_path_count 1]
puts "\n[llength $loops] paths leave a partition copy and enter one again without a register at the top"
foreach end $loops {
  sta::report_path_end $end
}

# judge the slack
if {$setup_wns < 0} {
  lappend failures "setup"
}
if {$hold_wns < 0} {
  lappend failures "hold"
}
set across "across partition pins"
foreach side {max min} check {setup hold} {
  set slack [dict get $crossing_worst $side]
  append across [expr {$slack eq "" ? " $check none" : [format " %s %.1f ps" $check $slack]}]
}
set figures [format "setup WNS %.1f ps TNS %.1f ps %d violating, hold WNS %.1f ps TNS %.1f ps %d violating, %s" \
  $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count $across]
if {[llength $failures]} {
  puts "flat_timing $mode $lib_corner: FAIL ([join [lsort -unique $failures] {, }]) $figures"
  exit 1
}
puts "flat_timing $mode $lib_corner: PASS $figures"
