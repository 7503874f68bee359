# Layout picture

read_lef $::env(TECH7_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(TAP_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the supply nets, whose M6 and M7 straps would cover the cells, macros and channels.
set options [list {Nets/Power false} {Nets/Ground false}]

# Show only the clock's wiring of a routed layout, as the signal wires would hide the cells.
if {[info exists ::env(PICTURE_WIRING)] && $::env(PICTURE_WIRING) eq "clock"} {
    lappend options {Nets/Signal false}
}

# Route globally for the congestion map, with the route stage's layers and adjustments, since the
# database read from DEF keeps no global routes.
if {[info exists ::env(PICTURE_CONGESTION)]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach {layer adjustment} {M2 0.35 M3 0.25 M4 0.15 M5 0.10 M6 0.0 M7 0.05} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion -congestion_iterations 30
    lappend options {{Heat Maps/Routing Congestion} true} {Nets/Signal false} {Nets/Clock false}

    # Give the map a legend of its colours, usage in percent of each gcell's capacity from 0 to 100%.
    # Gcells at 100% and over take the top colour.
    gui::set_heatmap Routing DisplayMin 0
    gui::set_heatmap Routing DisplayMax 100
    gui::set_heatmap Routing ShowLegend 1

    # Draw at 0.4 um a pixel. The legend keeps its size in pixels, so at 0.2 um it was unreadable once
    # shrunk to 560 pixels for the records, and the heat map needs no cells drawn.
    set resolution 0.4
}

# Draw at 0.2 um a pixel, the coarsest scale at which the standard cells are still drawn.
if {![info exists resolution]} {
    set resolution 0.2
}
set command [list save_image -resolution $resolution]
foreach option $options {
    lappend command -display_option $option
}
{*}$command $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
