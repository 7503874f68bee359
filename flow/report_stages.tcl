# Worst paths by pipeline stage

set corners {SS}
set stage $::env(REPORT_STAGE)
set design_input $::env(BUILD_DIR)/$stage/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]

estimate_parasitics -placement

# Report the worst setup slack into each unit's registers
set units {u_decode_buffer u_stage_i u_stage_f u_map_table u_dispatch_buffer u_free_list u_checkpoints u_history
           u_recovery u_registers u_ahb_core u_ahb_fabric}
foreach unit $units {
    set pins [get_pins -quiet "${unit}.*/D"]
    if {[llength $pins] == 0} {
        puts "stages: $unit: no register inputs found"
        continue
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        puts "stages: $unit: unconstrained"
        continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "stages: %-18s worst slack %8.1f ps  from %s to %s" $unit [get_property $path slack] $start $end]
}

# Report the ready and valid ports that enter logic in their own cycle
foreach port {dsp_ready dec_valid flush_valid} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] 0]
    puts [format "stages: port %-12s worst slack %8.1f ps  to %s" $port [get_property $path slack] \
              [get_full_name [get_property $path endpoint]]]
}
foreach port {dec_ready dsp_valid} {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1] 0]
    puts [format "stages: port %-12s worst slack %8.1f ps  from %s" $port [get_property $path slack] \
              [get_full_name [get_property $path startpoint]]]
}
