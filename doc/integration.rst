Integration notes
=================

``flexe_shim`` joins four 100GBASE-R PCS ports to one FlexE group and a
client bus of eight lanes. It has one core clock for the datapath and an APB
port on its own clock. PHYs 2 and 3 sit on the switchable rail VDD_SW and
are used only by 400G groups. These notes give what the chip around the shim
must do. Port and register details are in the interface specification.

Release 1.0 is made from release-run-2, a ``make signoff`` from an empty
build folder at commit dc2cc21. It rebuilt both levels byte for byte as their
recorded layouts, the partition as phy-route-5 and the top as shim-route-10.
Since release 1.0 both levels have been built again from the mended RTL,
with the kit's hold buffers at the top's tree stage, both levels' timing
models with their derates in their check arcs, bumps drawn as 16 um pads,
and a top ECO that reads its parasitics before its SDC, puts repeaters on
the long wires into the partitions' inputs and gives stronger drivers to
the long spans of a partition input's setup path. The partition's layout is
phy-route-9's and the top's shim-route-18's. The last whole sign-off runs
are phy-signoff-15 for the partition, SIGNOFF PASS, and shim-signoff-11
for the top, SIGNOFF OPEN on the static drop alone, whose row is a tool
fault (see Open items). Figures of release 1.0 name release-run-2 or its runs; every figure
below names the run it comes from.

Pin map and port budgets
------------------------

Both levels time every port against the mean clock arrival at their own
registers. Each SDC sets its input and output delays through sign-off's
``at_mean_arrival``, which refers them to the ideal clock before the clock
tree and, once the tree is built, to the mean arrival of the clock at the
level's registers at each corner. The chip must therefore clock the register
on the far side of a port at that mean arrival (see Clock insertion delay and
skew below).

- An input budget is the time after the mean arrival in which the chip must
  bring the data to the pin.
- An output budget is the time that the chip needs from the pin to its
  capturing register, setup included.
- Every minimum delay is 0. The shim keeps its outputs until the mean arrival
  and needs its inputs kept until then, so the hold time of the chip's
  registers, and any lateness of their clock against that mean, must be
  covered by the chip's own paths.
- Inputs are timed as driven by a ``BUFx2_ASAP7_75t_R``. Outputs are loaded
  with 5 fF at the PCS ports and 10 fF elsewhere.

The ``func_200g`` mode reads the ``func`` budgets. The tables are written by
``flow/pin_map.py`` from the layouts and the SDCs. Spans are in um from the
south-west corner of the die or block.

Top
~~~

Each PCS port stands on the south edge straight under its partition's pin,
with a port buffer in the strip of top rows between. The client bus takes the
north edge. APB, clocks, resets, ``scan_en``, ``test_mode`` and the scan
ports of the top and of PHYs 0 and 1 take the west edge. The scan ports of
PHYs 2 and 3 stand on the east edge, nearest their partitions, because carried
to the west edge the scan output of PHY 3 missed its budget.

.. include:: pin_map.rst
   :start-after: .. top-ports
   :end-before: .. partition-ports

- The top's eighth chain (``scan_in[7]`` to ``scan_out[7]``) is made of
  ``pclk`` registers, so its ports count from ``pclk``. Every other scan and
  test port counts from ``clk``.
- ``rst_n`` and ``presetn`` are asynchronous. Each is bounded by one period of
  its own clock, ignoring clock latency, and has no hold check.

Partition
~~~~~~~~~

``flexe_phy`` is placed four times without mirroring, as ``u_phy0`` to
``u_phy3`` from west to east, with its lower edge 10.26 um above the die's.
Its signal pins are all on M5, the PCS pins along the south edge and every
other pin along the north edge, facing the top's band. The budgets follow
from the top's, as the implementation flow derives them (section Port budgets
of the partition). A PCS pin has the top's 356 ps plus 76 ps for the top's
strip, and the pins that face the band have 520 ps in and 700 ps out.

.. include:: pin_map.rst
   :start-after: .. partition-ports
   :end-before: .. bumps

