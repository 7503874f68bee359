# Block abstract and netlist

set corners {TT}
set design_input $::env(BUILD_DIR)/$::env(VIEWS_FROM)/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]

set views $build_dir/views
file mkdir $views

# Obstruct each layer over the whole block, as its wiring fills M1 to M7.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# The netlist leaves out the fill and tap cells, which carry no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/$design.v

# constraints as they stand against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $views/$design.sdc
puts "abstract: wrote $views/$design.lef, .v and .sdc"
