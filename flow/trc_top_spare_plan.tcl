# trc_top spare-cell plan, read by the flow and the checks

# Spare cells (specification, section "Spare cells"): 68 clusters of 1.443 um2 (98.1 um2, 2.6% of the
# 3,737.1 um2 of release 1.2's cells), 13 of them over the register port, readback control and decompressor,
# the rest to cover every logic cell within 22 um at placement (25 um planned); the scan flop is the level's
# own SDFHx1 in RVT, as are the gates
set spare_prefix spare_
set spare_masters {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI21x1_ASAP7_75t_R
  BUFx2_ASAP7_75t_R XOR2x2_ASAP7_75t_R SDFHx1_ASAP7_75t_R AO22x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
  INVx1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_pin L
set spare_clusters 68
set spare_control_clusters 13
set spare_control_patterns {u_register_port/* u_readback_control/* u_decompressor/*}
set spare_radius 25.0
set spare_cover_radius 22.0
# spacing of the points on long nets that the cover takes with the logic cells (flow/trc_top_spares.tcl)
set spare_route_step 10.0
set spare_share_range {0.015 0.030}