``u_phy2`` and ``u_phy3`` take VDD_SW on their ``VDD`` pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Requirement
   * - ``clk``
     - 1.125 GHz (888 ps), shared with the four PCS ports and the client bus
   * - ``pclk``
     - 250 MHz, asynchronous to ``clk``, may stop between transfers. If it
       stops while ``rst_n`` is low or within 16 ``clk`` cycles after it
       rises, a transfer that starts in the first two ``pclk`` cycles after
       it restarts can end with ``apb_pslverr``.
   * - ``rst_n``
     - low for at least 16 ``clk`` cycles with ``clk`` running, asserted
       asynchronously, released through the synchronizer in the top
   * - ``presetn``
     - low for at least 4 ``pclk`` cycles with ``pclk`` running
   * - ``scan_en``, ``test_mode``
     - tied low in functional use

Both clocks must run through their resets, because every flop is reset
synchronously. The resets may be released in either order. Each reset pin
feeds a two-flop synchronizer in the top. Its flops have no asynchronous
reset, so assertion, too, waits for two edges of its clock. Each partition
takes its own registered reset from the top, and PHYs 2 and 3 also stay in
reset while they are isolated.

A core reset alone stops traffic and returns every ``clk`` register to its
reset value, with page A in use and ``CTRL.MODE_200G`` at 1. Memory contents
are kept. While it lasts, an APB transfer ends at once with ``apb_pslverr``
and no PCS or client-bus output is valid. An APB reset alone leaves traffic
running. A transfer that was in flight in the core finishes there and its
result is dropped.

Clock insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip sees one ``clk`` pin and one ``pclk`` pin. Because the port budgets
count from the mean arrival of each clock at the top's registers, the chip
must balance the registers on the far side of every port to the insertion
delay below. The figures are sign-off's, from the clock pin to the registers'
clock pins, each taken midway between early and late arrival.

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Run
     - Mean arrival SS / TT / FF (ps)
     - Port registers from the mean, SS (ps)
     - Register spread, SS (ps)
   * - ``flexe_phy``, ``clk``
     - phy-signoff-11
     - 250.7 / 181.2 / 143.0
     - 17.5 (limit 44.4)
     - 42.0
   * - ``flexe_shim``, ``clk``
     - shim-signoff-7
     - 569.0 / 428.5 / 348.2
     - 43.1 (limit 44.4)
     - 101.5
   * - ``flexe_shim``, ``pclk``
     - shim-signoff-7
     - 120.6 / 86.4 / 67.1
     - 3.0 (limit 200)
     - not reported

The limit on port registers is 5% of the period. The register spread is the
latest register arrival less the earliest. Clock pin slew at TT is 36.6 ps in
the partition (phy-signoff-11) and 21.7 ps at the top (shim-signoff-7),
against 60 ps.

The PCS ports are registered inside the partitions, so the partitions'
registers must meet the same mean as the top's. The top drives each
partition's clock pin from a trunk of its own and adds buffer stages on
whichever side is early until the partitions' registers (pin arrival plus
the partition's own insertion delay) and the top's registers arrive together
(implementation flow, section Clock tree of the top).

The top's insertion delay moves by 221 ps between SS and FF (shim-signoff-7),
so the chip's tree must follow it across the corners rather than match it at
SS alone.

The four clamp enable registers of PHYs 2 and 3 (``pcs_enable_q`` and
``band_enable_q``) are clocked 30 ps ahead of their neighbours on purpose,
for their paths through the clamps. In shim-signoff-7 the earliest of them,
``pcs_enable_q[1]``, lies 43.1 ps before the port register mean at SS,
within the limit of 44.4 ps. The handshake copies of ``cal_switch`` take one
extra clock stage each from the top's ECO, for their setup paths from
PHY 3.

Timing models
~~~~~~~~~~~~~

