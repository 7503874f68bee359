# Spare cells and decoupling fill

set corners {SS FF}
set design_input $::env(BUILD_DIR)/counters/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/spares/route
file mkdir $reports

proc report_stage {label} {
    foreach corner $::corners {
        puts [format "eco_spares: %s: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label \
            $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

# time the counters ECO on its own extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/counters/$design.spef
report_stage "start"

# Record every start cell's master and place, and every routed net's pins.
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
remove_fillers
set before [instance_state]
set routed_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set routed_pins [$net getName] [net_pins $net]
    }
}
global_route -start_incremental

# Spare mix of one cluster, as master and count (SPARE_MIX). Every spare that has inputs gets a
# tie-low cell of its own, so that a metal fix that takes a spare cuts only that spare's tie wires.
set spare_mix {}
foreach entry $::env(SPARE_MIX) {
    lassign [split $entry =] kind count
    lappend spare_mix $kind $count
}
set pitch $::env(SPARE_PITCH)
set distance $::env(SPARE_DISTANCE)

# Find the standard cells, which every cluster must serve.
proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core_box [$block getCoreArea]
set logic {}
foreach inst [$block getInsts] {
    if {[is_logic $inst]} {
        lappend logic [centre $inst]
    }
}

# Free stretches of every row, from the rows and the cells that stand in them. A stretch is
# {x_min y x_max orientation} in database units.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base 1000000000
foreach row [$block getRows] {
    set row_base [expr {min($row_base, [[$row getBBox] yMin])}]
}
proc row_gaps {minimum} {
    set occupied [dict create]
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
            dict lappend occupied $y [list [$box xMin] [$box xMax]]
        }
    }
    set gaps {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set x [$box xMin]
        set stretches {}
        if {[dict exists $occupied $y]} {
            set stretches [lsort -integer -index 0 [dict get $occupied $y]]
        }
        lappend stretches [list [$box xMax] [$box xMax]]
        foreach stretch $stretches {
            lassign $stretch x0 x1
            set end [expr {min($x0, [$box xMax])}]
            if {$end - $x >= $minimum} {
                lappend gaps [list $x $y $end [$row getOrient]]
            }
            set x [expr {max($x, $x1)}]
        }
    }
    return $gaps
}

# Keep spares out of the macros and their halos, out of the notch and out of the gcells that the base
# route left over capacity. Every signal pin of a spare must also have a shape clear of the spans of
# the M6 and M7 straps, whose via stacks down to the rails take M2 and M3 there, so that each pin can
# be reached on M2 and M3. A spare may straddle a strap with no pin under it, which lets the scan
# flops into the 2.5 um channels between the checkpoint SRAMs, where the straps leave no free
# stretch as wide as an SDFHx1.
set keep_out {}
set halo [expr {round(4 * 0.27 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set hard 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr hard
    }
}
set widen 0
set report [open $build_dir/route/congestion.rpt]
set congested 0
while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend keep_out [list [expr {round($x0 * $dbu) - $widen}] [expr {round($y0 * $dbu) - $widen}] \
            [expr {round($x1 * $dbu) + $widen}] [expr {round($y1 * $dbu) + $widen}]]
        incr congested
    }
}
close $report
set strap_margin [expr {round(0.05 * $dbu)}]
set spans [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M6 M7}} {
                continue
            }
            set key [list [$wire xMin] [$wire xMax] [[$wire getTechLayer] getName]]
            if {[dict exists $spans $key]} {
                lassign [dict get $spans $key] y0 y1
                dict set spans $key [list [expr {min($y0, [$wire yMin])}] [expr {max($y1, [$wire yMax])}]]
            } else {
                dict set spans $key [list [$wire yMin] [$wire yMax]]
            }
        }
    }
}
set strap_cuts [dict create]
dict for {key range} $spans {
    lassign $key x0 x1
    lassign $range y0 y1
    set first [expr {int(floor(($y0 - $row_base) / double($row_height)))}]
    for {set y [expr {$row_base + max($first, 0) * $row_height}]} {$y < $y1} {incr y $row_height} {
        if {$y + $row_height > $y0} {
            dict lappend strap_cuts $y [list [expr {$x0 - $strap_margin}] [expr {$x1 + $strap_margin}]]
        }
    }
}
puts "eco_spares: spares kept out of macros, $hard hard blockages and $congested congested gcells, and\
    their pins off [dict size $spans] strap spans on M6 and M7"

