Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through it and reported only faults they could
show. A second review later added five cases (S1 to S5). Every fix below is
in the plan or the interface specification, and every row names the bench
run, script or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Queue bank chosen by the parity of a client's slot count. Two blocks
       of one cycle for different clients, both at an even count, meet on
       one single-write bank and one is lost every round.
     - critical
     - Bank is the lane. Each client has a one-bit write and read index per
       bank, word address ``{client, index}``.
     - ``+test=lanes``, ``make model``
   * - R2
     - At minimum FIFO fill, the first block of a word that arrives in lane 1
       before an idle cycle reaches the client bus after 19 to 21 cycles,
       over the 18-cycle limit.
     - high
     - ``grp_rx_avail`` on word completion, write-first single-port access,
       macro bypass when the FIFO is empty, queue write-through, no top
       input register. 17 cycles or fewer.
     - ``+test=deskew``, ``+test=workload``
   * - R3
     - Transmit queues read on each PHY's own ready. For 468 of the 1,296
       phase pairs of two PCS patterns no request-to-read offset works for a
       client on all 20 slots of the lagging PHY.
     - high
     - Queues are read on the group timeline a fixed time after the request.
       A flop FIFO in ``tx_egress`` absorbs the phase (sized in S2).
     - ``+test=ready_phase``, ``make model``
   * - R4
     - Request and transmit sequencers each adopt the page. When two clients
       swap slot counts, one gets four requests and eight reads a round for
       a whole overhead interval.
     - critical
     - Only the request sequencer adopts the page. Page and client travel
       down the pipeline with each slot.
     - ``+test=switch_offsets``, ``make model``
   * - R5
     - An upset of the page adopted by a sequencer misroutes every client of
       that PHY for a whole overhead interval.
     - high
     - Every register that holds a page choice is triplicated and voted
       where it is used.
     - ``make seu``, ``make check-tmr``
   * - R6
     - Traffic already running at reset release. The gearbox packs from the
       first block, the frame marker never reaches a word head and receive
       never starts (three start phases of four).
     - high
     - The first marker after lock closes the partial word. A later marker
       off offset 0 flags loss of alignment.
     - ``+test=deskew``, ``+test=reset_alone``
   * - R7
     - Switching PHY ports and the PHY 2 and 3 transmit clamps have no top
       rows within 100 um. The detour costs about 200 ps of a 505 ps
       output budget.
     - high
     - An 8 um strip of top rows under the partitions holds the port
       buffers and those clamps.
     - ``make place-shim``
   * - R8
     - Five deskew macros with pins on one edge need about 110 um in a row,
       against a 50 um half partition.
     - high
     - Two columns of three and two macros, pin edges facing a shared
       channel, about 41 x 65 um.
     - ``make place-phy``
   * - R9
     - The clamp enable is a scan flop, so shift toggles the PHY 2 and 3
       clamps and a flush fails on all of their chains.
     - medium
     - Enable is the register AND NOT ``test_mode``, held by case analysis
       in ``shift``. Scan runs with VDD_SW on.
     - ``make scan-flush``: the chains of PHYs 2 and 3 come out at the top after exactly their partition lengths
   * - R10
     - In 200G mode a read of a PHY 2 register waits for a clamped
       ``cfg_ack``. APB hangs and only a core reset clears it.
     - medium
     - Accesses to an isolated partition end at once with ``apb_pslverr``.
       Every ``cfg_ack`` wait ends the same way after 16 cycles.
     - ``+test=mode200g``; ``make domain-off``
   * - R11
     - Throughput window undefined. A 4,000-cycle window reads 5554 with
       nothing lost, and counting from reset loses the pipeline fill.
     - medium
     - Whole 36-cycle periods (9,000 cycles) after lock and fill, client and
       overhead blocks, the smaller direction.
     - ``+test=workload``
   * - S1
     - C gives no notice before the flip. Waiting for the frame CRC leaves a
       whole frame on the old page, and acting at once lets one bad C
       misroute every client.
     - high
     - C is announced before the flip and adopted only from a frame with a
       good CRC, carried to the slot lookup with the deskewed frame marker.
       The handshake model then showed one lost announcing frame still
       misroutes a frame, so flips are two frames apart and C is repeated
       in both (see Model checks).
     - ``+test=oh_errors``, ``+test=switch_offsets``, ``make model``
   * - S2
     - A three-pair egress FIFO started at two pairs. PCS drift of one pair
       each way plus the pipeline's own pair of variation needs four
       entries, so a pair is lost and PHY 1 slips two positions.
     - high
     - Eight pairs, draining from four. The PCS ready pattern rule is stated
       in the integration notes.
     - ``+test=ready_phase``, ``make model``
   * - S3
     - After an overhead block in lane 0, a client's blocks at positions 1
       and 2 go out reversed until the next overhead block, because lane was
       position parity and the crossbar takes lane 0 first.
     - high
     - Transmit lane is wire order, lane 0 sent first, for requests, returns
       and banks. The request sequencer looks up pairs that start at an odd
       position.
     - ``+test=lanes``, ``make model``
   * - S4
     - PHY 0 locks one frame before PHY 1 and its 512-block FIFO fills long
       before the next marker. Dropping words then aligns PHY 0 to
       unrelated data.
     - high
     - A FIFO that fills before ``grp_rx_go`` is flushed and hunts again.
       After the start, overflow or markers that disagree are loss of
       alignment.
     - ``+test=deskew``
   * - S5
     - Calendar address ``{page, 0, slot[6:0]}`` has nine bits for an
       eight-bit macro, so the pages share rows and a partial update loads
       the other page's entries.
     - high
     - Address ``{page, slot[6:0]}``.
     - ``+test=pages``

