# Paths through the bank-stall fix

set corners {SS FF}
set design_input $::env(BUILD_DIR)/stall/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]

# time the fix on its own extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/stall/$design.spef

# report the worst paths through the cells that the fix added
set cells [get_cells eco_stall_*]
if {[llength $cells] == 0} {
    error "report_stall: no cell of the fix in the design"
}
set through [get_pins -of_objects $cells -filter "direction == output"]
puts "report_stall: [llength $cells] cells, [llength $through] outputs"
set reports $build_dir/stall
report_checks -path_delay max -corner SS -through $through -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/stall_setup.rpt
report_checks -path_delay min -corner FF -through $through -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/stall_hold.rpt
foreach report {stall_setup stall_hold} {
    set handle [open $reports/$report.rpt]
    set text [read $handle]
    close $handle
    set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} $text]
    if {[llength $slacks] == 0} {
        error "report_stall: no path in $reports/$report.rpt"
    }
    puts "report_stall: $report: worst slack [lindex $slacks 1] ps ($reports/$report.rpt)"
}
