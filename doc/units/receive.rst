Receive path
============

The receive path of ``flexe_phy`` (``u_rx``, module ``phy_rx``) takes the
PCS pair, finds the overhead frame, strips the overhead blocks and packs the
data blocks into four-block words. The words wait in the deskew FIFO until
the group reads them, all four partitions in the same cycle. A read word
then passes two blocks a cycle through the slot lookup and the client queues
to the ``xb_rx`` registers. Lane 0 always carries even calendar positions,
because every interval starts a word.

.. list-table:: Units
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_rx.u_ingress``
     - ``rx_ingress``
     - input registers of ``phy_rx_valid`` and ``phy_rx_data``
   * - ``u_rx.u_oh``
     - ``oh_rx``
     - frame lock, overhead removal, block tags, CRC-16, multiframe lock, flip-period announcement
   * - ``u_rx.u_deskew``
     - ``deskew_fifo``
     - FIFO control, marker codes, five ``ram_sp_128x64``, read register, feed register
   * - ``u_rx.u_deskew.u_gearbox``
     - ``rx_gearbox``
     - partial word (three blocks) and the word register
   * - ``u_rx.u_map``
     - ``slot_map_rx``
     - position counter, adopted page in TMR, one-cycle lookup
   * - ``u_rx.u_rxq``
     - ``client_queue_rx``
     - two lane banks of two ``ram_2p_32x46``, queue state, ``xb_rx`` registers

Pipeline
--------

Cycle 0 is the cycle in which a block stands at ``phy_rx_data``. Cycle ``t``
is the cycle in which ``grp_rx_rd`` claims the word at the port.

.. list-table:: Register stages
   :header-rows: 1

   * - Cycle
     - Register
     - Work in the cycle before
   * - 1
     - ingress
     - none
   * - 2
     - ``oh_rx`` data
     - overhead position, block 0 pattern, removal, tags, packing to the low half
   * - 3 and later
     - gearbox partial word
     - placement at the fill offset, restart at a marker
   * - completion + 1
     - word register, ``grp_rx_avail``
     - word complete, marker code into the code array
   * - completion + 1 or + 2
     - macro write
     - the word register is written in the first cycle without a read
   * - ``t`` + 1
     - read pending
     - claim of the head
   * - ``t`` + 2
     - macro output
     - read of the claimed word
   * - ``t`` + 3
     - read register
     - macro output only
   * - ``t`` + 4, ``t`` + 5
     - feed register
     - blocks 0 and 1, then 2 and 3, with the parity check
   * - ``t`` + 5, ``t`` + 6
     - lookup register
     - position, page entries of both pages, entry check, write enable
   * - ``t`` + 6, ``t`` + 7
     - ``xb_rx`` register
     - write-through, or a queued block first

A claimed word always comes from the macro, so ``xb_rx`` follows every claim
after exactly six cycles in every partition. The four partitions are read in
the same cycle, so their blocks reach the crossbar in the same cycle and
group slot order holds. A bypass of the macro for a word that finds the FIFO
empty is not built: the partition at minimum fill would then deliver earlier
than the others and break that order, while the group latency is set by the
partition that reads from the macro anyway.

Worst-case latency
------------------

The worst block is the first block of a word that arrives in lane 1 with an
idle cycle after it, on the PHY whose FIFO is at minimum fill. Its word is
completed by block 3 in cycle 3.

.. list-table:: Worst block, cycle by cycle
   :header-rows: 1

   * - Cycle
     - Block 0 of the word
   * - 0
     - at the port in lane 1, with cycle 1 idle, blocks 1 and 2 in cycle 2 and block 3 in cycle 3
   * - 1
     - ingress register
   * - 2
     - ``oh_rx`` data register, first of the pair
   * - 3
     - gearbox offset 0 (blocks 1 and 2 reach the ``oh_rx`` register in cycle 4, block 3 in cycle 5)
   * - 5
     - the word completes
   * - 6
     - word register and ``grp_rx_avail``, written into the macro in this cycle
   * - 7
     - ``grp_rx_rd`` from the top's register (the group waits for this PHY, the latest)
   * - 8
     - read pending, macro read
   * - 9
     - macro output
   * - 10
     - read register
   * - 11
     - feed register, lane 0
   * - 12
     - lookup register
   * - 13
     - ``xb_rx_valid``

The partition takes 13 cycles of its 16, and the crossbar adds 2, so the
client bus sees the block after 15 of the 18 cycles. The previous claim of
the group is at cycle 4 at the latest, so the rule that reads are never in
consecutive cycles does not delay the claim in cycle 7. A second idle cycle
after the block would add one cycle, but evenly spread pacing of 25 valid
cycles in 36 never has two idle cycles in a row.

FIFO word layout
----------------

A word holds four entries of 70 bits. Entry ``b`` occupies word bits
``70b + 69`` to ``70b``.