The Liberty models of both levels are written by OpenSTA's
``write_timing_model``, one corner a session and without a driving cell.
Their setup and hold arcs at each input are single values, taken with an ideal
clock edge at the ``clk`` pin. ``write_timing_model`` ignores
``set_timing_derate``, so on their own these arcs carry none of the 5% OCV
derates inside the level.

What this hid was measured on the partition at FF on shim-route-10, against
flat timing of the same paths with the gates and SPEF of phy-route-5
(``runs/shim_route_12.rst``). The model read hold at the partition's inputs
5.9 to 6.2 ps more hopeful than the gates at PHYs 0 and 1, whose ``clk`` pins
see 12 ps of slew, and 8.6 to 11.4 ps more hopeful at PHYs 2 and 3, which see
22 to 25 ps. Most of it was the derate: taking 25 ps of slew at ``clk`` raises
the hold arc by 3.9 ps.

Both levels' models therefore carry the derates in their check arcs
(``flow/model_derates.tcl``, tried in shim-route-13 and in the flow from
shim-route-14 on). After writing a model,
the flow times each input inside the level with and without the functional
SDC's derates, at the input slew at which the arc was taken and with an input
delay of 0 on the arc's clock, and raises the input's setup and hold values by
the slack that the derates take. In the partition's FF model that raised all
684 check arcs, ``phy_rx_data[17]``'s hold from 75.7 to 85.8 ps; a model so
written read hold within 2.3 ps of the gates on shim-route-10 and
shim-route-11 (-2.1 to +2.3 ps). The top's ECO keeps 6.5 ps of hold at
partition inputs, against 4 ps elsewhere, for that difference.

The top is signed off on flat timing of both levels' netlists and SPEF as
well. The top's model folds in the derates inside the top up to its
registers and the partitions' pins; the delay arcs, such as clock to output,
carry none, and a chip applies its own derates to them.

Clock crossing between APB and core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave runs on ``pclk`` and reaches the core-clock register bridge
through a four-phase request and acknowledge handshake.

- The request passes a two-flop synchronizer on ``clk``. The address, write
  data and direction stay in ``pclk`` registers, unchanged until the
  acknowledge returns.
- The acknowledge passes a two-flop synchronizer on ``pclk``, with the read
  data held behind it. The core's idle state, its reset state and the
  interrupt pass synchronizers of their own, so ``apb_irq``, like
  ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``, comes straight from a
  ``pclk`` flop.
- Every path between the two clocks is bounded by one core period (888 ps),
  ignoring clock latency, and has no hold check. In the ``shift`` mode both
  directions are bounded by the 10 ns shift period.

PCS pacing
----------

Each PCS port carries two 66-bit blocks per cycle in each direction. At full
rate a PCS gives ``phyN_rx_valid`` and ``phyN_tx_ready`` in 25 cycles of
every 36.

- The pattern must be evenly spread. Ready is high in cycle ``i`` of the
  36-cycle pattern exactly when ``floor(25 (i + 1) / 36) > floor(25 i / 36)``,
  at any phase. Any two windows of the same length then hold ready counts
  that differ by at most one. ``phyN_rx_valid`` follows the same evenly
  spread pattern, at its own phase.
- Counted from the release of the partition's reset, each PCS's ready count
  must stay within one pair of PHY 0's. PCSs that use the pattern above at
  any phase meet this by construction.
- After each ready the shim drives ``phyN_tx_valid`` and ``phyN_tx_data``
  ``TX_READY_CYCLES`` = 2 cycles later, and the PCS takes that pair.

The transmit path requests blocks on PHY 0's ready and sends them on each
PHY's own ready, through an egress FIFO of eight pairs that starts to drain
at four. Under the rules above its fill stays within two pairs of the start
level. A PHY 0 pattern that runs one pair ahead of the even spread and then
falls back already overflows it when another PHY lags by a pair, so a PCS
with a bursty ready pattern cannot be used.

Each PHY's receive stream is deskewed against the group in a FIFO of 512
blocks (about 368 cycles at full rate). A FIFO that fills before the group
is aligned is flushed and hunts for the next frame marker.

