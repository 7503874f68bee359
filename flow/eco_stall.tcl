# Bank-stall fix: stage F stalls only for the slots that take a register

set corners {SS FF}
set design_input $::env(BUILD_DIR)/inject/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ports.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/stall/route
file mkdir $reports

proc fail {message} {
    error "eco_stall: $message"
}
proc report_stage {label} {
    foreach corner $::corners {
        puts [format "eco_stall: %s: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label \
            $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

# time release 1.4 on its own extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/inject/$design.spef
report_stage "release 1.4"

# the new cells over nets of release 1.4, and the pins of the stall's logic that move to them, from the
# cone script (scripts/eco_stall_cone.py)
source $build_dir/stall/cone/stall.tcl
puts "eco_stall: [expr {[llength $stall_gates] / 3}] new cells, [expr {[llength $stall_existing] / 2}] nets of release 1.4\
    read, stall tops $stall_tops"

proc instance_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Record the start: every cell's master and place, and every routed net's pins.
set before [instance_state]
set routed_pins [dict create]
set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set start_pins [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
        dict set routed_pins [$net getName] [net_pins $net]
    }
}
global_route -start_incremental

# add the new cells and their nets
set signals [dict create]
foreach {signal name} $stall_existing {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "net $name is not in the database"
    }
    dict set signals $signal $net
}
set new_cells {}
foreach {name master_name pins} $stall_gates {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master eco_stall_$name]
    lappend new_cells $inst
    set net [odb::dbNet_create $block eco_stall_net_$name]
    $net setSigType SIGNAL
    dict set signals $name $net
}
foreach {name master_name pins} $stall_gates {
    set inst [$block findInst eco_stall_$name]
    foreach {pin signal} $pins {
        if {![dict exists $signals $signal]} {
            fail "$name reads $signal, which is neither a net nor a cell of the fix"
        }
        [$inst findITerm $pin] connect [dict get $signals $signal]
    }
    [$inst findITerm Y] connect [dict get $signals $name]
}

# A register's output is never loaded with a new cell's long wire. Each register output that the new
# cells read gets a buffer of its own beside the register, and the new cells read the buffer: loaded
# directly, a fold flop's output slowed by 64 ps and with it the fold logic of release 1.4.
set buffer_master [$db findMaster $::env(STALL_ISOLATION_BUFFER)]
set isolated [dict create]
foreach {name master_name pins} $stall_gates {
    set inst [$block findInst eco_stall_$name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        set source NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set source $other
            }
        }
        if {$source eq "NULL" || ![[[$source getInst] getMaster] isSequential]} {
            continue
        }
        if {![dict exists $isolated [$net getName]]} {
            set index [dict size $isolated]
            set buffer [odb::dbInst_create $block $buffer_master eco_stall_isolation_$index]
            set output [odb::dbNet_create $block eco_stall_isolation_net_$index]
            $output setSigType SIGNAL
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation {*}[[$source getInst] getLocation]
            $buffer setPlacementStatus PLACED
            lappend new_cells $buffer
            dict set isolated [$net getName] [list $buffer $output]
        }
        $iterm disconnect
        $iterm connect [lindex [dict get $isolated [$net getName]] 1]
    }
}
puts "eco_stall: [dict size $isolated] register outputs read through a buffer beside the register"

# Move the stall logic's pins from the nets that they leave to the new values.
set moved_pins 0
foreach {signal pins} $stall_loads {
    foreach {inst_name pin} $pins {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            fail "no pin $inst_name/$pin"
        }
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect [dict get $signals $signal]
        incr moved_pins
    }
}
puts "eco_stall: [llength $new_cells] cells added, $moved_pins pins of the stall's logic moved"

