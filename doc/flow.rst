Implementation flow
===================

Both levels are built by the project's own Yosys and OpenROAD scripts in ``flow/``, one script for each stage,
driven by the ``Makefile``. Each stage reads the previous checkpoint from ``build/flow/LEVEL/`` and writes
its own, so a stage can be repeated alone. The ASAP7 views are read in place from the installed
platform.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Script
     - Checkpoint
     - Work
   * - synthesis
     - ``synth.tcl``
     - ``synth.v``
     - read_slang, generic synthesis, DFFHQN mapping, ABC for delay, cell report
   * - floorplan
     - ``floorplan.tcl``, ``floorplan_LEVEL.tcl``, ``scan_swap.tcl``
     - ``floorplan.odb``
     - scan flops, outline, macros, pins, taps
   * - power grid
     - ``pdn_LEVEL.tcl``
     - ``grid.odb``
     - rails, straps, memory connections, grid check
   * - global placement
     - ``global_place.tcl``, ``scan_stitch.tcl``
     - ``global_place.odb``
     - timing-driven placement, scan chains by location
   * - placement
     - ``detail_place.tcl``
     - ``place.odb``
     - electrical and setup repair at SS, legalization
   * - clock tree
     - ``cts.tcl``, ``corners.tcl``
     - ``cts.odb``
     - clock tree, memory clock pins, partition trunk (top), setup repair at SS, hold repair at SS and FF
   * - global route
     - ``global_route.tcl``
     - ``global_route.odb``
     - global route, repair of setup, hold and slew on the routed wires, incremental route
   * - detailed route
     - ``route.tcl``
     - ``route.odb``
     - detailed route, antenna check
   * - finish
     - ``finish.tcl``
     - ``final.odb``
     - fill, DEF, netlist, extraction (``final.spef``), timing at SS and FF
   * - stream
     - the kit's ``def2stream.py``
     - ``final.gds``
     - cell layouts merged into the DEF, the partition's into the top's

``report.tcl`` ends the two placement stages. It prints WNS and TNS at SS and writes the layout's facts to
``STAGE.json``, which ``check_floorplan.py`` holds to the targets below. Three more steps serve the top:
``abstract.tcl`` and ``timing_model.tcl`` write the partition's views (``make views-phy``), and
``mode_timing.tcl`` times the placed top in ``func_200g``.

Make decides by content, not by file dates. Every stage target is forced, and its recipe first hashes the
stage's input files together with its settings (``stamp.py``). The stage runs only when that hash differs
from the one stored beside its output in ``OUTPUT.hash``. The stamp is removed before a run and written
only after it succeeds, so a failed run is never taken for a finished one. A fresh checkout next to old
build results therefore rebuilds exactly the stages whose inputs changed, and a stage whose output comes
out bit for bit the same stops the rebuild there.

.. list-table:: Make targets of the flow
   :header-rows: 1

   * - Target
     - Builds
   * - ``place-phy`` (``place``)
     - the partition through detailed placement, with its layout picture
   * - ``gds-phy``
     - the partition to GDS with its final picture and views (``flow/backend.mk``)
   * - ``views-phy``
     - the routed partition's abstract LEF and its timing models at SS, TT and FF
   * - ``early-views-phy``
     - the same views of the placed partition, for the early check of the top in CI
   * - ``place-shim``
     - the top through detailed placement, its picture and its ``func_200g`` timing
   * - ``gds-shim``, ``gds``
     - the top to GDS on the routed partition's views; both levels
   * - ``ci-flow``
     - the partition through global placement and ``check_floorplan.py``
   * - ``ci-early``
     - ``signoff run --early`` on the placed partition and on the top's netlist

Synthesis
---------

``read_slang`` elaborates the RTL with its hierarchy. The modules of the first two levels under the top
(``u_rx``, ``u_tx``, ``u_regs`` and their units such as ``u_rx/u_deskew``) keep their boundaries, and
everything below them is flattened into its unit. The netlist is therefore hierarchical by unit, and
OpenROAD links it flat with names such as ``u_rx/u_deskew/...``, which the floorplan uses to find the
macros.

Mapping uses LVT cells only. Flops map to DFFHQN, since DFFHQx4 has no scan twin. ABC maps for delay at the
888 ps period. RVT and SLVT cells come in later, only where timing repair chooses them, and SLVT is held to
at most 25% of the cells. Clock gates are the ``ICGx1`` instances of the RTL wrapper ``clock_gate``.

Triplicated registers carry ``(* keep *)`` on their outputs in the RTL. The script moves that attribute onto
the flops themselves, because otherwise ``opt_merge`` folds three copies with one next-state logic into
one flop. After mapping, the attribute is taken off every net again. A kept net that only renames a port
would otherwise get a buffer that drives nothing, and the clamp wrapper alone gave 668 such buffers at
the top. ``check_tmr.py`` counts the copies in the netlist (``make check-tmr``). It takes a register
named ``NAME_tmr`` or ``NAME_copy_a``, ``_b`` and ``_c`` as triplicated.

Scan
----

``scan_swap.tcl`` replaces every DFFHQN by the SDFH flop of the same drive and threshold before the
floorplan is sized, so the scan area is in the utilization from the start. The scan enable is joined at the
same time. After global placement, ``scan_stitch.tcl`` stitches the flops by location into the chains
whose ports are still free: a ``scan_in`` bit that drives nothing and a ``scan_out`` bit that the RTL ties
low.

- Chains are shared out among the clock domains by flop count, at least one each. A domain is found by
  tracing each clock pin through buffers, inverters and clock gates to its port.
- A domain is cut into vertical stripes of equal flop count, one for each chain. A chain runs south down
  the west half of its stripe and back north up the east half, so both ends lie near the scan pins.
- No chain ends on a synchronizer's first stage, that is a flop whose D input comes from a listed
  asynchronous port (``rst_n`` and ``presetn`` at the top) or from a flop of another domain, or a flop
  that the synchronizer wrappers name ``first_stage``. The name rule covers the two-flop synchronizers,
  whose first stage takes its input through the synchronous reset gate.
- SDFH has only QN, so every stage of a chain inverts.

In ``flexe_phy`` all 8 chains belong to ``clk``. At the top, the 8 top chains are shared between ``clk``
and ``pclk``; the partitions' chains pass through the top on their own ports.

Partition floorplan
-------------------

Receive runs from south to north in the west half and transmit from north to south in the east half.
The outline is square and follows from synthesis:

.. code-block:: text

   core area = (cell area of the scan netlist + macro area) / 0.56
   side      = sqrt(core area), rounded up to 0.54 um (two rows)
   die       = core + 2.16 um on every side

.. list-table:: Sizes at the current synthesis
   :header-rows: 1

   * - Item
     - Value
   * - cells after synthesis
     - 22,072 (3,104 um2), 5,121 of them flops
   * - cell area with scan flops
     - 3,485.6 um2
   * - macros, 5 x 16.72 x 21.6 um and 8 x 6.08 x 16.8 um
     - 2,622.9 um2
   * - core at 56%
     - 104.76 x 104.76 um
   * - die
     - 109.08 x 109.08 um

