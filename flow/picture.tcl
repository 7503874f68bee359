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

# Draw the routed overview with the GUI's display controls, which take colours and highlights but do
# nothing in batch, so the overview must run under openroad -gui.
if {[info exists ::env(PICTURE_WIRING)] && $::env(PICTURE_WIRING) eq "overview"} {
    if {![gui::enabled]} {
        error "picture: the overview needs openroad -gui"
    }

    # Hide supplies, fill cells and labels
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false

    # Fill the macros through their M1 obstruction, which covers each macro whole. The cells' pins are
    # hidden above, so the cells keep their grey outlines.
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M1" visible true
    gui::set_display_controls "Layers/M1" color "#4878c0"

    # Tint upper signal layers by direction
    foreach {layer color} {M4 "#ff905020" M5 "#60a0ff20" M6 "#ff905020" M7 "#60a0ff20"} {
        gui::set_display_controls "Layers/$layer" visible true
        gui::set_display_controls "Layers/$layer" color $color
    }

    # Highlight each SRAM group's nets (green, yellow and magenta)
    set highlighted 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        switch -glob [$inst getName] {
            u_checkpoints.* { set group 0 }
            u_free_list.*   { set group 1 }
            u_history.*     { set group 3 }
            default         { continue }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                gui::highlight_net [$net getName] $group
                incr highlighted
            }
        }
    }
    puts "picture: highlighted $highlighted SRAM nets"

    # Name the area, as the offscreen GUI has no view of its own. At 0.05 um a pixel the faint wires
    # blend into a density once the picture is shrunk, and the highlights leave the macros visible.
    set die [[ord::get_db_block] getDieArea]
    set area {}
    foreach edge {xMin yMin xMax yMax} margin {-2 -2 2 2} {
        lappend area [expr {[ord::dbu_to_microns [$die $edge]] + $margin}]
    }
    set options {}
    set resolution 0.05
}

# Draw at 0.2 um a pixel, the coarsest scale at which the standard cells are still drawn.
if {![info exists resolution]} {
    set resolution 0.2
}
set command [list save_image -resolution $resolution]
if {[info exists area]} {
    lappend command -area $area
}
foreach option $options {
    lappend command -display_option $option
}
{*}$command $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
