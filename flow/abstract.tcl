# Block abstract and netlist

set corners {TT}
set design_input $::env(BUILD_DIR)/$::env(VIEWS_FROM)/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]

# Obstruct each layer in use over the whole box. scripts/abstract_lef.py then cuts the
# obstructions to the L and out of the pins.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

# leave the fill, decap and tap cells out of the netlist, as they carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build_dir/views/$design.v
puts "abstract: wrote $::env(ABSTRACT_LEF) and $build_dir/views/$design.v"
