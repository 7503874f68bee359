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

# route, and keep the markers that are left
set start [clock seconds]
detailed_route -output_drc $folder/drc.rpt -verbose 1
puts "detail_route: [expr {[clock seconds] - $start}] s"

write_def $folder/routed.def
puts "detail_route: wrote $folder/routed.def"
