# Routed database

set corners {SS FF}
set design_input $::env(ROUTE_DIR)/routed.def
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# tie every cell to the supplies again
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Count the router's markers, and those on the notch edges apart. The router takes the notch for an
# obstruction, so every port shape that touches a notch edge is a spacing marker there.
set die [$block getDieArea]
set inner_x [expr {([$die xMax] / 2) / double([$block getDbUnitsPerMicron])}]
set inner_y [expr {([$die yMax] / 2) / double([$block getDbUnitsPerMicron])}]
set markers 0
set notch_markers 0
set report [open $::env(ROUTE_DIR)/drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        if {($x0 <= $inner_x && $x1 >= $inner_x && $y0 >= $inner_y) || ($y0 <= $inner_y && $y1 >= $inner_y && $x0 >= $inner_x)} {
            incr notch_markers
        }
    }
}
close $report
puts "finish: $markers markers left by the detailed router"
puts "finish: $notch_markers of them on the notch edges"

# count signal nets that have pins to join and no wire
set unrouted 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "finish: $unrouted of $signal_nets signal nets have no wire"

# Write the database and the DEF before extraction, which drops the router's patches.
write_stage $::env(STAGE)

# time on the extracted wires. Faults that the router left, such as a short, only
# warn, so that timing can still be read while markers remain.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(TECH7_DIR)/rcx_patterns.rules -allow_connection_faults
set spef $build_dir/$::env(STAGE)/$design.spef
write_spef $spef
read_spef $spef
foreach corner $corners {
    puts [format "finish: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_clock_skew
report_wire_length -summary -detailed_route
set reports $build_dir/$::env(STAGE)
report_checks -path_delay max -corner SS -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
    -format end > $reports/setup_violators.rpt
report_checks -path_delay min -corner FF -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
    -format end > $reports/hold_violators.rpt
report_checks -path_delay max -corner SS -fields {slew cap fanout} > $reports/worst_path.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/failing_paths.tsv
