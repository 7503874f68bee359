# Paths through the metal fix

set corners {SS FF}
set design_input $::env(BUILD_DIR)/inject/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]

# time the fix on its own extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/inject/$design.spef

# report the worst paths through the spares that the fix took
set spares {}
set used [open $build_dir/inject/route/spares_used.tsv]
while {[gets $used line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lappend spares [lindex [split $line "\t"] 0]
}
close $used
set spares [lsort -unique $spares]
set through [get_pins -of_objects [get_cells $spares] -filter "direction == output"]
puts "report_inject: [llength $spares] spares, [llength $through] outputs"
set reports $build_dir/inject
report_checks -path_delay max -corner SS -through $through -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/inject_setup.rpt
report_checks -path_delay min -corner FF -through $through -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/inject_hold.rpt
foreach report {inject_setup inject_hold} {
    set handle [open $reports/$report.rpt]
    set text [read $handle]
    close $handle
    set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} $text]
    if {[llength $slacks] == 0} {
        error "report_inject: no path in $reports/$report.rpt"
    }
    puts "report_inject: $report: worst slack [lindex $slacks 1] ps ($reports/$report.rpt)"
}
