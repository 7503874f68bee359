# Goatfish-RNM release 1.3: spare cells and decoupling fill on release 1.2
# The [frozen] table is written by make spares-frozen.
include = ["signoff/goatfish_rnm.limits.toml", "signoff/goatfish_rnm_spares_frozen.toml"]
design = "$build/counters/design.json"
patience = 3

# The patched copy of release 1.2's sources (make counters-src) and the spares ECO on the counters
# ECO's routed database (make spares). The build folder can be named at the command line
# (-D build=build/NAME).
[vars]
build = "build"

# equiv compares with release 1.2's patched synthesis, rtl with its patched RTL
[files]
synth = "$build/counters/synth/goatfish_rnm.v"
def = "$build/spares/goatfish_rnm.def"
gds = "$build/spares/goatfish_rnm.gds"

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


# ECO targets. No start cell moves, changes size or goes. Each cluster adds 15 spares with inputs and
# their 15 tie-low cells, which sign-off counts, and a spare tie-high cell with nothing connected, which
# it does not; the ceiling allows 100 clusters (91 in the layout). The router routes one tie net for
# each of those spares and moves some neighbouring wires in its windows, counted here as up to as many
# again. DECAP and filler cells are fill, which sign-off does not count.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "nets_rerouted"
max = 3000
