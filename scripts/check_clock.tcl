# Clock tree check

set passed 0
set failed 0
proc result {name ok figure} {
    puts "check_clock: [expr {$ok ? "PASS" : "FAIL"}]: $name: $figure"
    if {$ok} {
        incr ::passed
    } else {
        incr ::failed
    }
}
proc finish {} {
    puts "check_clock: $::passed passed, $::failed failed"
    exit [expr {$::failed == 0 && $::passed > 0 ? 0 : 1}]
}

set max_skew $::env(CLOCK_MAX_SKEW)
set layout $::env(CHECK_DEF)
set constraints $::env(CHECK_SDC)

# read the layout with the slow corner alone
if {[catch {
    read_lef $::env(TECH7_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(TAP_LEF) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_def $layout
} error]} {
    result "reading the layout" 0 $error
    finish
}
set block [ord::get_db_block]
puts "check_clock: read $layout: [llength [$block getInsts]] instances"

# Read the extracted wires of a routed layout, or time on pin loads alone if it has no wires.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
result "routed nets" [expr {$routed > 0}] "$routed nets have wires"
if {$routed > 0} {
    set spef $::env(CHECK_SPEF)
    if {$spef eq "" || ![file exists $spef] || [catch {read_spef $spef} error]} {
        result "parasitics" 0 "no SPEF of the routed wires could be read ('$spef')"
        finish
    }
    result "parasitics" 1 "read $spef"
}

# Time against the built tree, as every stage after it does.
set ::clock_tree_built 1
if {[catch {read_sdc $constraints} error]} {
    result "reading the constraints" 0 $error
    finish
}
set_propagated_clock [all_clocks]

# Latency of a clock pin midway between its early and late arrival, which takes the derates out. The
# arrivals are found for the clock network alone, as each pin is asked for, without timing every path.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

foreach clock [get_clocks *] {
    set name [get_name $clock]
    set registers {}
    set macros {}
    set untimed 0
    set direct 0
    foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set time [latency $pin]
        if {$time eq ""} {
            incr untimed
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            lappend macros $time
            continue
        }
        lappend registers $time
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[llength [$net getBTerms]] > 0} {
            incr direct
        }
    }
    set count [llength $registers]
    if {$count == 0} {
        result "$name registers" 0 "no register is clocked by $name"
        continue
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / $count}]
    result "$name tree" [expr {$direct == 0 && $untimed == 0}] \
        "$count registers, $direct of them on the clock port itself, $untimed without an arrival"
    puts [format "check_clock: %s insertion delay at SS: %.1f to %.1f ps, mean %.1f ps" $name $low $high $mean]
    result "$name skew" [expr {$high - $low <= $max_skew}] \
        [format "%.1f ps between registers, limit %.0f ps" [expr {$high - $low}] $max_skew]
    if {[llength $macros] > 0} {
        set early [expr {[tcl::mathfunc::min {*}$macros] - $mean}]
        set late [expr {[tcl::mathfunc::max {*}$macros] - $mean}]
        puts [format "check_clock: %s reaches %d macro clock pins %.1f to %.1f ps from the registers' mean" \
            $name [llength $macros] $early $late]
    }
}
report_clock_skew
finish
