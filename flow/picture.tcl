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
}

# Draw at 0.2 um a pixel, the coarsest scale at which the standard cells are still drawn.
set command [list save_image -resolution 0.2]
foreach option $options {
    lappend command -display_option $option
}
{*}$command $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
