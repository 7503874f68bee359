# Goatfish-RNM functional mode

# clocks
create_clock -name core_clk -period 870 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their Liberty is typical only (0.7 V, 25 C).
set srams [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Hold scan_en low, since functional operation never shifts and shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# port groups
set decode_inputs [get_ports {dec_*} -filter "direction == input"]
set decode_outputs [get_ports {dec_*} -filter "direction == output"]
set dispatch_inputs [get_ports {dsp_*} -filter "direction == input"]
set dispatch_outputs [get_ports {dsp_*} -filter "direction == output"]
set commit_inputs [get_ports {cmt_*}]
set flush_inputs [get_ports {flush_*}]
set fabric_inputs [get_ports {ahb_*} -filter "direction == input"]
set fabric_outputs [get_ports {ahb_*} -filter "direction == output"]

# Time chain 15 on fabric_clk and chains 0 to 14 on core_clk, because no chain mixes the two domains.
set fabric_chain 15
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set fabric_scan_input [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_output [get_ports "scan_out\[$fabric_chain\]"]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load -pin_load 4 [all_outputs]
set_load -pin_load 10 $fabric_outputs

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# decode link
set_input_delay {*}$core -min 0 $decode_inputs
set_input_delay {*}$core -max 350 $decode_inputs
set_output_delay {*}$core -min 0 $decode_outputs
set_output_delay {*}$core -max 435 $decode_outputs

# dispatch link
set_input_delay {*}$core -min 0 $dispatch_inputs
set_input_delay {*}$core -max 350 $dispatch_inputs
set_output_delay {*}$core -min 0 $dispatch_outputs
set_output_delay {*}$core -max 435 $dispatch_outputs

# commit
set_input_delay {*}$core -min 0 $commit_inputs
set_input_delay {*}$core -max 390 $commit_inputs

# branch resolution
set_input_delay {*}$core -min 0 $flush_inputs
set_input_delay {*}$core -max 470 $flush_inputs

# AHB-Lite
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_input_delay {*}$fabric -max 1000 $fabric_inputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
set_output_delay {*}$fabric -max 1000 $fabric_outputs

# scan ports
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$core -max 350 $core_scan_inputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$core -max 435 $core_scan_outputs
set_input_delay {*}$fabric -min 0 $fabric_scan_input
set_input_delay {*}$fabric -max 350 $fabric_scan_input
set_output_delay {*}$fabric -min 0 $fabric_scan_output
set_output_delay {*}$fabric -max 435 $fabric_scan_output

# Give the resets a zero delay on their own clocks, because the bounds below cover all their paths from the pins.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fabric_rst_n]

# clock crossings
# Bound core to fabric paths instead of timing them, because every one ends in an rnm_sync two-flop synchronizer
# behind a four-phase handshake that holds address and data until the acknowledge returns.
set_max_delay 870 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Bound fabric to core paths the same way, as they end in rnm_sync as well.
set_max_delay 870 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Skip hold from core to fabric, since the two clocks have no phase relation and the synchronizer settles any arrival.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Skip hold from fabric to core for the same reason.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# resets
# Bound core_rst_n instead of timing it to a clock, because it is asserted asynchronously and released by rnm_reset_sync.
set_max_delay 870 -ignore_clock_latency -from [get_ports core_rst_n]
# Skip hold and removal on core_rst_n, since its release is resynchronized inside the block.
set_false_path -hold -from [get_ports core_rst_n]
# Bound fabric_rst_n the same way, as it enters its own rnm_reset_sync on fabric_clk.
set_max_delay 870 -ignore_clock_latency -from [get_ports fabric_rst_n]
# Skip hold and removal on fabric_rst_n for the same reason.
set_false_path -hold -from [get_ports fabric_rst_n]
