# Clock insertion delay of one corner

set corner $::env(FIGURE_CORNER)
set corners [list $corner]
set design_input $::env(FIGURE_DB)
source [file join [file dirname [info script]] .. flow setup.tcl]

# time against the built tree with this corner's wires
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(FIGURE_SPEF)

# Take the reference registers from the hand-off SDC, which was written with all three corners
# loaded, because a session with one corner alone would choose its own register near the mean.
set handoff [open $::env(FIGURE_HANDOFF_SDC)]
set text [read $handoff]
close $handoff
set references {}
foreach {- clock pin} [regexp -all -inline -- \
        {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin
}
puts "clock_insertion: $corner: reference registers [dict values $references]"

# Latency of a clock pin midway between its early and late arrival, which takes the derates out.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "INF"} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

proc spread {name times} {
    set count [llength $times]
    if {$count == 0} {
        return "$name 0"
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    return [format "%s %d min %.2f mean %.2f max %.2f" $name $count $low $mean $high]
}

report_checks -path_delay max -format end -group_path_count 1 > /dev/null

set output [open $::env(FIGURE_OUTPUT) w]
puts $output "corner $corner"
puts $output "spef $::env(FIGURE_SPEF)"
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set registers {}
    set macros {}
    set gates {}
    set untimed 0
    foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
        set time [latency $pin]
        if {$time eq ""} {
            incr untimed
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            lappend macros $time
        } elseif {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
            lappend gates $time
        } else {
            lappend registers $time
        }
    }
    if {$untimed > 0} {
        error "clock_insertion: $untimed clock pins of $name have no arrival"
    }
    if {![dict exists $references $name]} {
        error "clock_insertion: the hand-off SDC names no reference register for $name"
    }
    set reference [dict get $references $name]
    set reference_time [latency [get_pins $reference]]
    if {$reference_time eq ""} {
        error "clock_insertion: reference register $reference of $name has no arrival"
    }

    puts $output [format "clock %s period %.1f" $name [get_property $clock period]]
    puts $output "[spread registers $registers]"
    puts $output "[spread srams $macros]"
    puts $output "[spread gates $gates]"
    puts $output [format "reference %s %.2f" $reference $reference_time]
    puts "clock_insertion: $corner: $name: [spread registers $registers]; [spread srams $macros]"
}
puts $output "end"
close $output
puts "clock_insertion: wrote $::env(FIGURE_OUTPUT)"
