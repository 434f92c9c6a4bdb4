Interface
=========

This document gives what is seen at the ports and registers of ``flexe_shim``
and of its partition ``flexe_phy``. It is written to verify from. Times are in
cycles of ``clk`` unless stated. A *block* is a 66-bit 64b/66b block with the
sync header in bits 65:64 (``2'b01`` data, ``2'b10`` control) and the payload in
bits 63:0. On every two-block bus, lane 0 is in bits 65:0 and lane 1 in bits
131:66.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Use
   * - ``MAX_CLIENTS``
     - 16
     - client numbers 0 to 15, client fields of 4 bits
   * - PHYs
     - 4
     - ``u_phy0`` to ``u_phy3``, 20 calendar positions each
   * - calendar slots
     - 80
     - group slot ``s = 4p + n`` is position ``p`` of PHY ``n``
   * - ``TX_RETURN_CYCLES``
     - 6
     - from ``xb_tx_req`` at a partition's output to its ``xb_tx_*`` input
   * - ``CLIENT_RESPONSE_CYCLES``
     - 2
     - from ``cl_tx_req`` to ``cl_tx_valid`` and ``cl_tx_data``

Top-level ports (``flexe_shim``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 888 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 4 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``phyN_rx_valid``
     - in
     - 1
     - clk
     - PHY ``N`` (0 to 3) receive pair valid; high in 25 of 36 cycles, spread evenly like ``phyN_tx_ready``, at its own phase
   * - ``phyN_rx_data``
     - in
     - 132
     - clk
     - two received blocks
   * - ``phyN_tx_ready``
     - in
     - 1
     - clk
     - PCS takes a pair ``TX_READY_CYCLES`` = 2 cycles later; high in 25 of 36 cycles, spread evenly
   * - ``phyN_tx_valid``
     - out
     - 1
     - clk
     - transmit pair valid
   * - ``phyN_tx_data``
     - out
     - 132
     - clk
     - two transmitted blocks
   * - ``cl_rx_valid``
     - out
     - 8
     - clk
     - client-bus receive lane valid, lanes filled from 0 upwards
   * - ``cl_rx_client``
     - out
     - 32
     - clk
     - client of each lane, 4 bits per lane
   * - ``cl_rx_data``
     - out
     - 528
     - clk
     - block of each lane, 66 bits per lane
   * - ``cl_tx_req``
     - out
     - 8
     - clk
     - request for one block of the lane's client, lanes filled from 0 upwards
   * - ``cl_tx_req_client``
     - out
     - 32
     - clk
     - client of each request lane
   * - ``cl_tx_valid``
     - in
     - 8
     - clk
     - answer on a request lane, 2 cycles after the request
   * - ``cl_tx_data``
     - in
     - 528
     - clk
     - answered block of each lane
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, from a ``pclk`` flop
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer ends, from a ``pclk`` flop
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer refused, from a ``pclk`` flop
   * - ``apb_irq``
     - out
     - 1
     - pclk
     - level interrupt, ``EVENTS & IRQ_ENABLE`` nonzero
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     -
     - chains: 7:0 top, 8n+15:8n+8 partition ``n``; outputs are 0 in RTL

Partition ports (``flexe_phy``)
-------------------------------

Every output of ``flexe_phy`` comes from a flop. Every input is used by a flop
or by at most a few gates before one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset, active low, from the top
   * - ``phy_id``
     - in
     - 2
     - PHY number, tied at the top, sent in overhead block 1
   * - ``oh_spacing``
     - in
     - 10
     - calendar rounds between overhead blocks; taken at once by the receiver, which relocks, and with ``grp_tx_sync`` by the transmit sequencer
   * - ``phy_rx_valid``, ``phy_rx_data[131:0]``
     - in
     - 1, 132
     - PCS receive
   * - ``phy_tx_ready``
     - in
     - 1
     - PCS transmit ready
   * - ``phy_tx_valid``, ``phy_tx_data[131:0]``
     - out
     - 1, 132
     - PCS transmit
   * - ``xb_rx_valid``, ``xb_rx_client``, ``xb_rx_data``
     - out
     - 2, 8, 132
     - received client blocks, one per lane
   * - ``xb_tx_req``, ``xb_tx_req_client``
     - out
     - 2, 8
     - transmit requests, one per lane
   * - ``xb_tx_valid``, ``xb_tx_client``, ``xb_tx_data``
     - in
     - 2, 8, 132
     - returned blocks, ``TX_RETURN_CYCLES`` after the request, same lane
   * - ``grp_rx_avail``
     - out
     - 1
     - at least one complete word not yet claimed by ``grp_rx_rd``
   * - ``grp_rx_mark``
     - out
     - 1
     - the oldest unclaimed word starts an overhead interval
   * - ``grp_rx_c``
     - out
     - 2
     - with ``grp_rx_mark``: {C valid, C} announced for the flip period that starts there; when C valid is 0, bit 0 is the parity of the interval number within its frame
   * - ``grp_rx_go``
     - in
     - 1
     - group aligned; 0 makes the read side hunt for a marked word
   * - ``grp_rx_rd``
     - in
     - 1
     - read the oldest word now; never high in two consecutive cycles, since the deskew FIFO spends two cycles on each word and writes a staged word in a cycle without a read
   * - ``grp_rx_fault``
     - out
     - 1
     - one-cycle pulse: alignment fault (FIFO overflow after ``grp_rx_go``, or a marker not at word offset 0)
   * - ``grp_tx_adv``
     - in
     - 1
     - advance the request sequencer by one pair of wire positions; ``phy0_tx_ready`` delayed by 2 cycles
   * - ``grp_tx_sync``
     - in
     - 1
     - with ``grp_tx_adv``: this pair starts an overhead multiframe
   * - ``pg_rx_sel``, ``pg_tx_sel``
     - in
     - 3, 3
     - page selects, three copies each, voted in the partition
   * - ``oh_tx_cr``, ``oh_tx_ca``
     - in
     - 1, 1
     - CR and CA to send
   * - ``oh_rx_c``, ``oh_rx_cr``, ``oh_rx_ca``
     - out
     - 1, 1, 1
     - C, CR and CA of the last frame received with a good CRC
   * - ``oh_rx_lock``
     - out
     - 1
     - overhead frame lock
   * - ``cfg_sel``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - register bus request
   * - ``cfg_rdata[31:0]``, ``cfg_ack``
     - out
     -
     - register bus response
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     -
     - scan
   * - ``scan_out[7:0]``
     - out
     -
     - scan, 0 in RTL

Overhead
--------

An overhead block is sent in place of a data block once every ``R`` calendar
rounds, where ``R`` is ``OH_SPACING`` (1 to 1023, default 1023). An overhead
interval is the overhead block and the ``20 R`` data blocks that follow it. An
overhead frame is eight intervals, and an overhead multiframe is 32 frames.
Interval length ``20 R + 1`` is odd, so the overhead block changes lane from
one interval to the next, while a frame always starts in lane 0 of a pair.

.. list-table:: Overhead blocks of a frame
   :header-rows: 1

   * - Block
     - Header
     - Payload
   * - 0
     - control
     - 7:0 = 0x4B, 8 = C, 9 = OMF, 10 = CR, 11 = CA, 35:32 = 0x5, others 0
   * - 1
     - data
     - 1:0 = PHY number, others 0
   * - 2
     - data
     - 15:0 = CRC-16, others 0
   * - 3 to 7
     - data
     - 0

OMF is 0 in frames 0 to 15 of a multiframe and 1 in frames 16 to 31.

A new ``OH_SPACING`` is taken by each transmit sequencer at its next
multiframe start, and by each receiver at once, which then relocks. Both ends
must use the same value. The group aligns its receive streams on interval
starts, so the skew between any two PHYs must stay below half the data part
of an interval (``10 R`` blocks) and below 448 blocks, the FIFO less a
margin of 16 words for the read loop and lock. The
CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1, starts at 0xFFFF, has no
final inversion, and covers the payloads of blocks 0 and 1, bit 63 first.

The receiver takes frame lock when it finds the block 0 pattern (header
``2'b10``, 0x4B and 0x5) at two frame starts ``8 (20 R + 1)`` blocks apart.
While hunting it follows one candidate at a time, the first pattern found, and
ignores other patterns until the frame start that the candidate predicts. It
loses lock after three frame starts in a row without the pattern. Under lock
every frame position is a frame, with or without the pattern, and one with a
bad CRC counts in ``CRC_ERRORS``. The frame start at which lock is lost is not
a frame. C, CR and CA are taken only from frames whose CRC is good. Multiframe
lock follows the first OMF change of a locked frame sequence and is reported
only.

Calendar switch
---------------

Pages are A (0) and B (1) in each direction, and the two directions of an
end may use different pages. Software writes the inactive page of each
direction, the one not in use, and writes ``SWITCH.REQUEST``. With ``T`` the
transmit page and ``R`` the receive page in use at the request, the
controller checks transmit page not-``T`` and receive page not-``R``, loads
them into every active partition's copies, sets CR to not-``T`` and waits
until CA equals not-``T`` on every active PHY. It then sets ``pg_tx_sel`` to
not-``T``.

Pages flip only at a flip boundary, the first overhead position of an even
frame of the multiframe (frames 0, 2, 4 and so on). The two frames that start
at a boundary form a flip period.

Each transmit request sequencer samples ``pg_tx_sel`` at every flip boundary,
sends the sampled page as C in both frames of that period, and starts to use
it at the next boundary. The new page is therefore announced for one whole
period, two frames, before the flip, so one lost frame does not hide it.

A sequencer that has not started yet (PHYs 2 and 3 after leaving the 200G
mode, until the next multiframe) sends nothing, and its page in use and
announced page, as PHY_STATUS reports them, both follow ``pg_tx_sel``. Its
first flip period is sent on the page selected when it starts, with that
page as C.

A receiver adopts C only while it has multiframe lock, because it must know
which frames are even. At each flip boundary it takes as the page of the new
period the C of the frames of the previous period whose CRC is good. When
both are bad it keeps its page. When both are good and differ, the
announcement is not valid, the partition keeps its page and sets
PHY_STATUS bit 8. The first data block after each
boundary carries this announcement through the deskew FIFO, and
``grp_rx_c`` shows it with ``grp_rx_mark`` when that word is the oldest.
When the group reads such a word, the top sets ``pg_rx_sel`` to the announced
page one cycle after ``grp_rx_rd`` if every valid announcement of the
active PHYs agrees (when they differ it keeps the page and sets
``EVENTS.C_MISMATCH``), and each partition adopts ``pg_rx_sel`` when that
word's first block reaches its slot lookup. All four partitions flip on the
same cycle in each direction.

We acknowledge a far-end request for page ``P`` (CR = ``P`` in ``RX_OVERHEAD``
of every active PHY, with or without frame lock) by sending CA = ``P`` once a
request of ours has loaded our receive copies of ``P``, until the next receive
flip or until that switch is done. A request loads receive page not-``R``, so it
acknowledges the far end's request for not-``R``. Otherwise CA repeats the
receive page in use, so when the far end withdraws its request our CA returns
to the page in use.

A switch ends when every active partition uses transmit page not-``T`` and
has taken ``pg_rx_sel``, and CA acknowledges no far-end request. The far
end's flip onto our loaded receive copies ends the acknowledgement, so with
the same request at both ends the switch ends with transmit page not-``T``
and receive page not-``R`` in use. A request is refused, setting
``EVENTS.REFUSED`` with a cause in ``STATUS.CAUSE``, in these cases:

.. list-table::
   :header-rows: 1

   * - CAUSE
     - Refused because
   * - 1
     - a switch is in progress
   * - 2
     - the inactive page gives a slot to a PHY that is isolated or in reset
   * - 3
     - the inactive page gives a slot to a PHY without frame lock
   * - 4
     - an entry of an inactive page fails parity
   * - 5
     - an active PHY has no multiframe lock
   * - 6
     - a partition did not answer while its copies were loaded
   * - 7
     - the set of active PHYs changed (``CTRL.MODE_200G`` written) while the
       switch was checking, loading or waiting for CA

Cause 7 ends a switch that is already under way, since its check and its
load covered only the partitions that were active at the time. A page checked
in 400G is therefore never taken by our transmitter once PHYs 2 and 3 are
isolated, and a PHY that joins during a switch never runs on copies that were
not loaded. Cause 7 in state 3 leaves CR and the loaded receive copies as they
were, so CA still acknowledges a far end that asks for that page, and our
receiver follows the far end when it flips. Once ``pg_tx_sel`` has changed, a
mode change no longer ends the switch.

When several causes hold, the first one found is reported:
the controller reads the partitions' multiframe lock (cause 5) before it
reads the page entries (causes 2, 3 and 4, parity first for one entry).

``SWITCH.CANCEL`` ends a switch that is still waiting for CA, sets
``EVENTS.CANCELLED`` and leaves the pages as they were. CR keeps the requested
page, so a late CA causes no flip and a later request completes the same
handshake. Once ``pg_tx_sel`` has changed, cancel has no effect, and the
switch waits for the far end's flip that CA acknowledges. It must, because
the far end may still flip onto our inactive receive copies, which a new load
would overwrite. A far end that never flips leaves the switch in that state
until a core reset.

A write of ``SWITCH`` with both bits set starts a switch in idle. During a
switch it is refused with cause 1, and it cancels where ``CANCEL`` alone would.

.. list-table:: Switch states (STATUS bits 4:2)
   :header-rows: 1

   * - State
     - Meaning
   * - 0
     - idle
   * - 1
     - checking the inactive pages
   * - 2
     - loading the partitions' copies
   * - 3
     - waiting for CA
   * - 4
     - ``pg_tx_sel`` changed, waiting until every active partition uses the new transmit page and the acknowledged far-end flip has come

Client bus
----------

Receive: in each cycle the valid blocks of the eight partition lanes, taken in
group slot order (PHY 0 to 3 lane 0, then PHY 0 to 3 lane 1), appear on the
lowest ``cl_rx`` lanes in that order. A client's blocks leave in the order of
its group slots.

Transmit: requests leave on the lowest ``cl_tx_req`` lanes in group slot order
of the wire pair being built. The client answers every request exactly two
cycles later on the same lane with ``cl_tx_valid`` and a block. A request not
answered, and a slot with no valid calendar entry, send the error control
block of IEEE 802.3 clause 49 (header ``2'b10``, block type 0x1E in bits 7:0
and eight /E/ characters 0x1E of 7 bits in bits 63:8, so payload
0x3C78F1E3C78F1E1E) and count in ``TX_ERRORS``. Lane 0 of a wire pair is sent first.

Register bus inside the shim
----------------------------

``cfg_sel`` rises with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` valid and holds
them until ``cfg_ack``. The partition raises ``cfg_ack`` for one cycle, two
cycles after ``cfg_sel`` rises, with ``cfg_rdata`` for a read. ``cfg_sel``
falls in the cycle after ``cfg_ack`` and stays low at least one cycle. The
bridge ends an access with an error when no ``cfg_ack`` comes within 16 cycles.

Register map
------------

Byte addresses on APB. Registers are 32 bits. Reserved bits read 0. A transfer
ends with ``apb_pslverr`` when the address is not listed, when it writes a
read-only register, and in the cases given below.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x464C5845
   * - 0x004
     - CTRL
     - RW
     - 0 = MODE_200G (PHYs 2 and 3 isolated and held in reset, reset value 1); 25:16 = OH_SPACING (default 1023, a write of 0 is refused)
   * - 0x008
     - SWITCH
     - WO
     - 0 = REQUEST, 1 = CANCEL; reads 0
   * - 0x00C
     - STATUS
     - RO
     - 0 = TX_PAGE (``pg_tx_sel``); 1 = RX_PAGE (``pg_rx_sel``); 4:2 = switch state; 7:5 = CAUSE of the last refusal; 11:8 = frame lock of PHYs 0 to 3; 12 = ALIGNED (receive group aligned, stays 1 while a joiner is out); 13 = ISOLATED
   * - 0x010
     - EVENTS
     - RW1C
     - 0 = DONE; 1 = REFUSED; 2 = CANCELLED; 3 = RX_UNARMED (receive flip to a page not loaded); 4 = ALIGN_LOST; 5 = CFG_TIMEOUT; 6 = C_MISMATCH
   * - 0x014
     - IRQ_ENABLE
     - RW
     - one bit for each EVENTS bit
   * - 0x100 + 0x100 n
     - partition ``n``
     -
     - partition registers below, offset by the window base
   * - 0x800 to 0xFFC
     - calendar pages
     - RW
     - address bit 10 = direction (0 receive, 1 transmit), bit 9 = page, bits 8:2 = slot

A calendar word holds 8 = VALID, 3:0 = CLIENT and 9 = PARITY (even parity of
bits 8 and 3:0, made by the hardware on a write). A read or a write of slots
80 to 127 is refused. A write to the page in use in its direction, or to
either page of either direction while a switch is between its check and its
end, is refused. In the 200G mode a write with VALID set to a slot of PHY 2
or 3 is refused. A refused write changes nothing.

.. list-table:: Partition registers (offset in the window)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - PHY_STATUS
     - RO
     - 0 = frame lock; 1 = multiframe lock; 2 = aligned (``grp_rx_go``); 3 = transmit page in use; 4 = transmit page announced; 5 = receive page in use; 6 = FIFO overflow since last read; 7 = alignment fault since last read; 8 = C mismatch within a flip period since last read
   * - 0x04
     - RX_OVERHEAD
     - RO
     - 0 = C, 1 = CR, 2 = CA, 3 = OMF, 5:4 = PHY number, of the last frame with a good CRC
   * - 0x08
     - CRC_ERRORS
     - RC
     - 15:0 frames with a bad CRC, saturating
   * - 0x0C
     - TX_ERRORS
     - RC
     - 15:0 error control blocks sent, saturating
   * - 0x10
     - RX_DROPPED
     - RC
     - 15:0 received blocks in slots with no valid entry, saturating
   * - 0x14
     - FIFO_LEVEL
     - RO
     - 9:0 blocks in the deskew FIFO
   * - 0x18
     - PHY_STATE
     - RO
     - bits 5:0 of PHY_STATUS, without side effects, read by the calendar-switch controller
   * - 0x40 to 0x50
     - RX_PAGE_A
     - RO
     - copy, four entries a word, byte ``i`` of word ``w`` for position ``4w + i``
   * - 0x60 to 0x70
     - RX_PAGE_B
     - RO
     -
   * - 0x80 to 0x90
     - TX_PAGE_A
     - RO
     -
   * - 0xA0 to 0xB0
     - TX_PAGE_B
     - RO
     -

A copy entry byte holds 7 = VALID, 6 = PARITY, 3:0 = CLIENT. Copies are
written only by the calendar-switch controller over the register bus; APB
writes to them are refused. A partition ignores a write to a copy of a page
that it is using or announcing. RC registers, and bits 8:6 of PHY_STATUS, clear when read. A ``grp_rx_rd``
while ``grp_rx_avail`` is low is ignored and pulses ``grp_rx_fault``.

Resets
------

``rst_n`` must stay low for at least 16 ``clk`` cycles with ``clk`` running.
``presetn`` must stay low for at least 4 ``pclk`` cycles with ``pclk`` running.
No client-bus or PCS output is valid from 6 ``clk`` cycles after ``rst_n``
falls. An APB transfer started while ``rst_n`` is low ends with
``apb_pslverr``, and one started 16 or more ``clk`` cycles after ``rst_n``
rises is taken. In between, either can happen, because the two clocks are
asynchronous. After a core reset the transmitters run at the default spacing
for a whole multiframe (3.77 million cycles) unless ``OH_SPACING`` is written
before the PCS raises ready.

A core reset alone returns every ``clk`` register to its reset value: pages
A, no switch, no lock or alignment, counters 0, ``RX_OVERHEAD`` 0, page
copies invalid (so no client block passes until the first switch), MODE_200G 1
(PHYs 2 and 3 isolated, so the shim leaves reset safe with VDD_SW off). Memory
contents are kept. While it lasts, an APB transfer ends at once with
``apb_pslverr``, no client-bus or PCS output is valid, and inputs are ignored.
A transfer in flight when ``rst_n`` falls ends with ``apb_pslverr``, or with
the core's answer if the core finished it before its reset. An APB reset
alone clears only the ``pclk`` side: a transfer in flight in the core is
finished there and its result dropped, and the first transfer after the reset
waits until that is done. Traffic is not disturbed.

Leaving the 200G mode (CTRL.MODE_200G written 0) holds ``u_phy2`` and
``u_phy3`` in reset for 16 cycles, releases their clamps, and then their
reset. Their transmit sequencers start at the next multiframe, and their
receivers join the group as the next section describes. Entering it clamps and resets them at once; STATUS.ISOLATED then reads
1, after which VDD_SW may be switched off.

Joining the receive group
-------------------------

A PHY that leaves the 200G mode joins the running receive group of PHYs 0
and 1 at an interval start once it has frame lock. A join loses and reorders
no block of PHYs 0 and 1 and does not set ALIGN_LOST. The skew rule of the
overhead section holds for the joining PHY against every member.

The group reads the first word of each interval on all members in the same
cycle, as soon as the latest member holds it. When the joiner's stream lags
the latest member, that read waits until the joiner holds the same word, and
the joiner is read with the group from then on. A PCS gives 50 blocks in 36
cycles, so the wait is 0.72 cycles for each block of lag. During the wait
PHYs 0 and 1 give no block to the client bus, and afterwards their receive
latency stays longer by the wait, because the group now follows the joiner.
A joiner that leads the latest member joins without a wait and adds no
latency. The 18-cycle receive latency applies to the PHY whose FIFO is at
minimum fill, which after such a join is the joiner. When PHYs 2 and 3 join
together, ``L`` below is the larger of their lags. The group then waits for
both in one wait, or for the later one again at a later interval start, and
the pauses add up to ``0.72 L``.

.. list-table:: Join behind PHYs 0 and 1 in step
   :header-rows: 1

   * - Lag of the joiner behind PHYs 0 and 1 (blocks)
     - Pause of PHYs 0 and 1 on ``cl_rx`` (cycles)
     - Receive latency step of PHYs 0 and 1 (cycles)
   * - ahead, or 0
     - 0
     - 0
   * - ``L``, below 448
     - ``0.72 L``
     - ``0.72 L``
   * - 448 or more
     - at most 322, once
     - 0, the PHY stays out

The wait is limited so that the earliest member never holds more than 448
blocks, the 512-block FIFO less its 16-word margin. The shim measures in
cycles how far the members' streams are apart when they start or join, and
limits the wait to 322 cycles less that spread. A PHY therefore joins when
its stream lags the earliest member by less than 448 blocks (and by less
than ``10 R``). With PHYs 0 and 1 100 blocks apart, for example, it may lag
the later of them by up to 348 blocks. A joiner that the group waited for
and that has not arrived when the wait ends stays out, and the group is not
held for it again until it loses frame lock or is isolated. Its PHY_STATUS
bit 2 stays 0, and software brings it in by entering and leaving the 200G
mode once the skew is within the rule. A joiner that gets frame lock only as
a wait for the other ends is not refused, and it is waited for at a later
interval start.

When PHYs 2 and 3 leave the group, PHYs 0 and 1 return to their own latency
without a pause. The group reads one word every second cycle until it has
caught up, which takes about 2.3 times the wait that their join caused.

Latency budget
--------------

The receive crossbar takes exactly 2 cycles, from ``xb_rx_valid`` at a
partition output in cycle ``t`` to ``cl_rx_valid`` in cycle ``t + 2``. A
partition therefore has 16 of the 18 cycles from ``phy_rx_data`` at its port
to ``xb_rx_valid``. The transmit crossbar returns blocks exactly
``TX_RETURN_CYCLES`` after the request: a request at the partition output in
cycle ``t`` is on ``cl_tx_req`` in cycle ``t + 2``, answered in ``t + 4``,
and its block is at the partition input in ``t + 6``.

Transmit pacing
---------------

Each PCS raises ``phy_tx_ready`` in 25 of every 36 cycles, spread evenly: in
cycle ``i`` of its pattern exactly when ``floor(25 (i + 1) / 36)`` exceeds
``floor(25 i / 36)``, at any phase. Counted from the partition's reset
release, each PCS's count of ready cycles stays within one pair of PHY 0's.
The transmit egress FIFO of a partition holds eight pairs and starts to drain
when four are present. Its fill then sits at three to four or at four to five
pairs, depending on the ready phase, so it absorbs two pairs of drift either
way, and three when its fill sits at four to five. Readies that come before a
partition's first pair after its reset get no pair, and from that pair on
every ready gets one. Between pairs, ``phy_tx_data`` holds the last pair sent
while ``phy_tx_valid`` is low.
