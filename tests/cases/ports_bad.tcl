# Bad case of the port-buffer guard of flow/ports.tcl (written for the project).
#
# On the clock tree stage's database, the guard must first pass; then a NAND gate takes its input from
# the port net dec_valid beside the port's buffer, and the guard must stop the run on exactly that port.

set corners {TT}
set design_input $::env(BUILD_DIR)/cts/$::env(TOP).odb
source flow/setup.tcl
source flow/ports.tcl

check_port_buffers "before the fault"

set block [ord::get_db_block]
set master [[ord::get_db] findMaster NAND2xp5_ASAP7_75t_L]
set gate [odb::dbInst_create $block $master ports_bad_nand]
[$gate findITerm A] connect [$block findNet dec_valid]

check_port_buffers "after the fault"
