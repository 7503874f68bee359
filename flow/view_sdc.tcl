# Constraints of one mode, written out

set corners {SS TT FF}
set design_input $::env(BUILD_DIR)/$::env(VIEWS_FROM)/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]

# Read the mode's SDC against the built tree, so that the port delays count from a register's
# clock pin (-reference_pin) that lies near the mean arrival at all three corners.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(VIEW_SDC)
puts "view_sdc: wrote $::env(VIEW_SDC) from $::env(SDC_FILE)"
