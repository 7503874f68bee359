# Clock tree

set corners {SS FF}
set design_input $::env(BUILD_DIR)/place/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/cts
file mkdir $reports

# Price clock wires as M5, on which the trunks run, and not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock for the tree builder, which would put them on a macro tree of
# their own that arrives well before the registers. They are hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            lappend sram_clocks [list $inst $iterm]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the clock"

# Build both trees from LVT buffers alone, so that every leaf keeps the clock's polarity. The skew
# limit keeps the port registers close to the mean arrival, against which the port budgets count.
set clock_max_skew $::env(CLOCK_MAX_SKEW)
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L \
    -no_inverters \
    -max_skew $clock_max_skew

# Net of a clock leaf buffer's input, if the buffer is reached from the port through buffers alone.
proc ungated_input {inst} {
    set net [[$inst findITerm A] getNet]
    set upstream $net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$upstream getBTerms]] > 0} {
            return $net
        }
        set driver ""
        foreach iterm [$upstream getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set upstream [[$driver findITerm A] getNet]
    }
    return ""
}

# Collect the leaf buffers of the ungated core_clk tree: those that drive registers and nothing else.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set registers 0
    set others 0
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [[$iterm getInst] getMaster]
        if {[$iterm isClocked] && ![string match ICG* [$load getName]]} {
            incr registers
        } else {
            incr others
        }
    }
    if {$registers == 0 || $others > 0} {
        continue
    }
    set input [ungated_input $inst]
    if {$input eq ""} {
        continue
    }
    set root $input
    while {[llength [$root getBTerms]] == 0} {
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} {
                set root [[[$iterm getInst] findITerm A] getNet]
            }
        }
    }
    if {[[lindex [$root getBTerms] 0] getName] eq "core_clk"} {
        lappend leaves [list $inst $input]
    }
}
puts "cts: [llength $leaves] ungated leaf buffers on core_clk"

# Hang each SRAM on the net that feeds the nearest leaf buffer, through a buffer of the same size at its
# clock pin, so that the SRAM is clocked at the registers' level of the tree. Each such net takes two
# SRAMs at most, and its driver is sized again below. With no such limit, up to five SRAM buffers and
# their wires loaded one net, the registers under it came 34 ps later, and the skew between registers
# grew from 15.6 ps as built to 40.0 ps (43.6 ps once routed). Buffers beside the leaf instead of at
# the pins kept the skew but clocked the SRAMs up to 72 ps late and took 1,840 more hold buffers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean arrival at the loads of a net that are not SRAM clock buffers, at the slow corner
proc load_arrival {net} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match sram_clock* [[$iterm getInst] getName]]} {
            continue
        }
        lappend arrivals [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set macro_pins [dict create]
foreach item $sram_clocks {
    lassign $item inst iterm
    dict lappend macro_pins $inst $iterm
}
set sram_buffers 0
set srams_per_net 2
set tapped [dict create]
set taps [dict create]
dict for {inst iterms} $macro_pins {
    set pin_box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        if {[dict exists $taps [[lindex $leaf 1] getName]] &&
            [dict get $taps [[lindex $leaf 1] getName]] >= $srams_per_net} {
            continue
        }
        lassign [[lindex $leaf 0] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no free leaf buffer for [$inst getName]"
    }
    lassign $best leaf input
    if {![dict exists $tapped [$input getName]]} {
        dict set tapped [$input getName] [load_arrival $input]
    }
    dict incr taps [$input getName]
    set pins {}
    foreach iterm $iterms {
        $iterm connect $input
        lappend pins [sta::db_to_sta_pin $iterm]
    }
    set master [[$leaf getMaster] getName]
    insert_buffer -buffer_cell $master -load_pins $pins -buffer_name sram_clock -net_name sram_clock \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    incr sram_buffers
    puts [format "cts: %s hung on %s through a %s, leaf %.1f um away" [$inst getName] [$input getName] \
        $master [expr {$best_distance / double($dbu)}]]
}

# Size the driver of each tapped net again, among the tree's buffers, so that its other loads keep the
# arrival that they had before the SRAM buffer was added.
estimate_parasitics -placement
dict for {name before} $tapped {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set original [[$driver getMaster] getName]
    set after [load_arrival $net]
    set best_master $original
    set best_error [expr {abs($after - $before)}]
    foreach master {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
        replace_cell [$driver getName] $master
        estimate_parasitics -placement
        set error [expr {abs([load_arrival $net] - $before)}]
        if {$error < $best_error - 0.1} {
            set best_master $master
            set best_error $error
        }
    }
    replace_cell [$driver getName] $best_master
    estimate_parasitics -placement
    puts [format "cts: %s: arrival at its loads %.1f ps before the SRAM buffer, %.1f after, %.1f with its driver a %s" \
        $name $before $after [load_arrival $net] $best_master]
}
puts "cts: $sram_buffers SRAMs hung on the register tree"

# Count the port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# report the tree before repair
proc report_stage {label} {
    foreach corner $::corners {
        puts "cts: $label: $corner setup WNS [format %.1f [worst_slack -max -corner $corner]] ps,\
            TNS [format %.1f [total_negative_slack -max -corner $corner]] ps;\
            hold WNS [format %.1f [worst_slack -min -corner $corner]] ps,\
            TNS [format %.1f [total_negative_slack -min -corner $corner]] ps"
    }
}
report_clock_skew
report_clock_latency
report_stage "tree built"

# repair setup first, then hold with a margin for extraction and for timing at the top
set hold_margin $::env(HOLD_MARGIN)
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_stage repaired
report_clock_skew
report_clock_latency
report_clock_skew -corner SS > $reports/skew.rpt
report_clock_latency -corner SS >> $reports/skew.rpt
report_checks -path_delay max -corner SS -group_path_count 5 -format end > $reports/setup_ends.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -format end > $reports/hold_ends.rpt
report_checks -path_delay max -corner SS -fields {slew cap fanout} > $reports/worst_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts "cts: reports in $reports"

write_stage cts