Every memory has all its signal pins on its west edge on M4, so the memories are placed in pairs whose
pins face a shared channel. The west macro of each pair is mirrored (MY). Each macro has a keep-out of
1.08 um (four rows), held by a hard placement blockage and by the row cuts around it. Macros stand on a
2.16 um grid in y, which both the row height (0.27 um) and the M4 pin pitch (0.048 um) divide, so that a
keep-out ends on a row edge; the 2.16 um die margin keeps the core origin on that grid too.

- Deskew FIFO: three mirrored macros stand against the west core edge and two upright ones east of them,
  across a 7.56 um channel, so the block is 16.72 + 7.56 + 16.72 = 41.0 um wide and 3 x 21.6 + 2 x 2.16 =
  69.1 um high. Stacked macros stand 2.16 um apart: abutting, the lowest output pin of the upper macro lay
  at M4 spacing from the lower one's outline, and the router left three markers there. The channel takes the pins of all five (690 signal pins on 64.8 um of edges) and keeps 5.4 um of
  rows for the gearbox and read registers. The block starts 10.8 um (40 rows) above the south core edge,
  and that band holds ``rx_ingress`` and ``oh_rx`` right behind the ``phy_rx`` pins.
- Receive queues: the four register files hang from the north core edge in the west half, under the
  ``xb_rx`` pins, as two lane banks. Each bank is a mirrored and an upright macro across a 6.48 um channel
  (152 pins a macro), so a bank is 18.64 um wide, and the banks stand 2.16 um apart: 39.4 um in all. Between
  the deskew block (top at 75.6 um) and the queues (bottom at 86.4 um) 8.6 um of rows hold ``slot_map_rx``.
- Transmit queues: the same 39.4 um group is centred at three quarters of the core width and half its
  height, between the ``xb_tx`` pins above and the ``phy_tx`` pins below.

.. list-table:: Pins (all on M5)
   :header-rows: 1

   * - Edge
     - Span
     - Group, in order from west to east
     - Pins
   * - south
     - west half
     - ``phy_rx_valid``, ``phy_rx_data``
     - 133
   * - south
     - east half
     - ``phy_tx_ready``, ``phy_tx_valid``, ``phy_tx_data``
     - 134
   * - north
     - whole edge
     - ``xb_rx_*``; receive group timing, ``pg_rx_sel``, ``oh_rx_*``; scan, straps, ``rst_n``, ``clk``,
       ``cfg_*``; ``oh_tx_*``, ``pg_tx_sel``, ``grp_tx_*``; ``xb_tx_*``
     - 424

A north pin is given an even share of the free M5 tracks (pitch 0.048 um) in this order, so each group
lands over the logic it serves. Tracks under the M5 supply straps are left free. The north edge has about
2,000 free tracks for 424 pins, an average pitch of about 0.25 um.

Power grid
----------

M1 and M2 rails follow the rows. M5 straps (0.216 um) and M6 straps (0.288 um) in VDD and VSS pairs stand on
a 2.7 um pitch over the whole core, and the M6 straps are the block's supply pins. At that pitch every pin
channel between facing memories holds a strap of each net. Over each memory a grid of its own puts wide M5
straps (0.216 um) on a 1.08 um pitch, which pick up the memory's M4 supply bars and join every M6 strap that
crosses the memory. A register file draws about 10 mA in sign-off's power analysis. With only the core's
straps over it (one VDD strap across its 6.08 um) that current came up through three M5 to M6 vias, and the
block dropped 3.2% against its share of 0.6%.

The memory grid keeps the core grid 0.54 um from each memory, half the placement halo. With the two equal,
the core's M5 straps stopped one rail short of the memory's edge, and the rail along the halo's outer edge
ran the memory's width (up to 17 um) on M1 and M2 alone. Phy-route-6 read its worst drop there, 0.661% on
VSS under a deskew memory. At 0.54 um the core straps land a via stack on that rail every 2.7 um.
Signals route on M1 to M6. Taps stand every 25 um in each row
and at both ends of every row that a macro cuts, so no cell is more than 12.5 um from a tap, within the
kit's 30 um.

Placement
---------

Global placement is timing-driven at a target density of 0.60, which spreads the cells over the free
core (the cells take about half of it) and leaves room for the clock tree and hold buffers. The chains are
stitched right after it. The placement stage then splits the tie cells, repairs slew, capacitance and
fanout, legalizes, repairs setup at SS and legalizes again.

- Timing in the flow uses the functional SDC at the SS corner with its 5% derates and 27 ps uncertainty,
  and placement parasitics. It holds ``scan_en`` low. With ``scan_en`` left free, the 4,940-pin scan
  enable net became a chain of buffers 1.1 ns long under the 444 ps functional budget, so the shift
  paths are left to the shift mode, where the period is 10 ns.
- Scan flops may be resized. Plain DFFHQN cells are kept out of repair, so that every flop stays a scan
  flop.
- Cells are legalized only by detailed placement, so ``check_placement`` and the keep-out test on cells
  run from the placement stage on. At global placement the check script looks at the blockages instead.

.. list-table:: Placement of ``flexe_phy`` (``make place-phy``, ideal clocks, placement parasitics)
   :header-rows: 1

   * - Figure
     - Global placement
     - Placement
   * - WNS at SS (ps)
     - -57.7
     - -0.04
   * - TNS at SS (ps)
     - -2,036
     - -0.04
   * - cells (taps aside)
     - 21,490
     - 22,046
   * - SLVT cells
     - 0
     - 17 (0.1%)
   * - utilization (cells, taps and macros over the core)
     - 56.0%
     - 56.2%
   * - run time on 8 threads (s)
     - 137
     - 105

The paths nearest to failing are the flop-to-pin outputs (``grp_rx_avail``, ``xb_rx_data``, ``oh_rx_cr``),
which have 161 ps inside the partition. Synthesis took 30 s, the floorplan 25 s and the grid 37 s.

Back end of the partition
-------------------------

``cts.tcl``, ``global_route.tcl``, ``route.tcl`` and ``finish.tcl`` take ``place.odb`` to ``final.odb``
(``make gds-phy``). Each loads SS and FF in one session through ``corners.tcl``, with the memories' one
view read at both corners, and saves its database.

- Placement buffers every input with a BUFx4 at its pin (``buffer_ports``). Before that, the ten
  ``oh_spacing`` inputs drove six loads each across the block at 137 ps of slew. Outputs keep their
  flop-driven nets, because a buffer at the pin cost 44 ps of the 161 ps that a crossbar output has inside
  the partition. The scan outputs are the exception: each gets a BUFx4 of its own at its pin, with the
  port alone on its output, so that no chain's last flop meets a port. Repair would remove it as a needless
  buffer, so it is marked don't-touch.
- ``scan_en`` and ``test_mode`` are repaired with their case analysis lifted and set again afterwards.
  Held at 0, their nets were left out of repair, and ``scan_en`` reached 5,152 pins on one net, which the
  global router could not spread. Repair put 433 buffers on it.
- The tree is built of BUFx12 LVT alone, root included. Sinks are clustered 20 to a leaf buffer within
  30 um, and clock wires route on M4 to M6. Their estimate uses M5's resistance of 19 ohm/um, because the
  platform's clock default of 51 ohm/um describes no layer that the tree uses.
