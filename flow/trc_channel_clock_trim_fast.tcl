# trc_channel clock trim, second pass at the fast corner on the detailed route's extraction
# (the procedure and its reasons are in flow/trc_channel_clock_trim.tcl)

# Goal of the fast pass: release 1.2's spread at FF was 16.1 ps. It is kept here rather than in
# flow/trc_channel_settings.tcl with the slow pass's goal, since that file is an input of every stage.
set clock_trim_goal_fast 16.5
set trim_corner FF
source [file join [file dirname [info script]] trc_channel_clock_trim.tcl]
