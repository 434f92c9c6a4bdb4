Runs
====

Each run is named by its level, stage and number. Figures are from the
run's own reports; WNS and TNS are setup at SS with 5% derates and 27 ps of
uncertainty, with ideal clocks before the clock tree. A dash means the stage
did not measure it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - phy-place-1
     - 173ac88
     - detailed placement
     - +0.8
     - 0
     - --
     - --
     - --
     - 3,397 + 2,623 macros
     - ``phy_place_1.rst``
   * - phy-place-2
     - 4d8bc1a
     - detailed placement
     - 0.0
     - 0
     - --
     - --
     - --
     - 3,549 + 2,623 macros
     - ``shim_place_1.rst``
   * - phy-route-1
     - 3758a9a
     - global route; detailed route stopped in its second pass
     - -19.1
     - -143
     - -3.1 (FF)
     - 0
     - --
     - 3,897 + 2,623 macros
     - ``phy_route_1.rst``
   * - phy-route-2
     - 113434a
     - final database, GDS and views
     - +4.8
     - 0
     - +12.3 (SS), -4.9 (FF)
     - 0
     - 3 markers
     - 3,978 + 2,623 macros
     - ``phy_route_2.rst``
   * - phy-signoff-1
     - 113434a
     - whole ``signoff run`` of the partition
     - +3.5
     - 0
     - -4.9 (FF)
     - --
     - 3 markers
     - 3,978 + 2,623 macros
     - ``phy_route_2.rst``, ``signoff/pending``
   * - phy-route-3
     - d8fe92e
     - final database, GDS and views, rebuilt from synthesis
     - +0.1
     - 0
     - +27.6 (SS), +6.1 (FF)
     - 0
     - 0 markers
     - 4,134 + 2,623 macros
     - ``phy_route_3.rst``
   * - phy-signoff-3
     - 3f7ed60
     - whole ``signoff run`` of the partition: SIGNOFF OPEN (ir, mutants)
     - +1.9
     - 0
     - +6.1 (FF)
     - --
     - 0 markers
     - 4,068 + 2,623 macros
     - ``signoff_2.rst``
   * - phy-route-4
     - 4bb7886
     - final database, GDS and views, rebuilt from the grid
     - +9.7
     - 0
     - +27.7 (SS), +3.8 (FF)
     - 0
     - 0 markers
     - 4,080 + 2,623 macros
     - ``phy_route_4.rst``
   * - phy-signoff-4
     - 4bb7886
     - whole ``signoff run`` of the partition: SIGNOFF FAIL (11 slew pins)
     - +12.1
     - 0
     - +3.8 (FF)
     - --
     - --
     - 4,080 + 2,623 macros
     - ``phy_route_4.rst``
   * - phy-signoff-5
     - c98587f
     - whole ``signoff run`` after the slew ECO: SIGNOFF OPEN (mutants, one slew pin)
     - +12.1
     - 0
     - +3.8 (FF)
     - --
     - --
     - 4,080 + 2,623 macros
     - ``phy_route_4.rst``
   * - phy-signoff-6
     - 25a3906
     - whole ``signoff run`` on the stream with memory supply bars: SIGNOFF OPEN
     - +12.1
     - 0
     - +3.8 (FF)
     - --
     - --
     - 4,080 + 2,623 macros
     - ``phy_route_4.rst``, ``signoff/pending``
   * - phy-signoff-7
     - 05faf9f
     - whole ``signoff run`` with the hand-off views compared: SIGNOFF FAIL (the mode-change rail model reached inside the design from the sign-off bench)
     - +12.1
     - 0
     - +3.8 (FF)
     - --
     - --
     - 4,080 + 2,623 macros
     - ``phy_route_4.rst``
   * - phy-signoff-8
     - 2d75c2d
     - whole ``signoff run`` after the rail model left the bench: SIGNOFF OPEN (mutants, one slew pin), 27 passed
     - +12.1
     - 0
     - +3.8 (FF)
     - --
     - --
     - 4,080 + 2,623 macros
     - ``phy_route_4.rst``, ``signoff/pending``
   * - phy-signoff-9
     - 02ccf70
     - whole ``signoff run`` on the partition stream that the top now merges (memory bars drawn again): SIGNOFF OPEN (mutants, one slew pin), 27 passed
     - +12.1
     - 0
     - +3.8 (FF)
     - --
     - --
     - 4,080 + 2,623 macros
     - ``phy_route_4.rst``, ``signoff/pending``
   * - phy-route-5
     - 70702ce
     - routed slew ECO on phy-route-4 (8 buffers, 0 router markers), final database, GDS and views with the input-slew model
     - +9.7
     - 0
     - +27.3 (SS), +3.6 (FF)
     - 0
     - 0 markers
     - 4,081 + 2,623 macros
     - ``phy_route_5.rst``
   * - phy-signoff-10
     - 9c45149
     - whole ``signoff run --record`` on phy-route-5 with the partition's extra bench: SIGNOFF OPEN (mutants 25 of 30, pending), 28 passed
     - +12.2
     - 0
     - +27.3 (SS), +11.5 (TT), +3.6 (FF)
     - --
     - 0 markers
     - 4,081 + 2,623 macros
     - ``phy_route_5.rst``, ``signoff/pending``
   * - release-run-2
     - ac00df2, then dc2cc21 (documents only)
     - ``make signoff`` from an empty build folder, whole: the partition matches phy-route-5, the top's final netlist and every committed view match shim-route-10's; both sign-offs OPEN on the pending items alone with the figures of phy-signoff-10 and shim-signoff-6; every acceptance check passes; release 1.0
     - +16.7 (top, flow)
     - 0
     - +6.3 (SS), +3.9 (FF), top
     - 0
     - 0 markers (router)
     - --
     - ``release_run_2.rst``
   * - phy-signoff-11
     - dc2cc21 (layout of release-run-2)
     - whole ``signoff run`` of the partition in release-run-2: SIGNOFF OPEN (mutants 25 of 30, pending), 29 passed
     - +12.2
     - 0
     - +27.3 (SS), +11.5 (TT), +3.6 (FF)
     - --
     - 0 markers
     - 4,081 + 2,623 macros
     - ``release_run_2.rst``
   * - shim-signoff-7
     - dc2cc21 (layout of release-run-2)
     - whole ``signoff run`` of the top in release-run-2: SIGNOFF OPEN, 29 passed; ir (tool row, tried again) and levels open
     - +5.1
     - 0
     - +14.8 (SS), +5.8 (TT), +4.0 (FF)
     - --
     - pass on its windows
     - --
     - ``release_run_2.rst``
   * - phy-release-2
     - dc2cc21 (layout of release-run-2)
     - ``signoff run --release`` of the partition: SIGNOFF FAIL on mutants (24 of 30 without the extra bench), 29 passed
     - +12.2
     - 0
     - +3.6 (FF)
     - --
     - --
     - --
     - ``release_run_2.rst``
   * - shim-release-2
     - dc2cc21 (layout of release-run-2)
     - ``signoff run --release`` of the top: SIGNOFF FAIL on ir and levels, 29 passed
     - +5.1
     - 0
     - +4.0 (FF)
     - --
     - pass on its windows
     - --
     - ``release_run_2.rst``
   * - release-run-1
     - 710c291, then 18b9ab8 (documents only)
     - ``make signoff`` from an empty build folder, whole: the partition matches phy-route-5 and its sign-off figures phy-signoff-10's; the top matches shim-route-8 through detailed route, but its ECO placed the same hold buffers in another order (views differ, sign-off FAIL on ``rebuilt``)
     - +16.8 (top, flow)
     - 0
     - +6.3 (SS), +3.9 (FF), top
     - 0
     - 0 markers (router)
     - --
     - ``release_run_1.rst``
   * - phy-release-1
     - 18b9ab8 (layout of release-run-1)
     - ``signoff run --release`` of the partition: SIGNOFF FAIL on mutants (24 of 30 without the extra bench), 29 passed
     - +12.2
     - 0
     - +3.6 (FF)
     - --
     - --
     - --
     - ``release_run_1.rst``
   * - shim-release-1
     - 18b9ab8 (layout of release-run-1)
     - ``signoff run --release`` of the top: SIGNOFF FAIL on rebuilt, ir and levels, 28 passed
     - +5.1
     - 0
     - +4.0 (FF)
     - --
     - pass on its windows
     - --
     - ``release_run_1.rst``
   * - shim-route-13
     - f3d4287 with ``shim_route_13.patch``
     - trial: the kit's hold buffers at the top's tree stage, both levels' timing models with their derates folded into their check arcs, a hold margin of 6.5 ps at partition inputs and bumps drawn as 16 um pads, built by ``make`` from the top's floorplan; 2,267 hold cells against 3,741; flat timing meets setup and hold at SS, TT and FF in every mode (setup +16.7 ps at SS, hold +2.1 ps at FF); sign-off fails on one setup path at SS (-2.0 ps); not taken into the flow
     - +10.9
     - 0
     - +8.4 (SS), +2.1 (FF)
     - 0
     - 0 markers (router)
     - --
     - ``shim_route_13.rst``
   * - shim-signoff-8
     - f3d4287 with ``shim_route_13.patch`` (layout of shim-route-13)
     - whole ``signoff run`` of the trial top: SIGNOFF FAIL on slack (setup -2.0 ps at SS from ``scan_in[16]`` into ``u_phy1/scan_in[0]``, 1 of 8,118 endpoints); ir (tool row, tried again with the pads: 2.10%, 1.96%, 1.97%) and levels open; 27 passed, drc among them
     - -2.0
     - -2.0
     - +8.4 (SS), +6.4 (TT), +2.1 (FF)
     - --
     - pass on its windows (175 of 874)
     - --
     - ``shim_route_13.rst``
   * - phy-signoff-12
     - f3d4287 with ``shim_route_13.patch`` (phy-route-5, models with derates)
     - whole ``signoff run`` of the partition with the trial's timing models in ``views/``: SIGNOFF OPEN (mutants 25 of 30, pending), 28 passed; its figures equal phy-signoff-11's
     - +12.2
     - 0
     - +3.6 (FF)
     - --
     - 0 markers
     - 4,081 + 2,623 macros
     - ``shim_route_13.rst``
   * - shim-ir-4
     - f3d4287 (layout of shim-route-10)
     - ``signoff run --only ir`` of the top with the power sources of 16 um pads, 16 points a bump: 2.10% VDD, 1.96% VDD_SW, 1.97% VSS against 2.69%, 2.79%, 2.59% with one point a bump, worst still at the partitions' centre nodes
     - --
     - --
     - --
     - --
     - --
     - --
     - ``shim_route_13.rst``
   * - shim-route-14
     - eb93d2b
     - the top's ECO, final database and views again on shim-route-13's routed database, with the ECO reading its SPEF before its SDC and putting a repeater in front of each slew buffer beside a partition input over spans of more than 80 um; shim-route-13's changes taken into the flow with it. A first ECO that also put repeaters on paths into partition inputs within 15 ps of setup read -18.6 ps at ``u_phy3/oh_spacing[7]`` and was run again without that rule. 2,092 hold cells, 0 router markers
     - +11.0
     - 0
     - +8.5 (SS), +1.0 (FF)
     - 0
     - 0 markers (router)
     - --
     - ``shim_route_14.rst``
   * - shim-signoff-9
     - eb93d2b (layout of shim-route-14)
     - whole ``signoff run --record`` of the top: SIGNOFF OPEN, 28 passed, slack among them; ir (tool row, 2.10% on VDD, 1.96% on VDD_SW and 1.97% on VSS) and levels open
     - +11.0
     - 0
     - +8.5 (SS), +6.4 (TT), +2.0 (FF)
     - --
     - pass on its windows (175 of 874)
     - 3,110 + partitions and macros
     - ``shim_route_14.rst``
   * - phy-route-6
     - 4d06693
     - the partition from an empty build folder on the mended RTL (error block, transmit pages before the first step), with global route, ECO and final report reading the SDC on their own wires: final database, GDS and views; 9 slew buffers in the ECO, 0 router markers
     - +10.5
     - 0
     - +25.7 (SS), +5.2 (FF)
     - 0
     - 0 markers (router)
     - 4,088 + 2,623 macros
     - ``phy_route_6.rst``
   * - phy-signoff-13
     - b442c3f (layout of phy-route-6)
     - whole ``signoff run --record`` of the partition: SIGNOFF FAIL on ir (0.661% on VSS against 0.6%, a rail under a deskew macro's halo fed from 19 um away), mutants open (25 of 30, pending), 27 passed
     - +10.5
     - 0
     - +25.7 (SS), +14.7 (TT), +5.2 (FF)
     - --
     - 0 markers
     - 4,088 + 2,623 macros
     - ``phy_route_6.rst``
   * - phy-route-7
     - e64e4b2's grid, slew pass off, ECO margin 30 ps
     - the partition from its grid stage with the memory grid's halo at 0.54 um; the ECO's route of 17 slew buffers stopped with DRT-1231, and without them the final report read 23 pins over the slew limit (334.6 ps, two receive queue nets of 88 and 100 loads)
     - +10.6
     - 0
     - +24.1 (SS), +5.0 (FF)
     - --
     - 0 markers (router)
     - --
     - ``phy_route_7.rst``
   * - phy-route-8
     - e64e4b2 without the fanout cap, ECO margin 30 ps
     - phy-route-7 with a slew pass on the new global route (20%): three nets still within 30 ps of the slew limit, and the ECO's route of their buffers stopped with DRT-1231
     - +13.8
     - 0
     - +23.5 (SS), +6.1 (FF)
     - --
     - 0 markers (router)
     - --
     - ``phy_route_7.rst``
   * - phy-route-9
     - e64e4b2
     - phy-route-8 with the partition's fanout capped at 32 at placement and its ECO buffering only pins over the slew limit: final database, GDS and views; no ECO buffer or swap, no pin over a limit, 0 router markers
     - +12.3
     - 0
     - +26.6 (SS), +4.1 (FF)
     - --
     - 0 markers (router)
     - --
     - ``phy_route_7.rst``
   * - phy-signoff-14
     - e64e4b2 (layout of phy-route-9)
     - whole ``signoff run --record`` of the partition: SIGNOFF FAIL on gatesim (``join_switch`` on the final netlist from two random starts), 28 passed, ir (0.570% VDD, 0.447% VSS) and mutants (26 of 30) among them
     - +12.7
     - 0
     - +26.2 (SS), +16.2 (TT), +4.0 (FF)
     - --
     - 0 markers
     - 3,996 + 2,623 macros
     - ``phy_route_7.rst``
   * - phy-signoff-15
     - 9c5658d (layout of phy-route-9)
     - whole ``signoff run --record`` of the partition after the bench's pair count was mended: SIGNOFF PASS, 29 passed
     - +12.7
     - 0
     - +26.2 (SS), +16.2 (TT), +4.0 (FF)
     - --
     - 0 markers
     - 3,996 + 2,623 macros
     - ``phy_route_7.rst``
   * - shim-route-15
     - 36b2942
     - trial of the top on phy-route-6's views to global route: -74.6 ps at ``u_switch``'s handshake and ``pg_rx_sel`` copies, from the clamped ``grp_rx_c`` of PHY 3 through the receive flip; stopped in detailed route
     - -74.6
     - -4,240
     - --
     - --
     - --
     - --
     - ``shim_route_15.rst``
   * - shim-route-16
     - 014313c with the flip registered
     - the same trial with the receive flip registered: no ``u_switch`` endpoint below 0; worst at a crossbar gate enable from the core reset
     - -68.4
     - -233
     - +11.3 (SS), -5.2 (FF)
     - 0
     - --
     - --
     - ``shim_route_15.rst``
   * - shim-route-17
     - e86b5e3
     - ``make gds-shim THREADS=12`` from the floorplan on the mended RTL with phy-route-9's views: final report -3.3 ps at ``u_phy3/oh_spacing[3]``, through two BUFx3 over spans of 113 and 90 um, which the ECO left alone as a partition input
     - -3.3
     - -3.3
     - +15.6 (SS), +1.9 (FF)
     - 0
     - 0 markers (router)
     - --
     - ``shim_route_17.rst``
   * - shim-route-18
     - accc832
     - the ECO stage and all after it again on shim-route-17's routed database, the ECO giving BUFx6f to short buffers over long spans on a partition input's setup path and the SL flavour to its slew buffers and repeaters: 72 cells, 0 router markers, no pin over its slew limit
     - +15.5
     - 0
     - +15.6 (SS), +1.9 (FF)
     - 0
     - 0 markers (router)
     - 3,143 + partitions and macros
     - ``shim_route_17.rst``
   * - shim-signoff-10
     - accc832 (layout of shim-route-18)
     - whole ``signoff run --record`` of the top: SIGNOFF FAIL on levels alone, whose pending row no longer had anything to hold (the partition passes); ir open on its tool row (1.86% VDD, 1.82% VDD_SW), 28 passed
     - +15.5
     - 0
     - +15.8 (SS), +10.2 (TT), +2.7 (FF)
     - --
     - pass on its windows (175 of 874)
     - 3,143 + partitions and macros
     - ``shim_route_17.rst``
   * - shim-signoff-11
     - accc832 (layout of shim-route-18), levels row taken out of the pending list
     - whole ``signoff run --record`` of the top: SIGNOFF OPEN on ir alone (the tool row: 1.86% VDD, 1.82% VDD_SW, VSS 1.72% within 1.8%), 29 passed, levels, slack, drc and mutants among them
     - +15.5
     - 0
     - +15.8 (SS), +10.2 (TT), +2.7 (FF)
     - --
     - pass on its windows (175 of 874)
     - 3,143 + partitions and macros
     - ``shim_route_17.rst``
   * - shim-route-10
     - 7eb2b13
     - the top's ECO again on shim-route-8's routed database, final database, GDS and views: the same edits in name order; 0 router markers, no pin over its slew limit
     - +16.7
     - 0
     - +6.3 (SS), +3.9 (FF)
     - 0
     - 0 markers (router)
     - --
     - ``shim_route_10.rst``
   * - shim-signoff-6
     - 7eb2b13 (layout of shim-route-10)
     - whole ``signoff run --record`` of the top: SIGNOFF OPEN, 28 passed (rebuilt among them); ir (tool row) and levels open
     - +5.1
     - 0
     - +14.8 (SS), +5.8 (TT), +4.0 (FF)
     - --
     - pass on its windows
     - --
     - ``shim_route_10.rst``, ``signoff/pending``
   * - shim-route-12
     - ac00df2 with ``shim_route_11.patch`` and ``shim_route_12.patch``; ``model_derates.patch`` on phy-route-5
     - trial: the top's ECO again on shim-route-11's routed database, with a hold margin of 17 ps at partition inputs for the partition model's hopeful hold arcs, outside ``make``; 2,428 hold cells against 3,741; flat timing meets setup and hold at SS, TT and FF in every mode (setup +3.8 ps at SS, hold +3.6 ps at FF); scan flush 48 of 48; sign-off not run; a trial partition model with its derates folded into the check arcs (``model_derates.patch``) reads hold within 2.3 ps of the gates
     - +11.2
     - 0
     - +13.6 (SS), +3.8 (FF)
     - 0
     - 0 markers (router)
     - --
     - ``shim_route_12.rst``
   * - shim-route-11
     - ac00df2 with ``shim_route_11.patch``
     - trial: the kit's hold buffers allowed at the top's tree stage, from shim-route-8's placement to the final database, outside ``make``; 2,110 hold cells against 3,741; flat timing -4.2 ps of hold at FF on the receive data inputs of PHYs 2 and 3; not taken into the flow
     - +11.2
     - 0
     - +13.6 (SS), +3.6 (FF)
     - 0
     - 0 markers (router)
     - --
     - ``shim_route_11.rst``
   * - shim-route-9
     - 18b9ab8 with ``shim_route_9.patch`` and the ECO by name
     - trial: scan chains in clock order after the tree, from shim-route-8's placement to GDS; 3,202 hold cells against 3,741; flat timing -1.5 ps of setup at SS on a test port path into ``u_phy1``; not taken into the flow
     - +7.7
     - 0
     - +5.3 (SS), +2.1 (FF)
     - 0
     - 0 markers (router)
     - --
     - ``shim_route_9.rst``
   * - shim-route-8
     - b12329a
     - final database, GDS and views from shim-route-7's routed database: the top's ECO reads slew at FF as well as SS and buffers one transmit crossbar net (48 of 76 loads); 0 router markers, no pin over its slew limit
     - +16.8
     - 0
     - +6.3 (SS), +3.9 (FF)
     - 0
     - 0 markers (router)
     - --
     - ``shim_route_8.rst``
   * - shim-signoff-5
     - b12329a (layout of shim-route-8)
     - whole ``signoff run --record`` of the top: SIGNOFF OPEN, 28 passed; ir (tool row) and levels open; slack, clocks, electrical, drc and mutants pass
     - +5.2
     - 0
     - +14.8 (SS), +5.8 (TT), +4.0 (FF)
     - --
     - pass on 175 of 874 windows
     - --
     - ``shim_route_8.rst``, ``signoff/pending``
   * - shim-route-7
     - a8f5c25
     - final database, GDS and views on phy-route-5's views from shim-route-5's placement: clamp enable lead 30 ps, single-width M6 trunk, the top's own ECO (5 slew buffers, 3 clock stages, 132 hold buffers); 0 router markers
     - +16.6
     - 0
     - +6.3 (SS), +3.9 (FF)
     - 0
     - 0 markers (router)
     - --
     - ``shim_route_7.rst``
   * - shim-signoff-4
     - a8f5c25 (layout of shim-route-7)
     - whole ``signoff run --record`` of the top: SIGNOFF OPEN, 27 passed; ir (tool row), electrical (22 pins at FF) and levels open; slack, clocks, drc and mutants pass
     - +5.1
     - 0
     - +14.8 (SS), +5.8 (TT), +3.9 (FF)
     - --
     - pass on 175 of 874 windows
     - --
     - ``shim_route_7.rst``, ``signoff/pending``
   * - shim-route-5
     - 35864ae, final with 3acdcb2's top ECO setting
     - final database, GDS and views on phy-route-5's views; 0 router markers; ECO swaps only
     - -67.8
     - -417
     - +4.5 (SS), -10.9 (FF)
     - 0
     - 0 markers (router)
     - --
     - ``shim_route_5.rst``
   * - shim-route-6
     - 3acdcb2 (flow as committed at 35f30d4 and 3acdcb2)
     - final database and GDS from shim-route-5's placement with the strip nets untouched; 0 router markers; not signed off
     - -31.7
     - -154
     - +0.9 (SS), -13.5 (FF)
     - 0
     - 0 markers (router)
     - --
     - ``shim_route_5.rst``
   * - shim-signoff-3
     - 3acdcb2 (layout of shim-route-5)
     - whole ``signoff run --record`` of the top: SIGNOFF FAIL (drc: 4 M6.W.3 markers; clocks: port skew 49.7 ps), ir, slack, electrical and levels open, 23 passed
     - -78.7
     - -596
     - -2.9 (TT), -10.9 (FF)
     - --
     - 4 M6.W.3 markers in a fifth of the windows
     - --
     - ``shim_route_5.rst``, ``signoff/pending``
   * - shim-route-4
     - afe381a
     - final database, GDS and views on phy-route-4's views; 0 router markers
     - -66.0
     - -66
     - +1.8 (SS), -6.7 (FF)
     - 0
     - 0 markers
     - 3,040 + partitions and macros
     - ``shim_route_4.rst``
   * - shim-signoff-2
     - 1b71b1b
     - whole ``signoff run`` of the top: SIGNOFF FAIL (two pending rows that no longer fail; open drc, slack, clocks, electrical, levels)
     - -58.6
     - -59
     - -5.1 (TT), -6.7 (FF)
     - --
     - 248 M7.W.2 markers in a fifth of the windows
     - 3,040 + partitions and macros
     - ``shim_route_4.rst``, ``signoff/pending``
   * - shim-route-3
     - f0fde06
     - final database and GDS on phy-route-4's views; 25 router markers on clock nets
     - -161.4 (global route)
     - -18,473
     - +6.1 (SS), -1.5 (FF)
     - 0
     - --
     - --
     - ``shim_route_3.rst``
   * - shim-route-2
     - 2fd086a
     - final database and GDS on phy-route-3's views
     - -33.7
     - -169
     - -64.4 (SS), -61.4 (FF)
     - 0
     - 0 markers
     - --
     - ``shim_route_2.rst``
   * - shim-signoff-1
     - 2fd086a
     - whole ``signoff run`` of the top: SIGNOFF FAIL (see the record)
     - -33.7
     - -169
     - -64.4 (SS), -61.4 (FF)
     - --
     - --
     - --
     - ``signoff_2.rst``, ``signoff/pending``
   * - shim-route-1
     - c20d868
     - clock tree and global route
     - -60.9 (tree)
     - -169.5 (tree)
     - +6.0 (SS), +5.8 (FF) (tree)
     - 0
     - --
     - --
     - ``shim_route_1.rst``
   * - shim-place-1
     - 4d8bc1a
     - detailed placement
     - +2.3
     - 0
     - --
     - --
     - --
     - 2,245 + partitions and macros
     - ``shim_place_1.rst``
   * - bench-1
     - ce53030
     - RTL testbench
     - --
     - --
     - --
     - --
     - --
     - --
     - ``bench_1.rst``
   * - bench-2
     - a91f248
     - RTL testbench, sign-off bench check
     - --
     - --
     - --
     - --
     - --
     - --
     - ``bench_1.rst``
   * - mutants-1
     - a91f248
     - sign-off mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - ``mutants_1.rst``
   * - mutants-2
     - 457e1a6
     - sign-off mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - ``mutants_1.rst``
