# Port timing of the routed block

set corner $::env(VIEW_CORNER)
set corners [list $corner]
set design_input $::env(BLOCK_DB)
source [file join [file dirname [info script]] .. flow setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(BLOCK_SPEF)

# Leave clock uncertainty to the top, as the timing views do.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# clocks that reach a port, from its arrival report
proc arrivals {port} {
    set found {}
    with_output_to_variable text [list report_arrival -digits 3 $port]
    foreach {- clock early_rise late_rise early_fall late_fall} \
        [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text] {
        dict set found $clock [list $early_rise $late_rise $early_fall $late_fall]
    }
    return $found
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
puts "block_timing: $corner: [llength $inputs] inputs, [llength [all_outputs]] outputs"

# Launch every input at the edge of its own clock, so that its slack gives the port's check alone.
# Arrivals are all read first, as each new delay sends timing back to the start.
set input_clocks {}
foreach port $inputs {
    dict set input_clocks [get_full_name $port] [dict keys [arrivals $port]]
}
foreach port $inputs {
    foreach clock [dict get $input_clocks [get_full_name $port]] {
        unset_input_delay -clock [get_clocks $clock] $port
        set_input_delay 0 -clock [get_clocks $clock] $port
    }
}

# Bound each reset by its clock's period from the clock edge, which is how a Liberty arc times it.
# The constraints bound the resets without clock latency, and no Liberty arc can hold that.
foreach {port clock} {core_rst_n core_clk fabric_rst_n fabric_clk} {
    set_max_delay [get_property [get_clocks $clock] period] -from [get_ports $port]
}

set report [open $::env(BLOCK_REPORT) w]
puts $report "# block timing of $design at $corner from $design_input and $::env(BLOCK_SPEF)"
puts $report "corner $corner"
foreach clock [all_clocks] {
    set slew [get_property [lindex [get_property $clock sources] 0] slew_max]
    puts $report [format "clock %s period %.3f slew %.3f" [get_name $clock] [get_property $clock period] $slew]
}

# Setup is the period less the slack, hold the negative early slack.
foreach port $inputs {
    set name [get_full_name $port]
    set clocks [dict get $input_clocks $name]
    if {[llength $clocks] == 0} {
        puts $report "input $name none"
        continue
    }
    if {[llength $clocks] > 1} {
        error "block_timing: $name is launched by [llength $clocks] clocks"
    }
    set period [get_property [get_clocks $clocks] period]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    set setup [expr {$setup eq "INF" ? "none" : [format %.3f [expr {$period - $setup}]]}]
    set hold [expr {$hold eq "INF" ? "none" : [format %.3f [expr {-$hold}]]}]
    puts $report [format "input %s %s slew %.3f setup %s hold %s" $name $clocks [get_property $port slew_max] \
        $setup $hold]
}

# Clock to output, latest and earliest, at the port's load of the constraints
foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    set found [arrivals $port]
    if {![dict size $found]} {
        puts $report "output $name none load [format %.3f $load]"
    }
    if {[dict size $found] > 1} {
        error "block_timing: $name is launched by [dict size $found] clocks"
    }
    dict for {clock times} $found {
        lassign $times early_rise late_rise early_fall late_fall
        puts $report [format "output %s %s load %.3f late %.3f early %.3f" $name $clock $load \
            [expr {max($late_rise, $late_fall)}] [expr {min($early_rise, $early_fall)}]]
    }
}
puts $report "end"
close $report
puts "block_timing: wrote $::env(BLOCK_REPORT)"