Client bus
----------

.. list-table::
   :header-rows: 1

   * - Direction
     - Rule
   * - receive
     - ``cl_rx_valid`` lanes are filled from lane 0 upwards in group slot
       order. There is no back-pressure, so the client side must take every
       valid lane in the cycle it appears.
   * - transmit
     - ``cl_tx_req`` lanes are filled from lane 0 upwards in the group slot
       order of the wire pair being built. The client side must answer every
       request exactly ``CLIENT_RESPONSE_CYCLES`` = 2 cycles later on the
       same lane with ``cl_tx_valid`` and one block.

A client with several requests in one cycle gets them in its own stream
order, lowest lane first. A client with no data must answer with an idle
control block. An unanswered request sends an error control block on the
wire and counts in ``TX_ERRORS``. The client-bus ports are budgeted at
445 ps of input and output delay, so the two cycles include the registers on
the client side.

Receive queue
~~~~~~~~~~~~~

Each partition keeps the per-client receive queue of the specification, but
with this crossbar it never holds a block. A lane takes at most one block a
cycle and passes one on, and the client bus has no back-pressure, so every
block is written through with no wait and the receive latency does not
depend on the queue.

The queue macros hold data only after an upset of the queue state, and
nothing corrects that state before the next core reset. An upset that raises
a client's count from 0 to 1 makes that client's blocks in that lane go
through the macros. They leave three cycles late, so they can fall behind
the client's blocks in the other lane, and a block that follows a stored one
of the same client in the lane within three cycles is lost. A count raised
to 2 loses every block of that client in that lane. The stored path is
tested by the bench's injected-upset tests of the receive queue.

The queue costs each partition 3,505 cells (four of them
``fakeregfile_32x46`` macros), 880.7 um2 and 25.8 mW of its 88.9 mW at the
workload, almost all of it the macros' clock power. The specification gives
the breakdown.

Overhead spacing
----------------

``CTRL.OH_SPACING`` sets ``R``, the calendar rounds between overhead blocks
(1 to 1023, default 1023, a write of 0 is refused). A frame is ``8 (20 R + 1)``
blocks per PHY, so both ends must use the same value, and it must be set
while the group carries no traffic. Values below 1023 are for test.

The transmit sequencers take a new value only at their next multiframe
start, and after a core reset they start at the default of 1023, whose
multiframe lasts 3.77 million cycles. Software must therefore write
``OH_SPACING`` (and ``MODE_200G``) after every core reset before the PCS
raises ``phy_tx_ready``, or accept one multiframe at the default spacing.

.. list-table::
   :header-rows: 1

   * - ``R``
     - Frame
     - Flip period (two frames)
   * - 1023
     - 163,688 blocks, 104.8 us
     - 209.5 us
   * - 1
     - 168 blocks, 108 ns
     - 215 ns

The figures are at full rate (25 blocks per 18 cycles on each PHY).

Calendar switch
---------------

Pages A and B exist for each direction. The page not in use in a direction
is the inactive page (the other page than ``STATUS.TX_PAGE`` or
``STATUS.RX_PAGE``), and software writes only that one. The two directions
can be on different pages. A core reset of one end alone, for example,
returns that end's transmitter to page A while its receiver takes the page
the far end sends, with copies that are empty until the next switch. A
switch needs the same request at both ends, because the far end acknowledges
only once its own request has loaded its receive copies, and our switch ends
only when the far end's transmit page has flipped as well.

1. Check ``STATUS`` at both ends: no switch in progress, frame and
   multiframe lock on every active PHY, and ``ALIGNED``. On every active PHY
   the receive page in use (PHY_STATUS bit 5) must equal the C last received
   (RX_OVERHEAD bit 0), so no receive flip is announced. After a core reset
   this holds once the receiver has taken the far end's page.
2. Write the inactive transmit page with our new calendar and the inactive
   receive page with the far end's new transmit calendar (window 0x800 to
   0xFFC, bit 10 direction, bit 9 page, bits 8:2 slot). Read them back.