.. list-table:: Entry
   :header-rows: 1

   * - Bits
     - Field
   * - 65:0
     - block, sync header in 65:64
   * - 66
     - C, the page announced for the flip period that starts here, or the parity of the interval number when C is not valid
   * - 67
     - C valid
   * - 68
     - frame start
   * - 69
     - interval start (first data block after an overhead block)

The 280-bit word is cut into five slices of 56 bits. Macro ``k`` stores word
bits ``56k + 55`` to ``56k`` in bits 55:0, their even parity in bit 56, and
zero in bits 63:57. A slice with bad parity replaces every block that
touches it (blocks 0 and 1 share slice 1, and so on) by the error control
block, and clears its tags. The position counter runs on regardless, so a
lost interval tag does not move it. A lost frame tag only skips one page
adoption, which the next frame start repeats.

Deskew FIFO
-----------

The FIFO holds 128 words (512 blocks). Two counts are kept:

- stored, until the word's macro slot may be written again
- unclaimed, until the group claims the word with ``grp_rx_rd``

Each cycle the macro does one access. The read of last cycle's claim takes
the port. The word register is written in the first cycle without a read,
which is the cycle after completion or the one after that, because claims
never come in consecutive cycles and words complete at most every other
cycle. A claimed word has always been written by then, since a claim comes
at least one cycle after ``grp_rx_avail`` showed the word.

The head of the unclaimed words is reported on ``grp_rx_avail``,
``grp_rx_mark`` and ``grp_rx_c`` from registers. A code array of three bits
per word (interval start, C valid, C or interval parity) is written with
each word and read at the head, so the head is known without reading the
macro. ``grp_rx_rd`` arrives late from the top and only selects
between the two prepared values of these outputs. The head pointer and the
unclaimed count take a claim one cycle later.

- Without ``grp_rx_go`` (registered), a head word without a marker is
  dropped, one a cycle, and a marked head is held, but only for a limited
  number of words (see Marker hold limit below).
- A completed word that finds 128 words stored overflows. The FIFO is then
  emptied, ``grp_rx_mark`` clears and the hunt starts again at the next
  marker. With ``grp_rx_go`` this is also an alignment fault.
- Without frame lock the FIFO is kept empty, so a marker from before a loss
  of lock or a new spacing is never offered to the group.
- A marker away from word offset 0 restarts the word at the marker, pulses
  the alignment fault and empties the FIFO.
- A ``grp_rx_rd`` while ``grp_rx_avail`` is low is an alignment fault. It
  happens only when the FIFO emptied itself in the cycle before the group
  started on the mark it had seen, so the group must realign.

``align_fault`` is the one-cycle pulse that ``flexe_phy`` sends to the top
as ``grp_rx_fault``. ``fifo_level`` is four times the stored words plus the
blocks of the partial word, one cycle old.

Marker hold limit
-----------------

The group starts when every active partition shows a marked head, so every
partition must show a marker of the same interval. Two rules ensure it:

- Every marker carries the parity of its interval number (0 to 7 in the
  frame) on ``grp_rx_c[0]`` when no C is announced. An announcement comes
  only with interval 0, whose parity is even. The top starts, joins and
  reads only when the parities agree, so heads of neighbouring intervals
  never pair.
- A hunting partition shows its marked head only while the FIFO holds
  fewer than ``W = min(5 R - 1, 113)`` words from it on. The head is then at most one
  interval older than the newest marker, and the flush that ends the hold
  comes before the next marker completes, so that marker survives.

Heads two intervals apart could only pair at a skew of more than one
interval. Without these rules, a FIFO longer than an interval (``R`` up to
25) kept an interval start several intervals older than that of a PHY that
locked later, and the group aligned PHYs on different intervals.

The hold is ended in three steps, so that the late ``grp_rx_rd`` stays out
of the flush logic:

#. ``unclaimed`` reaches ``W`` while hunting (``expired``), and
   ``grp_rx_mark`` and ``grp_rx_c`` fall at the next edge.
#. A read started on the last mark shown arrives in the next cycle and
   finds its word, because a marked head is never dropped.
#. In the cycle after that the FIFO is emptied, and the hunt takes the
   next marker.

In simulation with random valid patterns, random word phases and up to
three cycles of pacing offset between PHYs, the group started and aligned
correctly at every skew below ``10 R`` blocks and below 448 blocks, for
``R`` of 1 to 5, 7, 26, 45 and 1023. Starts remain certain up to about
``14 R`` to ``18 R`` blocks (10 at ``R = 1``), and PHYs were aligned on
different intervals only at skews beyond one whole interval.

Gearbox
-------