# Place each new cell at the mean of the pins that it joins, the start cells' pins fixed and the new
# cells' own places found again in turns until they settle. The buffers stay beside their registers,
# and a cell that reads buffers alone sits at their mean, so that it drives the long wire to the
# stall logic.
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set position [dict create]
set buffers [dict create]
dict for {name entry} $isolated {
    set buffer [lindex $entry 0]
    dict set buffers $buffer 1
    dict set position $buffer [pin_point [$buffer findITerm A]]
}
proc reads_buffers_only {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set fed 0
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [dict exists $::buffers [$other getInst]]} {
                set fed 1
            }
        }
        if {!$fed} {
            return 0
        }
    }
    return 1
}
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_cells {
        if {[dict exists $buffers $inst]} {
            continue
        }
        set inputs_only [reads_buffers_only $inst]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {$inputs_only && !([$iterm isInputSignal] && [$other isOutputSignal])} {
                    continue
                }
                if {[dict exists $before [$other_inst getName]]} {
                    lassign [pin_point $other] x y
                } elseif {[dict exists $position $other_inst]} {
                    lassign [dict get $position $other_inst] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
if {[dict size $position] != [llength $new_cells]} {
    fail "[expr {[llength $new_cells] - [dict size $position]}] new cells meet no placed pin"
}
dict for {inst point} $position {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Make room: the filler cells go, to be put back at the end, and so do the DECAP cells within
# STALL_ROOM um of each new cell's place in its row and the rows next to it, which are listed.
set room [expr {round($::env(STALL_ROOM) * $dbu)}]
set removed {}
set fillers 0
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
        odb::dbInst_destroy $inst
        incr fillers
        continue
    }
    set box [$inst getBBox]
    foreach cell $new_cells {
        set cell_box [$cell getBBox]
        set row [expr {[$cell_box yMax] - [$cell_box yMin]}]
        if {[$box xMax] > [$cell_box xMin] - $room && [$box xMin] < [$cell_box xMax] + $room
            && [$box yMax] > [$cell_box yMin] - $row && [$box yMin] < [$cell_box yMax] + $row} {
            lappend removed "$name $master"
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "eco_stall: $fillers filler cells taken out, [llength $removed] DECAP cells removed near the new cells"

# Legalize the new cells alone: every start cell is locked where it stands, and each new cell keeps a
# site free on each side.
proc legalize {} {
    set locked {}
    set padded {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {![dict exists $::before [$inst getName]]} {
            lappend padded [$inst getName]
        }
    }
    set_placement_padding -instances [get_cells $padded] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells $padded] -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize
set far 0.0
dict for {inst point} $position {
    lassign $point x y
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
    set far [expr {max($far, $distance)}]
}
puts [format "eco_stall: new cells legalized, at most %.2f um from their points" $far]

# Route the new nets globally and time the fix on the global routes.
global_route -end_incremental
proc time_fix {label} {
    estimate_parasitics -global_routing
    report_stage $label
}
time_fix "fixed"

# Repair with new cells alone. Every start cell is dont-touch and locked, so that none is moved or
# resized, and so is every start net whose pins did not change outside the fan-out of the stall, the
# clock tree among them. The repair may buffer the nets that the stall reaches, since the fix leaves
# their paths later than release 1.4 did.
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        lappend held_cells [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
set reached [dict create]
set stack {}
foreach name $stall_tops {
    lappend stack [$block findNet $name]
}
while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $reached [$net getName]]} {
        continue
    }
    dict set reached [$net getName] 1
    if {[dict size $reached] > $::env(STALL_REPAIR_NETS)} {
        break
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![[$output getNet] isSpecial]} {
                lappend stack [$output getNet]
            }
        }
    }
}
puts "eco_stall: [dict size $reached] nets downstream of the stall left to the repair"
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [dict exists $start_pins $name] && [net_pins $net] eq [dict get $start_pins $name]
        && ![dict exists $reached $name]} {
        lappend held_nets $name
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts "eco_stall: [llength $held_cells] start cells and [llength $held_nets] start nets held for the repair"
keep_port_buffers
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -skip_cell_moves -setup_margin $::env(STALL_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(COUNTERS_HOLD_MARGIN)
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_port_buffers "repaired"
legalize
check_placement -verbose

# Drop the wires of every start net whose pins changed.
set after [instance_state]
set moved 0
dict for {name state} $before {
    if {[dict exists $after $name] && [dict get $after $name] ne $state} {
        incr moved
        puts "eco_stall: start cell $name changed from $state to [dict get $after $name]"
    }
}
set touched 0
dict for {name pins} $routed_pins {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr touched
    } elseif {[net_pins $net] ne $pins} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $before] + [llength $removed] + $fillers}]
puts "eco_stall: $added cells added, [llength $removed] DECAP cells removed, $moved start cells moved or resized;\
    wires of $touched start nets dropped"
global_route -end_incremental
time_fix "repaired"
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > $reports/worst_path.rpt
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 > $reports/worst_hold_path.rpt
if {$moved > 0} {
    fail "$moved start cells moved or resized"
}
set handle [open $reports/removed_cells.txt w]
foreach line [lsort $removed] {
    puts $handle $line
}
close $handle

# The nets of the fix: the new cells' nets, the start nets that gained or lost a pin, and the start
# nets whose wires were dropped, for the timing comparison with release 1.4
set fix_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $start_pins $name] || [net_pins $net] ne [dict get $start_pins $name]} {
        lappend fix_nets $name
    }
}
set handle [open $reports/fix_nets.txt w]
foreach name [lsort $fix_nets] {
    puts $handle $name
}
close $handle
puts "eco_stall: [llength $fix_nets] nets of the fix written to $reports/fix_nets.txt"

# fill again and hand the placement and the guides to the detailed router
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_stage stall/route
write_guides $reports/$design.guide