- The 21 clock pins of the 13 memories are taken off ``clk`` before the tree is built, since the tree
  builder would otherwise give them a macro tree of their own, clocked apart from the flops. Afterwards
  each memory gets a BUFx12 of its own beside the nearest ungated register leaf, driven from the same
  branch, so it is clocked at leaf level. The pins were first hung on the leaf itself. A leaf with two
  register files then carried 100 fF, reached 143 ps of slew and clocked its 20 flops 50 ps late.
- The SDC is then read again with ``clock_tree_built`` set, so the port budgets count from the registers'
  mean clock arrival. Setup is repaired at SS, then hold at SS and FF with 6 ps in hand, and the cells
  are legalized again.
- Global routing uses an adjustment of 0.3 on M2 to M6. The kit's usual 0.5 left overflow around the
  memories' pins after 100 extra iterations. On the routed wires, slew, setup and hold are repaired again
  and the design is then routed again from the start. The incremental router stopped with GRT-0228 (an
  edge usage of 65,530) at both levels, so it is not used. Slew is then repaired again on the new route
  with a 20% margin, followed by setup and hold repair: twice at the top, since 99 pins of long band nets
  stayed over the limit after the first repair in shim-route-3 (2 in shim-route-4), and once in the
  partition, where placement also caps fanout at 32. Phy-route-7's route had 17 nets within 30 ps of the
  limit (two receive queue nets of 88 and 100 loads, and deskew nets of one load 53 to 70 um long). Their
  ECO buffers stopped the detailed router with DRT-1231 (a pin without an access point, at a flop that no
  buffer or swap had touched), and without them the final report read up to 334.6 ps on the two queue
  nets, whose slew the ECO's own reading had put under the limit. With the slew pass alone (phy-route-8)
  three nets stayed within 30 ps, and the ECO's route of their buffers stopped the same way. Hold keeps 12 ps in hand there. Extraction took 11 ps of
  hold at FF off the global-route figure in phy-route-2, and flat timing at the top reads a block's hold a
  few ps worse again.
- Detailed routing runs on eight threads and stops after 20 passes. ``check_antennas`` follows; the kit has
  no antenna rules.
- The ECO stage (``eco.tcl``) extracts the routed database and mends what is left without touching a
  wire. The kit's three threshold flavours of a cell share one layout, so a cell on a hold miss (below
  2 ps at SS or FF) goes to RVT where its own setup slack keeps 30 ps, and a cell on a setup miss goes one
  flavour faster. An ECO that inserted buffers was tried first. After incremental global routing the
  detailed router took every net again (476,705 markers at 60% of its first pass) and was stopped. On
  the phy-route-2 database five swaps took FF hold from -4.9 ps to +0.9 ps with setup unchanged. The
  swaps are written to a list and made on the routed database in a second session, because extraction
  drops the router's patches from the database in memory (9,042 V1 enclosure markers when the first
  version wrote its database after extracting). The driver of a net over the slew limit goes to SLVT
  unless that takes its own hold slack below the margin. Judged on the design's worst hold instead, all
  104 such swaps at the top were undone in shim-route-3.
- In the partition, ``eco_apply.tcl`` then places a slew buffer beside the driver of each net with a pin
  still over the limit at SS, for the loads beyond half the furthest, and routes again (phy-route-5,
  with a margin of 30 ps then: 8 buffers, 47 minutes of detailed routing on four threads, 0 markers). The detailed router
  passes over the whole die three times however few nets changed, and reroutes some 150 untouched nets.
- At the top, ``eco_apply.tcl`` places no buffers, since its legalization with the fences in place stopped
  ``check_placement`` with a range error after shim-route-5's 126 buffers. The top's own ECO script,
  ``eco_flexe_shim.tcl``, runs last in the stage. It takes the fences off (``finish.tcl`` does too), times
  the routed database on the ECO's extraction, and adds cells beside the pins that miss:
  a BUFx6f beside the driver of a net with a pin over its slew limit at SS or FF, for the far loads; clock
  stages (BUFx4) in front of the clock pin of a register that misses setup, in rounds of one stage each,
  all such registers at once, a stage being taken out again where setup did not improve or where the
  paths that the register launches or the hold checks at its inputs fall below their margins (15 ps and
  4 ps; hold counts only at inputs whose setup slack could pay for the hold buffers that would mend
  them); and then BUFx2 hold buffers in front of each register input below 4 ps of hold, or partition
  input below 6.5 ps (the partition model's check arcs read up to 2.3 ps more hopeful than its gates,
  see Timing models in the integration notes), where its setup slack pays for them. Only the new cells are legalized and only the touched nets are
  routed again. The edits are listed in ``eco_top.txt``.
  In a trial of the edits on shim-route-6's routed database without routing them (new wires
  unextracted), three clock stages at the handshake copies of ``cal_switch`` and two at the
  ``pg_rx_sel`` copies and ``event_rx_unarmed`` took setup at SS from -31.7 to +25.0 ps, the scan inputs
  behind them and the transmit crossbar's return registers took 120 hold buffers, and FF hold went from
  -13.5 to +4.0 ps, with 6 slew buffers and 166 cells in all. With hold counted at every input, the
  stages had stopped at the first: a handshake copy's scan input, behind its neighbouring copy in the
  chain, had 15 ps of hold at FF, and a stage took about 14 ps of it.
  In shim-route-7 the script added 5 slew buffers, 3 clock stages and 132 hold buffers; routed and
  extracted again, the final report read +16.6 ps of setup at SS and +3.9 ps of hold at FF (from
  +10.3 and -8.4 ps after the swaps), and the detailed route took about 40 minutes on eight threads.
  Its first run stopped in detailed routing with DRT-0206 (neither clock port pin reached, on nets the
  ECO had not touched), so the clock ports' nets are now routed again with the touched nets.
  It then read slew at SS only, and 22 loads of one transmit crossbar net stayed over 320 ps at FF
  (335.5 ps in shim-signoff-4; 318.9 ps at TT, and below the limit at SS). The kit's input
  capacitances grow from SS to FF (0.985, 1.050 and 1.154 fF at pin B of NOR2x1 in LVT), so a net of
  many loads can miss at FF alone. The script now reads both corners. In shim-route-8 it put one
  BUFx6f beside the net's driver (a BUFx10 on the reset fan-out, at least 122 ps of setup slack) for
  48 of its 76 loads, and the final report lists no pin over its slew limit; setup +16.8 ps at SS and
  hold +3.9 ps at FF, as in shim-route-7.
  The hold endpoints are taken in the order of their names. Sorted as OpenSTA objects, whose names are
  memory addresses, they came in another order in each run: release-run-1's ECO on a routed database
  byte for byte shim-route-8's put the same 120 hold buffer sites in another order, with other net names
  and wires, so that the top's views differed from the committed ones (``runs/release_run_1.rst``).
  Since shim-route-18 the script also takes, on the worst path into each partition input that misses
  setup by its margin, every buffer below BUFx6f that drives a load more than 50 um away to the BUFx6f of
  its own threshold flavour, since such an input has no clock pin at the top to delay. On shim-route-17
  ``u_phy3/oh_spacing[3]`` read -3.3 ps at SS in the final report, through two BUFx3 over spans of 113 and
  90 um; with both swapped the final report of shim-route-18 reads +15.5 ps for the whole top and more
  at that input. Its slew buffers and their repeaters are of the SL flavour, since the paths through
  them read hopeful in the ECO's own session (new wires unextracted): on shim-route-17
  ``u_phy1/scan_in[4]`` read +4.6 ps in the final report through two BUFx6f of the L flavour, and +17.7
  ps in shim-route-18 with the SL ones. Its detailed route, stopped by DRT-1231 at a pin, runs again with
  that pin's net unrouted, twice at the most (``runs/shim_route_17.rst``).