``oh_rx`` passes 0, 1 or 2 data blocks a cycle, packed to the low half. The
gearbox keeps blocks 0 to 2 of the word being packed. The word completes
when the fourth block arrives, and the word register loads blocks 0 to 3 at
that edge, so the register only ever holds whole words. The first interval
marker after lock closes the partial word, which is discarded, and starts a
new word with the marker at offset 0. An interval has ``20 R`` data blocks,
so every later marker lands at offset 0 as well.

Overhead and lock
-----------------

``oh_rx`` counts the data blocks left before the next overhead block. It is
reloaded with ``20 R - 1`` after an overhead block in lane 0 and with
``20 R`` after one in lane 1, and otherwise falls by 2 a valid pair.

- Hunt: any block with the block 0 pattern (header ``2'b10``, 0x4B, 0x5)
  starts the count as overhead block 0 and moves to confirm.
- Confirm: at the next block 0 position, one frame later, the pattern gives
  lock, and its absence returns to hunt.
- Locked: three block 0 positions in a row without the pattern return to
  hunt. Nothing is passed to the FIFO outside lock. The data block after the
  confirming block is the first one passed, and it starts an interval and a
  frame.
- A new ``oh_spacing`` returns to hunt at once, in the cycle after it
  reaches the input register, and the reload values follow on the same
  edge. The next lock counts with the new spacing.

The overhead payload is captured behind a clock gate at each overhead
block. The CRC-16 runs one step a cycle later, as a parallel XOR network
whose taps come from ``crc16_step``: block 0 starts from 0xFFFF, block 1
continues, and block 2 compares. A frame with a good CRC updates C, CR, CA,
OMF and the PHY number. ``crc_error`` pulses only under lock.

Multiframe lock is taken at the first OMF change between two good frames in
a row. The frame number is then 0 or 16 and advances at every frame start.
A later good frame whose OMF disagrees with it drops multiframe lock, and so
does loss of frame lock.

A flip period is an even frame and the odd frame after it. At the CRC of
the odd frame the C values of the period with a good CRC are combined: one
good value or two equal ones announce that page, two different ones announce
nothing and pulse ``c_mismatch``, and two bad CRCs announce nothing. Without
multiframe lock nothing is announced. The announcement travels as the tag of
the first data block of the next frame, the flip boundary.

Slot lookup
-----------

The lookup works from registers only: the feed register, a one-hot pair
position (0, 2, ... 18) that restarts at an interval tag, the partition's
copies of both pages, and the page held in three flops. Both pages' entries
for positions ``p`` and ``p + 1`` are read and checked in parallel (VALID
set and even parity over bits 7, 6 and 3:0), and the page choice is the
last gate. A block whose entry fails is dropped and counted on
``rx_dropped``.

The partition adopts the voted ``pg_rx_sel_q`` at the first block of every
frame, and that block is already looked up in the adopted page. One
next-state logic feeds the three flops (``page_tmr``) from the voted value.
Yosys merges flops with equal inputs, so the synthesis script must keep
these three apart. The top changes
``pg_rx_sel`` in cycle ``t`` of the claim of a boundary word, ``flexe_phy``
registers it for cycle ``t + 1``, and block 0 of the word reaches the lookup
in cycle ``t + 4``, three cycles later. Between boundaries ``pg_rx_sel``
does not change, so adopting it at an odd frame start keeps the page.

Client queues
-------------

Each lane has its own bank, two ``ram_2p_32x46`` side by side for a 92-bit
word: the block, its client and 22 interleaved parity bits over both. A
client has two entries per bank at ``{client, index}``. A block whose client
has nothing queued in its lane is written through to the ``xb_rx`` register.
Otherwise it is queued behind the client's earlier blocks, and queued blocks
are read one a cycle, lowest client first, and reach the ``xb_rx`` register
three cycles after the read, ahead of any new block. A block that finds its
client's two entries taken is lost.

From reset no block is ever queued, because each lane takes at most one
block a cycle and the ``xb_rx`` register passes one on. The queues therefore
act only after a corrupted count, which no logic repairs before the next
core reset. A count raised from 0 to 1 sends the client's later blocks in
that lane through the bank, in order within the lane, and a block that
comes within three cycles of a queued one finds both entries taken. A count
raised to 2 drops every block of the client in that lane.

Status outputs
--------------

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``oh_rx_lock``, ``mf_lock``
     - frame lock, multiframe lock
   * - ``oh_rx_c``, ``oh_rx_cr``, ``oh_rx_ca``, ``rx_omf``, ``rx_phy_number``
     - fields of the last frame with a good CRC
   * - ``aligned``
     - ``grp_rx_go`` registered
   * - ``rx_page_in_use``
     - voted adopted page
   * - ``fifo_level``
     - blocks in the deskew FIFO
   * - ``crc_error``, ``fifo_overflow``, ``align_fault``, ``c_mismatch``
     - one-cycle pulses
   * - ``rx_dropped``
     - blocks dropped for their entry in this cycle, 0 to 2