3. Write ``SWITCH.REQUEST``. A refusal sets ``EVENTS.REFUSED`` with a cause
   in ``STATUS.CAUSE``.
4. Wait for ``EVENTS.DONE``. With the same request at both ends, the pages
   that were inactive at the request are then in use in both directions.

The transmit side flips only at the start of an even frame of the
multiframe, after it has announced the new page in C in both frames before.
With the link delay under two frames, no two overhead frames in a row lost
on every active PHY and step 1 true at both ends, a switch requested at both
ends ends within 15 frames of the later request plus the check and load,
about 1,200 cycles (about 1.6 ms in all at the default spacing). Both
directions of both ends are then on loaded pages, after a core reset of one
end alone too. The check takes 5 cycles for the ``PHY_STATE`` of each active
partition and 3 for each of the 160 page entries. The load takes 17 cycles
(four entry reads and one write) for each of the 10 copy words of an active
partition. With four active PHYs that is 500 cycles of check and 680 of load
at any spacing, 830 in all with two. APB accesses to the pages or the
partitions go first and add to it.

``SWITCH.CANCEL`` ends a switch that still waits for CA and leaves the pages
in use as they were. CR keeps the requested page, so a later
``SWITCH.REQUEST`` completes the same handshake. Once our transmit page has
flipped the switch cannot be cancelled, and it ends only when the far end
flips its own transmit page. If the far end cancels at that point, it must
request again.

The receive copies loaded by a request are what the far end's transmit flip
will be mapped with. Software must not change the calendar it agreed with
the far end until that flip, or a later request can load other contents just
before the flip.

Far end
-------

The far end must follow the same rules as the shim:

- It uses the same overhead format, CRC-16, overhead spacing and multiframe
  numbering (OMF), so both ends agree which frames are even.
- It answers our CR = ``P`` with CA = ``P`` only once a request of its own
  has loaded its receive copies of ``P``, and only until its next receive
  flip or the end of that switch. Otherwise CA is its receive page in use.
- It flips its transmit page only at the start of an even frame, after
  sending the new page as C in both frames of the period before.
- It takes our C only from frames with a good CRC and adopts it at the next
  period boundary.
- It keeps CR raised after a cancelled request.
- It runs the same switch, with mirrored calendars, whenever we do.

Power and isolation of PHYs 2 and 3
-----------------------------------

VDD and VDD_SW are separate rails of the same voltage, and VSS is common. The
top's own logic, its memories, the clamps and PHYs 0 and 1 are on VDD, and
``u_phy2`` and ``u_phy3`` on VDD_SW. The board's regulator switches VDD_SW,
and the chip holds no power switch and no level shifter. VDD_SW must never be
on while VDD is off, so it is switched on after VDD and off before it.

Every output of PHYs 2 and 3 passes an AND clamp in always-on top logic that
holds it at 0, including ``phy2_tx_*`` and ``phy3_tx_*``, whose clamps stand
in the strip under their partitions. The clamps are closed by the registers
``u_reset_ctrl/pcs_enable_q`` (PCS ports) and ``band_enable_q`` (the rest),
one of each per partition, which follow ``CTRL.MODE_200G`` together with
``iso_enable`` (``STATUS.ISOLATED``), and ``test_mode`` opens them whatever
those registers hold. ``test_mode`` must
therefore stay 0 whenever VDD_SW is off. The inputs of PHYs 2 and 3 have no
clamps, since they are driven from VDD.

.. list-table:: Registers of the power sequence
   :header-rows: 1

   * - Register
     - Address
     - Bits
     - Use
   * - ``CTRL.MODE_200G``
     - 0x004
     - 0
     - 1 clamps PHYs 2 and 3 and holds them in reset, reset value 1
   * - ``STATUS.ISOLATED``
     - 0x00C
     - 13
     - reads ``iso_enable``, loaded with the clamp registers, 1 when VDD_SW may be switched off
   * - ``STATUS`` frame lock, ``STATUS.ALIGNED``
     - 0x00C
     - 11:8, 12
     - frame lock of PHYs 0 to 3, receive group aligned
   * - ``PHY_STATUS`` of PHYs 2 and 3
     - 0x300, 0x400
     - 1, 2
     - multiframe lock, joined the receive group
   * - ``EVENTS.DONE``
     - 0x010
     - 0
     - calendar switch ended

