# Layout setup

set design $::env(TOP)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Load every corner unless the stage names its own.
if {![info exists corners]} {
    set corners {SS TT FF}
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

# design, from the netlist, from the previous stage or from a routed DEF
if {[string match *.odb $design_input]} {
    read_db $design_input
} else {
    read_lef $::env(TECH7_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(TAP_LEF) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    if {[string match *.def $design_input]} {
        read_def $design_input
    } else {
        read_verilog $design_input
        link_design $design
    }
}
puts "setup: $design from $design_input"

# constraints
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# wires of the seven-layer stack
source $::env(TECH7_DIR)/setRC.tcl

# Keep signals off M1, which holds the rails and the cells' pins.
proc set_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
if {![string match *.v $design_input]} {
    set_layers
}

# Write the stage's database and its DEF, which other tools and the checks read.
proc write_stage {stage} {
    set folder $::build_dir/$stage
    file mkdir $folder
    write_db $folder/$::design.odb
    write_def $folder/$::design.def

    # leave the fill, decap and tap cells out of the netlist, as they carry no logic
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $folder/$::design.v
    puts "$stage: wrote $folder/$::design.odb, .def and .v"
}
