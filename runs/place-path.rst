Worst placed path
=================

Placement is timed at SS with ideal clocks and without timing repair, which the clock tree stage
does. At commit a51dff2 the worst path missed by 73.9 ps. With the M2 rails of commit fdb4d0a the
placement changed and the same endpoint missed by 41.9 ps (TNS -0.23 ns). Both paths run from a
map-table entry's tag to the AHB error flop ``u_ahb_core.error_q``, through the check that a
constant register is still held by the map before the bus may write it:

.. code-block:: text

   u_map_table.g_entry[25].u_entry.tag[1]  (32.9, 120.4)     60 ps   clock to output
   rebuffer5109 INVx4                     (69.0, 119.9)     79 ps   33 um west to east, fanout 20
   _135819_ to _163295_ AND, AO, OR4 x3   (69 to 75, 131 to 150)   compare with entry + 1, OR over the map
   _166779_ to _170015_                   (76 to 78, 113 to 122)   value_select, value_locked
   _170016_ INVx2                         (76.4, 112.0)     28 ps
   _170066_ AO32x1                        (76.2, 34.6)      61 ps   77 um south on one net
   _170067_ to _170071_                   (75 to 76, 31 to 34)     error select by register
   u_ahb_core.error_q D                   (74.9, 31.1)    862.9 ps arrival, 821.0 required

The path has 18 levels of logic, which sum to about 560 ps at SS, and two long nets. The first
carries one entry's tag bit to the compare logic of every constant register (33 um, fanout 20).
It is long because the map entries sit near the checkpoint SRAMs that save them, while the OR over
all 32 entries sits between them and the register block. The second (77 um) takes the result of
that OR to the error select beside the AHB flops. Those flops stay with the bus logic in the south
of the quadrant because the response and the synchronizers of the bridge pull them there. The
placer's timing weights do not move either group, since each is held by many more nets than the one
late path.

Both long nets are buffered and the slow cells sized by the clock tree stage's repair, which met
setup at SS with 12.0 ps to spare in the same run, and routing kept it (+22.6 ps at SS after the
ECO). In the release run (``signoff-fourth``, same placement) the clock tree stage met setup with
10.6 ps to spare and the ECO with 22.8 ps by the flow's extraction. The cause is the logic's reach across the quadrant, not a placement
fault that a placement setting would remove, so no placement change was made. The flop that
catches the error has 594 ps of slack towards the bus, so a later change could register the held
check one cycle earlier near the map. That is an RTL change, which the freeze at ae0989e does not
allow without a failing report.