A write of ``MODE_200G`` = 1 closes the clamps and asserts the resets of
PHYs 2 and 3 on the next cycle. After ``MODE_200G`` = 0 a counter in
``u_reset_ctrl`` opens the clamps 17 cycles later and releases the two resets
one cycle after that, so a partition never leaves reset behind a closed
clamp. ``MODE_200G`` resets to 1, so PHYs 2 and 3 are clamped and held in
reset from every core reset on, and VDD_SW may be off during and after a
reset. Note that the clamp register is reset synchronously, like every flop,
so the clamps close only after ``clk`` has run for three cycles with
``rst_n`` low.

Power-up of the chip:

1. Switch on VDD, and on a 400G board VDD_SW after it. Start ``clk`` and
   ``pclk`` with ``rst_n`` and ``presetn`` low, and hold them for their
   minimum lengths.
2. Release both resets. PHYs 2 and 3 stay clamped and in reset.
3. On a 400G board, follow the steps from 200G to 400G below.

Going from 400G to 200G:

1. Switch both directions, at both ends, to calendars that give no slot to
   PHY 2 or 3, and wait for ``EVENTS.DONE``.
2. Write ``CTRL.MODE_200G`` = 1. PHYs 2 and 3 are clamped and reset at once.
3. Wait for ``STATUS.ISOLATED`` = 1, then switch VDD_SW off.

Going from 200G to 400G:

1. With ``CTRL.MODE_200G`` still 1, switch VDD_SW on and wait for the
   regulator's power-good.
2. Start the PCSs of PHYs 2 and 3 with the ready pattern above.
3. Write ``CTRL.MODE_200G`` = 0. The shim opens the clamps of PHYs 2 and 3
   and then releases their reset, as described above.
4. Wait for frame and multiframe lock on PHYs 2 and 3 (``STATUS`` bits 11:8
   and ``PHY_STATUS``), for ``STATUS.ALIGNED`` and for ``PHY_STATUS`` bit 2 of
   PHYs 2 and 3.
5. Switch to calendars that use PHYs 2 and 3.

In 200G mode a calendar write with VALID set for a slot of PHY 2 or 3, and
any access to their partition registers, ends with ``apb_pslverr``.

Power delivery
--------------

The top is fed from bumps. Each bump is a supply pin of the top, a square
1.6 um on a side on the M9 strap of its net under the bump's centre, and the
bumps alone feed the grid. Each rail has its own lattice of 50 um pitch:

- VDD columns are centred on the die, and its rows lie 25 um either side of
  the partitions' centre line (y = 64.80 um) and every 50 um beyond.
- VDD_SW is the VDD lattice shifted 18.75 um east, kept over PHYs 2 and 3.
- VSS is shifted 12.5 um east of VDD, and its rows lie 25 um either side of
  the die's centre line (y = 93.15 um).

The table is read from the grid of shim-route-4. Its VDD and VDD_SW rows
stand 29.5 um inside both edges of a partition.

.. include:: pin_map.rst
   :start-after: .. bumps
   :end-before: .. end

Static IR drop
~~~~~~~~~~~~~~

The requirement allows 3% of static drop per rail at 1.25 times the power of
the full-rate workload during a calendar switch, that is 2.4% at the
workload's own power. The drops of the two levels add, so the budget is
shared as 0.6% inside a partition and 1.8% at the top. The figures are
static, at TT's 0.70 V, with the bumps as ideal sources, so the drop in the
package and board comes on top.

