Runs
====

Each run that decided something has a record in this folder. Figures are at SS unless a column says otherwise. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2, cells + macros)
   * - ``synth-slots``
     - 2e5e077
     - synthesis, SLOTS 5 to 8
     - -92 (estimate at 7)
     - -
     - -
     - -
     - -
     - 11,092 + 7,960 at 7
   * - ``place-s7``
     - ebd19b2
     - detailed placement
     - -135.9
     - -34.4
     - -
     - -
     - -
     - 13,570 + 7,960
   * - ``place-s7-recovery``
     - c566082
     - detailed placement
     - -118.8
     - -22.0
     - -
     - -
     - -
     - about 13,600 + 7,960
   * - ``place-s7-recovery`` (pipeline change)
     - 7c83a92
     - detailed placement
     - -40.5
     - -1.4
     - -
     - -
     - -
     - 14,784 + 7,960
   * - ``route-first`` (earlier SLOTS 8 placement)
     - work tree
     - detailed route and ECO
     - -200.7
     - -92.6
     - +6.6 (FF)
     - 363 tracks on 299 edges after repair; log not kept
     - 1,969 (router), 2,039 (checker)
     - -
   * - ``route-s7``, first pass
     - 951e41c
     - detailed route
     - -98.0
     - -3.57
     - +3.9 (FF)
     - not recorded; log not kept
     - 1,741 router markers (1,712 on the notch edges); 31 at sign-off
     - -
   * - ``route-s7``, second pass
     - 99c5a44
     - detailed route
     - -90.3
     - -1.66
     - +6.4 (FF)
     - 10.6% of the die above 100%; tracks not recorded, log not kept
     - 1,712 router markers, all on the notch edges
     - -
   * - ``route-s7``, ECO of the second pass
     - 99c5a44
     - ECO, routed again
     - -251.0
     - -0.38
     - +6.7 (FF)
     - not recorded; log not kept
     - 171 router markers off the notch edges
     - -
   * - ``route-s7``, third pass; ``signoff-first``
     - 0982b26
     - GDS and whole sign-off
     - -21.6 (flow), +10.5 (sign-off)
     - -0.08 (flow)
     - -1.0 (sign-off, FF)
     - not recorded; log not kept
     - 5 shorts at sign-off; V1.S.3 116 in 106 windows
     - 15,849 + 7,960
   * - ``route-s7``, fourth pass; ``signoff-second``
     - 74ac685
     - GDS and whole sign-off
     - -1.4 (flow), +27.9 (sign-off)
     - -0.001 (flow)
     - +11.6 (sign-off)
     - not recorded; log not kept
     - 0 off the notch edges; V1.S.3 128 in 106 windows
     - 16,234 + 7,960
   * - ``route-s7``, ECO of the fourth pass; ``signoff-third``
     - 74ac685 (flow unchanged in effect at 195aeb0)
     - ECO, GDS and whole sign-off
     - +45.3 (flow), +51.9 (sign-off)
     - 0
     - +14.6 (sign-off)
     - not recorded; log not kept
     - 0 off the notch edges; V1.S.3 127 in 106 windows
     - 16,399 + 7,960
   * - ``drc-v1`` (V1.S.3)
     - fdb4d0a
     - ECO, GDS and ``signoff run --only drc``
     - -
     - -
     - -
     - log not kept; the same route inputs rebuilt at 166f159: 778 tracks on 685 edges, 622 on 581 after repair
     - V1.S.3 127 in 106 windows before, 0 after (and 0 in four other draws of windows); grid end cuts with another V1 within 30 nm over the whole die 2,886 before, 0 after
     - -
   * - ``route-notch``
     - e3a2311
     - detailed route
     - -
     - -
     - -
     - on the global routes of fdb4d0a (row ``drc-v1``); log not kept
     - router markers on the notch edges 1,712 before, 0 after; no wire in the notch
     - -
   * - ``route-notch``, cut-back ports
     - 35a87c4
     - detailed route, ECO, GDS and ``signoff run --only routing``
     - +4.1 (flow)
     - 0
     - +13.4 (FF, flow)
     - route stage of 7594c33, not run again: 715 tracks on 634 edges, 644 on 610 after repair
     - router markers 0 (856 with a 48 nm cut-back); sign-off's routing check 0 violations, 0 shorts, 0 opens
     - -
   * - ``place-path``
     - fdb4d0a
     - detailed placement
     - -41.9
     - -0.23
     - -
     - -
     - -
     - -
   * - ``clock-skew``
     - 5cf1b2c
     - ECO, routed again
     - +15.0 (flow)
     - 0
     - +15.2 (FF, flow)
     - route stage: 715 tracks on 634 edges, 658 on 620 after repair
     - 0 router markers; core_clk skew 43.6 ps before, 26.5 ps after (own check)
     - 14,981 + 7,960 placed
   * - ``views-compare``
     - 4299963
     - hand-off views of the ECO of the fourth pass, compared with the block
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff-fourth``, first release try (stopped; record ``signoff-fourth``, section An earlier release run)
     - 5cf1b2c
     - clean checkout: GDS, ECO, own checks, sign-off stopped after its electrical check failed
     - +15.0 (flow), pass (sign-off slack check)
     - 0
     - +15.2 (FF, flow)
     - route stage: 715 tracks on 634 edges, 658 on 620 after repair
     - 0 router markers; sign-off electrical: ``dec_imm[127]`` meets logic beside its port buffer; drc, ir, routing not run to the end
     - 14,981 + 7,960 placed
   * - ``signoff-fourth`` (release 1.0)
     - 7594c33
     - clean checkout: GDS, ECO, own checks, whole sign-off, views
     - +22.8 (flow), +44.7 (sign-off)
     - 0
     - +13.8 (FF, flow), +13.5 (sign-off)
     - route stage: 715 tracks on 634 edges, 644 on 610 after repair
     - 0 router markers; V1.S.3 0, no judged DRC marker; sign-off's routing check 204 faults along the notch edges
     - 14,981 + 7,960 placed
   * - ``signoff-fifth`` (release 1.1)
     - 934bb88
     - clean checkout: GDS, ECO, own checks, whole sign-off (SIGNOFF PASS), views
     - +4.1 (flow), +34.6 (sign-off)
     - 0
     - +13.4 (FF, flow), +11.6 (sign-off)
     - route stage: 715 tracks on 634 edges, 644 on 610 after repair, 9% of the die above what detailed routing can fill (record ``route-congestion``)
     - 0 router markers; sign-off's routing check 0 violations; no judged DRC marker in 106 of 529 windows
     - 14,981 + 7,960 placed
   * - ``route-congestion``, ``eco-hold``, ``extraction-compare`` (analyses of ``signoff-fifth``)
     - 934bb88
     - the release run's route, final and ECO databases read again; one hold and one setup path timed in the flow and on sign-off's parasitics; no layout changed
     - +4.1 (flow), +34.1 (flow's timer on sign-off's parasitics), +34.6 (sign-off)
     - 0
     - +13.4 (FF, flow), +11.5 (flow's timer on sign-off's parasitics), +11.6 (sign-off)
     - tightest 127% near (50, 144) um first, 144% near (49, 81) um after repair; M6 the only horizontal layer over both
     - -
     - -
   * - ``eco-counters``, base rebuilt (release 1.1)
     - c70c91f
     - clean build folder: ``make eco``; routed DEF checksum equal to ``signoff-fifth``'s
     - +4.1 (flow)
     - 0
     - +13.4 (FF, flow)
     - route stage: 715 tracks on 634 edges, 644 on 610 after repair
     - 0 router markers
     - 14,981 + 7,960 placed
   * - ``eco-counters``, trials 1 and 2 (record ``eco-counters``)
     - work tree
     - counters ECO through detailed routing, stopped
     - not reached
     - -
     - -
     - incremental route of the ECO (no count printed)
     - 1,579 markers after the first route of trial 1, about 110 after its second; 3,035 in the second route of trial 2
     - -
   * - ``eco-counters``, trials 3 to 5
     - work tree
     - counters ECO, routed and extracted
     - -150.2, -202.2, -70.8 (flow)
     - -3.57, -25.33, -0.25 (flow)
     - +13.4, +13.3, +13.3 (FF, flow)
     - incremental route of the ECO (no count printed)
     - 0 router markers
     - -
   * - ``eco-counters``, trial 6
     - d96275d
     - counters ECO, routed, extracted, own checks; its netlist not equal to the RTL (18 counter bits)
     - +4.1 (flow)
     - 0
     - +13.4 (FF, flow)
     - incremental route of the ECO (no count printed)
     - 0 router markers
     - 704 cells added, 681 removed
   * - ``eco-counters``, cones matched on biased patterns
     - 776ed6c
     - counters ECO, routed, extracted, own checks, proof of equality with the patched RTL
     - +4.1 (flow; +54.0 into the counters)
     - 0
     - +13.3 (FF, flow; +15.8 into the counters)
     - incremental route of the ECO (no count printed)
     - 0 router markers
     - 1,040 cells added, 681 removed
   * - ``signoff-counters`` (release 1.2)
     - 776ed6c
     - counters ECO on the rebuilt base: own checks, proof, whole sign-off (SIGNOFF PASS, 29 checks)
     - +4.1 (flow), +34.6 (sign-off)
     - 0
     - +13.3 (FF, flow), +11.6 (sign-off)
     - incremental route of the ECO (no count printed); route stage as ``signoff-fifth``
     - 0 router markers; sign-off's routing check 0 violations; no judged DRC marker
     - 16,390 + 7,960 placed (sign-off)
   * - ``eco-spares``, trials 1 to 6 (record ``eco-spares``)
     - work tree
     - spares placed, not routed (clusters 91 to 159, farthest spare 76.8 to 22.1 um from its cluster)
     - +4.1 (flow, no change)
     - 0
     - +13.3 (FF, flow)
     - -
     - -
     - up to 3,201 cells added
   * - ``eco-spares``, trial 7
     - work tree
     - spares ECO routed and extracted; spare check failed (open clock pins, 293 cell and kind pairs beyond 25 um)
     - +3.7 (flow)
     - 0
     - +13.4 (FF, flow)
     - incremental route of the tie nets (no count printed)
     - 0 router markers
     - 2,635 spare and tie cells added, 55,992 DECAP cells
   * - ``eco-spares``, trial 8 (release 1.3 layout)
     - cf55329
     - spares ECO routed and extracted; every own check passes; sign-off trials of frozen, structure, equiv, rtl, gatesim, crossings and timing pass
     - +3.7 (flow)
     - 0
     - +13.4 (FF, flow)
     - incremental route of the tie nets (no count printed)
     - 0 router markers
     - 16,623 + 7,960 placed (own check), 2,821 spare and tie cells and 55,900 DECAP cells added
   * - ``signoff-spares`` (release 1.3)
     - d8cc88c
     - clean checkout through base, counters ECO and spares ECO: release checksums, own checks, proof, whole sign-off (SIGNOFF PASS, 28 checks)
     - +3.7 (flow), +34.7 (sign-off)
     - 0
     - +13.4 (FF, flow), +11.6 (sign-off)
     - incremental route of the tie nets (no count printed); route stage as ``signoff-fifth``
     - 0 router markers; sign-off's routing check 0 violations; no judged DRC marker
     - 16,623 + 7,960 placed (sign-off)
   * - ``views-spares`` (release 1.3 views)
     - 4368689
     - hand-off views of the spares ECO, 15 of 15 view checks; Liberty tables against release 1.2's moved by at most 12.6 ps
     - +3.7 (flow)
     - 0
     - +13.4 (FF, flow)
     - -
     - 0 router markers
     - 16,623 + 7,960 placed (own check)
   * - ``eco-inject``, trials 1 to 9 (record ``eco-inject``)
     - work tree
     - metal fix routed by the router with other wires held in several ways; wiring on M4 to M7 added or the fix nets' upper wires moved in each
     - +3.6 to +3.7 (flow)
     - 0
     - +13.4 (FF, flow)
     - routes of the fix's nets only
     - 0 to 21 router markers
     - no cell added, moved or removed
   * - ``eco-inject``, trial 10 (release 1.4 layout)
     - 7d63a45
     - metal fix routed with every wire held, branches to the start nets' pins; only V1, M2, V2 and M3 changed; every own check passes
     - +3.7 (flow)
     - 0
     - +13.4 (FF, flow)
     - routes of the fix's 28 nets only
     - 0 router markers
     - 16,623 + 7,960 placed (own check), 8 spares wired in
   * - ``signoff-inject``, first run (record ``signoff-inject``)
     - b6c58b8
     - clean clone beside the checkout through the base and three ECOs: release checksums, own checks (the reset check failed to start, no RTL yet), proof, whole sign-off (SIGNOFF PASS, 29 checks)
     - +3.7 (flow), +34.7 (sign-off)
     - 0
     - +13.4 (FF, flow), +11.6 (sign-off)
     - routes of the fix's 28 nets only; route stage as ``signoff-fifth``
     - 0 router markers; sign-off's routing check 0 violations; no judged DRC marker
     - 16,623 + 7,960 placed (sign-off)
   * - ``signoff-inject`` (release 1.4)
     - 3f06d4c
     - clean clone beside the checkout through the base and three ECOs: release checksums, own checks, masks, proof, whole sign-off (SIGNOFF PASS, 29 checks, lock among them)
     - +3.7 (flow), +34.7 (sign-off)
     - 0
     - +13.4 (FF, flow), +11.6 (sign-off)
     - routes of the fix's 28 nets only; route stage as ``signoff-fifth``
     - 0 router markers; sign-off's routing check 0 violations; no judged DRC marker
     - 16,623 + 7,960 placed (sign-off)
   * - ``views-inject`` (release 1.4 views)
     - b6c58b8
     - hand-off views of the metal fix, 15 of 15 view checks; LEF and SDC as release 1.3's, Liberty tables moved by at most 0.83 ps
     - +3.7 (flow)
     - 0
     - +13.4 (FF, flow)
     - -
     - 0 router markers
     - 16,623 + 7,960 placed (own check)
   * - ``ci-disk`` (CI and disk space)
     - 6e47593
     - CI only: the landing failed when the disk filled; clean-clone CI then 54 of 54 steps in 49 minutes, build peak 12.8 GB, CI now needs 20 GB free
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``race-probe`` (bench evaluation order)
     - 4438825
     - simulation only: 259 runs of the base bench on reordered and renamed netlists, plain RTL and 30 seeds, all passing with equal logs; mutant check's one-off failure not reproduced
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``ci-schedule`` (CI ranked by step times)
     - a3d83c4, 1a6b348, 58fd832; release 1.5: c77610d, 3502ba3 (65 of 65 steps in 38 min 53 s and 33 min 33 s); release 1.6: 59f7e59, 9bfcd9c (68 of 68 steps in 29 min 9 s and 29 min 8 s)
     - CI only: 56 of 56 steps in 30 min 19 s, 38 min 26 s and 44 min 28 s (work 29.1, 37.2 and 42.9 minutes on 14 threads); old ranking 80 to 155 s longer in replay
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``eco-stall`` (bank-stall fix, trials 1 to 5)
     - 685041c
     - routed ECO on release 1.4: eight spares on M2 and M3; new cells with and without timing-driven places and downstream repair
     - -198.1, -37.8, -52.0, -48.2, -30.7
     - -126.2, -0.44, -1.99, -1.84, -0.21
     - +34.6 (FF +13.4)
     - -
     - 0 router markers
     - -
   * - ``eco-stall`` (trial 6, release 1.5's layout)
     - 685041c
     - routed ECO on release 1.4: 27 new cells, a buffer beside each of the 20 registers that they read, repair; proof in two steps
     - +3.7 (through the fix +12.5)
     - 0
     - +34.6 (FF +13.4)
     - -
     - 0 router markers
     - 57 cells added, 203 DECAP removed
   * - ``ci-waiver`` (listed misses in CI)
     - ad82d95, c77610d
     - CI only, dry runs: a listed step run once more; rows of never-failed steps removed; lock in a step of its own
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff-stall`` (release 1.5)
     - 42b1d14
     - sign-off of the bank-stall fix from a clean clone: SIGNOFF PASS, 29 checks
     - +28.5
     - 0
     - +11.6 (FF)
     - -
     - 0 (87,717 stock markers)
     - 16,629 + 7,960
   * - ``eco-restore`` (pool-bound assertion)
     - fa2b6e4
     - RTL and bench patches only: the bench's ``flush_abandon`` fails on release 1.5's RTL and passes on release 1.6's; synthesis equal to release 1.5's netlist byte for byte, both proofs pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff-restore`` (release 1.6)
     - fa2b6e4
     - sign-off of release 1.5's layout with release 1.6's sources from a clean clone: SIGNOFF PASS, 29 checks
     - +28.5
     - 0
     - +11.6 (FF)
     - -
     - 0 (87,717 stock markers)
     - 16,629 + 7,960