Found during implementation
---------------------------

These cases came up while the RTL and the testbench were written. They change
the plan in the same way as the review findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The plan's empty-FIFO bypass lets the partition at minimum fill
       deliver a word before the others, which breaks group slot order.
     - high
     - No bypass and reads before writes. Every claimed word comes from the
       macro, and the worst block still reaches the client bus in 15 of 18
       cycles.
     - ``+test=workload`` (``rx_latency_cycles``)
   * - I2
     - At spacings up to 25 a deskew FIFO holds more than one interval.
       Markers carried no interval number, so PHYs that locked at different
       times started on different intervals and lost half their blocks.
     - high
     - Each marker carries the parity of its interval number, a waiting
       partition drops a marker that it has held too long, and the group
       starts and reads only on equal parity.
     - ``+test=deskew``, receive unit test at spacings 1 to 26
   * - I3
     - The transmit sequencer compared its round counter with the live
       spacing register, so a smaller value written in traffic let it pass
       its end and stop sending overhead.
     - high
     - A new spacing is taken only at a multiframe start, by the sequencers
       and the top's multiframe counter alike, and rounds count down.
     - ``+test=deskew`` (spacing written in traffic)
   * - I4
     - The receive queue has no stall source: each lane takes at most one
       block a cycle and passes one on, so every block is written through
       and the queue macros hold data only after an index upset.
     - medium
     - No change. The queue stays as the specification's per-client
       buffer and costs each partition 3,505 cells, 880.7 um2 and 25.8 mW
       of 88.9 mW (phy-signoff-3).
     - the bench's injected-upset tests of the receive queue
   * - I5
     - A PHY leaving 200G whose stream lags every group member by a few
       blocks (7 or more in the bench) never joins, because the group reads
       each marked word as soon as its latest member has it.
     - medium
     - A marked read waits while a locked joiner lacks a marked head of the
       group's parity. The wait is at most 322 cycles less the members'
       measured spread, so the earliest member holds at most 448 blocks, and
       a joiner still missing is not waited for again until it relocks. A PHY
       joins at any lag below 448 blocks behind the earliest member.
     - ``+test=join_lag`` (lags 0 to 436 join, 500 stays out)
   * - I6
     - A core reset of one end alone returns its transmitter to page A
       while its receiver takes the far end's page B with empty copies. One
       new page for both directions then checks and loads receive page B,
       which is in use, and arms CA for B. The far end's request for A is
       never acknowledged, both switches stay unfinished, and every
       received block is dropped until a core reset.
     - critical
     - A request checks and loads the inactive page of each direction and
       arms the receive one. The switch ends once the transmit flip is in
       use and CA acknowledges no far-end request, which also keeps a
       cancelled request from waiting for a second far-end flip. Arming
       ends with the switch and is not set for a page already in use.
     - ``+test=switch_split``, ``+test=reset_one_end``, ``make model``