The power is sign-off's, from the workload run of the bench (``test=workload``:
the full-rate traffic of the specification with a calendar switch inside its
window), at TT: 89.05 mW for a partition (phy-signoff-11, 100% of 95,974 pins
annotated) and 380.8 mW for the whole top with its four partitions
(shim-signoff-7, 100% of 71,985 pins annotated). The activity comes from a
simulation without cell delays, so glitch power is left out, and the
memories count only what their Liberty states.

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition (its own share 0.6%)
     - Top (its share 1.8%)
     - Sum at the workload's power
     - Sum at 1.25 times (limit 3%)
   * - VDD
     - 0.570% (3.99 mV at ``clkbuf_memory_10``, 71.98, 58.59 um)
     - 0.71% (4.99 mV at ``clkbuf_partition_trunk``, 216.59, 121.23 um)
     - 1.28%
     - 1.60%
   * - VDD_SW
     - 0.570% (the partition's VDD, as above)
     - 0.78% (5.44 mV at ``u_phy2``'s strap pin, 269.44, 116.52 um)
     - 1.35%
     - 1.69%
   * - VSS
     - 0.447% (3.13 mV at ``clkbuf_memory_8``, 33.91, 103.68 um)
     - 1.11% (7.74 mV at ``u_phy0``'s strap pin, 9.56, 50.73 um)
     - 1.56%
     - 1.95%

The partition's figures are sign-off's (phy-signoff-15, on phy-route-9). The
top's are the project's own analysis, ``make ir-top`` on shim-route-18, built
on phy-route-9's partition, whose bumps are 16 um pads (1.39%, 1.55% and
1.76% on release 1.0's layout, with one pin a bump): sign-off joins a
partition's supply pins at one node at the partition's centre, so its drop
at the top (1.86% on VDD, 1.82% on VDD_SW and 1.72% on VSS in shim-signoff-11) reads the whole partition current
entering there, and is a pending row whose reason starts with 'tool:'. ``make ir-top`` splits each
partition strap into pins of about 10.8 um, among which the partition's
current is shared as it flows in the partition. The sum of the two levels is
taken at their worst points, which do not coincide, so it is an upper bound.
Every rail is under 3% at 1.25 times the workload's power, with VSS the
closest (1.95%).

The maps below are drawn by ``make ir-maps``, from the partition's sign-off
run (phy-signoff-15) and from ``make ir-top`` on shim-route-18. Each tile shows its worst node; a partition
shows the drop at its strap pins (its own drop comes on top).

.. image:: images/ir_flexe_shim_VDD.png
   :width: 100%

.. image:: images/ir_flexe_shim_VDD_SW.png
   :width: 100%

.. image:: images/ir_flexe_phy_VDD.png
   :width: 60%

.. image:: images/ir_flexe_phy_VSS.png
   :width: 60%

Scan and test
-------------

.. list-table:: Timing modes
   :header-rows: 1

   * - Mode
     - Levels
     - ``scan_en``
     - ``test_mode``
     - ``clk``, ``pclk``
     - VDD_SW
   * - ``func``
     - both
     - 0
     - 0
     - 888 ps, 4 ns
     - on
   * - ``func_200g``
     - top
     - 0
     - 0
     - 888 ps, 4 ns
     - off, clamp register held at 1, PHYs 2 and 3 untimed
   * - ``shift``
     - both
     - 1
     - 1
     - 10 ns, 10 ns
     - on

No capture mode is timed. ``scan_en`` selects the scan input of every flop
and opens every clock gate. ``test_mode`` opens the clamps of PHYs 2 and 3 so
that their chains reach the top's ports, and nothing inside the partition
reads it. Both resets stay high during shift, because every reset is
synchronous and the scan path has no reset term.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Scan port bits
     - Clock
     - Flops in a chain
   * - ``flexe_phy``
     - 8
     - 7:0
     - ``clk``
     - 640, and 641 in chain 7 (release-run-2)
   * - ``flexe_shim``, own logic
     - 7
     - 6:0
     - ``clk``
     - 465 in chains 0 and 3, 466 in the others (release-run-2)
   * - ``flexe_shim``, own logic
     - 1
     - 7
     - ``pclk``
     - 93 (release-run-2)
   * - ``flexe_shim``, PHY ``n``
     - 8
     - 8n+15 to 8n+8
     - ``clk``
     - those of the partition

- The chains are stitched by location after placement. Each holds flops of
  one clock domain, and none ends on the first stage of a synchronizer.
- The scan flop has only a QN output, so every stage inverts, and a chain of
  odd length returns its input inverted.
- The partitions' chains pass through the top on their own ports, those of
  PHYs 2 and 3 through their clamps. No chain passes from a VDD_SW partition
  into always-on logic.

``make scan-flush`` shifts a pseudo-random stream through every chain at
10 ns on the gate netlists of both levels. On phy-route-9 and
shim-route-18 it passed all 48 chains (8 in the partition alone and 40 at
the top).

Open items
----------

The partition has passed sign-off: phy-signoff-15 on phy-route-9 is SIGNOFF
PASS. The top's, shim-signoff-11 on shim-route-18, is SIGNOFF OPEN on the
static drop alone, whose row is a tool fault. Its other 29 checks pass,
levels, slack, clocks, electrical, drc and mutants among them. Each sign-off item stays listed in the sign-off configuration's
pending list with its figure until a run clears it.

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 46

   * - Level
     - Item
     - Figure
     - Cause and state
   * - ``flexe_phy``
     - mutants at a release
     - 24 of 30 with the shim's bench alone; 26 of 30 with the partition's
       extra bench, which sign-off counts outside a release (phy-signoff-15)
     - The survivors lie in state that only an upset reaches or need group
       reads in consecutive cycles, which the interface rules out. The extra
       bench's ``+slice_upset=4`` run upsets stored deskew words.
   * - ``flexe_shim``
     - static drop
     - 1.86% on VDD and 1.82% on VDD_SW against 1.8%, 1.72% on VSS (shim-signoff-11, with the pads' 1,168
       source points), a pending row whose reason starts with 'tool:'
     - Sign-off joins each partition's supply pins at one node at its
       centre, so a partition's whole current enters its straps there. The
       project's own check, ``make ir-top``, spreads the partitions' current
       along their straps and stands in (Power delivery, above).

Setup and hold (shim-signoff-11: slack passes 54 of 54 items, setup +15.5 ps
at SS, hold +2.7 ps at FF), the clock checks (port register skew and clock
pin slew) and slew at every corner pass on shim-route-18. Flat timing of both
levels' final netlists and SPEF passes at SS, TT and FF in every mode on
phy-route-9 and shim-route-18 (setup +7.0 ps at SS, at a partition boundary,
hold +2.7 ps at FF).

Open outside sign-off:

- Hold at the top is mended by 1,970 cells in chains (shim-route-18),
  most of them on input port paths and at scan inputs, where the minimum
  input delay of 0 ps from the mean clock arrival meets the 5% derates on
  about 600 ps of insertion. The tree stage may use the kit's hold buffers
  (HB1xp67 to HB4xp67) from shim-route-14 on; before, 3,741 buffers did
  (shim-route-10, release 1.0). Ordering the scan chains by clock arrival
  saved about 540 in a trial (shim-route-9) that missed setup by 1.5 ps in
  flat timing and is not in the flow.
- Sign-off's deck runs on a draw of the die's 10 um windows (175 of the
  top's 874 in shim-signoff-11, 36 of the partition's 121 in
  phy-signoff-15). Three draws of each level pass (shim-route-8 and
  phy-route-5, ``runs/shim_route_8.rst``); the windows that no draw reached
  are unchecked. The kit's deck as installed did not get past one of its
  active-layer rules in an hour over either level's whole GDS.
- Release 1.0 is made from release-run-2 (``runs/release_run_2.rst``).
  ``signoff run --release`` fails there on the pending items: the partition
  on its mutants, 24 of 30 without the extra bench, and the top on the
  static drop and levels. The release bars have not been run on the
  rebuilt levels.
