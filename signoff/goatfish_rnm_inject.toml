# Goatfish-RNM release 1.4: metal-only fix of ECC_INJECT on release 1.3
include = ["signoff/goatfish_rnm.limits.toml"]
design = "$build/inject/design.json"
patience = 3

# The patched copy of the sources, with release 1.2's and release 1.4's patches (make inject-src), and
# the metal fix on the spares ECO's routed database (make inject). The build folder can be named at the
# command line (-D build=build/NAME).
[vars]
build = "build"

# equiv compares with the patched RTL's synthesis, rtl with the patched RTL
[files]
synth = "$build/inject/synth/goatfish_rnm.v"
def = "$build/inject/goatfish_rnm.def"
gds = "$build/inject/goatfish_rnm.gds"

[platform]
lef = ["$build/tech7/lef/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# The fix changes the function, so the logic and the netlist are not kept. Every cell, fill included,
# stays where release 1.3 has it, and the wiring above M3 is release 1.3's.
[frozen]
start = "$build/spares/goatfish_rnm.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "a metal-only fix of ECC_INJECT on the released layout: eight spare cells of release 1.3 are wired into the cone by metal on M2 and M3 alone, and only their inputs are cut from their tie cells"

[[mode]]
name = "func"
sdc = ["constraints/goatfish_rnm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/goatfish_rnm_shift.sdc"]

# SRAMs: the kit ships typical Liberty only, so every corner uses it
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["macros/fakeregfile_32x46.sv"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after the first global placement"

# Only bit 1 of HTRANS tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY)
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, and the target treats both alike"

# Crossings between core_clk and fabric_clk, and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_core.acknowledge_q", "u_ahb_core.ready_q", "u_ahb_fabric.request_q"]
reason = "request and acknowledge of the four-phase bridge and the core's ready state, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer on core_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fabric_rst_n"]
to = ["u_fabric_reset.first_stage", "u_fabric_reset.second_stage"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer on fabric_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_fabric.address_q", "u_ahb_fabric.write_q", "u_ahb_fabric.write_data_q"]
to = ["u_ahb_core.address_q", "u_ahb_core.write_q", "u_ahb_core.write_data_q"]
reason = "held steady from before the request rises until the acknowledge is seen, and taken by the core half only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_core.read_data_q", "u_ahb_core.error_q"]
to = ["u_ahb_fabric.hrdata_q", "u_ahb_fabric.error_first_q", "u_ahb_fabric.hreadyout_q", "u_ahb_fabric.hresp_q"]
reason = "held steady while the acknowledge is high, and taken by the fabric half only on the synchronized acknowledge"


# ECO targets. No cell is added, removed, moved or resized: the fix takes spares of release 1.3. It
# routes eight new nets (one for each spare's output), changes twelve start nets that gain or lose a pin
# (the six write-data bits, the ECC_INJECT decode, the write and the access with its inverse, the error
# flop's own output and its old hold term) and cuts the tie nets of the eight spares, 28 nets in all,
# and every other wire is held as it was.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 28
