# Hold buffer delays at FF

# check the inputs
foreach name {BUF_DB BUF_SPEF BUF_LIST BUF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "buffer_delays: $name is not set"
    }
}
foreach name {BUF_DB BUF_SPEF BUF_LIST} {
    if {![file exists $::env($name)]} {
        error "buffer_delays: $name: no file $::env($name)"
    }
}

# read the stage with FF alone
set corners {FF}
set design_input $::env(BUF_DB)
source [file join [file dirname [info script]] .. flow setup.tcl]

# time against the built tree on the stage's extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(BUF_SPEF)
puts [format "buffer_delays: FF hold WNS %.2f ps" [worst_slack -min]]

# Early arrival of a pin's rise and fall, which fails on a pin that the clock does not reach.
proc early {pin} {
    set times {}
    foreach edge {rise fall} {
        set time [get_property $pin arrival_min_$edge]
        if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
            error "buffer_delays: [get_full_name $pin] has no early $edge arrival"
        }
        lappend times $time
    }
    return $times
}

# read the buffer names
set list [open $::env(BUF_LIST)]
set names [split [string trim [read $list]] "\n"]
close $list
puts "buffer_delays: [llength $names] instances to time"

# write each buffer's driver, input and output arrivals
set output [open $::env(BUF_OUT) w]
puts $output "instance\tmaster\tdriver\tdriver_rise\tdriver_fall\tin_rise\tin_fall\tout_rise\tout_fall"
foreach name $names {
    set input [get_pins -quiet "$name/A"]
    set out [get_pins -quiet "$name/Y"]
    if {[llength $input] != 1 || [llength $out] != 1} {
        error "buffer_delays: $name is no buffer with pins A and Y"
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $drivers] == 0} {
        set drivers [get_ports -quiet -of_objects [get_nets -of_objects $input]]
    }
    if {[llength $drivers] != 1} {
        error "buffer_delays: $name/A has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set master [get_property [get_cells $name] ref_name]
    puts $output [join [concat [list $name $master [get_full_name $driver]] [early $driver] [early $input] [early $out]] "\t"]
}
close $output
puts "buffer_delays: wrote $::env(BUF_OUT)"
