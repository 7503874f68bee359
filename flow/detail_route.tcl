# Detailed routing

set folder $::env(ROUTE_DIR)
set design $::env(TOP)
set_thread_count $::env(THREADS)

# placement and guides of the global route
read_lef $::env(TECH7_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(TAP_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $folder/$design.def
set_routing_layers -signal M2-M7 -clock M4-M7
read_guides $folder/$design.guide

# The router takes the die as it is, the L, and counts its notch as a wide shape: every wire keeps
# the layers' spacing from the notch edges, as sign-off's routing check does. A port of a block ends
# on its edge, so each of the 856 ports on the notch edges touched that shape, and the router left a
# short and a line-end marker on each (1,712), which no wire mends. For the router alone, the shape
# of each notch-edge port is therefore cut back from the notch edge by the spacing that the router
# keeps from a wide shape on M4 and M5 (0.072 um, the technology's spacing table for widths above
# 0.025 um; a cut of 0.048 um left a spacing marker on each of the 856 ports). The full shapes are
# put back before the DEF is written, so that every port ends on its edge, and the wires that the
# router joined to the short shape lie inside the full one.
set block [ord::get_db_block]
set quadrant [expr {[[$block getDieArea] xMax] / 2}]
set cut_back [expr {round(0.072 * [$block getDbUnitsPerMicron])}]
set notch_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set shapes {}
        set on_notch 0
        foreach shape [$bpin getBoxes] {
            set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            lappend shapes [list [$shape getTechLayer] {*}$rect]
            lassign $rect x0 y0 x1 y1
            if {($x1 == $quadrant && $y0 >= $quadrant) || ($y1 == $quadrant && $x0 >= $quadrant)} {
                set on_notch 1
            }
        }
        if {$on_notch} {
            lappend notch_pins [list $bterm [$bpin getPlacementStatus] $shapes]
        }
    }
}
proc draw_pin {bterm status shapes cut} {
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$x1 == $::quadrant && $y0 >= $::quadrant} {
            set x1 [expr {$x1 - $cut}]
        } elseif {$y1 == $::quadrant && $x0 >= $::quadrant} {
            set y1 [expr {$y1 - $cut}]
        }
        if {$x1 <= $x0 || $y1 <= $y0} {
            error "detail_route: port [$bterm getName] is no longer than the cut-back of $cut"
        }
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus $status
}
foreach pin $notch_pins {
    draw_pin {*}$pin $cut_back
}
puts "detail_route: [llength $notch_pins] notch-edge ports cut back by $cut_back nm for the router"

# route, and keep the markers that are left
set start [clock seconds]
detailed_route -output_drc $folder/drc.rpt -verbose 1
puts "detail_route: [expr {[clock seconds] - $start}] s"

# Route the nets at the markers once more from scratch. An incremental route of an ECO can stall
# on a few nets among the finished wires, and a fresh start of those nets mostly closes them.
set marked {}
set report [open $folder/drc.rpt]
while {[gets $report line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set marked $name 1
    }
}
close $report
if {[dict size $marked] > 0} {
    file rename -force $folder/drc.rpt $folder/drc_first.rpt
    set dropped 0
    foreach name [dict keys $marked] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    puts "detail_route: wires of $dropped nets at markers dropped, routing again"
    detailed_route -output_drc $folder/drc.rpt -verbose 1
    puts "detail_route: [expr {[clock seconds] - $start}] s"
}

# every notch-edge port back to its full shape, ending on its edge
foreach pin $notch_pins {
    draw_pin {*}$pin 0
}

write_def $folder/routed.def
puts "detail_route: wrote $folder/routed.def"
