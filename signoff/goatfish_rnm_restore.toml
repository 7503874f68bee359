# Goatfish-RNM release 1.6: release 1.5's layout with the pool-bound assertion mended
include = ["signoff/goatfish_rnm.limits.toml", "signoff/goatfish_rnm_stall_frozen.toml"]
design = "$build/restore/design.json"
patience = 3

# The patched copy of the sources, with the patches of releases 1.2, 1.4, 1.5 and 1.6 (make
# restore-src), and release 1.5's routed database (make stall), which the change leaves as it was. The
# build folder can be named at the command line (-D build=build/NAME). The frozen table and the goals
# are release 1.5's, whose fix this layout is.
[vars]
build = "build"

# equiv compares release 1.5's synthesis with the patched RTL, rtl reads the patched RTL
[files]
synth = "$build/stall/synth/goatfish_rnm.v"
def = "$build/stall/goatfish_rnm.def"
gds = "$build/stall/goatfish_rnm.gds"

[platform]
lef = ["$build/tech7/lef/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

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


# ECO targets. The fix adds its 27 cells, a buffer beside each of the 20 registers whose outputs they
# read, and the buffers that the repair puts on their nets, at most 70 cells in all, and removes, moves
# and resizes no start cell (DECAP fill taken out for the new cells is fill). It routes the new cells'
# nets, the start nets that they read, the nets whose pins in the stall logic moved, the start nets
# whose wires were dropped for their changed pins and the nets that the repair buffered, and the router
# may move a neighbour's wires to make room, at most 300 nets in all.
[[goal]]
figure = "cells_added"
max = 70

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
max = 300
