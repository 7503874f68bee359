# Setup slack at standard-cell outputs

set corners {SS}
set design_input $::env(SLACK_DB)
source [file join [file dirname [info script]] .. flow setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)

# Take the worst setup slack through each output pin of a standard cell, which is the slack of the
# path that a fix on that pin's net would lengthen. Macros, ties and physical cells are left out.
set slacks {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(fake|TIE|FILLER|DECAP|TAPCELL)} $master]} {
        continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < 1e6} {
            lappend slacks $slack
        }
    }
}
set handle [open $::env(SLACK_OUTPUT) w]
foreach slack $slacks {
    puts $handle [format %.1f $slack]
}
close $handle
puts "spare_slack: [llength $slacks] output pins with a setup slack at SS, written to $::env(SLACK_OUTPUT)"