- ``finish.tcl`` reads the ECO's database, fills every row with FILLER and FILLERxp5 cells (the kit's decap cells carry M1 shapes
  that can break spacing to routed wires), writes the database, DEF and netlist, and only then extracts
  parasitics with the kit's rules, since extraction drops the router's patches. Both corners read the one
  SPEF.
- The kit's ``def2stream.py`` merges the cells' layouts into the DEF. Its technology file lists every LEF
  relative to the DEF's folder. The memories have no layout in the kit and stay empty cells.

The 30 clock gates are sinks of the upper tree and are clocked about 110 ps ahead of the mean, since their
gated branches are balanced at the flops. The enable paths therefore lose that time. Before repair the
worst was ``rst_n`` through three buffers into a clock gate of ``u_regs`` (-86.5 ps), which setup repair
closed.

Most hold buffers sit on short register-to-register paths, above all scan-in pins fed straight from the
previous flop of a chain (1,155 buffer chains) and flop data inputs (911). A further 344 chains stand in
front of memory inputs, whose hold time is about 50 ps.

The figures of each stage are in run phy-route-2 (``runs/phy_route_2.rst``). On extracted parasitics
the partition ends at +4.8 ps of setup at SS and -4.9 ps of hold at FF, with three router markers
between stacked deskew memories, which the floorplan must separate by one 2.16 um step.

Port budgets of the partition
-----------------------------

The partition's port delays follow from the top's. Every output of ``flexe_phy`` comes from a flop, and
every input reaches a flop through at most a few gates. The top puts a port buffer, and for PHYs 2 and 3 a
clamp, in its south strip between a PHY port and the partition pin, and it puts the clamp and the first
crossbar stage right behind a crossbar output.

.. list-table:: Budgets at the partition pins, counted from the mean clock arrival (ps)
   :header-rows: 1

   * - Ports
     - Input, max
     - Output, max
     - Load (fF)
     - Split
   * - ``phy_rx_*``, ``phy_tx_*``
     - 432
     - 432
     - 5
     - PCS 356 + top strip 76 (buffer, clamp, 10 um of wire); 429 left inside
   * - ``xb_*``, ``grp_*``, ``pg_*``, ``oh_*``
     - 520
     - 700
     - 10
     - out: partition 161 (clock-to-Q, a buffer, up to 30 um), top 700 for clamp and first crossbar stage;
       in: top 520 (clock-to-Q and up to 250 um of buffered wire from the top band), partition 341
   * - ``cfg_*``, ``rst_n``, ``phy_id``, ``oh_spacing``
     - 520
     - 700
     - 10
     - as the crossbar ports
   * - ``scan_*``, ``test_mode``, functional mode
     - 444
     - 444
     - 10
     - half the period each way
   * - ``scan_*``, ``test_mode``, shift mode
     - 4,400
     - 4,400
     - 10
     - top scan ports 4,000 + 400 for the top's wiring

Every minimum delay is 0, and the driver is BUFx2_ASAP7_75t_R. The 27 ps setup uncertainty comes out of
the inside share in each row.

Partition views
---------------

The top places and times each partition from views of its final layout (``make views-phy``), and CI's
early check of the top reads the same views written from the placed partition (``make early-views-phy``).

- ``flexe_phy.lef`` is the abstract of the database (``abstract.tcl``): outline, pins, the M6 supply pins,
  and M1 to M6 blocked over the whole block.
- ``flexe_phy_ss.lib``, ``_tt.lib`` and ``_ff.lib`` come from ``write_timing_model`` (``timing_model.tcl``),
  one corner a session, because with several corners loaded every view takes the slow clock-to-output.
  The final views are timed on the extracted SPEF with the tree propagated, so their clock tree path
  gives the top the partition's insertion delay (233.8 ps at SS).
- The models are written from ``flexe_phy_model.sdc``, which holds the clock alone. ``write_timing_model``
  sets port delays, loads and derates aside, but it counts an input's driving cell into every arc, so the
  file sets none.
- The placed partition has no tree, and its model measured a clock tree path of 408 ps through the
  unbuffered clock gates, which a top with ideal clocks subtracts from every clock-to-output arc. The early
  views therefore leave the clock tree path arcs out.

Top floorplan
-------------

``flexe_shim`` uses the same synthesis, scan and placement scripts with its own floorplan
(``floorplan_flexe_shim.tcl``), grid (``pdn_flexe_shim.tcl``) and fences (``fences_flexe_shim.tcl``). The
partitions are black boxes in synthesis. The four partitions stand in a row on a strip of top rows along
the south edge, PHY 0 at the west, with the band of top logic north of them.

.. code-block:: text

   pitch  = partition width + 5.4 um channel, rounded up to 0.216 um
   width  = 3 x pitch + partition width, rounded up to 0.54 um
   band   = max(top cell and memory area / 0.56 / width, 64.8 um), rounded up to 2.16 um
   height = 8.1 um strip + partition height + band
   die    = core + 2.16 um on every side

.. list-table:: Top sizes (``make place-shim``)
   :header-rows: 1

   * - Item
     - Value
   * - top cells after synthesis (partitions and memories aside)
     - 11,906 (1,750 um2), 3,172 of them flops
   * - top cell area with scan flops
     - 1,987.3 um2
   * - calendar memories, 2 x 8.36 x 42 um
     - 702.2 um2
   * - partition, placed four times
     - 109.08 x 109.08 um, on a 114.48 um pitch
   * - strip, partitions, band
     - 8.10 + 109.08 + 64.80 um
   * - core
     - 453.06 x 181.98 um
   * - die
     - 457.38 x 186.30 um

The band is set by routing, not by the cells, which fill only 10% of it: it leaves 20 um of rows above the calendar memories for the crossbar's east-west wires. On shim-route-2's global route the band
used 15.7% of its M2 tracks, 12.3% of M3, 18.1% of M4, 6.7% of M5, 14.1% of M6 and 0.6% of M7. The
busiest vertical line (x about 119 um) is crossed by about 1,080 routes against 3,973 tracks (27%), and
over the memories, at x 222 to 235 um, M2 and M4 keep only the 19.5 um above them: 49% and 57% of their
raw tracks there carry wires, about 80% once the router has derated them. So the memories' 42 um of height
and the crossbar's wires across them size the band. The cells stand mostly at the PHY 0/1 and PHY 2/3
junctions (23% and 21% of the rows in 50 um columns) and fill 1 to 3% of the rows west of x 102 um and
east of x 352 um. Moving the memories to the empty east end might let the band shrink to about 46 um;
that is not needed for closure and was not tried. A place_macro of a
partition snaps it to the M5 pin tracks, so all three channels come out at 5.40 um. PHY 0 stands against
the west core edge, and PHY 3 ends 0.54 um short of the east one, so every channel is well under the
10 um allowed. Rows narrower than two channels (10.8 um) are removed after the keep-outs are cut: a channel
would keep only 3.24 um of rows, which the grid would have to reach for nothing, so the channels carry
wires alone. 362 rows remain.