# free stretches for spares, by row, without the keep-out
set cuts [dict create]
foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    set first [expr {int(floor(($y0 - $row_base) / double($row_height)))}]
    for {set y [expr {$row_base + max($first, 0) * $row_height}]} {$y < $y1} {incr y $row_height} {
        if {$y + $row_height > $y0} {
            dict lappend cuts $y [list $x0 $x1]
        }
    }
}
set free [dict create]
foreach gap [row_gaps $site_width] {
    lassign $gap x y end orient
    set pieces [list [list $x $end]]
    if {[dict exists $cuts $y]} {
        foreach cut [dict get $cuts $y] {
            lassign $cut c0 c1
            set kept {}
            foreach piece $pieces {
                lassign $piece p0 p1
                if {$c1 <= $p0 || $c0 >= $p1} {
                    lappend kept $piece
                    continue
                }
                if {$c0 > $p0} {
                    lappend kept [list $p0 [expr {$p0 + (($c0 - $p0) / $::site_width) * $::site_width}]]
                }
                if {$c1 < $p1} {
                    lappend kept [list [expr {$p1 - (($p1 - $c1) / $::site_width) * $::site_width}] $p1]
                }
            }
            set pieces $kept
        }
    }
    foreach piece $pieces {
        lassign $piece p0 p1
        if {$p1 > $p0} {
            dict lappend free $y [list $p0 $p1 $orient]
        }
    }
}
set free_rows [lsort -integer [dict keys $free]]

# x ranges of each signal pin's shapes on M1 and M2, from the cell's origin
proc pin_ranges {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set ranges {}
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] in {M1 M2}} {
                    lappend ranges [list [$shape xMin] [$shape xMax]]
                }
            }
        }
        lappend pins $ranges
    }
    return $pins
}

# A place is clear when every pin has a shape off every strap span of the row.
proc pins_clear {pins left row} {
    if {![dict exists $::strap_cuts $row]} {
        return 1
    }
    set cuts [dict get $::strap_cuts $row]
    foreach ranges $pins {
        set reachable 0
        foreach range $ranges {
            lassign $range a b
            set a [expr {$left + $a}]
            set b [expr {$left + $b}]
            set under 0
            foreach cut $cuts {
                lassign $cut c0 c1
                if {$a < $c1 && $b > $c0} {
                    set under 1
                    break
                }
            }
            if {!$under} {
                set reachable 1
                break
            }
        }
        if {!$reachable} {
            return 0
        }
    }
    return 1
}

# Take the free place nearest a point for a cell, with its pins clear of the straps, and mark it
# used. Rows are searched outwards from the point's row until a row lies farther than the best place
# found, and each stretch from the site nearest the point outwards.
proc take_place {x y master {peek 0}} {
    set width [$master getWidth]
    set pins [pin_ranges $master]
    set best {}
    set best_distance 1e18
    set start [lsearch -integer -sorted -bisect $::free_rows [expr {$y - $::row_height / 2}]]
    set start [expr {max($start, 0)}]
    set count [llength $::free_rows]
    foreach direction {1 -1} {
        set index [expr {$direction > 0 ? $start : $start - 1}]
        while {$index >= 0 && $index < $count} {
            set row [lindex $::free_rows $index]
            set dy [expr {abs($row + $::row_height / 2 - $y)}]
            if {$dy >= $best_distance} {
                break
            }
            set position 0
            foreach stretch [dict get $::free $row] {
                lassign $stretch x0 x1 orient
                if {$x1 - $x0 >= $width} {
                    set wanted [expr {$x - $width / 2}]
                    set wanted [expr {$x0 + (($wanted - $x0) / $::site_width) * $::site_width}]
                    set wanted [expr {max($x0, min($wanted, $x1 - $width))}]
                    for {set step 0} {$step <= 120} {incr step} {
                        set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $::site_width}]
                        set left [expr {$wanted + $offset}]
                        if {$left < $x0 || $left + $width > $x1} {
                            continue
                        }
                        set distance [expr {abs($left + $width / 2 - $x) + $dy}]
                        if {$distance >= $best_distance} {
                            continue
                        }
                        if {[pins_clear $pins $left $row]} {
                            set best_distance $distance
                            set best [list $row $position $left $orient]
                            break
                        }
                    }
                }
                incr position
            }
            incr index $direction
        }
    }
    if {$peek} {
        return $best_distance
    }
    if {$best eq {}} {
        error "eco_spares: no free place for [$master getName]"
    }
    lassign $best row position left orient
    set stretches [dict get $::free $row]
    lassign [lindex $stretches $position] x0 x1
    set pieces {}
    if {$left > $x0} {
        lappend pieces [list $x0 $left $orient]
    }
    if {$x1 > $left + $width} {
        lappend pieces [list [expr {$left + $width}] $x1 $orient]
    }
    dict set ::free $row [lreplace $stretches $position $position {*}$pieces]
    return [list $left $row $orient $best_distance]
}

