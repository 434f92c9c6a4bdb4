Transmit path and register block
================================

The transmit path of ``flexe_phy`` (``u_tx``, module ``phy_tx``) builds the
PHY's wire stream in two halves. The first half runs on the group timeline:
it asks the crossbar for the block of every calendar slot, takes the blocks
back a fixed time later, passes them through the client queues and writes
finished wire pairs into a small flop FIFO. The second half runs on the
PHY's own ``phy_tx_ready`` and drains that FIFO to the PCS. Nothing after the
request sequencer looks at ``pg_tx_sel``, because the page and client of
every slot travel down the pipeline with it.

.. list-table:: Units
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_tx.u_req``
     - ``slot_map_tx``
     - wire position counters, page state in TMR, calendar lookup, request registers
   * - ``u_tx.u_txq``
     - ``client_queue_tx``
     - return registers, two lane banks of two ``ram_2p_32x46`` each, queue indices and word check
   * - ``u_tx.u_egress``
     - ``tx_egress``
     - overhead insertion, 8-pair FIFO, PCS output registers
   * - ``u_tx.u_egress.u_oh``
     - ``oh_tx``
     - overhead block contents and the frame CRC-16
   * - ``u_regs``
     - ``phy_regs``
     - partition registers, page copies, error counters

Wire positions
--------------

The request sequencer moves one pair of wire positions on every
``grp_tx_adv``. After reset it waits for a ``grp_tx_adv`` with
``grp_tx_sync``, which it takes as overhead block 0 of frame 0 in lane 0, and
a later ``grp_tx_sync`` restarts it at that point. An interval is the
overhead block followed by calendar positions 0 to 19 repeated ``R`` times
(``R`` = ``oh_spacing``), so it is ``20 R + 1`` blocks long. Being odd, it
moves the overhead block between lanes from one interval to the next, and
after an overhead block in lane 0 the data pairs start at odd positions
(overhead and 0, then 1 and 2, and so on).

The lane of a request is therefore the wire lane, not the position parity.
The sequencer keeps the state of lane 0 of the next pair (overhead flag,
position, round, interval and frame) and derives lane 1 from it:

- After an overhead block in lane 0, lane 1 is position 0 and the next pair starts at position 1.
- After positions 0 to 17, lane 1 is the next position.
- After position 18, lane 1 is 19, and in the last round the next pair starts with an overhead block.
- After position 19, lane 1 is the overhead block of the next interval in the last round and position 0 otherwise.

Each lane is looked up on its own through a one-hot position, so any pair
of positions can be served. ``last_round`` is kept as a flag. The rounds
left in the interval are counted down from ``R - 1``, and the flag is set
when one or none is left, so no state of the counter can run past the end
of an interval. Overhead positions carry the interval index and OMF (frame
16 to 31) down the pipeline.

``oh_spacing`` is registered at the port as ``R - 1`` and a flag for
``R = 1``, and taken into the sequencer only with ``grp_tx_sync``, at the
start of a multiframe. A spacing written while the transmitter runs
therefore takes effect at the next multiframe on every PHY at once. The
top's multiframe counter samples the register in the cycle in which it
drives ``grp_tx_sync``, which is the value the partitions register with
that pair, so both always count the same multiframe. Note that after a core
reset the first multiframe runs at the default 1023, about 3.8 million
cycles, before a written spacing is used.

Calendar pages
--------------

The announced page and the page in use are each held in three flops with one
next-state logic that reads the voted value. At every flip boundary (block 0
of an even frame) the sequencer announces the voted ``pg_tx_sel`` and puts
the previous announcement into use. The data position in the same pair
already uses the new page. The announced page goes down the pipeline in three
copies and is sent as C in block 0 of both frames of the flip period, so the
far end is told two frames before the flip. The page used for the lookup is
carried in three copies as well and voted at the lookup.

Until its first step at a multiframe start the sequencer sends nothing, and
both pages take the voted ``pg_tx_sel`` in every cycle. A partition that
leaves reset while the group runs on page B therefore holds page A
unprotected, so the controller can load it, and its first period uses the
page selected when it starts.

A copy entry is taken as assigned when VALID is set and its parity is even.
An entry with bad parity sends an error block, so a corrupted copy never
routes one client's slot to another.

Yosys merges flops with the same inputs, and attributes on the signals do
not stop it. The synthesis script must therefore mark the flops of every
signal named ``*_tmr*`` and ``pg_*_sel_q`` as keep before optimization.

Request pipeline
----------------

Cycles count from ``grp_tx_adv`` at the partition port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - ``grp_tx_adv`` and ``grp_tx_sync`` registered
   * - 1
     - sequencer step: the pair's positions and overhead marks, page update, lookup registers loaded
   * - 2
     - page vote, 20-way entry select for each lane, parity check, request registers loaded
   * - 3
     - ``xb_tx_req`` and ``xb_tx_req_client`` at the port
   * - 9
     - ``xb_tx_valid``, ``xb_tx_client`` and ``xb_tx_data`` at the port (``TX_RETURN_CYCLES`` = 6)
   * - 10
     - return registered, queue write at ``{client, write index}``
   * - 11
     - queue read at ``{client, read index}``
   * - 12
     - macro read data registered
   * - 13
     - word check, overhead block inserted, pair written into the FIFO