The client bus takes the north edge on M5. APB, clocks, resets, ``scan_en``, ``test_mode`` and the scan
ports of the top and of PHYs 0 and 1 take the west edge on M4. The scan ports of PHYs 2 and 3
(``scan_in`` and ``scan_out`` 39 to 24) stand on the east edge instead, nearest their partitions: carried
to the west edge, the scan output of PHY 3 missed its 400 ps functional budget by 8 ps. A PHY port stands
on the south edge straight under its partition's pin.

The top's SDC holds the 200G mode by case analysis on the five isolation enable registers
(``u_reset_ctrl/iso_enable_reg``, ``pcs_enable_q[*]_reg`` and ``band_enable_q[*]_reg``) and disables the
arcs of ``u_phy2`` and ``u_phy3``, which are unpowered.

South strip
-----------

The strip holds what a PHY port needs between the die edge and its partition, since over a partition the
top has only M7:

- a BUFx2 on every PHY port, put in by ``insert_buffer`` at the floorplan (1,068 in all, 267 a partition);
- the clamps of ``phy2_tx_*`` and ``phy3_tx_*`` (133 AND gates each), found by name under
  ``u_clampN/u_phy_tx_*``;
- the repair buffers that land among them, such as the last stages of the PCS clamps' enable.

An exclusive fence under each partition, from channel middle to channel middle and up to the partition's
keep-out, holds these cells and keeps every other cell in the band. The fences are set right after global
placement: with fences in place the placer diverges in this floorplan (GPL-0304, negative target density
in every fence), while the ports and partition pins already draw the strip cells under their partitions.
Before each legalization ``detail_place.tcl`` adds to a fence every new cell that repair has put inside
it. ``check_placement`` stops with a range error on a design with fences, so ``report.tcl`` lifts them
for the check and sets them again.

Each clamp group of PHYs 2 and 3 has its own enable register (``pcs_enable_q`` for the PCS ports in the
strip, ``band_enable_q`` for the rest). The registers and the gates that make each group's pass signal
join their partition's band clamp fence, directly above it. One register for all 686 clamps, placed in
the middle of the band, had needed a clock 121 ps early to meet setup through the clamps (shim-route-4),
which broke the port register skew. The buffers that global placement had put on the enable nets are
bypassed first, because ``remove_buffers`` matches names through the hierarchy and, matching none,
strips every buffer of the design.

A PHY input that feeds its partition pin and the band, which is only ``phy0_tx_ready``, gets a second
buffer beside its port buffer for the band's loads, so that the partition pin stays on a net of its own.
Repair had buffered the input as one tree and left the partition pin at the far end of the band branch
(-58.6 ps in shim-signoff-2).

.. list-table:: Strip contents after placement
   :header-rows: 1

   * - Fence
     - Port buffers
     - Clamps
     - Repair buffers
   * - under PHY 0
     - 267
     - 0
     - 0
   * - under PHY 1
     - 267
     - 0
     - 0
   * - under PHY 2
     - 267
     - 133
     - 10
   * - under PHY 3
     - 267
     - 133
     - 7

Every port buffer stands within 1 um of its port in x. No other cell entered the strip. At SS the strip
adds 28 ps to a receive input (BUFx2) and 57 ps to a PHY 2 or 3 transmit output (clamp and BUFx2), inside
the 76 ps that the partition's port budget leaves to the top.

Top power grid
--------------

The top is fed from bumps on a 50 um pitch for each rail. Its own rows take their rails as the partition
does, and M7 to M9 carry the current from the bumps to the rails and to the partitions' M6 supply pins.
M8 and M9 carry no signals at the top, so they are filled as far as their rules allow (2 um at most, 1 um
apart between wide straps).

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Nets
     - Where
   * - M1, M2
     - 0.018
     - rows
     - VDD, VSS
     - rails of the top's rows
   * - M5
     - 0.12
     - 5.4 a pair
     - VDD, VSS
     - strip and band, memories included
   * - M6
     - 0.288
     - 5.4 a pair
     - VDD, VSS
     - two pairs in the strip, the rest in the band
   * - M7
     - 0.544
     - 1.8 a pair, three pairs on every 5.4
     - VDD, VSS; VDD_SW, VSS over PHYs 2 and 3
     - whole core
   * - M8
     - 2.0
     - 6.25 a pair, VSS and VDD alternating every 3.125
     - VDD, VSS; VDD_SW, VSS over PHYs 2 and 3
     - whole core
   * - M9
     - 1.6
     - two straps 1 um apart on every 25 um for each rail, and two more of VDD_SW over PHYs 2 and 3 and of
       VDD west of them
     - VDD, VSS die edge to die edge; VDD_SW over PHYs 2 and 3
     - whole die

- Over PHYs 0 and 1 a macro grid joins the partitions' M6 pins to the core's M7 straps.
- Over PHYs 2 and 3 a macro grid of each partition replaces the core's M7 and M8 with VDD_SW and VSS
  straps on the same M8 rows, joined to the partition's M6 pins and to the M9 straps of both nets. Each
  partition grid ends inside its partition, so ``pdn_flexe_shim.tcl`` carries the VDD_SW and VSS rows of
  PHY 2 across the channel to PHY 3, where a halo keeps the core grid out. VDD_SW is then one mesh, and no
  VDD_SW metal lies outside PHYs 2 and 3 and the channel between them.
- The M9 pattern repeats every 25 um with VDD at 0, VSS at 12.5 and VDD_SW at 18.75 um, each the first
  of its pair. pdngen trims the VDD_SW straps to the M8 rows that they join, so they stand over the
  partitions only.
- M6 to M7 vias use a cut pitch of 0.34 by 0.08 um, because pdngen's own arrays stand 34 nm apart and the
  design rules want 45. M8 to M9 vias use 0.114 um.
- The platform gives M8 and M9 no resistance, which the grid check needs, so the script sets 8.4e-3 and
  8.9e-3 ohm/um on them.

Each bump is a pad of 16 um square centred on its point, on a layer above M9, joined by vias to the two
M9 straps of its net's pair beneath it. The top gives each of those straps a supply pin of the strap's
width and the pad's length, so a bump feeds the grid along 16 um of two straps. pdngen pins every strap
that reaches the die edge, and those pins are removed, so the bumps alone feed the grid. Every rail has its own lattice of 50 um pitch. VDD is centred on the die in x, and its
rows lie 25 um either side of the partitions' centre line. VDD_SW is shifted by 18.75 um in x and kept over
PHYs 2 and 3. VSS is shifted by 12.5 um in x, and its rows lie 25 um either side of the die's centre line.
Neighbouring bumps of different rails stand at least 18.75 um apart, which leaves 2.75 um between their
pads, and every bump stands at least 8 um inside the die. ``bumps.toml`` lists the bumps' centres, which
the pin map reads, and ``power_sources.toml`` the points of their pins, every 2 um along each pin (16 a
bump), which the top's sign-off configuration takes as its power sources.

