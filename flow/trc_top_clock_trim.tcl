# trc_top clock trim on the routed, filled database, by Vt swaps only

# SLVT joins the session from here on, for the trunk and the late branches
set vt_tags {L R SL}
source [file join [file dirname [info script]] trc_top_setup.tcl]
read_db $top_build/fill.odb
if {[[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# Read the extracted parasitics before the constraints, so that each mean-arrival reference is the register
# that sign-off picks on the same wires
estimate_parasitics -placement
read_spef $top_build/fill.spef
set ::clock_tree_built 1
source [file join [file dirname [info script]] trc_top_constrain.tcl]
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] trc_top_clock.tcl]
trim_read_band $top_build/partition_band.txt
report_worst_slack -max
report_worst_slack -min

# Recover power first by Vt swaps on the data paths that keep 20 ps of setup, the setup ECO's margin, on
# the extraction of the routed wires, which the swaps keep. Made in the setup ECO after its reroute, the
# swaps were judged on that session's parasitics and left -99 ps at the extraction (run 15b).
source [file join [file dirname [info script]] trc_top_power.tcl]
puts "power: [recover_vt 20.0 {200 100 60 40}] cells now RVT"
puts "power: [repair_limits_vt] drivers sped for slew and capacitance limits"

# The last routing left the derated skew across both levels above 100 ps at SS in run 13 (114.3 ps clk_core):
# the partitions' registers came 8 to 14 ps after the top's, whose own leaves spread over 36 ps. A swap between
# Vt flavours keeps the footprint and the pins, so the wires stand and the flat report reads the same SPEF.
# First the skew, as far as a swap lowers it without taking the setup slack below 0, then the setup slack of
# the output ports, which moves with the mean arrival over both levels, toward 8 ps within 97 ps of skew.
set skew_swaps [trim_skew_vt 90.0 0.0]
set setup_swaps [trim_setup_vt 97.0 8.0]
puts "clock trim: $skew_swaps swaps for skew, $setup_swaps for setup"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $top_build/clock_trim.odb
