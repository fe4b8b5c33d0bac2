# trc_top libraries

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top_build $::env(TOP_BUILD)
# LVT and RVT cells, and SLVT from the clock trim on, which a stage asks for by setting vt_tags first
if {![info exists vt_tags]} {
  set vt_tags {L R}
}

# silence the kit's known Liberty warning
suppress_message STA 1212

# Read one corner, the slow one (SS, 0.63 V, 100 C) unless a stage sets lib_corner to FF first. A session
# holds one corner, because with several loaded a divided clock takes the slow latency at every corner.
if {![info exists lib_corner]} {
  set lib_corner SS
}
foreach tag $vt_tags {
  foreach group {AO INVBUF OA SIMPLE} stamp {211120 220122 211120 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${lib_corner}_nldm_${stamp}.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${lib_corner}_nldm_220123.lib
}

# The SRAMs have one typical view, and the partition a view per corner
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty [expr {$lib_corner eq "FF" ? $::env(CHANNEL_FAST_LIB) : $::env(CHANNEL_LIB)}]

# the spare-cell plan
source [file join [file dirname [info script]] trc_top_spare_plan.tcl]

# Every full global route of the top weighs wire resistance on the most critical nets. Without it, two-pin nets
# of the evaluation read mux that cross a bank stack went round it on M2 and M3 (136 um for 47 um apart), where
# M6 is the only horizontal layer over the SRAMs, and setup read -170 ps at the clock route stage against
# +14 ps on the placement estimate (run 28); with it the same nets took their direct length and setup read -16 ps.
set ::top_route_args {-critical_nets_percentage 10 -resistance_aware}