.. list-table:: Bumps
   :header-rows: 1

   * - Net
     - Bumps
     - Columns (x, um)
     - Rows (y, um)
   * - VDD
     - 27
     - 28.69 to 428.69
     - 39.80, 89.80, 139.80
   * - VSS
     - 36
     - 41.19 to 441.19
     - 18.15, 68.15, 118.15, 168.15
   * - VDD_SW
     - 10
     - 247.44 to 447.44
     - 39.80, 89.80

Drop budget
~~~~~~~~~~~

The requirement allows 3% of static drop at 1.25 times the workload's power, so 2.4% at the workload,
shared as 0.6% inside a partition and 1.8% at the top. At 0.70 V the top's share is 12.6 mV. Each
partition draws 88.9 mW in its own sign-off run, about 127 mA. VDD_SW carries PHYs 2 and 3 (254 mA) from
10 bumps, about 25 mA a bump, VDD carries PHYs 0 and 1 and the top's cells (about 283 mA) from 27 bumps,
and VSS carries everything (about 540 mA) from 36 bumps. M7 to M9 have 0.401 ohm a square (the kit gives
M8 and M9 no value, and sign-off takes M7's), and a V6 or V7 cut 8.2 ohm.

The first grid (shim-route-2) dropped 24.5% on VDD_SW in shim-signoff-1. Counting its cuts over each
partition gives 1,080 to 1,200 V6 cuts for each net, 5,880 to 6,470 V7 cuts and 3,136 V8 cuts, so if every
cut carried its share the joints would cost about 1 mV. Two things did not:

- Sign-off's analysis joins each supply pin shape of a hardened block at one node at the block's centre
  (its current report has one M6 node on each strap at the partition's centre x, and 6 to 11 mA leave it
  towards the nearest M7 crossing). A partition's whole current therefore enters its straps at their
  middles and runs along 0.288 um of M6, 1.3 ohm/um, to the M7 straps.
- M8 and M9 straps of 1.6 um on a 25 um pitch for each net cover 6.4% of each layer per net, about
  6 ohm a square for a net's mesh in each direction. Across the VDD_SW mesh the average drop was 111 mV.

The grid was worked out in trial analyses of shim-route-2's floorplan, VDD_SW only, with PHYs 2 and 3 at
88.9 mW each. The same trial runs with the partition abstract's straps split into pins of about 10.8 um
(``flow/split_supply_pins.py``), so that the current enters along the straps as it does in the partition.

.. list-table:: Grid trials, VDD_SW drop
   :header-rows: 1

   * - Grid
     - Centre node
     - Split pins
   * - shim-route-2's grid, partition straps on 5.4 um
     - 22.2%
     -
   * - M8 2 um alternating every 3.125 um, two M9 straps, M7 on 5.4 um, partition straps on 2.7 um
     - 3.23%
     - 3.23%
   * - the same with the partition grids' M8 rows starting at the partition's edge
     -
     - 2.25%
   * - and two more VDD_SW M9 straps in the gap
     -
     - 2.04%
   * - and M7 of 1.088 um
     -
     - 1.87%
   * - and M7 of 1.6 um (the grid above)
     - 2.55%
     - 1.68%

The 1.6 um M7 straps broke the deck's maximum M7 width of 640 nm (248 markers of M7.W.2 in
shim-signoff-2, all on those straps). M7 now has three straps of 0.544 um for each net on every 5.4 um,
1.632 um of metal against 1.6, with three times the crossings with M6 and M8.

The partition grids' M8 rows had started on the 25 um pitch of the old pairs, which left the lowest
18 um of each partition without a VDD_SW row. With the grid above, the worst point lies at the south edge
of PHY 2. ``make ir-top`` repeats the split-pin analysis on the final layout with sign-off's power (see the
verification notes). On shim-route-3 it read 1.85% on VDD, 1.87% on VDD_SW and 1.75% on VSS, with the VDD
and VDD_SW rows then 25 um either side of the die's centre line (43.15 and 93.15 um), 32.9 um from the
partitions' south edges. Moved to the partitions' centre line, 29.5 um inside both edges, the same analysis
of that layout with only the bumps moved read 1.41% and 1.52%. Moving the VSS rows the same way raised VSS
to 2.06%, since its worst point lies at PHY 0's west edge, 39 um from the first VSS column, so VSS keeps its
rows.

