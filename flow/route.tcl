# Routing

set corners {SS FF}
set design_input $::env(BUILD_DIR)/cts/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ports.tcl]

set block [ord::get_db_block]
set reports $build_dir/route
file mkdir $reports

# time against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Print setup and hold at each corner.
proc report_stage {label} {
    foreach corner $::corners {
        puts [format "route: %s: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

# Reserve capacity where the cells' pins are reached: M2 carries the escapes from the M1 pins and
# is cut by their vias, M3 takes the vias up from M2. M4 and M5 keep a smaller reserve for the
# via stacks to the macro pins and the straps. M6 needs none, because its straps lie over the
# macros only and the global router already sees them as blockages, and it is the only horizontal
# layer left over the checkpoint columns.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.05

# global route
global_route -guide_file $reports/first.guide -congestion_report_file $reports/congestion.rpt \
    -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_stage "global route"

# repair on the global routes, then route the changed nets again
set hold_margin $::env(HOLD_MARGIN)
keep_port_buffers
global_route -start_incremental
repair_design

# Repair setup with 50 ps in hand. The second and third full passes lost 39 and 15 ps between the
# repaired global routes and the extracted detailed routes at SS (-51.1 to -90.3 ps, -6.9 to -21.6 ps).
repair_timing -setup -setup_margin 50
repair_timing -hold -hold_margin $hold_margin

# Repair slew again, with a fifth in hand, because the hold buffers drive wires of their own. The
# first whole sign-off found 71 pins over 320 ps, most behind hold buffers.
repair_design -slew_margin 20
detailed_placement
check_port_buffers "repaired on global routes"
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose
report_stage "repaired on global routes"
report_wire_length -summary -global_route

# Cure antenna violations before detailed routing. The kit has no diode cell, so only jumpers serve.
set antennas [check_antennas]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
    repair_antennas "" -jumper_only
}

# Fill the rows before detailed routing, so that the router sees every cell that the GDS will hold.
# Every threshold's fillers are offered, as a gap must take the implant of the cells beside it.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# hand the placement and the guides to the detailed router
write_stage route
write_guides $reports/$design.guide
