# Goatfish-RNM synthesis

set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# libraries, standard cells first because the first one sets the units
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(DONT_USE_CELLS)

# seven-layer wires
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(TECH7_DIR)/setRC.tcl

# Keep every register of the RTL under its own name and polarity, because sign-off's register checks and the
# equivalence check pair them by name and stored value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set includes {}
foreach folder $::env(RTL_INCLUDES) {
    lappend includes -include $folder
}
read_rtl -top $::env(TOP) -parameter SLOTS=$::env(SLOTS) {*}$includes {*}$::env(RTL_FILES)

# The SDC sources sign-off's port helper, which lies outside the SDC's own folder.
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Mark the instantiated clock gates dont_touch, so that an always-enabled one is kept too.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] instantiated clock gates kept"

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
set cells [llength [get_cells -hierarchical *]]
set slvt [llength [get_cells -hierarchical * -filter "ref_name =~ *_ASAP7_75t_SL"]]
puts [format "synth: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

write_netlist $out/goatfish_rnm.v
puts "synth: wrote $out/goatfish_rnm.v"