# Put one cluster in every square of the grid that holds standard cells, at the mean of their
# centres, so that a cluster stands among the cells that it serves and not in a macro's channel.
proc cluster_points {cells pitch} {
    set squares [dict create]
    foreach cell $cells {
        lassign $cell x y
        set key [list [expr {($x - [$::core_box xMin]) / $pitch}] [expr {($y - [$::core_box yMin]) / $pitch}]]
        dict lappend squares $key $cell
    }
    set points {}
    dict for {key members} $squares {
        set sum_x 0.0
        set sum_y 0.0
        foreach cell $members {
            lassign $cell x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend points [list [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]]
    }
    return $points
}
set clusters [cluster_points $logic [expr {round($pitch * $dbu)}]]
puts "eco_spares: [llength $clusters] clusters on a grid of $pitch um"

# Add clusters where the grid leaves cells farther than D less 3 um for a cluster's spread. Each new
# cluster stands at the mean of the left-over cells within that reach of the first one left, until
# every cell is served.
set reach [expr {round(($distance - 3.0) * $dbu)}]
proc nearest_point {points x y} {
    set nearest 1e18
    foreach point $points {
        lassign $point px py
        set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
    }
    return $nearest
}
set left_over {}
foreach cell $logic {
    if {[nearest_point $clusters {*}$cell] > $reach} {
        lappend left_over $cell
    }
}
puts "eco_spares: [llength $left_over] cells farther than [expr {$distance - 3.0}] um from the grid's clusters"
set added 0
while {[llength $left_over] > 0} {
    lassign [lindex $left_over 0] x0 y0
    set sum_x 0.0
    set sum_y 0.0
    set group 0
    foreach cell $left_over {
        lassign $cell x y
        if {abs($x - $x0) + abs($y - $y0) <= $reach} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr group
        }
    }
    set point [list [expr {round($sum_x / $group)}] [expr {round($sum_y / $group)}]]
    if {[nearest_point [list $point] $x0 $y0] > $reach} {
        set point [list $x0 $y0]
    }
    lappend clusters $point
    incr added
    set kept {}
    foreach cell $left_over {
        if {[nearest_point [list $point] {*}$cell] > $reach} {
            lappend kept $cell
        }
    }
    set left_over $kept
}
puts "eco_spares: $added clusters added for them"
puts "eco_spares: [llength $clusters] clusters"

