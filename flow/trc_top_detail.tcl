# trc_top detailed placement

source [file join [file dirname [info script]] trc_top_setup.tcl]
read_db $top_build/spares.odb
source [file join [file dirname [info script]] trc_top_constrain.tcl]
set_thread_count $::env(NUM_CORES)

# legalize the scan flops and repair buffers, then shorten wires by flipping cells
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $top_build/placed.odb
