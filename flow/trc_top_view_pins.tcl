# Partition input pins whose views' setup constraint the top reads at a slew far beyond its characterization
#
# The partition's Liberty views (write_timing_model) give each input pin a scalar setup and hold constraint,
# taken with the partition's own constraints, where a BUFx2 drives the pin at about 14 ps of slew. The top
# drives some pins through long wires: in run 21e scan_in[14] reached u_ch3/scan_in[2] at 167 ps of slew,
# where the top read +54.2 ps of setup against the view and the flat timing of both levels' netlists +7.7 ps,
# because the partition's first cells (input and hold buffers) are slower behind a slow edge. That pin's
# error, 46.5 ps over 153 ps of slew above 14, gives the rate below.
#
# buffer_view_pins buffers, just outside the partition, each partition input pin whose setup slack less the
# view's estimated error (rate times the slew above the characterization slew) falls below the margin, so that
# the pin's slew comes back near the one the view was characterized at and the top times the slow edge on a
# cell of its own. It returns the number of pins buffered.

set view_characterized_slew 14.0
set view_slew_error_rate 0.30

proc buffer_view_pins {margin} {
  global view_characterized_slew view_slew_error_rate
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::find_timing
  set pins {}
  foreach pin [get_pins -of_objects [get_cells u_ch*] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[regexp {/clk_core$} $name]} {
      continue
    }
    set slew [get_property $pin slew_max]
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slew eq ""} {
      continue
    }
    set error [expr {$view_slew_error_rate * ($slew - $view_characterized_slew)}]
    if {$error > 0 && $slack - $error < $margin} {
      lappend pins [list $name $slew $slack $error]
    }
  }
  set count 0
  foreach entry [lsort -index 0 $pins] {
    lassign $entry name slew slack error
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -load_pins $pin -location $location \
      -buffer_name view_pin_buffer$count -net_name view_pin_net$count
    puts [format "eco: %s buffered at the partition edge: slew %.1f ps, setup slack %.1f ps, view error about %.1f ps" \
      $name $slew $slack $error]
    incr count
  }
  return $count
}
