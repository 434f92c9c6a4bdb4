Zabrze-FlexE specification
==========================

Zabrze-FlexE is the calendar and slot engine of a 400G FlexE shim. It bonds
four 100GBASE-R PHYs into one group of 80 calendar slots of 5G and carries up
to 16 clients. It is built in ASAP7 and runs at 1.125 GHz (888 ps) at the SS
corner, 0.63 V and 100 C. The design has two levels: the partition
``flexe_phy``, hardened once and placed four times as ``u_phy0`` to
``u_phy3`` from west to east, and the top ``flexe_shim``.

Ports, the overhead format, the calendar-switch rules, the register map and
the resets are specified in the interface document (sections Top-level ports
to Transmit pacing). This document gives the design behind them, its budgets,
floorplan and clocking. The units are described in the notes on the receive
path, the transmit path and the top.

Rates and sizes
---------------

A 100GBASE-R PHY carries 100 Gb/s of 64b/66b blocks, 1.5625 G blocks a
second. At 1.125 GHz with two blocks a cycle that is 25 valid cycles in 36,
so the group carries 4 x 2 x 25/36 = 5.56 of its 8 blocks a cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - calendar
     - 80 slots
     - 4 PHYs x 20 positions; group slot ``s = 4p + n``
   * - overhead interval
     - ``20 R + 1`` blocks
     - one overhead block each ``R`` rounds, ``R`` = 1023 in service
   * - deskew FIFO
     - 512 blocks a PHY
     - 128 words of four blocks; five 128x64 macros hold a 280-bit word (4 x 70) with five parity bits
   * - client queues
     - 64 blocks a direction
     - 16 clients x 4 blocks, two lane banks of 32 words, each two 32x46 macros side by side
   * - calendar pages
     - 2 x 256 words
     - one 256x32 macro a direction, address ``{page, slot[6:0]}``
   * - egress FIFO
     - 8 pairs
     - starts at 4, absorbs three pairs of ready drift either way

``MAX_CLIENTS`` is 16. With four blocks a client in two banks of 32 words the
queues hold exactly 16 clients, so 32 would need queues of 128 blocks, which
the macro budget does not allow. The first synthesis at 16 gave 22,072 cells
for the partition and 11,906 for the top (runs phy-place-2 and
shim-place-1). The partition is within 0.5% of the planned 22,000 at the
largest value the queues allow, so ``MAX_CLIENTS`` stays at 16. The top's
estimate of 16,000 was high, and the planned size is corrected to about
12,000 rather than padded.

Data flow
---------

Receive, in each partition:

#. ``rx_ingress`` registers the PCS pair.
#. ``oh_rx`` finds overhead frame lock, checks the CRC-16, takes C, CR and
   CA from good frames, strips overhead blocks and tags the first data block
   of each interval and of each flip period.
#. ``deskew_fifo`` packs blocks into four-block words (every interval starts
   at offset 0 of a word) and stores them in the single-port macros. The top
   starts all active partitions on the same marked word and reads them in
   step.
#. ``slot_map_rx`` looks up the client of each block in the partition's
   copy of the receive page in one cycle, from registers into registers.
#. ``client_queue_rx`` passes each block through its lane bank to the
   crossbar port.

Transmit, in each partition, runs on the group timeline up to the egress
FIFO and on the PHY's own ready after it. ``slot_map_tx`` advances one pair
of wire positions on each ``grp_tx_adv``, requests each data slot's block
from the top on the slot's wire lane and marks overhead positions. The block
returns six cycles later on the same lane and is written to
``client_queue_tx``, which is read a fixed time after the request. Pairs
enter the egress FIFO, and ``tx_egress`` fills the overhead blocks and drives
the PCS.

The top holds the two crossbars, the calendar pages, the calendar-switch
controller, the APB port with its register bridge, the group alignment and
the isolation clamps of PHYs 2 and 3.

Receive queue
-------------

