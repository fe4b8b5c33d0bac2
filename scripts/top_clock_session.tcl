# Flat session of trc_top and its partitions

# stop on a missing input, a link or annotation fault, or an unreadable result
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
    puts $text
    stop "$command: $message"
  }
  return $text
}

# an environment setting, or its default
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# read the mode, corner and inputs that the environment names
foreach {variable name} {mode FLAT_MODE lib_corner FLAT_CORNER} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
  set $variable $::env($name)
}
if {$mode ni {func shift}} {
  stop "mode $mode is neither func nor shift"
}
if {$lib_corner ni {SS FF}} {
  stop "corner $lib_corner is neither SS nor FF"
}
set top_netlist [setting FLAT_TOP_NETLIST build/top/final.v]
set top_parasitics [setting FLAT_TOP_SPEF build/top/final.spef]
set channel_netlist [setting FLAT_CHANNEL_NETLIST build/channel/views/trc_channel.v]
set channel_parasitics [setting FLAT_CHANNEL_SPEF build/channel/views/trc_channel.spef]
set work_dir [setting FLAT_WORK build/flat/work]
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set sdc_file [setting FLAT_SDC constraints/trc_top_$mode.sdc]
foreach file [list $top_netlist $top_parasitics $channel_netlist $channel_parasitics $sdc_file $platform_dir] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}
file mkdir $work_dir
puts "flat session: $mode mode at $lib_corner, $top_netlist with $channel_netlist"

# Read every cell flavour of the corner and the SRAMs' one view. The clock gates' arcs lose their enable
# condition in a run-time copy, because OpenSTA passes no clock edge through an ICG whose test enable is
# held at 1, which would leave every gated register unclocked in shift.
suppress_msg 1212
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} stamp {211120 220122 211120 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${lib_corner}_nldm_${stamp}.lib.gz
  }
  set source $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${lib_corner}_nldm_220123.lib
  set channel [open $source]
  set text [read $channel]
  close $channel
  if {![regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]} {
    stop "$source has no clock gate arc with an enable condition"
  }
  set copy $work_dir/[file tail $source]
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  read_liberty $copy
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