Model checks
------------

The calendar switch and the partition's transmit path were model-checked in
Murphi (rumur, C built with ``-O2 -mcx16``, two threads) before their RTL.
``make model`` runs both and fails on any error or on a run that does not
finish within five minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - ``oh_handshake``
     - two ends, one frame in flight each way, flips two frames apart, at
       most one lost frame in a row, one core reset of one end alone
     - 9,167,353
     - 169 s
     - no error
   * - ``phy_sequencers``
     - one partition, two positions, two clients, spacing 1, return 6 and
       read 8 cycles after the request, 8-pair egress FIFO
     - 15,019,875
     - 162 s
     - no error

``oh_handshake`` gives each end a transmit and a receive page in use and
copies of both pages in each direction. A request takes the transmit and
the receive page not in use, and frames go on flowing while it checks and
loads, so the receive page can flip in between. Requests and cancels come
at any time. One core reset of one end alone can come at any point, after
which its transmitter restarts on page A with its copies cleared and its
receiver takes what the far end sends, unarmed. The model checks that the
two ends never map a frame with different pages where both are loaded, that
no transmit flip uses copies that were not loaded, that no receive flip does
so outside the recovery from a reset, and that every state can still finish
its switches. From any state in which step 1 of the switch steps (Integration
notes, Calendar switch) holds at both ends, a switch requested at both ends
must bring both directions of both ends onto loaded pages within 15 frames
of the later load. The one-page rule that came before fails this on the
reset case after 3,674,029 states, and a rule that waits for receive page
not-``R`` at the end fails it after 3,713,443 states, on a cancelled request
whose far-end flip came while the end was idle.

The group is one link per direction, so a frame counts as lost only when its
overhead is bad on every active PHY. Lock and multiframe lock are taken as
held, except that a receiver takes requests only after its first good frame
since a reset. Page contents are reduced to a loaded flag, and the reset
stands for a reset of either end. With one frame in flight each way the link
delay is under one frame, against the two frames of the integration notes.
With two frames in flight the run explores 55 million states in 11 minutes
without an error, and its liveness proof does not finish within 15 minutes.

``phy_sequencers`` runs the request sequencer, crossbar return, lane queues,
egress FIFO and wire cycle by cycle across page flips, with the page copies
rewritten while inactive. It checks loss and order per client, queue and
FIFO overflow and underflow, and that each slot leaves with the page the far
end uses for that frame. PHY 0 is ready in a fixed two-of-three pattern that
stands for the evenly spread 25 of 36. PHY n may take any pattern within one
pair of PHY 0. A frame is two overhead intervals and a flip may fall at any
frame start. The receive path and the ``TX_READY_CYCLES`` output delay are
left out. Block numbers are kept modulo 4.

Seeded faults were each caught: a later stage reading the page select, lane
1 answered before lane 0, and a three-pair FIFO started at two.

The models found three faults in the rules as first written. Each is now a
bench case.

- One bad CRC on the only frame that announced a new C misrouted the next
  frame at the far end. Flips now come two frames apart with C repeated in
  both frames (``+test=oh_errors``).
- A cancelled request that pulled CR back let an acknowledgement, sent while
  the far end still used the old receive page, be taken for a later request
  to that page. The far end then flipped to copies it had not loaded. CR now
  stays raised after ``SWITCH.CANCEL`` (``+test=switch_offsets``).
- A PHY 0 ready pattern one pair off the even spread, with four ready cycles
  in a row, overflowed the egress FIFO of a PHY that lagged by one pair. The
  integration notes require evenly spread ready patterns (``+test=ready_phase``).
