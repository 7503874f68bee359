# Counters ECO

set corners {SS FF}
set design_input $::env(BUILD_DIR)/eco/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ports.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set reports $build_dir/counters/route
file mkdir $reports

# cones from the patched RTL's synthesis
source $build_dir/counters/cones/patch.tcl
puts "eco_counters: [llength $eco_registers] changed registers, [llength $eco_cells] new cells,\
    [llength $eco_old_cone] cells in their old cones"

proc report_stage {label} {
    foreach corner $::corners {
        puts [format "eco_counters: %s: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label \
            $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

# time the base stage on its own extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/eco/$design.spef
report_stage "base"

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

# Record the start: every cell's master and place, and every routed net's pins.
remove_fillers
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

# cut the changed registers from their old cones
foreach name $eco_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_counters: no register $name in the database"
    }
    [$inst findITerm D] disconnect
}

# add the new cells and nets
set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master_name source
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_counters: no master $master_name for $name"
    }
    lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach name $eco_nets {
    odb::dbNet_create $block $name
}

# Tie constant inputs with a cell of their own beside each load.
set ties 0
proc connection_net {kind reference} {
    switch $kind {
        net {
            return [$::block findNet [lindex $reference 0]]
        }
        pin {
            lassign $reference inst pin
            return [[[$::block findInst $inst] findITerm $pin] getNet]
        }
        port {
            return [[$::block findBTerm [lindex $reference 0]] getNet]
        }
    }
    error "eco_counters: unknown connection $kind"
}
foreach entry $eco_pins {
    lassign $entry name pin kind
    set reference [lrange $entry 3 end]
    set inst [$block findInst $name]
    if {$kind eq "const"} {
        set tie_master [$db findMaster [expr {$reference eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
        set tie [odb::dbInst_create $block $tie_master eco_counters_tie_$ties]
        set net [odb::dbNet_create $block eco_counters_tie_net_$ties]
        [$tie findITerm [expr {$reference eq "1" ? "H" : "L"}]] connect $net
        lappend new_cells $tie
        incr ties
    } else {
        set net [connection_net $kind $reference]
    }
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco_counters: cannot connect $name/$pin to $kind $reference"
    }
    [$inst findITerm $pin] connect $net
}
puts "eco_counters: [llength $new_cells] cells added, $ties of them ties"

# Sweep the old cone cells that now drive nothing, until none is left.
set removed {}
set cone [lsort -unique $eco_old_cone]
set swept 1
while {$swept} {
    set swept 0
    foreach name $cone {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set loads 0
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [llength [[$iterm getNet] getBTerms]] > 0} {
                incr loads
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} {
                continue
            }
            lappend outputs $net
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads == 0} {
            lappend removed "$name [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
            foreach net $outputs {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            set swept 1
        }
    }
}
set handle [open $reports/removed_cells.txt w]
foreach line [lsort $removed] {
    puts $handle $line
}
close $handle
puts "eco_counters: [llength $removed] dead cells of the old cones removed ($reports/removed_cells.txt)"

# Give the new loads of each shared start net a buffer of their own beside the net's driver, so that
# the start net gains one pin and not the new cones' wires. Without it a weak start driver, an INVx1 on
# the constant table's write enable, drove the new loads as well and missed setup by 202 ps once routed.
# The changed registers' own outputs are left as they are, because they start the counters' carry chains.
set split_cells [dict create]
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
set changed_outputs [dict create]
foreach name $eco_registers {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set changed_outputs [[$iterm getNet] getName] 1
        }
    }
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set splits 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ![dict exists $start_pins $name] || [dict exists $changed_outputs $name]} {
        continue
    }
    set driver NULL
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[dict exists $new_names [[$iterm getInst] getName]]} {
            lappend new_loads $iterm
        }
    }
    if {$driver eq "NULL" || [llength $new_loads] == 0} {
        continue
    }
    set buffer [odb::dbInst_create $block $buffer_master eco_counters_split_$splits]
    set output [odb::dbNet_create $block eco_counters_split_net_$splits]
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set location [[$driver getInst] getLocation]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    dict set split_cells [$buffer getName] 1
    lappend new_cells $buffer
    incr splits
}
puts "eco_counters: $splits shared start nets give their new loads a buffer of their own"