Up to shim-route-12 each bump was one pin of the strap's width on one strap of its pair, and one point of
sign-off's power sources. M9 has 0.401 ohm a square here, so the current of a bump crowded into 1.6 um of
one strap. Sign-off's own analysis of shim-route-10 with the sources moved to the points of the pads'
pins (16 a bump, see Top power grid above, and nothing else changed) read 2.10% on VDD, 1.96% on VDD_SW and
1.97% on VSS, against 2.69%, 2.79% and 2.59% with one point a bump (shim-ir-4, ``signoff run --only ir``).
The worst points stayed at the centres of PHYs 0, 1 and 2, where sign-off joins each partition's supply
pins (the pending ``tool:`` row of the top's ir). The pads were tried in shim-route-13 and are in the flow
from shim-route-14 on. On shim-route-14 ``make ir-top`` reads 0.85% on VDD, 0.74% on VDD_SW and 1.11% on
VSS, against 1.39%, 1.55% and 1.76% on release-run-2's layout, and sign-off 2.10% on VDD, 1.96% on VDD_SW and 1.97% on VSS (shim-signoff-9).
On shim-route-18, with phy-route-9's partition, ``make ir-top`` reads 0.71%, 0.78% and 1.11%, and sign-off 1.86%,
1.82% and 1.72% (shim-signoff-11), its worst points still beside the centres of PHYs 0 and 2.

Power intent
------------

``constraints/flexe_shim.upf`` (UPF 2.1) is a hand-off view; no tool of the flow reads it, and the grid is
built to match it. It declares:

- supply ports and nets VDD, VDD_SW and VSS, with the supply sets SS_AON and SS_SW;
- PD_TOP (the top's own logic, the memories, the clamps and PHYs 0 and 1) on VDD and PD_SW
  (``u_phy2`` and ``u_phy3``) on VDD_SW, with VSS common, and the partitions' supply pins connected to
  match;
- the states of both domains: 400G with both on, 200G with PD_SW off, never PD_SW on alone;
- the isolation as built in the RTL: every used output of ``u_phy2`` and ``u_phy3`` passes an
  ``iso_cell`` AND gate in ``u_clamp2`` or ``u_clamp3`` that clamps to 0 while ``pass`` is low, on SS_AON.
  The strategies name those instances, so nothing is to be inserted. The PCS clamps pass on ``pass_pcs``
  and the others on ``pass``, the inverses of ``u_reset_ctrl/pcs_enable_q`` and ``band_enable_q``, forced
  open by ``test_mode``;
- no isolation on the inputs of PD_SW and no level shifters, since both domains run at one voltage.

Top placement
-------------

The placement scripts are the partition's. The top's eight chains take its own 3,172 flops: seven of 440
on ``clk`` and one of 93 on ``pclk``, none ending on a synchronizer's first stage. The partitions' chains
pass from their ports straight to their partitions, those of PHYs 2 and 3 through their clamps. Timing
repair sees the partitions through the SS model.

.. list-table:: Placement of ``flexe_shim`` (``make place-shim``, ideal clocks, placement parasitics, SS)
   :header-rows: 1

   * - Figure
     - Global placement
     - Placement
   * - WNS, ``func`` (ps)
     - -2,163
     - +2.3
   * - TNS, ``func`` (ps)
     - -1,010,957
     - 0
   * - WNS and TNS, ``func_200g`` (ps)
     -
     - +14.2, 0
   * - cells (taps aside)
     - 13,523
     - 13,740
   * - taps
     - 2,386
     - 2,386
   * - SLVT cells
     - 0
     - 48 (0.3%)
   * - utilization (cells, taps, memories and partitions over the core)
     - 67.7%
     - 67.7%
   * - run time on 8 threads (s)
     - 109
     - 131

The top's cells fill only about 7% of its band, and global placement there aims at a density of 0.30
and inflates cells where routing is congested. At the partition's 0.60 the crossbar packed into blobs
along the band's south edge over the partitions' pins. Global routing then cleared their overflow only
by detours of up to 300 um on M2 and M3, and the top read -825 ps of setup on its global routes
(shim-route-1). The table above is from the earlier density.

A repair buffer that repair legalizes outside an exclusive fence joins the fence of the cells it
connects (``join_fences``). A hold buffer between a PHY port and its strip buffer had gone 110 um north,
over its partition, and cost 230 ps.

Global placement is judged after the fence step, which leaves the clamp enable without buffers, so its
figures are those of unrepaired nets. The worst placed paths are the PHY 3 transmit outputs through the
clamp enable (+2.3 ps), then the crossbar's lane select and the triplicated handshake state of
``cal_switch`` (+6 ps). Synthesis took 28 s, the
floorplan 11 s and the grid 111 s. The ``func_200g`` figures come from ``mode_timing.tcl``, in a session
of its own.

Clock tree of the top
---------------------

The top's tree is built by the same script, with the top's own steps in ``cts_flexe_shim.tcl``. The tree
builder's tree below the port's repair buffers is taken out and replaced, since its register skew grew from
74 ps on placement wires to 124 ps at global route, where its branches went round the calendar memories.

- The partitions' and memories' clock pins are taken off ``clk`` before the tree builder runs. Left on, the
  partitions went on its macro tree, and with the partition's placed view (2.2 pF on the clock pin, no
  clock tree path) the delay chain that balanced them grew to 5 ns.
- Leaves take at most 12 sinks within 20 um, each memory clock pin gets a leaf of its own, and a buffer
  beside each clock gate drives the gate's leaves through repeater chains of their own.
- A binary tree along the band splits it into 16 regions of about 28 um. Its nodes stand on the band's
  middle line, lifted north of the calendar memories, and in each region a tap on either side of the line
  drives that side's leaves. A clock gate is clocked from the node two levels above its region's taps, so
  that its registers share most of the tree with their ungated neighbours. Clocked from the root instead,
  each scan hop between a gated and an ungated register needed about 40 ps of hold buffers at SS.
- The trunk to the partitions runs along the foot of the band, under the calendar memories: a buffer at
  the middle of the four clock pins, a branch buffer between each pair and a buffer at each pin. The trunk
  and the partition taps route at double spacing and the layers' own width. Double width on M4 and M5 left
  24 rect-only markers at the wires' jogs in shim-route-3, and double width on M6 broke M6.W.3 (a width
  that is an even multiple of the minimum) at two short pieces in shim-signoff-3.
- Branches that reach their registers early get BUFx4 stages, judged once on placement wires and twice on
  global routes, since the router takes clock wires round the memories and leaves on M2 and M3.
- BUFx12 stages then go in ahead of whichever side is early, the register tree or the trunk, until the
  two sides' differences at SS and FF add up to less than half a stage. A partition's registers count at
  its pin arrival plus the end of its model's clock tree path (232.5 ps at SS and 146.8 ps at FF), since
  the partition's own sign-off puts its port registers at 250.5 and 142.9 ps. Counted at the middle of the
  path, the partitions came about 40 ps late at SS, and the port register skew read 54.0 ps against
  44.4 ps in shim-route-3-checks, where the registers that capture the client bus inputs were also led by
  25 ps for hold. They are now balanced with the rest and their hold is repaired on the input paths.
- The four clamp enable registers of PHYs 2 and 3 get leaves of their own and a lead of 30 ps. Balanced
  with their neighbours they came 70 ps after the register mean at SS, past the port register limit, and
  their paths through the band clamps and ``grp_align`` missed the handshake of ``cal_switch`` by 42 ps.
  A lead of 40 ps put ``band_enable_q[1]`` 49.7 ps before the routed mean in shim-signoff-3, against
  44.4 ps.
- Each PCS clamp enable (``u_clampN/pass_pcs``) is rebuilt as a BUFx12 beside its gate in the band, a
  BUFx12 in the strip at the clamps' centroid, and a BUFx6 for each group of 19 clamps. Placement's repair
  had buffered it as a serial chain of six BUFx6, 160 ps in all, and ``phy3_tx_data`` missed its budget by
  83 ps after the tree.
- A repair buffer whose only neighbours other than a partition lie in one fence joins that fence. The
  shared rule counts the partition as a neighbour outside every fence, so a hold buffer between a strip
  buffer and its partition pin was legalized 132 um north in the band and a ``phy2_rx_data`` input missed
  setup by 37 ps. The rule is widened for the tree stage only, since the global route stage shares its
  script with the partition.

In a trial of the tree stage on shim-route-5's placement the setup after repair went from -83.0 ps
(TNS -5,013 ps) to -37.7 ps with the first two changes, and to -4.7 ps (TNS -12 ps) in shim-route-5 with
all three.

shim-route-3 was built with an earlier, uncommitted version of this script. The committed one derives from
it with the changes above.