On the PCS side a ready at the port in cycle ``r`` is registered in
``r + 1``, takes the head pair in that cycle if the FIFO is draining, and
``phy_tx_valid`` with ``phy_tx_data`` leave their flops in ``r + 2``
(``TX_READY_CYCLES``).

Client queues
-------------

The queue has two banks, one for each wire lane, so the two blocks of a pair
never compete for a write port. A bank word is 92 bits across two macros
side by side.

.. list-table:: Bank word
   :header-rows: 1

   * - Bits
     - Field
   * - 65:0
     - block as returned
   * - 66
     - present: ``xb_tx_valid`` set and ``xb_tx_client`` equal to the requested client
   * - 70:67
     - requested client
   * - 91:71
     - interleaved parity, bit ``i`` over bits ``j`` of 70:0 with ``j mod 21 = i``

Every request writes one word, present or not, at ``{client, write
index}``, and the word is read exactly one cycle later at ``{client, read
index}``. Both indices are one bit for each client and bank and toggle on
each write and read of that client. Because the read always follows its own
write by one cycle, a client has at most two words in a bank, the one being
read and the one being written, and the one-bit index never lets a write
overtake an unread word. The read never meets the write of the same address
in one cycle.

At the read register the word is checked. A slot whose word is absent,
fails parity or names another client sends an error block. The check only
sets a flag that is stored with the pair, and the error block replaces the
data at the FIFO output, which keeps the check off the wide FIFO write.

Overhead insertion
------------------

``oh_tx`` builds the overhead block of the marked lane from the interval
index (see the Overhead section of the interface specification for the
fields). At block 0 it takes C from the pipeline (voted), OMF from the
carried frame index, CR and CA from their input registers, and computes the
CRC-16 over blocks 0 and 1 with those same values, so the CRC always covers
what was sent. The CRC is held until block 2, at least two intervals later.
Most payload bits are constant, so the CRC reduces to a few XOR gates.
Block 1 carries ``phy_id``. Blocks 3 to 7 are zero.

Error blocks
------------

A data position sends ``ERROR_BLOCK`` when its calendar entry is not
assigned (VALID clear or bad parity), when the return was not valid, when the
return names another client, or when the queue word fails its check. Every
error block is counted as it leaves: ``tx_errors`` gives the number in the
pair on ``phy_tx_data`` (0 to 2) in the same cycle as ``phy_tx_valid``, and
``TX_ERRORS`` adds it up. The counter ports between the paths and the
register block (``tx_errors``, ``rx_dropped``) are counts, not lane masks.

FIFO sizing
-----------

The FIFO holds eight pairs in flops, one clock gate per entry. Draining
starts when the fill reaches four pairs, and from then on every own ready
takes one pair. The fill is kept as a thermometer code so that pop and push
decisions come straight from flops.

Let ``A(t)`` count PHY 0's readies and ``B(t)`` our own. A pair is pushed
``L`` cycles after the PHY 0 ready that made its ``grp_tx_adv`` (``L`` is the
top's delay to ``grp_tx_adv`` plus 13). If draining starts at cycle ``s``,
the fill is

``N(t) = 4 - (W(t) - W(s)) + (D(t) - D(s))``

where ``W(t) = A(t) - A(t - L)`` is the number of PHY 0 readies in the last
``L`` cycles and ``D = A - B``. We rely on two rules:

- Every PCS keeps its ready count within one pair of PHY 0's (``|D| <= 1``), so ``D(t) - D(s)`` lies in -2 to 2.
- PHY 0's readies are evenly spread, 25 in every 36 cycles with each window of ``L`` cycles holding the floor or the ceiling of ``25 L / 36``, so ``W(t) - W(s)`` lies in -1 to 1.

The fill therefore stays between 1 and 7. A ready never finds the FIFO
empty and a push never finds it full. Eight pairs started at four is the
smallest store that holds four plus or minus three, and the pipeline length
``L`` does not enter the bound. Tests should cover both extremes: our ready
one pair ahead of PHY 0 when draining starts and one pair behind later, and
the reverse, for several phases of the ready pattern and several values of
``L``.

Outside these rules a push into a full FIFO is dropped, and a ready that
finds it empty sends nothing and restarts the four-pair threshold, which
puts the fill back to the middle.

Register block
--------------

``phy_regs`` registers ``cfg_sel``, ``cfg_we``, ``cfg_addr[7:2]`` and
``cfg_wdata`` at the port. It serves an access in the cycle after it sees
``cfg_sel`` rise, and ``cfg_ack`` and ``cfg_rdata`` leave their flops one
cycle later, two cycles after the rise. A write returns ``cfg_rdata`` = 0.
Bits 1:0 of ``cfg_addr`` are ignored. Writes to read-only registers and to
unlisted offsets change nothing.

The page copies are 2 directions by 2 pages by 20 entries of 8 bits, in
flops with one clock gate for each 32-bit word. A write to a copy word
stores four entries with bits 5:4 cleared and is ignored when its page is
protected:

- On transmit, the page in use and the page announced by ``slot_map_tx``.
- On receive, the page in use by the receive lookup and the page that the voted ``pg_rx_sel`` is about to bring into use.

After a core reset page A is in use and announced in both directions, so the
first calendar must be loaded into page B and switched to.

The counters saturate at 0xFFFF. A read returns the count and restarts it
from the events of the read cycle, so no event is lost to the clear. The
PHY_STATUS bits for FIFO overflow, alignment fault and C mismatch are sticky
and clear on a PHY_STATUS read in the same way.
