# Detailed routing

set folder $::env(ROUTE_DIR)
set design $::env(TOP)
set_thread_count $::env(THREADS)

# Copy a text file, leaving out what matches a pattern.
proc copy_without {source target pattern} {
    set input [open $source]
    set text [read $input]
    close $input
    set count [regsub -all -line $pattern $text {} text]
    set output [open $target w]
    puts -nonewline $output $text
    close $output
    puts "detail_route: $target leaves out $count pieces of $source"
}

# Give the router a copy of the technology without V9 and Pad, and the placement without their
# tracks and rules. Both layers lie above the removed M8 and M9 and no via reaches them, and the
# router stops on a cut layer without vias (DRT-0233) or crashes in track assignment.
copy_without $::env(TECH7_LEF) $folder/router_tech.lef {^LAYER (V9|Pad)\n(.*\n)*?END \1\n}
copy_without $folder/$design.def $folder/router_input.def {^\s*(TRACKS .* LAYER Pad ;|\+ LAYER Pad .*)\n}

# placement and guides of the global route
read_lef $folder/router_tech.lef
foreach lef [concat $::env(CELL_LEFS) $::env(TAP_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $folder/router_input.def
set_routing_layers -signal M2-M7 -clock M4-M7
read_guides $folder/$design.guide

# route, and keep the markers that are left
set start [clock seconds]
detailed_route -output_drc $folder/drc.rpt -verbose 1
puts "detail_route: [expr {[clock seconds] - $start}] s"

write_def $folder/routed.def
puts "detail_route: wrote $folder/routed.def"