# Create the spares and their ties, each in the free place nearest its cluster's point and each tie
# beside its spare, the widest cells first.
set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]
set order {}
foreach {kind count} $spare_mix {
    lappend order [list $kind $count [[$db findMaster ${kind}_ASAP7_75t_L] getWidth]]
}
set order [lsort -integer -decreasing -index 2 $order]
set spares {}
set spread 0
proc place_cell {inst x y} {
    lassign [take_place $x $y [$inst getMaster]] left row orient distance
    $inst setOrient $orient
    $inst setLocation $left $row
    $inst setPlacementStatus PLACED
    return $distance
}
# Spare centres of each kind in bins of D, so that a search of the nine bins round a cell finds every
# spare within D of it.
set reach [expr {round($distance * $dbu)}]
set kind_bins [dict create]
proc add_to_bins {kind inst} {
    lassign [centre $inst] x y
    dict lappend ::kind_bins $kind,[expr {$x / $::reach}],[expr {$y / $::reach}] [list $x $y]
}
proc served {kind x y} {
    set bx [expr {$x / $::reach}]
    set by [expr {$y / $::reach}]
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key $kind,[expr {$bx + $i}],[expr {$by + $j}]
            if {![dict exists $::kind_bins $key]} {
                continue
            }
            foreach point [dict get $::kind_bins $key] {
                lassign $point px py
                if {abs($px - $x) + abs($py - $y) <= $::reach} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc place_cluster {x y} {
    set prefix [format "spare_x%dy%d" [expr {round($x / double($::dbu))}] [expr {round($y / double($::dbu))}]]
    if {[$::block findInst ${prefix}_[lindex $::order 0 0]_0] ne "NULL"} {
        error "eco_spares: two clusters named $prefix"
    }
    set cluster_spread 0
    foreach entry $::order {
        lassign $entry kind count
        set master [$::db findMaster ${kind}_ASAP7_75t_L]
        if {$master eq "NULL"} {
            error "eco_spares: no LVT master for $kind"
        }
        for {set index 0} {$index < $count} {incr index} {
            set name ${prefix}_${kind}_$index
            set spare [odb::dbInst_create $::block $master $name]
            set moved [place_cell $spare $x $y]
            set ::spread [expr {max($::spread, $moved)}]
            set cluster_spread [expr {max($cluster_spread, $moved)}]
            lappend ::spares $spare
            add_to_bins $kind $spare

            # Tie every input, the flop's clock pin too, to a tie-low cell beside the spare.
            set inputs {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    lappend inputs [$mterm getName]
                }
            }
            if {[llength $inputs] == 0} {
                continue
            }
            set tie [odb::dbInst_create $::block $::tie_low ${name}_tie]
            lassign [centre $spare] sx sy
            place_cell $tie $sx $sy
            set net [odb::dbNet_create $::block ${name}_low]
            [$tie findITerm L] connect $net
            foreach pin $inputs {
                [$spare findITerm $pin] connect $net
            }
            lappend ::spares $tie
        }
    }
    if {$cluster_spread > 5 * $::dbu} {
        puts [format "eco_spares: %s spreads %.1f um from its point" $prefix [expr {$cluster_spread / double($::dbu)}]]
    }
}
foreach cluster $clusters {
    place_cluster {*}$cluster
}

# A wide spare can land far from its cluster's point in a narrow channel between macros. Find each
# cell that has no spare of some kind within D, and put a whole cluster at the first such cell until
# every cell is served. A cell for which no free place within D takes a spare of the kind cannot be
# served, and is reported.
set kinds {}
foreach entry $order {
    lappend kinds [lindex $entry 0]
}
set missing {}
foreach cell $logic {
    foreach kind $kinds {
        if {![served $kind {*}$cell]} {
            lappend missing [list $kind {*}$cell]
        }
    }
}
puts "eco_spares: [llength $missing] cell and kind pairs farther than $distance um from a spare of the kind"
set unserved {}
set added 0
while {[llength $missing] > 0} {
    lassign [lindex $missing 0] kind x y
    if {[take_place $x $y [$db findMaster ${kind}_ASAP7_75t_L] 1] > $reach} {
        lappend unserved [lindex $missing 0]
        set missing [lrange $missing 1 end]
        continue
    }
    place_cluster $x $y
    lappend clusters [list $x $y]
    incr added
    set kept {}
    foreach pair $missing {
        if {![served {*}$pair]} {
            lappend kept $pair
        }
    }
    if {[lsearch -exact $kept [lindex $missing 0]] >= 0} {
        lappend unserved [lindex $missing 0]
        set kept [lsearch -all -inline -not -exact $kept [lindex $missing 0]]
    }
    set missing $kept
}
puts "eco_spares: $added clusters added where a kind was missing, [llength $clusters] clusters in all"
foreach pair $unserved {
    lassign $pair kind x y
    puts [format "eco_spares: no %s can stand within %s um of the cell at (%.2f, %.2f)" $kind $distance \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "eco_spares: [llength $spares] spare and tie cells placed"
puts [format "eco_spares: every spare lies within %.2f um of its cluster's point (Manhattan)" \
    [expr {$spread / double($dbu)}]]
check_placement -verbose

# Decoupling fill: every gap of a row that takes a DECAP cell gets the widest that fit, and filler
# cells take the rest. Gaps beside the clock tree's buffers, the map table, the dispatch buffer and
# the SRAMs' supply pins are filled first, and the fill is counted by the first of these that a gap
# lies within 1 um of.
set decap_masters {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1} {
    lappend decap_masters [$db findMaster ${name}_ASAP7_75t_L]
}
set gaps [row_gaps [[lindex $decap_masters end] getWidth]]
puts "eco_spares: [llength $gaps] row gaps take a DECAP cell"

# Mark bins of two rows' height within 1 um of the priority objects, the first class that reaches a
# bin keeping it.
set bin [expr {2 * $row_height}]
set near 2
set classes {clock map dispatch sram}
set marks [dict create]
proc mark_area {class box} {
    set x0 [expr {[$box xMin] / $::bin - $::near}]
    set x1 [expr {[$box xMax] / $::bin + $::near}]
    set y0 [expr {[$box yMin] / $::bin - $::near}]
    set y1 [expr {[$box yMax] / $::bin + $::near}]
    for {set x $x0} {$x <= $x1} {incr x} {
        for {set y $y0} {$y <= $y1} {incr y} {
            if {![dict exists $::marks $x,$y]} {
                dict set ::marks $x,$y $class
            }
        }
    }
}
foreach class $classes {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        switch $class {
            clock {
                set hit [expr {[string match clkbuf* $name] || [string match ICG* [$master getName]]}]
            }
            map {
                set hit [string match u_map_table* $name]
            }
            dispatch {
                set hit [string match u_dispatch_buffer* $name]
            }
            sram {
                set hit [$master isBlock]
            }
        }
        if {$hit} {
            mark_area $class [$inst getBBox]
        }
    }
}
proc gap_class {gap} {
    lassign $gap x0 y x1
    for {set x [expr {$x0 / $::bin}]} {$x <= $x1 / $::bin} {incr x} {
        set key $x,[expr {$y / $::bin}]
        if {[dict exists $::marks $key]} {
            return [dict get $::marks $key]
        }
    }
    return other
}
set ordered [dict create]
foreach class [concat $classes other] {
    dict set ordered $class {}
}
foreach gap $gaps {
    dict lappend ordered [gap_class $gap] $gap
}

# Fill each gap from its left end with the widest DECAP cells that fit.
set decaps 0
set decap_area 0
set counts [dict create]
foreach class [concat $classes other] {
    set class_count 0
    foreach gap [dict get $ordered $class] {
        lassign $gap x y end orient
        foreach master $decap_masters {
            set width [$master getWidth]
            while {$end - $x >= $width} {
                set decap [odb::dbInst_create $block $master decap_$decaps]
                $decap setOrient $orient
                $decap setLocation $x $y
                $decap setPlacementStatus PLACED
                incr x $width
                incr decaps
                incr class_count
                dict incr counts [$master getName]
                set decap_area [expr {$decap_area + $width * [$master getHeight]}]
            }
        }
    }
    puts "eco_spares: $class_count DECAP cells beside $class"
}
dict for {name count} $counts {
    puts "eco_spares: $count $name"
}
puts [format "eco_spares: %d DECAP cells, %.1f um2" $decaps [expr {$decap_area / double($dbu * $dbu)}]]

# filler cells in what is left
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Check that no start cell moved or changed, and drop the wires of every start net whose pins changed.
set after [instance_state]
set moved 0
dict for {name state} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $state} {
        incr moved
        puts "eco_spares: start cell $name changed"
    }
}
if {$moved > 0} {
    error "eco_spares: $moved start cells moved, resized or removed"
}
set touched 0
dict for {name pins} $routed_pins {
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_pins $net] ne $pins} {
        incr touched
    }
}
if {$touched > 0} {
    error "eco_spares: $touched start nets changed their pins"
}
puts "eco_spares: no start cell or start net changed"

# route the tie nets globally and hand the placement and the guides to the detailed router
global_route -end_incremental
report_stage "spares"
write_stage spares/route
write_guides $reports/$design.guide
