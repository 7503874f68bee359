# Paths into the changed counters

set corners {SS FF}
set design_input $::env(BUILD_DIR)/counters/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]

# time the ECO on its own extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/counters/$design.spef

# report the worst paths into the counters and out of them
set registers [get_cells {u_registers.fold_q* u_registers.ecc_count_q*}]
puts "report_counters: [llength $registers] counter registers"
set reports $build_dir/counters
report_checks -path_delay max -corner SS -to $registers -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/counters_setup.rpt
report_checks -path_delay min -corner FF -to $registers -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/counters_hold.rpt
report_checks -path_delay max -corner SS -from $registers -group_path_count 1 -digits 1 > $reports/counters_read.rpt
foreach report {counters_setup counters_hold counters_read} {
    set handle [open $reports/$report.rpt]
    set text [read $handle]
    close $handle
    set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} $text]
    if {[llength $slacks] == 0} {
        error "report_counters: no path in $reports/$report.rpt"
    }
    puts "report_counters: $report: worst slack [lindex $slacks 1] ps ($reports/$report.rpt)"
}
