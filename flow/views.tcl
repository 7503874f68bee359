# Timing view of one corner

set corners [list $::env(VIEW_CORNER)]
set design_input $::env(BUILD_DIR)/$::env(VIEWS_FROM)/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]

set corner [lindex $corners 0]
set views $build_dir/views
file mkdir $views

# time against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extract the routed wires for this corner alone. The kit's rules hold a single typical model
# (model 0), so SS, TT and FF all get the same RC and differ only in their cell Liberty.
# Faults that the router left, such as a short, only warn, so that the views can still be written.
define_process_corner -ext_model_index 0 $::env(TECH7_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(TECH7_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $views/${design}_$corner.spef
read_spef -corner $corner $views/${design}_$corner.spef

# write the block as one Liberty cell
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib and .spef"
