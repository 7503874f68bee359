# Endpoint slacks of a routed stage

set corners {SS FF}
set design_input $::env(BUILD_DIR)/$::env(SLACK_STAGE)/$::env(TOP).odb
source [file join [file dirname [info script]] ../flow/setup.tcl]

# time the stage on its own extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/$::env(SLACK_STAGE)/$design.spef

# every endpoint's worst setup slack at SS and hold slack at FF
set output $::env(SLACK_OUTPUT)
report_checks -path_delay max -corner SS -group_path_count 1000000 -endpoint_path_count 1 -format end \
    -digits 2 > $output.setup
report_checks -path_delay min -corner FF -group_path_count 1000000 -endpoint_path_count 1 -format end \
    -digits 2 > $output.hold

# the endpoints that a net of the fix reaches, when the stage names them
if {[info exists ::env(SLACK_FIX_NETS)] && $::env(SLACK_FIX_NETS) ne ""} {
    set names {}
    set list [open $::env(SLACK_FIX_NETS)]
    while {[gets $list name] >= 0} {
        lappend names $name
    }
    close $list
    set pins {}
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            error "endpoint_slacks: net $name of the fix is not in the design"
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend pins $pin
        }
    }
    set reached [open $output.fix w]
    foreach pin [get_fanout -from $pins -endpoints_only] {
        puts $reached [get_full_name $pin]
    }
    close $reached
}
puts "endpoint_slacks: wrote $output.setup, $output.hold"
