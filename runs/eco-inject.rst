Metal fix of ECC_INJECT
=======================

Release 1.4 makes a write to ECC_INJECT with bit 8 set and a bit number above 45 answer ERROR and
change nothing (interface notes, section ECC_INJECT from release 1.4). The fix is made on release
1.3's routed database (``build/spares/goatfish_rnm.odb``, DEF sha256 25a6fa37...) in the metal layers
alone, with spare cells of release 1.3 (``make inject``; flow notes, section Metal fix). This record
gives the trials that shaped the stage. Every trial ran on 8 threads from the same start.

The cone
--------

``flow/eco_inject.tcl`` finds the cone by query from the register names. The scan flops have only QN,
so the enable of the injection register is an OR2 (``_135383_``) of the inverted write strobe and the
inverted ECC_INJECT decode, whose output and its inverse feed the data muxes of the seven injection
flops. The error flop ``u_ahb_core.error_q`` takes its D from an AO21 of the access, the error select
and a hold term (a NOR2 of the flop's own output and the access). With R = wd[8] & wd[5] & (wd[4] |
wd[3] & wd[2] & wd[1]), the fix makes the OR2's decode input !is_ecc_inject | R, and the hold term
(q & !access) | (access & write & is_ecc_inject & R). The RTL patch ORs the refusal in after the
select, so that the netlist equals it in every state.

A first netlist put the refusal on the error select itself, through an AOI21 and an inverter. That
select arrives late from the constant lock's compare in the map table, and the path to the error
flop then had +3.6 ps at SS by the flow's extraction, the block's worst (+43 ps before). The second
form leaves the select alone: an OAI22 takes over the hold term from its own inputs, and the paths
through the fix keep +333.0 ps of setup (``make inject-report``).

.. list-table:: Spares that the fix takes (``build/inject/route/spares_used.tsv``)
   :header-rows: 1

   * - Function
     - Spare
     - Distance from its point
   * - NAND2 of wd[2] and wd[3]
     - ``spare_x56y33_NAND2x1_1``
     - 12.5 um
   * - OAI21: wd[4] | wd[3] & wd[2] & wd[1]
     - ``spare_x56y33_OAI21x1_0``
     - 7.6 um
   * - NOR2: wd[8] & wd[5]
     - ``spare_x56y33_NOR2x1_0``
     - 8.8 um
   * - AOI21: is_ecc_inject & !R
     - ``spare_x56y33_AOI21x1_0``
     - 13.1 um
   * - INV to the OR2's decode input
     - ``spare_x79y34_INVx2_1``
     - 11.8 um
   * - NOR2: is_ecc_inject & R
     - ``spare_x79y34_NOR2x1_1``
     - 13.8 um
   * - NAND2 with the write
     - ``spare_x79y34_NAND2x1_0``
     - 11.8 um
   * - OAI22, the new hold term
     - ``spare_x79y34_OAI22x1_0``
     - 16.3 um

Each cluster keeps its second spare of every kind that it has two of. The AOI21, OAI21 and OAI22 of
those clusters were their only ones, and the spare check measures the reach that is left (below).

