# Arrival and slack of every driven net at SS

set corners {SS}
set design_input $::env(BUILD_DIR)/$::env(ARRIVAL_STAGE)/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]

# time the stage on its own extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/$::env(ARRIVAL_STAGE)/$design.spef

# one line for each output pin that drives a net: net, pin, latest arrival and worst slack (ps)
set output [open $::env(ARRIVAL_OUTPUT) w]
puts $output "# net\tpin\tarrival_ps\tslack_ps"
set count 0
set untimed 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[catch {
        set net [get_name [get_nets -of_objects $pin]]
        set arrival [get_property $pin arrival_max]
        set slack [get_property $pin slack_max]
    }]} {
        incr untimed
        continue
    }
    if {$arrival eq "" || $slack eq "" || abs($slack) > 1e9} {
        incr untimed
        continue
    }
    puts $output "$net\t[get_full_name $pin]\t[format %.1f $arrival]\t[format %.1f $slack]"
    incr count
}
close $output
puts "report_arrivals: $count driven nets written to $::env(ARRIVAL_OUTPUT), $untimed output pins without a net or a timed path left out"
