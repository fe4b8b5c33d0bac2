# trc_top hold buffers by what they protect

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL top_hold_buffers: set CHECK_DB to a database"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Tell a hold buffer by the last part of its name, since the resizer names a buffer inside a kept module
# with the module's path (u_register_port/hold12)
proc is_hold_buffer {inst} {
  return [string match hold* [lindex [split [$inst getName] /] end]]
}

# follow a hold buffer's output through further hold buffers to the loads at the end of the chain
proc chain_loads {inst} {
  set loads {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold_buffer $load]} {
        lappend pending $load
      } else {
        lappend loads $iterm
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend loads port
    }
  }
  return $loads
}

# find the driver ahead of a chain of hold buffers
proc chain_source {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    if {![is_hold_buffer [$driver getInst]]} {
      return $driver
    }
    set inst [$driver getInst]
  }
}

# classify each hold buffer by the ends of its chain
set counts [dict create sram 0 partition 0 port 0 input_port 0 sram_output 0 other 0]
set other_kinds [dict create scan_in 0 register 0 gate 0 logic 0]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  set kind other
  set source [chain_source $inst]
  if {$source ne "port"} {
    set source_master [[$source getInst] getMaster]
    if {[$source_master getName] eq "trc_channel"} {
      set kind partition
    } elseif {[string match fakeram* [$source_master getName]]} {
      set kind sram_output
    }
  } else {
    set kind input_port
  }
  foreach load [chain_loads $inst] {
    if {$load eq "port"} {
      set kind port
      break
    }
    set master [[$load getInst] getMaster]
    if {[string match fakeram* [$master getName]]} {
      set kind sram
      break
    }
    if {[$master getName] eq "trc_channel"} {
      set kind partition
      break
    }
  }
  dict incr counts $kind
  # split the rest by the pin at the chain's end: a scan flop's scan input (shift paths), another register
  # input, or a clock gate's enable
  if {$kind eq "other"} {
    set pin_kind logic
    foreach load [chain_loads $inst] {
      set master_name [[[$load getInst] getMaster] getName]
      set pin_name [[$load getMTerm] getName]
      if {[string match SDF* $master_name] && $pin_name eq "SI"} {
        set pin_kind scan_in
        break
      } elseif {[string match SDF* $master_name] || [string match DFF* $master_name]} {
        set pin_kind register
      } elseif {[string match ICG* $master_name] && $pin_kind ne "register"} {
        set pin_kind gate
      }
    }
    dict incr other_kinds $pin_kind
  }
}
if {!$total} {
  puts "FAIL top_hold_buffers: no hold buffer found in $::env(CHECK_DB)"
  exit 1
}
puts [format "top_hold_buffers: %d hold buffers: %d into SRAM inputs, %d across the partition boundary, %d from SRAM outputs, %d from input ports, %d into output ports, %d other" \
  $total [dict get $counts sram] [dict get $counts partition] [dict get $counts sram_output] [dict get $counts input_port] \
  [dict get $counts port] [dict get $counts other]]
puts [format "top_hold_buffers: other by the end of the chain: %d at scan inputs, %d at other register inputs, %d at clock gate enables, %d at logic only" \
  [dict get $other_kinds scan_in] [dict get $other_kinds register] [dict get $other_kinds gate] [dict get $other_kinds logic]]