The receive queue is the per-client buffer of the data flow, four blocks a
client in two lane banks. In this crossbar it passes every block through and
never holds one. Each lane takes at most one block a cycle and its ``xb_rx``
register passes one on in the next, and the client bus has no back-pressure,
so no block waits. The four ``fakeregfile_32x46`` macros therefore hold data
only after an upset of the queue state (a client's count). The queue then
stores or drops that client's blocks in the lane until the next core reset,
as the integration notes describe. This stored path is tested by the
bench's injected-upset tests of the receive queue.

We keep the queue as the specified buffer. Its cost in each partition is
taken from phy-signoff-3 (commit 3f7ed60), the partition's last whole
sign-off run, whose power is sign-off's figure at the workload.

.. list-table:: Receive queue cost per partition (``u_rx.u_rxq``)
   :header-rows: 1

   * - Part
     - Cells
     - Area
     - Power
   * - standard cells
     - 3,501
     - 472.1 um2
     - 1.1 mW
   * - ``fakeregfile_32x46`` macros
     - 4
     - 408.6 um2
     - 24.7 mW
   * - queue
     - 3,505
     - 880.7 um2
     - 25.8 mW of the partition's 88.9 mW

The power is the sum of the instances under ``u_rx/u_rxq`` in the sign-off
power report. Almost all of it is the clock-pin power that the kit's macro
model charges at every edge, although in normal operation no word is written
or read.

Calendar switch
---------------

Software writes the inactive pages and requests a switch. The controller
checks the pages, loads them into the partitions' copies, and runs the CR and
CA handshake. Flips happen only at flip boundaries, the first overhead
position of an even frame, and the new page is announced in C for a whole
two-frame flip period first. The receive side follows the announced C at the
deskewed boundary, so all four partitions flip on the same cycle in each
direction. The two Murphi models (``make model``) check the handshake and the
partition's sequencers across a flip, and their findings are in the
interface rules.

The handshake state and both page selects are held in SEU-I TMR, one
next-state logic feeding three flops and a voter, as compared in the paper on
fault-tolerant state machine architectures (section Performance Evaluation
and Analysis). Each select crosses the hierarchy on three wires and is
registered in three flops in each partition. Every register that holds a
page choice in a partition is triplicated the same way: the adopted receive
page, the announced and in-use transmit pages, and the page carried down the
transmit pipeline.

Latency and throughput
----------------------

The worst received block is the first of a word that arrives in lane 1 with
an idle cycle after it, on the PHY at minimum fill. It reaches the crossbar
port after 13 cycles (the receive notes give each cycle), and the crossbar
adds 2, so the client bus sees it after 15 of the 18 cycles allowed. Two
parts of the plan were not needed for this: a word that finds the FIFO empty
still passes through the macro, because a bypass in one partition would put
it ahead of the others and break group slot order, and reads take priority
over writes, because a finished word can wait one cycle in its register
without delaying any block.

Throughput is set by the PCS pacing alone: every valid block is looked up,
queued and passed on in the cycle budget of its pair, so the group carries
5.56 blocks a cycle less the overhead blocks.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 888 ps
     - everything but the APB slave
   * - ``pclk``
     - 4 ns
     - APB slave, asynchronous to ``clk``
   * - scan shift
     - 10 ns
     - both clocks in the ``shift`` mode

All flops use a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. ``rst_n`` and ``presetn`` are synchronized in the top by two
flops each. Each partition gets its own registered reset from the top. The
APB side talks to the core through a four-phase request and acknowledge
handshake whose request and acknowledge pass through two-flop synchronizers,
while the address, data and response are held stable on the other side.

.. list-table:: Timing modes
   :header-rows: 1

   * - Mode
     - Levels
     - Case analysis
   * - ``func``
     - both
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``func_200g``
     - top
     - isolation enable of PHYs 2 and 3 held at 1; their paths untimed
   * - ``shift``
     - both
     - ``scan_en`` = 1, ``test_mode`` = 1, every clock at 10 ns

Uncertainty is 27 ps for setup and 8 ps for hold in every mode. Setup is timed
at SS and hold at SS and FF, with 5% derates early and late.

Power domains
-------------

PHYs 2 and 3 are needed only for 400G groups. In the 200G configuration the
board switches off their rail, VDD_SW. They stand side by side at the east
end on VDD_SW, and the top and PHYs 0 and 1 stay on VDD. Every output of
``u_phy2`` and ``u_phy3`` passes an AND clamp in always-on top logic, enabled
by a ``clk`` register ANDed with the inverse of ``test_mode``, so scan shift
runs with VDD_SW on and the clamps open. ``CTRL.MODE_200G`` resets to 1, so
the shim leaves any core reset with the clamps closed. The controller refuses
a page that gives a slot to an isolated PHY. The power-up and power-down
order is in the integration notes.

Floorplan
---------

The partition is about 100 x 100 um at 56% starting utilization. Receive runs
south to north in the west half and transmit north to south in the east half.
The five deskew macros stand in two columns of three and two in the
south-west with their pin edges facing a shared channel, the receive queue
macros sit at the north-west under the ``xb_rx`` pins and the transmit queue
macros in the middle of the east half. PHY pins are on M5 along the south
edge, and crossbar, control and test pins on M5 along the north edge. Signals
route on M1 to M6, and the grid has M1 and M2 rails and M5 and M6 straps with
the supply pins on M6.

The top places the four partitions in a row along the south edge with plain
channels of at most 10 um, a strip of top rows about 8 um high under them for
the PHY port buffers and the PHY 2 and 3 transmit clamps, and a band of top
logic north of them: APB at the west edge, the crossbar across the middle,
the calendar macros and controller near the centre and the clamps above
PHYs 2 and 3. The client bus pins are on the north edge. Signals route on M1
to M7, and power on M8 and M9 from bumps on a 50 um pitch. The flow notes
derive the sizes, margins, pin counts and the grid.

Static IR drop must stay within 3% per rail at 1.25 times the power of the
full-rate workload during a calendar switch. Drop is linear in current, so at
the workload's own power the budget is 2.4%, shared as 0.6% inside a
partition and 1.8% at the top.

Verification
------------

One self-checking top-level testbench (``tb/``) tests both levels, the
partition where it stands as ``dut.u_phy0``. Its runs and what each covers
are in the verification plan. A Python reference model (``model/``) gives
the expected order of client requests and received clients for each calendar
used, and the testbench compares against it. Own scripts cover SEU injection into each TMR copy (``make seu``), the count
of TMR copies in the netlist (``make check-tmr``) and the floorplan and scan
targets of the placed partition (``make check-floorplan``). On the final
databases, ``make scan-flush`` shifts a pattern through every chain of both
levels at 10 ns, ``make reset-x`` checks in Icarus that no control output is
unknown after reset, ``make domain-off`` replays a 200G run on the top's
netlist with the outputs of PHYs 2 and 3 unknown, ``make check-targets``
measures the threshold mix, utilization and top floorplan, and
``make flat-timing`` and ``make clock-check`` time both levels flat and
measure the clock trees. Each has a ``-bad`` target that must see it fail on
a spoiled input. The review of the plan and what covers each finding is in
the design review.