# Link both levels, the partition from its netlist, so that its Liberty view stays out
foreach netlist [list $channel_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    stop "read_verilog $netlist: $message"
  }
}
if {[catch {link_design trc_top} message]} {
  stop "link_design: $message"
}
set unbound 0
set cell_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr cell_count
  if {[$cell liberty_cell] eq "NULL"} {
    if {[incr unbound] <= 10} {
      puts "  no Liberty cell: [get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
}
if {$unbound} {
  stop "$unbound cells have no Liberty view"
}
set partitions [lsort [lmap cell [get_cells -filter "ref_name == trc_channel" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  stop "found [llength $partitions] partitions, expected 4"
}
puts "linked $cell_count cells, partitions $partitions"

# the words of a SPEF line, backslashes kept
proc spef_words {line} {
  return [regexp -all -inline {\S+} $line]
}

# Read a SPEF into {header names text first}: its header lines, its name map, its text and where its nets begin
proc spef_open {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set first [string first "\n*D_NET " $text]
  if {$first < 0} {
    stop "$file has no net"
  }
  set names {}
  set header {}
  set in_header 1
  foreach line [split [string range $text 0 $first] "\n"] {
    if {[regexp {^\*(NAME_MAP|PORTS|POWER_NETS|GROUND_NETS|D_NET)} $line]} {
      set in_header 0
    }
    if {$in_header} {
      lappend header $line
    } elseif {[regexp {^(\*\d+)\s+(\S+)} $line -> id name]} {
      dict set names $id $name
    }
  }
  return [list $header $names $text $first]
}

# Split a net's text into its name, connections, capacitors and resistors, with names unmapped
proc spef_net {block names} {
  set section ""
  set net {conns {} caps {} resistors {}}
  foreach line [split $block "\n"] {
    set words [lmap word [spef_words $line] {
      if {[regexp {^(\*\d+)(.*)$} $word -> id rest] && [dict exists $names $id]} {
        set word [dict get $names $id]$rest
      }
      set word
    }]
    switch -glob -- [lindex $words 0] {
      "\*D_NET" { dict set net name [lindex $words 1] }
      "\*CONN" { set section conns }
      "\*CAP" { set section caps }
      "\*RES" { set section resistors }
      "\*END" - "" { }
      default {
        if {$section eq "conns"} {
          dict lappend net conns [lrange $words 0 2]
        } elseif {$section ne ""} {
          dict lappend net $section [lrange $words 1 end]
        }
      }
    }
  }
  return $net
}

# the owner and tail of a node name, split at its last unescaped delimiter
proc spef_node {node} {
  if {![regexp {^(.*[^\\]):([^:]+)$} $node -> owner tail]} {
    return [list "" $node]
  }
  return [list $owner $tail]
}

# Write every top net that reaches a partition pin as one net with the partition's part of it, and return
# their count. Coupling capacitors become grounded ones, as read_spef makes them by default.
proc stitch_boundary_nets {top_file channel_file partitions out_file} {
  lassign [spef_open $top_file] top_header top_names top_text top_first
  lassign [spef_open $channel_file] channel_header channel_names channel_text channel_first
  foreach line $channel_header {
    if {[regexp {^\*[TCR]_UNIT} $line] && $line ni $top_header} {
      stop "$channel_file has $line, unlike $top_file"
    }
  }

  # partition nets on a port, by the port's plain name
  set port_nets {}
  set position $channel_first
  while {$position >= 0} {
    set end [string first "\n*END" $channel_text $position]
    set block [string range $channel_text [expr {$position + 1}] $end]
    if {[string first "\n*P " $block] >= 0} {
      set net [spef_net $block $channel_names]
      foreach conn [dict get $net conns] {
        if {[lindex $conn 0] eq "*P"} {
          dict set port_nets [string map {\\ ""} [lindex $conn 1]] $net
        }
      }
    }
    set position [string first "\n*D_NET " $channel_text $end]
  }

  # find the top nets on a partition pin by the partition's name or its mapped id
  set markers [lmap name $partitions {string cat "\n*I $name:"}]
  dict for {id name} $top_names {
    if {$name in $partitions} {
      lappend markers "\n*I $id:"
    }
  }
  set out [open $out_file w]
  puts $out [join $top_header "\n"]
  set stitched 0
  set position $top_first
  while {$position >= 0} {
    set end [string first "\n*END" $top_text $position]
    set block [string range $top_text [expr {$position + 1}] $end]
    set position [string first "\n*D_NET " $top_text $end]
    set crossing 0
    foreach marker $markers {
      if {[string first $marker $block] >= 0} {
        set crossing 1
        break
      }
    }
    if {!$crossing} {
      continue
    }
    set net [spef_net $block $top_names]
    set name [dict get $net name]
    incr stitched

    # top part, with each partition pin as a junction node
    set junctions {}
    set fragments {}
    set conns {}
    set top_nodes {}
    foreach conn [dict get $net conns] {
      lassign $conn kind node direction
      lassign [spef_node $node] owner port
      if {$kind eq "*I" && $owner in $partitions} {
        set key "$owner [string map {\\ ""} $port]"
        dict set junctions $key "$name:[expr {900000000 + [dict size $junctions]}]"
        dict set top_nodes $node [dict get $junctions $key]
        lappend fragments $owner [string map {\\ ""} $port]
      } else {
        lappend conns [list $kind $node $direction]
        dict set top_nodes $node $node
      }
    }
    set map_top [list apply {{name top_nodes node} {
      if {[dict exists $top_nodes $node]} {
        return [list 1 [dict get $top_nodes $node]]
      }
      lassign [spef_node $node] owner tail
      return [list [expr {$owner eq $name}] $node]
    }} $name $top_nodes]
    set parts [list [list $map_top [dict get $net caps] [dict get $net resistors]]]

    # partition parts, with local names under the partition's path and internal nodes renumbered
    set done {}
    set offset 0
    foreach {partition port} $fragments {
      if {![dict exists $port_nets $port]} {
        continue
      }
      set inner [dict get $port_nets $port]
      set inner_name [dict get $inner name]
      if {[dict exists $done "$partition $inner_name"]} {
        continue
      }
      dict set done "$partition $inner_name" 1
      incr offset 1000000
      set inner_nodes {}
      foreach conn [dict get $inner conns] {
        lassign $conn kind node direction
        if {$kind eq "*P"} {
          set key "$partition [string map {\\ ""} $node]"
          if {![dict exists $junctions $key]} {
            stop "partition net $inner_name reaches $node, which the top net $name does not"
          }
          dict set inner_nodes $node [dict get $junctions $key]
        } else {
          lassign [spef_node $node] owner pin
          set path $partition/[string map {\\/ \\/ / \\/} $owner]:$pin
          dict set inner_nodes $node $path
          lappend conns [list $kind $path $direction]
        }
      }
      set map_inner [list apply {{name inner_name offset inner_nodes node} {
        if {[dict exists $inner_nodes $node]} {
          return [list 1 [dict get $inner_nodes $node]]
        }
        lassign [spef_node $node] owner tail
        if {$owner eq $inner_name && [string is integer -strict $tail]} {
          return [list 1 $name:[expr {$offset + $tail}]]
        }
        return [list 0 $node]
      }} $name $inner_name $offset $inner_nodes]
      lappend parts [list $map_inner [dict get $inner caps] [dict get $inner resistors]]
    }

    # put each capacitor on the net's own node, and keep resistors between its nodes
    set caps {}
    set resistors {}
    set total 0.0
    foreach part $parts {
      lassign $part map part_caps part_resistors
      foreach cap $part_caps {
        set owned ""
        foreach node [lrange $cap 0 end-1] {
          lassign [{*}$map $node] own mapped
          if {$own} {
            set owned $mapped
            break
          }
        }
        if {$owned eq ""} {
          stop "capacitor [join $cap] of net $name is on none of its nodes"
        }
        lappend caps [list $owned [lindex $cap end]]
        set total [expr {$total + [lindex $cap end]}]
      }
      foreach resistor $part_resistors {
        lassign $resistor from to value
        lassign [{*}$map $from] own_from from
        lassign [{*}$map $to] own_to to
        if {!$own_from || !$own_to} {
          stop "resistor [join $resistor] of net $name leaves the net"
        }
        lappend resistors [list $from $to $value]
      }
    }

    puts $out "\n*D_NET $name $total\n*CONN"
    foreach conn $conns {
      puts $out [join $conn]
    }
    puts $out "*CAP"
    set index 0
    foreach cap $caps {
      puts $out "[incr index] [join $cap]"
    }
    puts $out "*RES"
    set index 0
    foreach resistor $resistors {
      puts $out "[incr index] [join $resistor]"
    }
    puts $out "*END"
  }
  close $out
  return $stitched
}

# Annotate the top and each partition copy, then replace each net across a partition pin by its stitched
# whole, since OpenSTA would time such a net with the top's part alone
proc read_parasitics {args} {
  set messages [captured [list read_spef {*}$args]]
  foreach line [split $messages "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning 1655: .*, (\S+) not connected to net ([^/]+)/} $line -> port partition]
        && [open_at_top $partition/$port]} {
      dict set ::open_pins $partition/$port 1
      continue
    }
    puts [string range $messages 0 3000]
    stop "read_spef $args: $line"
  }
}

# whether a partition pin reaches nothing outside its partition
proc open_at_top {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return 0
  }
  set partition [lindex [split $name /] 0]
  set open 1
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    if {![string match $partition/* [get_full_name [$connected next]]]} {
      set open 0
    }
  }
  $connected finish
  return $open
}
set open_pins {}
read_parasitics $top_parasitics
foreach partition $partitions {
  read_parasitics -path $partition $channel_parasitics
}
set boundary_parasitics $work_dir/boundary_[pid].spef
set stitched [stitch_boundary_nets $top_parasitics $channel_parasitics $partitions $boundary_parasitics]
read_parasitics $boundary_parasitics
file delete $boundary_parasitics
puts "annotated the top, [llength $partitions] partition copies and $stitched nets across partition pins"
if {[dict size $open_pins]} {
  puts "partition pins that the top leaves open: [lsort [dict keys $open_pins]]"
}

# Every driver must have parasitics for its whole net, unless the net has no load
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
  stop "$loaded loaded drivers have no parasitics and $partial have them for part of their net"
}
puts "every loaded driver is annotated ($unannotated drivers without a load have no wire)"

# Read the mode's constraints with the tree built. Each partition's divider gets the generated clocks of its
# own constraints, named after the copy, right after the top's clocks, so that the top's port budgets refer
# to registers of their final clocks.
set channel [open $sdc_file]
set sdc_commands {}
set command ""
foreach line [split [read $channel] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    lappend sdc_commands $command
    set command ""
  }
}
close $channel
set last_clock -1
for {set index 0} {$index < [llength $sdc_commands]} {incr index} {
  if {[regexp {^\s*create_(generated_)?clock\s} [lindex $sdc_commands $index]]} {
    set last_clock $index
  }
}
if {$last_clock < 0} {
  stop "$sdc_file creates no clock"
}
set ::clock_tree_built 1
if {[catch {uplevel #0 [join [lrange $sdc_commands 0 $last_clock] ""]} message]} {
  stop "$sdc_file: $message"
}

# In shift the divided trees carry scan_clk. A clock report names each of them by a generated clock of
# ratio 1 on its divider gate (flat_divider_clocks), which changes no arrival, to tell them apart.
set divider_clocks {}
if {$mode eq "func"} {
  set root_clock clk_core
  foreach partition $partitions {
    foreach ratio {h q} edges {{1 2 5} {1 2 9}} {
      create_generated_clock -name ${partition}_clk_$ratio -source [get_pins $partition/u_divider/u_gate_$ratio/u_icg/CLK] \
        -master_clock clk_core -edges $edges [get_pins $partition/u_divider/u_gate_$ratio/u_icg/GCLK]
      set_propagated_clock [get_clocks ${partition}_clk_$ratio]
      lappend divider_clocks ${partition}_clk_$ratio
    }
  }
} else {
  set root_clock scan_clk
  if {[info exists flat_divider_clocks] && $flat_divider_clocks} {
    foreach prefix [concat {""} [lmap partition $partitions {string cat $partition /}]] {
      foreach ratio {h q} {
        set name [string map {/ _} $prefix]clk_$ratio
        create_generated_clock -name $name -source [get_pins ${prefix}u_divider/u_gate_$ratio/u_icg/CLK] \
          -master_clock scan_clk -divide_by 1 [get_pins ${prefix}u_divider/u_gate_$ratio/u_icg/GCLK]
        set_propagated_clock [get_clocks $name]
        lappend divider_clocks $name
      }
    }
  }
}
if {[catch {uplevel #0 [join [lrange $sdc_commands [expr {$last_clock + 1}] end] ""]} message]} {
  stop "$sdc_file: $message"
}
puts "constrained by $sdc_file with clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Every register clock pin has a clock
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

# the clock family of a clock name: the root clock, clk_h or clk_q
proc clock_family {clock} {
  regsub {^.*(clk_[hq])$} $clock {\1} family
  return $family
}

# find the early and late arrival (ps) of each clock's rising edge at a vertex, from its clock edge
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

# Find the arrivals at every register, SRAM and clock gate clock pin of both levels, as {pin {clock {early
# late}}}, each pin's level, the clock gates' pins, which end gating checks but are no sinks of the tree, and
# the arrival at the root clock's pin, which its driving cell delays
proc collect_clock_arrivals {} {
  global register_arrivals register_clock_pin register_level gate_pins partitions root_clock port_early port_late
  set register_arrivals {}
  set register_clock_pin {}
  set register_level {}
  set gate_pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if {[string match ICG* [[$inst cell] name]]} {
      dict set gate_pins [get_full_name $pin] 1
    }
    set found [clock_arrivals [lindex [$pin vertices] 0]]
    foreach clock [lsort -unique [lmap key [dict keys $found] {lindex $key 0}]] {
      if {![dict exists $found [list $clock min]] || ![dict exists $found [list $clock max]]} {
        stop "[get_full_name $pin] has no early or no late arrival of $clock"
      }
      dict set register_arrivals [get_full_name $pin] $clock \
        [list [dict get $found [list $clock min]] [dict get $found [list $clock max]]]
    }
    set name [get_full_name $inst]
    dict set register_clock_pin $name [get_full_name $pin]
    set level top
    foreach partition $partitions {
      if {[string match $partition/* $name]} {
        set level $partition
      }
    }
    dict set register_level [get_full_name $pin] $level
  }
  if {![dict size $register_arrivals]} {
    stop "no register clock pin has a propagated clock"
  }

  set clock_pin [lindex [sta::get_port_pins_error $root_clock [get_ports $root_clock]] 0]
  set port_arrival [clock_arrivals [lindex [$clock_pin vertices] 0]]
  if {![dict exists $port_arrival [list $root_clock min]] || ![dict exists $port_arrival [list $root_clock max]]} {
    stop "no $root_clock arrival at the $root_clock pin"
  }
  set port_early [dict get $port_arrival [list $root_clock min]]
  set port_late [dict get $port_arrival [list $root_clock max]]
  puts [format "%s pin: arrival %.1f ps early, %.1f ps late" $root_clock $port_early $port_late]
}