The ceiling on ``nets_rerouted`` follows from the fix's own nets, and was set from the netlist before
any of the routing trials below: 8 new nets (one for each spare's output), 12 start nets that gain or
lose a pin (the six write-data bits, the ECC_INJECT decode, the write, the access with its inverse,
the error flop's output and its old hold term) and the 8 cut tie nets, 28 in all. The first netlist
had 25 such nets. Every other net must keep its wires, so the ceiling has no room for neighbours.

Routing with every other wire held
----------------------------------

The spares ECO of release 1.3 let the router move the wires of 606 start nets while it routed its
ties. Here the fix's nets alone may change, and on as few masks as they can. The edits are written as
a DEF, the wiring to the pins that left their nets is cut back (``scripts/eco_prune.py``: the vias on
those pins go, then every piece that joins nothing else), and the router works in a scratch session
on that DEF. Its wiring of the fix's nets is spliced into the DEF (``scripts/eco_splice.py``), which
stops on any piece added or taken away outside V1, M2, V2 and M3 (and the M1 part of a V1 via).

.. list-table::
   :header-rows: 1

   * - Trial
     - Method
     - Result
   * - 1
     - every other net special with its wires as special wires; the fix's nets signal nets with their
       own wires; router on M2 and M3
     - 0 markers, but the three fix nets with wires on M4 were routed anew and lost them (the router
       reroutes a net whose wire lies above its top layer)
   * - 2
     - router on M2 to M7, global route on M2 and M3
     - the router left the guides: 655 pieces on M4 to M7
   * - 3
     - the fix's own wires made special wires of their own nets
     - stopped: no access point for a pin whose held via covers it (DRT-0073)
   * - 4
     - router on M2 to M4
     - new wiring on M4 and V3, 21 markers left
   * - 5, 6, 7
     - router on M2 to M4 (7: M2 to M7), blockages on M4 or V3 over the fix with holes at the fix
       nets' own upper shapes (margins 0.1, 0.02 and 0.06 um)
     - 5: a new V3 via inside a hole; 6: the held vias ripped against the blockage's edges; 7: clean on
       the first netlist, but with the second the router rerouted the M4 and M5 wires of the error
       flop's output through the holes
   * - 8
     - the fix nets' wiring above M3 held as special wires, the rest left to the router
     - the router does not count a special wire as a connection: 57 pieces rerouted, and minimum-area
       markers on the held via pads
   * - 9
     - V3 to M7 blocked with holes at every upper shape of the fix's nets
     - the router ripped the held upper wires against the holes' edges and rerouted them on M2 and M3
   * - 10 (release 1.4)
     - every wire held, the fix's own included; each start net that gains pins gets a branch net of
       those pins and the start net's pin nearest to them (a pin of 0.15 um or more first), so the new
       wire lands on that pin beside the held via; nets without wires routed whole; router on M2 and M3
     - 0 markers, 0 pieces taken away; 40 V1, 354 M2, 191 V2 and 292 M3 pieces added; 11 branches
       and 17 nets routed whole, in 30 s

The router takes a branch's pin, which holds its start net's via, for a short between two nets, and
that via's M1 part alone for a piece below the minimum area. Those 22 markers, between a branch and
its own start net and on the M1 of its pin, are left out of ``drc.rpt`` and counted in the log
(``eco_inject_route: 0 router markers kept in drc.rpt, 22 between a branch and its own start net left
out``). In the layout the via and the new wire are one net on one pin.

Results of trial 10
-------------------

.. code-block:: text

   eco_splice: 11 branches joined to their start nets
   eco_splice: pieces added by layer: M1 40, M2 354, M3 292, V1 40, V2 191
   eco_splice: pieces taken away by the router, by layer: none
   finish: 0 markers left by the detailed router
   finish: 0 of 125433 signal nets have no wire
   finish: SS setup WNS 3.7 ps, TNS 0.0 ps; hold WNS 34.6 ps, TNS 0.0 ps
   finish: FF setup WNS 204.5 ps, TNS 0.0 ps; hold WNS 13.4 ps, TNS 0.0 ps
   report_inject: inject_setup: worst slack 333.0 ps
   report_inject: inject_hold: worst slack 34.8 ps

.. list-table:: Against release 1.3, by the flow's own timing of both stages (``make check-inject-timing``)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup WNS at SS
     - +3.71 ps
     - +3.71 ps
   * - hold WNS at FF
     - +13.35 ps
     - +13.35 ps
   * - largest setup change, 31,649 endpoints that no net of the fix reaches
     - 
     - -2.11 ps (``u_checkpoints.entry_mask[4]`` scan input)
   * - largest hold change, 31,644 such endpoints
     - 
     - +0.77 ps
   * - 1,369 endpoints that a net of the fix reaches
     - 
     - setup -109.0 to +0.0 ps (the injection flops, then scan inputs), worst +27.4 ps; hold -8.8 to
       +25.1 ps, worst +23.6 ps

The masks were compared layer by layer with release 1.3's GDS (``make check-inject-layers``, 2
threads): every device layer, LIG, LISD, V0 and M1 are equal, and V1, M2, V2 and M3 changed (XOR of
0.016, 2.573, 0.064 and 1.320 um2). The fix costs four masks. V1 and M2 had to change, because every
new connection leaves a cell pin on M1 through a V1 via onto M2, and the cut ties' vias and wires go.
M3 and V2 had to change, because M2 runs along the rows and M3 across them, so a net between cells
in different rows needs M3, joined to M2 by V2. No other layer has a new or a lost shape, and
sign-off's frozen check keeps the wiring of V3 to M7 as well.

Other checks on trial 10: the cells of release 1.3, fill included, are where they were
(``check-inject-frozen``, 246,966 cells); the spare check with the fix's list passes 11 of 11 rules,
and every kind keeps a spare within 25 um of every standard cell (of the kinds taken, OAI22x1 24.49
um, OAI21x1 23.87 um, AOI21x1 23.19 um; the farthest of all SDFHx1 24.62 um, as in release 1.3); the proof shows the netlist equal to the patched RTL (``make
inject-equiv``); sign-off's frozen check passes 15 of 15 items. The whole sign-off of release 1.4 is
in its release run's record.

Not done: the project's own bench was not run on the fix's netlist at gate level (sign-off's gate-level
check is in the release run's record); the branch method was not tried on a net whose nearest long pin
lies far from the new pins; the target point of a spare that joins wide start nets is their pins'
mean, which put the OAI22 at 16.3 um from the point (it sits 4 um from the error flop's mux).
