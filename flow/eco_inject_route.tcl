# Routing of the metal fix alone

set folder $::env(BUILD_DIR)/inject/route
set design $::env(TOP)
set_thread_count $::env(THREADS)

read_lef $::env(TECH7_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(TAP_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $folder/pruned.def
set block [ord::get_db_block]

# the fix's nets
set fix {}
set list [open $folder/fix_nets.txt]
while {[gets $list name] >= 0} {
    if {[$block findNet $name] eq "NULL"} {
        error "eco_inject_route: net $name of the fix is not in the DEF"
    }
    dict set fix $name 1
}
close $list

# Hold every wire: each becomes a special wire, which the router takes as a fixed shape and neither
# routes nor moves. Left as they were, the wires in the router's windows are moved too, those of the
# fix's own nets included.
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set walk [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "eco_inject_route: net [$net getName] has a via that is not the technology's"
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# A start net of the fix that keeps wires is held as it is, and its new pins get a net of their own,
# joined to the pin of the start net nearest to them: the new wire lands on that pin beside the held
# via, and its wiring is added to the start net's afterwards (eco_splice). A net without wires, new or
# cut back to nothing, is routed whole.
set old_pins [dict create]
set pin_file [open $folder/fix_pins.tsv]
while {[gets $pin_file line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign [split $line "\t"] name pin state
    dict set old_pins $name $pin $state
}
close $pin_file
proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set branches [open $folder/branches.tsv w]
puts $branches "# start net\tnet of its new pins\tjoined at"
set routed_whole 0
set anchors [dict create]
foreach name [dict keys $fix] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        incr routed_whole
        continue
    }
    set new {}
    set kept {}
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $old_pins $name $pin]} {
            lappend kept $iterm
        } else {
            lappend new $iterm
        }
    }
    if {$new eq {}} {
        error "eco_inject_route: net $name of the fix keeps its wires and gains no pin"
    }
    set xs 0
    set ys 0
    foreach iterm $new {
        lassign [centre $iterm] x y
        incr xs $x
        incr ys $y
    }
    set x [expr {$xs / [llength $new]}]
    set y [expr {$ys / [llength $new]}]
    # A short pin may have no room beside the held via, so pins of 0.15 um and more come first.
    set anchor ""
    foreach iterm $kept {
        lassign [centre $iterm] px py
        set extent 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set extent [expr {max($extent, [$shape getDX], [$shape getDY])}]
            }
        }
        set rank [list [expr {$extent < 0.15 * [$block getDbUnitsPerMicron]}] [expr {abs($px - $x) + abs($py - $y)}]]
        if {$anchor eq "" || [lindex $rank 0] < [lindex $best 0] || ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
            set anchor $iterm
            set best $rank
        }
    }
    if {$anchor eq ""} {
        error "eco_inject_route: net $name of the fix keeps its wires and none of its old pins"
    }
    set branch [odb::dbNet_create $block "eco_branch_$name"]
    $branch setSigType SIGNAL
    foreach iterm [concat $new [list $anchor]] {
        $iterm disconnect
        $iterm connect $branch
    }
    puts $branches "$name\t[$branch getName]\t[[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
    set box [$anchor getBBox]
    dict set anchors $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $branches

set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [string match eco_branch_* [$net getName]]} {
        continue
    }
    if {[dict exists $fix [$net getName]] && [$net getWire] eq "NULL"} {
        continue
    }
    incr shapes [hold_wire $net]
    $net setSpecial
    incr held
}
puts "eco_inject_route: $held nets held with $shapes wire shapes, the fix's own among them; $routed_whole nets of the fix routed whole, [expr {[dict size $fix] - $routed_whole}] joined by a branch"

# Cut the notch-edge ports back from the notch for the router, as the detailed route of the base
# layout does (flow/detail_route.tcl). Their nets are held, and only the fix's wiring is taken from
# this session, so the ports keep their full shapes in the layout.
set quadrant [expr {[[$block getDieArea] xMax] / 2}]
set cut_back [expr {round(0.072 * [$block getDbUnitsPerMicron])}]
set cut_ports 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set shapes {}
        set on_notch 0
        foreach shape [$bpin getBoxes] {
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
            if {$x1 == $quadrant && $y0 >= $quadrant} {
                set x1 [expr {$x1 - $cut_back}]
                set on_notch 1
            } elseif {$y1 == $quadrant && $x0 >= $quadrant} {
                set y1 [expr {$y1 - $cut_back}]
                set on_notch 1
            }
            lappend shapes [list [$shape getTechLayer] $x0 $y0 $x1 $y1]
        }
        if {!$on_notch} {
            continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus $status
        incr cut_ports
    }
}
puts "eco_inject_route: $cut_ports notch-edge ports cut back by $cut_back nm for the router"

# Route the fix's new wiring on M2 and M3, the layers next to the cells' pins, so that it costs as
# few masks as it can.
set_routing_layers -signal M2-M3
global_route -verbose
detailed_route -output_drc $folder/drc_all.rpt -bottom_routing_layer M2 -top_routing_layer M3 -verbose 1

# A branch lands on a pin that holds the via of its start net, which the router takes for a short
# between two nets, and for a held via whose M1 part alone is below the minimum area. Those markers,
# between a branch and its own start net and on the M1 of its pin, are left out of the router's
# report, and counted.
set all [open $folder/drc_all.rpt]
set kept [open $folder/drc.rpt w]
set marker {}
set virtual 0
set real 0
proc flush_marker {} {
    if {$::marker eq {}} {
        return
    }
    set nets [regexp -all -inline {net:(\S+)} [join $::marker]]
    set names {}
    foreach {match name} $nets {
        lappend names $name
    }
    set names [lsort -unique $names]
    lassign $names first second
    set on_anchor 0
    if {[llength $names] == 1 && [dict exists $::anchors $first] && [string match "*Min Area*" [join $::marker]]
        && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer M1} [join $::marker] -> x0 y0 x1 y1]} {
        set dbu [$::block getDbUnitsPerMicron]
        lassign [dict get $::anchors $first] a0 b0 a1 b1
        set on_anchor [expr {$x0 * $dbu >= $a0 && $y0 * $dbu >= $b0 && $x1 * $dbu <= $a1 && $y1 * $dbu <= $b1}]
    }
    if {$on_anchor || ([llength $names] == 2 && ($first eq "eco_branch_$second" || $second eq "eco_branch_$first"))} {
        incr ::virtual
    } else {
        puts $::kept [join $::marker "\n"]
        incr ::real
    }
    set ::marker {}
}
while {[gets $all line] >= 0} {
    if {[string match "violation type:*" $line]} {
        flush_marker
    }
    lappend marker $line
}
flush_marker
close $all
close $kept
puts "eco_inject_route: $real router markers kept in drc.rpt, $virtual between a branch and its own start net left out"

write_def $folder/fix_routed.def
puts "eco_inject_route: wrote $folder/fix_routed.def"
