# Goatfish-RNM sign-off limits

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 85,000
cells = 170000

[limits]
ir_drop_pct = 3

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeregfile_32x46 = 2.0

[timing]
max_delay_ns = 0.870

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.870
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# Decode link
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Dispatch link
[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Commit
[[timing.port]]
name = "cmt_*"
modes = ["func"]
input_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Branch resolution
[[timing.port]]
name = "flush_*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Sustained workload: one group per cycle
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

# Outline at RTL freeze: the bounding box of the L that 56% starting utilization gives
# for the frozen netlist (222.48 um square less its north-east quarter)
[[goal]]
figure = "die_area_um2"
max = 49500.0
