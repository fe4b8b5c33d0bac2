# trc_channel clock tree

source [file join [file dirname [info script]] trc_channel_setup.tcl]

read_stage $build_dir/5_5_detail_place.odb
constrain_stage

# Estimate clock wires on M5, where the trunks run. The platform's clock estimate is about three times too resistive.
set_wire_rc -clock -layer $clock_wire_layer

# Build clk_core. The clock gates of the lane FIFO and the divider are its sinks, so the gated entries, clk_h and
# clk_q get trees of their own below their gates.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter \
  -repair_clock_nets -apply_ndr none

# Remove the tree builder's delay chain. It balances the divider's gates as if no tree hung below them, and so
# clocks clk_h and clk_q about 200 ps after clk_core. Without it the three trees end within about 30 ps.
set delay_buffers [lmap inst [get_cells -quiet delaybuf_*] {get_full_name $inst}]
puts "cts: removing [llength $delay_buffers] delay buffers"
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}

# put one root buffer at the clock pin, ahead of the register and gate trees
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[$block findBTerm clk_core] getBBox]
set root_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set root_y [expr {double([$pin_box yMin]) / $dbu - 2.0}]
insert_buffer -net clk_core -buffer_cell $clock_root_buffer -location [list $root_x $root_y] \
  -buffer_name clock_root -net_name clock_root

# Route every clock net at double spacing on the clock layers. The width stays at the minimum, because M4 to M6
# take only rectangles of 1, 5 or 9 minimum widths: double-width clock wires left 78 rect-only markers on M4 and
# M5 that the router could not clear, and the kit's deck forbids even multiples of the width.
set tech [ord::get_db_tech]
set spacings {}
foreach name $clock_ndr_layers {
  set layer [$tech findLayer $name]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_spacing -spacing $spacings
assign_ndr -ndr clock_spacing -all_clocks

# legalize the new buffers
detailed_placement
check_placement -verbose

# report the tree with placement wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

write_db $build_dir/6_1_cts.odb
