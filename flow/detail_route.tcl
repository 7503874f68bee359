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

# Draw the notch for the router as an obstruction with no spacing of its own, inside a die of the
# L's bounding box. Taken from the L itself, the notch keeps the layers' spacing rules, so each
# port shape that touches a notch edge counted as a short and a line-end fault against it (1,712
# on the 856 notch-edge ports), which no wire mends. Without any obstruction the router wired
# through the notch. The L is restored before the DEF is written.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set outline [$block getDieAreaPolygon]
set box [$block getDieArea]
set quadrant [expr {[$box xMax] / 2}]
$block setDieArea [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set notch {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set obstruction [odb::dbObstruction_create $block [$tech findLayer $name] $quadrant $quadrant \
        [$box xMax] [$box yMax]]
    $obstruction setMinSpacing 0
    lappend notch $obstruction
}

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

# restore the L
foreach obstruction $notch {
    odb::dbObstruction_destroy $obstruction
}
$block setDieArea $outline

write_def $folder/routed.def
puts "detail_route: wrote $folder/routed.def"