Hold at the top is mended by buffers, not by the tree's arrivals. The final database of shim-route-8 held
3,741 hold cells (named ``hold*`` by repair and ``eco_hold*`` by the top's ECO), in chains that end at
797 register data inputs (1,338 cells), 665 scan inputs (943 cells), 560 input port buffers (1,246
cells, from a port to its first register) and 201 other gates (214 cells). A census of the same tree
before repair (placement parasitics, the 6 ps margin) sorts the endpoints by what they need:

- Paths from input ports: 539 endpoints at SS, 30.1 ns of delay in all, 528 of them client bus data
  inputs. An input's minimum delay is 0 ps from the registers' mean arrival, and the early clock path
  to that mean and the late clock path to the capturing register each carry the 5% derates over about
  600 ps of insertion, with no common path credited. On ``cl_tx_data[100]`` into
  ``u_xbar_tx/port_data_q[100]_reg`` the two clock paths stood 85.7 ps apart at SS, of which 60.5 ps
  were the derates and 25.2 ps the register's lateness behind its clock gate. These cells follow from
  the port budgets and the top's insertion, which the partitions' own insertion sets; clocking the
  capturing registers earlier than the mean would save some, within the port register skew limit of
  44.4 ps (43.1 ps in shim-signoff-5, at a led clamp enable). That is not done.
- Scan inputs: 105 endpoints at SS and 251 at FF (2.2 and 3.8 ns). The chains are stitched by location
  after global placement, before there is a tree, so that neighbours in a chain often stand on leaves far
  apart in it.
- Register data inputs from registers: 134 endpoints at SS (2.8 ns).

Ordering each chain by its leaves' clock arrival after the tree was tried in shim-route-9
(``runs/shim_route_9.rst``; the script change is ``runs/shim_route_9.patch``, not in the flow). A chain
keeps its flops, its first and its last flop; the flops between are taken leaf by leaf in falling order
of the leaves' mean arrival at SS, the nearest within 5 ps of the latest first, and within a leaf the
nearest flop next. Scan inputs below the margin fell to 7 at SS and 27 at FF, the chains' hops from
28.7 mm to 12.0 mm, and the final database held 3,202 hold cells (110 on scan inputs) against 3,741,
with global route's setup at -21.5 ps against -40.2 ps before detailed routing. The scan flush passes
on its netlists. Flat timing, however, read -1.5 ps of setup at SS from ``scan_in[16]`` into
``u_phy1``'s first receive queue flop, on the test port paths that also bind shim-route-8 (+9.2 ps
there), where the ECO had put slew buffers beside four of ``u_phy1``'s scan inputs. The order goes into
the flow once the top's ECO keeps a margin on those paths.

The flow keeps every cell whose name matches ``*xp*`` out of repair, for the kit's weak cells, and that
pattern also takes the kit's hold buffers HB1xp67 to HB4xp67. Up to shim-route-10 every hold buffer was
therefore a BUFx2, which delays 30 ps at SS and 17 ps at FF, where HB4xp67 delays 89 and 45 ps for 1.4
times the area.
Allowing the RVT hold buffers for the tree stage's repair alone was tried in shim-route-11
(``runs/shim_route_11.rst``; the script change is ``runs/shim_route_11.patch``, not in the flow). Repair
took HB4xp67 throughout: 1,494 cells at the tree against 2,824, and 2,110 hold cells in the final database
against 3,741, with the final report at +11.2 ps of setup at SS and +3.6 ps of hold at FF. Flat timing,
however, read -4.2 ps of hold at FF on the receive data of PHYs 2 and 3, from ``phyN_rx_data`` into the
partition's first ingress registers. A longer route of the trunk net ahead of PHYs 2 and 3 in that run's
detailed route (17.0 fF of wire against 10.9 fF) clocked them 19 ps later at FF, and the ECO's 139 hold
buffers at those pins were judged against the partition's timing model, whose hold there reads about
7 ps more than flat timing (+2.6 against -4.2 ps). That model's check arcs carried none of the
partition's derates (``runs/shim_route_12.rst``).

Trial shim-route-13 (``runs/shim_route_13.rst``) built the top again from its floorplan with the RVT
hold buffers allowed at the tree stage, both levels' models with their derates folded into their check
arcs (``flow/model_derates.tcl``), and a hold margin of 6.5 ps at partition inputs in the top's ECO. The
tree stage left 1,731 hold cells and the final database 2,267 (1,724 of them HB4xp67) against 3,741, flat
timing met setup and hold at SS, TT and FF in every mode, the least hold at a partition input at FF being
+12.1 ps, and the partition's model read hold at its inputs within 0.8 ps of its gates. Sign-off
(shim-signoff-8) read -2.0 ps of setup at SS from ``scan_in[16]`` into ``u_phy1/scan_in[0]``, where the
flow's final report read +13.5 ps. The cause is in Port budgets and parasitics below. Shim-route-14
(``runs/shim_route_14.rst``) mends it in the top's ECO, and the changes of both runs are in the flow
from shim-route-14 on.

Setup repair clones no gate in any stage. A clone of a crossbar clock gate in the top's placement took four
of its registers, 137 um apart, off the tree. The tree builder clones gates itself, whatever
``-skip_gate_cloning`` says, and the clones' loads are moved back to their gates.

Port budgets and parasitics
---------------------------

Both levels' SDCs count their port delays from ``at_mean_arrival``, which adds as ``-reference_pin`` the
register whose clock arrival lies nearest the mean at every corner that the session holds, read from the
arrivals that the timer holds when the SDC is read. Sign-off reads its SPEF before its SDC, one corner a
session. The flow's stages after the tree used to read the SDC first and their parasitics after it, so
the register was picked on a tree without wires.

On shim-route-13's final database, read the flow's way, the top's reference for ``clk`` was
``u_xbar_rx/cl_rx_valid[7]_reg``, whose late arrival at SS is 610.2 ps. Sign-off's, with wires, was
``u_xbar_rx/g_out[6].data_out_q[34]_reg`` at 625.7 ps. Every input budget at SS was read 15.5 ps early,
and every output budget as much late: the flow's final report read +13.5 ps at ``u_phy1/scan_in[0]``, where
shim-signoff-8 read -2.0 ps. Read with the SPEF first, the same two-corner session picked
``u_xbar_rx/g_out[4].data_out_q[14]_reg`` and read -1.75 ps there; two partition inputs of PHY 3
(``oh_spacing[7]`` and ``[2]``, +10.9 and +14.1 ps) were the only other endpoints within 15 ps of setup.

From shim-route-14 on, the top's own ECO (``eco_flexe_shim.tcl``) reads its SPEF, then the SDC, then the
SPEF again (the SDC's loads reach no net whose reduced model was read before them). It also puts a repeater
in the middle of any span of more than 80 um on the way into a partition input: in front of each slew buffer
that it places beside a partition input, whose new wire it cannot time, and on the longest span of a path
into a partition input that misses setup by its margin. The miss at ``u_phy1/scan_in[0]`` was such a path:
the port's buffer drove 203 um of wire into the slew buffer beside the pin, 145 ps at SS.

The stages that both levels share read the SDC again on their own wires: the tree stage on the
placement's estimate once the tree is built, global route on its routed estimate, and the ECO and the
final report on their extraction, each followed by its parasitics again. Detailed route times nothing.
Before that change the partition's worst port path on phy-route-5 read +9.7 ps the flow's way and
+12.0 ps with the SPEF first. The partition of phy-route-6 was the first build with it.

Flow check
----------

``make ci-flow`` builds ``flexe_phy`` through global placement and runs ``check_floorplan.py`` on it. The run
fails on any of these:

- a name in the SDC that matches nothing, or an unconstrained endpoint in ``check_setup``;
- a macro outside the core, off the grid, loose, overlapping another or in the wrong place or orientation,
  and a cell in a keep-out (``check_placement`` is added after legalization);
- a supply pin on no net, or a grid that ``check_power_grid`` finds open (in the grid stage);
- a utilization off 56% at sizing, a pin on the wrong edge or layer, a chain that is broken, mixes domains
  or ends on a synchronizer, a layer above M6, or more than 25% SLVT.

The receive queues hang from the north edge within one step of the 2.16 um macro grid, which the core
height need not match. ``make ci-early`` runs ``signoff run --early`` on the partition's global placement
and on the top's synthesized netlist. It builds the partition's views first, so that the top's run can
time the partitions once the sign-off configuration names their Liberty.
