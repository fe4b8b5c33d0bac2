# trc_top spare cells, after repair at global placement and before detailed placement

source [file join [file dirname [info script]] trc_top_setup.tcl]
source [file join [file dirname [info script]] trc_spare_cells.tcl]
read_db $top_build/repair.odb

spare_insert $spare_prefix $spare_masters $spare_tie_master $spare_tie_pin $spare_clusters \
  $spare_control_patterns $spare_control_clusters $spare_cover_radius $spare_radius

write_db $top_build/spares.odb