# Place the new cells where their wires are shortest: each at the mean of the pins that it meets, the
# start cells' pins fixed, found again in turns until the places settle. Each cell is also drawn to the
# registers that it feeds, twice as hard as by all its pins together when it feeds one register and less
# for shared logic such as a carry chain, which stays together. Without that pull the cells of a
# counter's upper bits left their registers by up to 70 um for a crowded place near (110, 30) um, where
# the first ECO route left 110 markers that the router could not clear.
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set neighbours [dict create]
set registers [dict create]
foreach name $eco_registers {
    dict set registers [[$block findInst $name] getName] 1
}
foreach inst $new_cells {
    set links {}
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
            set other_name [$other_inst getName]
            set weight [expr {[dict exists $registers $other_name] ? 4.0 : 1.0}]
            if {[dict exists $before $other_name] || [dict exists $split_cells $other_name]} {
                lappend links [list fixed $weight {*}[pin_point $other]]
            } else {
                lappend links [list $other_inst $weight]
            }
        }
    }
    set weights 0.0
    foreach link $links {
        set weights [expr {$weights + [lindex $link 1]}]
    }
    set registers_fed {}
    if {[dict exists $eco_anchors [$inst getName]]} {
        set registers_fed [dict get $eco_anchors [$inst getName]]
    }
    if {[llength $registers_fed] > 0} {
        set sum_x 0.0
        set sum_y 0.0
        foreach register $registers_fed {
            lassign [pin_point [[$block findInst $register] findITerm D]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $registers_fed]
        lappend links [list fixed [expr {2.0 * $weights / $count}] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    dict set neighbours $inst $links
}
set position [dict create]
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_cells {
        if {[dict exists $split_cells [$inst getName]]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set sum_weight 0.0
        foreach link [dict get $neighbours $inst] {
            if {[lindex $link 0] eq "fixed"} {
                lassign $link kind weight x y
            } elseif {[dict exists $position [lindex $link 0]]} {
                lassign $link other weight
                lassign [dict get $position $other] x y
            } else {
                continue
            }
            set sum_x [expr {$sum_x + $weight * $x}]
            set sum_y [expr {$sum_y + $weight * $y}]
            set sum_weight [expr {$sum_weight + $weight}]
        }
        if {$sum_weight > 0} {
            dict set position $inst [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
        }
    }
}
if {[dict size $position] + [dict size $split_cells] != [llength $new_cells]} {
    error "eco_counters: [expr {[llength $new_cells] - [dict size $position] - [dict size $split_cells]}] new cells\
        meet no placed pin"
}
dict for {inst point} $position {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells alone: every start cell is locked where it stands. The new cells keep a site
# free on each side, and stay out of the gcells that the base route stage's global route left over
# capacity, widened by 3 um.
set keep_out {}
set report [open $build_dir/route/congestion.rpt]
set widen [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        set units [$block getDbUnitsPerMicron]
        lappend keep_out [list [expr {round($x0 * $units) - $widen}] [expr {round($y0 * $units) - $widen}] \
            [expr {round($x1 * $units) + $widen}] [expr {round($y1 * $units) + $widen}]]
    }
}
close $report
puts "eco_counters: [llength $keep_out] congested gcells of the base route kept free of new cells"
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {![dict exists $::before $name]} {
            lappend padded $name
        }
    }
    set blockages {}
    foreach box $::keep_out {
        lappend blockages [odb::dbBlockage_create $::block {*}$box]
    }
    set_placement_padding -instances [get_cells $padded] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells $padded] -left 0 -right 0
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize

# Route the new nets globally and time the patch on the global routes. The nets that the patch made or
# changed, which are all the nets of the new paths, have global routes then. The start nets that it left
# alone have only their detailed wires, which the estimate leaves out, so the start paths read short
# here. Their extracted wires cannot stand beside the estimates, since a net whose pins changed keeps
# its old parasitics, and estimates from the placement read the new carry chains 128 ps shorter than
# extraction did.
global_route -end_incremental
proc time_patch {label} {
    estimate_parasitics -global_routing
    report_stage $label
}
time_patch "patched"

# Repair only what the patch touched. Every start cell, and every start net whose pins did not change,
# the clock tree among them, is dont-touch and locked, so that no start cell is moved or resized.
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
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [dict exists $start_pins $name] && [net_pins $net] eq [dict get $start_pins $name]} {
        lappend held_nets $name
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts "eco_counters: [llength $held_cells] start cells and [llength $held_nets] start nets held for the repair"
keep_port_buffers
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -skip_cell_moves -setup_margin $::env(ECO_SETUP_MARGIN)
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
        puts "eco_counters: start cell $name changed from $state to [dict get $after $name]"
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
set added [expr {[llength [$block getInsts]] - [dict size $before] + [llength $removed]}]
puts "eco_counters: $added cells added, [llength $removed] removed, $moved start cells moved or resized;\
    wires of $touched start nets dropped"
global_route -end_incremental
time_patch "repaired"
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > $reports/worst_path.rpt
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 > $reports/worst_hold_path.rpt
if {$moved > 0} {
    error "eco_counters: $moved start cells moved or resized"
}

# fill again and hand the placement and the guides to the detailed router
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_stage counters/route
write_guides $reports/$design.guide
