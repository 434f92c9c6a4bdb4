Integration notes
=================

``flexe_shim`` joins four 100GBASE-R PCS ports to one FlexE group and a
client bus of eight lanes. It has one core clock for the datapath and an APB
port on its own clock. PHYs 2 and 3 sit on the switchable rail VDD_SW and
are used only by 400G groups. These notes give what the chip around the shim
must do. Port and register details are in the interface specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Requirement
   * - ``clk``
     - 1.125 GHz (888 ps), shared with the four PCS ports and the client bus
   * - ``pclk``
     - 250 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - low for at least 16 ``clk`` cycles with ``clk`` running, asserted
       asynchronously, released through the synchronizer in the top
   * - ``presetn``
     - low for at least 4 ``pclk`` cycles with ``pclk`` running
   * - ``scan_en``, ``test_mode``
     - tied low in functional use

Both clocks must run through their resets, because every flop is reset
synchronously. The resets may be released in either order.

A core reset alone stops traffic and returns every ``clk`` register to its
reset value, with page A in use and ``CTRL.MODE_200G`` at 1. Memory contents
are kept. While it lasts, an APB transfer ends at once with ``apb_pslverr``
and no PCS or client-bus output is valid. An APB reset alone leaves traffic
running. A transfer that was in flight in the core finishes there and its
result is dropped.

PCS pacing
----------

Each PCS port carries two 66-bit blocks per cycle in each direction. At full
rate a PCS gives ``phyN_rx_valid`` and ``phyN_tx_ready`` in 25 cycles of
every 36.

- The pattern must be evenly spread. Ready is high in cycle ``i`` of the
  36-cycle pattern exactly when ``floor(25 (i + 1) / 36) > floor(25 i / 36)``,
  at any phase. Any two windows of the same length then hold ready counts
  that differ by at most one.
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

Power and isolation of PHYs 2 and 3
-----------------------------------

VDD and VDD_SW are separate rails, and VSS is common. The clamps on every
output of PHYs 2 and 3 are enabled by ``CTRL.MODE_200G``. That bit resets to
1, so PHYs 2 and 3 are clamped and held in reset from every core reset on,
and VDD_SW may be off during and after a reset.

Power-up of the chip:

1. Switch on VDD, and VDD_SW on a 400G board. Start ``clk`` and ``pclk`` with
   ``rst_n`` and ``presetn`` low, and hold them for their minimum lengths.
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
3. Write ``CTRL.MODE_200G`` = 0. The shim holds PHYs 2 and 3 in reset for
   16 cycles, releases their clamps and then their reset.
4. Wait for frame and multiframe lock on PHYs 2 and 3 (``STATUS`` bits 11:8
   and ``PHY_STATUS``) and for ``STATUS.ALIGNED``.
5. Switch to calendars that use PHYs 2 and 3.

In 200G mode a calendar write with VALID set for a slot of PHY 2 or 3, and
any access to their partition registers, ends with ``apb_pslverr``.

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
is the inactive page, and software writes only that one. A switch needs the
same request at both ends, because the far end acknowledges only once its
own request has loaded its receive copies, and our switch ends only when the
far end's transmit page has flipped as well.

1. Check ``STATUS``: no switch in progress, frame and multiframe lock on
   every active PHY, and ``ALIGNED``.
2. Write the inactive transmit page with our new calendar and the inactive
   receive page with the far end's new transmit calendar (window 0x800 to
   0xFFC, bit 10 direction, bit 9 page, bits 8:2 slot). Read them back.
3. Write ``SWITCH.REQUEST``. A refusal sets ``EVENTS.REFUSED`` with a cause
   in ``STATUS.CAUSE``.
4. Wait for ``EVENTS.DONE``, set when both pages in use equal the new page.

The transmit side flips only at the start of an even frame of the
multiframe, after it has announced the new page in C in both frames before.
With the link delay under two frames and no two overhead frames in a row
lost on every active PHY, a switch requested at both ends ends within 15
frames of the later request, about 1.6 ms at the default spacing.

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
- It answers our CR = ``P`` with CA = ``P`` only once its receive copies of
  ``P`` are loaded. Otherwise CA is its receive page in use.
- It flips its transmit page only at the start of an even frame, after
  sending the new page as C in both frames of the period before.
- It takes our C only from frames with a good CRC and adopts it at the next
  period boundary.
- It keeps CR raised after a cancelled request.
- It runs the same switch, with mirrored calendars, whenever we do.
