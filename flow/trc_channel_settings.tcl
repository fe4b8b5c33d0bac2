# trc_channel flow settings

# design and build
set design_name trc_channel
set build_dir build/channel
set report_dir $build_dir/reports
set synth_netlist $build_dir/1_synth.v
set func_sdc constraints/trc_channel_func.sdc
set shift_sdc constraints/trc_channel_shift.sdc

# kit: slow corner, LVT first as in synthesis
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L R SL}
set primary_vt L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# floorplan
set target_utilization 0.52
set utilization_tolerance 0.02
set core_margin 1.08
set site_name asap7sc7p5t
set pin_layer M5
set pin_size {0.024 0.288}
set pin_corner_keepout 2.0
set pin_order_file $build_dir/trc_channel_pin_order.txt

# taps and scan
set tap_master TAPCELL_ASAP7_75t_$primary_vt
set tap_distance 25
set scan_enable_port scan_en
set scan_band_height 5.4
# chain k hangs on root k: the clock pin, then the clk_h and clk_q gates
set scan_chain_roots {clk_core *u_gate_h/u_icg *u_gate_q/u_icg}
set scan_chain_file $build_dir/trc_channel_scan_chains.txt

# placement
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set place_density 0.65
set setup_margin 10

# Spare cells (specification, section "Spare cells"): 55 clusters of 1.443 um2, 2.0% of the 3,946.5 um2 of
# release 1.2's cells, 18 of them over the channel control, change coder and packer, the rest to cover every
# logic cell within 12 um at placement (15 um planned); the scan flop is the level's own SDFHx1 in LVT, the
# gates RVT
set spare_prefix spare_
set spare_masters {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI21x1_ASAP7_75t_R
  BUFx2_ASAP7_75t_R XOR2x2_ASAP7_75t_R SDFHx1_ASAP7_75t_L AO22x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
  INVx1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_pin L
set spare_clusters 55
set spare_control_clusters 18
set spare_control_patterns {u_control/* u_change_coder/* u_packer/*}
set spare_radius 15.0
set spare_cover_radius 12.0
set spare_share_range {0.015 0.030}

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 20
set clock_ndr_layers {M4 M5 M6}
set hold_margin 10

# routing
set routing_adjustment 0.25
# At the fast corner, global route estimates read hold about 7 ps better than extraction, and up to 10 ps on
# a few paths, which the hold ECO on the extraction repairs to its own margin
set route_hold_margin 18
set eco_hold_margin 12

# clock trim on the routed database: Vt swaps on the latest register's clock path while the nominal spread of
# a clock's registers at SS exceeds the goal (release 1.2: 26.3 ps), setup kept at 120 ps or more
set clock_trim_goal 27.0
set clock_trim_rounds 12
set clock_trim_setup_floor 120.0

# fill: plain filler cells only, since a decap cell's M1 can break spacing to a routed wire
set fill_cells [concat {*}[lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# views for the top
set views_dir $build_dir/views
set rcx_rules $platform_dir/rcx_patterns.rules
