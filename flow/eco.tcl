# Timing ECO

set corners {SS FF}
set design_input $::env(BUILD_DIR)/final/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ports.tcl]

set block [ord::get_db_block]
set reports $build_dir/eco
file mkdir $reports

# Print setup and hold at each corner.
proc report_stage {label} {
    foreach corner $::corners {
        puts [format "eco: %s: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

# time the routed design on its extracted wires. Faults that the router left, such as a short, only
# warn, so that timing can still be read while markers remain.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(TECH7_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $reports/before.spef
read_spef $reports/before.spef
report_stage "routed"

# Keep each instance's master and place, and each net's pins, to find what the repair touches.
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
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
        dict set routed_pins [$net getName] [net_pins $net]
    }
}

# Repair slew, load, setup and hold on the extracted wires. A full setup repair here once resized about
# 2,100 cells, whose wires the router could not close again (171 markers in the ECO of the second
# pass), so setup is repaired a few cells at a time on the failing paths alone, with no cell moved and
# the clock tree left as built. It is needed since the SRAMs hang on the tree two to a net: the
# routed database then missed setup by 21.8 ps on eight ends from the map table to the dispatch
# buffer, 190 to 230 um apart, which slew repair alone left at -21.1 ps.
set hold_margin $::env(HOLD_MARGIN)
keep_port_buffers
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -few_cells -skip_cell_moves -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $hold_margin

# Give every end that still misses hold a buffer in front of it, which repair_timing can leave behind.
set hold_ends {}
with_output_to_variable text {
    report_checks -path_delay min -corner FF -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end
}
foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+) .*\(VIOLATED\)} $line -> pin]} {
        lappend hold_ends $pin
    }
}
set index 0
foreach pin $hold_ends {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
        -buffer_name eco_hold_$index -net_name eco_hold_$index
    incr index
}
puts "eco: $index hold buffers put in by hand"
check_port_buffers "repaired"

# Legalize only the new and changed cells: lock the others where they stand.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed or whose cells moved or changed size.
set after [instance_state]
set moved [dict create]
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        dict set moved $name 1
    }
}
set touched 0
dict for {name pins} $routed_pins {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set changed [expr {[net_pins $net] ne $pins}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: [dict size $moved] cells new, moved or resized; wires of $touched nets dropped"
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "repaired"

# fill again and hand the placement and the guides to the detailed router
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_stage eco/route
write_guides $build_dir/eco/route/$design.guide
