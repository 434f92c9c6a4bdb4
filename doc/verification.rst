Verification
============

The shim is verified by one self-checking testbench, ``flexe_tb``, written from
the interface document and run by Verilator (``--binary --timing``). It drives
every port of ``flexe_shim`` the way the integration around it will and judges
only what the ports and registers show. The partition is judged where it
stands, as ``dut.u_phy0`` to ``dut.u_phy3``. A test is chosen by a plusarg
(``+test=NAME``), and a list separated by commas (``+test=NAME,NAME``) runs
several tests in order in one simulation. Each test ends with ``TEST NAME
PASS`` or ``TEST NAME FAIL`` and has its own watchdog of 160,000 cycles. Every
check counts its failures and prints the first 40. The run ends with ``BENCH
PASS`` only when every test listed has passed. A test that reaches 40
failures, meets its watchdog or cannot go on ends the run with ``BENCH FAIL``,
and the tests after it are reported as not run.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/flexe_tb.sv``
     - top: clocks, the design, transmit ready patterns, output checks in reset and isolation, the tests of a run in turn
   * - ``tb/flexe_tb_run.sv``
     - the test program, one method per test
   * - ``tb/flexe_tb_pkg.sv``
     - blocks, CRC, the far-end model and the far-end shim, the order checker, shared run state
   * - ``tb/flexe_tb_pcs.sv``
     - PCS of one PHY: transmit contract check and receive pacing
   * - ``tb/flexe_tb_client.sv``
     - client bus: answers requests, receive scoreboard
   * - ``tb/flexe_tb_apb.sv``
     - APB master on its own 4 ns clock
   * - ``tb/flexe_tb_if.sv``
     - reset and clock signals seen by the test program
   * - ``model/flexe_ref.py``
     - reference model: calendars, expected client-bus order, overhead vectors
   * - ``tests/cases/``
     - files written by the reference model (``python3 model/flexe_ref.py``)
   * - ``tests/seu/``
     - SEU injection into every TMR copy, outside the sign-off bench (``make seu``)
   * - ``tests/phy_bench/``
     - the partition's extra bench: a copy of the shim with ports of ``u_phy0`` opened, and upsets in ``u_phy0``'s deskew FIFO (see Mutation check)

Bring-up after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every core reset, the first included, is followed by the same steps. The bench
reads CTRL and STATUS for their reset values (MODE_200G 1, OH_SPACING 1023,
ISOLATED, page A, idle), writes MODE_200G 0 and the test's OH_SPACING, and waits
until PHYs 2 and 3 are out of reset. Only then do the PCS models start their
transmit readies, so all four transmit sequencers begin their first multiframe
at the test's spacing. The bench waits for frame lock on every PHY, then polls
PHY_STATE until every PHY has multiframe lock, and only then requests the
first switch, which loads the partition copies and starts client traffic.

Several tests in one run
~~~~~~~~~~~~~~~~~~~~~~~~

Between two tests the bench holds ``rst_n`` and ``presetn`` low for eight
``pclk`` cycles with both clocks running, and restarts its own state: the run
state in the package, the far ends and the far-end shim, the PCS and client
models and the ready pattern. The next test starts at a common multiple of the
``clk`` and ``pclk`` periods (444 ns at 0.888 ns), with one low phase of
``pclk`` stretched up to it, so both clocks stand as they do at time 0. The
random sequence is seeded again at each test's start with the value drawn at
time 0, which follows ``+verilator+seed+N``. A test therefore sees the same
stimulus whether it runs alone or after others.

The design keeps its memory contents from one test to the next, as it does
across a core reset, and the few registers without a reset keep theirs. No
test relies on fresh contents: run in one simulation, the eighteen tests
print line for line what each prints alone.

PCS and far end
~~~~~~~~~~~~~~~

Each PHY is a loopback. The PCS model raises ``phyN_tx_ready`` 25 cycles in 36,
evenly spread; PHY ``n`` follows PHY 0's pattern a set number of cycles late, and
single ready cycles may be added or dropped to make it drift. Once a PHY has
sent its first pair, ``phyN_tx_valid`` must follow every ready by exactly two
cycles and never come otherwise.

The far end takes the transmit stream of its PHY. It syncs on every block 0
pattern and acts only in a frame whose start the previous frame predicted. In
such a frame it checks our overhead: block 0 fields, the PHY number in block 1,
the CRC in block 2, zero blocks 3 to 7, OMF changing every 16 frames, and C, CR
and OMF equal on every PHY in the same frame. It numbers the frames of the
multiframe from the first OMF change it sees. From then on C may change only
at an even frame, and the data of a flip period must follow the C of the
period before: a position of a valid entry carries a block of that entry's
client, an unassigned position the error control block. A client's blocks on
one PHY must leave in sequence. With no switch under way C, CR and CA must
agree.

Towards our receiver the far end rewrites CA to the CR it received (after a
set number of frames, or to a forced value) and recomputes the CRC. It can
corrupt the CRC of chosen frames or of the frames announcing a new page,
invert C in one odd frame or in a whole flip period with a good CRC, and
replace block 0, in a run of frames so that the receiver loses lock or in
every second frame so that it never takes lock. A new OH_SPACING is expected
on the wire from the next multiframe start.

In the join tests the far end already runs PHYs 2 and 3 before ours transmit.
Their receive streams copy PHY 0's frames with their own PHY number and CRC
and the error block in every data position. From a chosen frame start, which
must be the first multiframe start of our PHY's own stream, the far end loops
that stream back instead. It trusts the first frame of the stream without
confirmation, numbers it frame 0 and checks its first flip period against the
page that the stream announces.

In the tests ``switch_split`` and ``reset_one_end`` the far end is a second
shim with pages of its own (``far_shim`` in the package), so the two
directions of an end can be on different pages. It sets C, CR and CA
towards our receiver by the switch rules of the interface: a request loads
its transmit and receive pages not in use, CR asks for the first, CA
acknowledges our CR for the second, its transmit page flips on our CA, and
its switch ends once the flip is in use and no request of ours that it
acknowledged waits for our flip. Its receive page follows our C at each
boundary. The data path stays the loopback, so these tests give our transmit
page in use and the receive page that the far end announces the same
calendar. A frame's data passes only where the far end's receive and
transmit copies of the frame's pages are both loaded. Elsewhere it sends the
error block, which our receiver may then deliver in a client's slot. The
bench allows that only until both ends have ended the switch that loads
their pages. C and CA of an end on different pages differ, so the check that
they agree is off in these tests.

The receive side starts at a chosen block after a frame start (``skip``), waits
until it holds ``skew`` blocks, and then gives two blocks on each cycle of its
own 25-in-36 pattern. The skip sets the word phase of the first data block and
the lane of the frame start; the skew sets the PHY's place in the group. Every
test keeps the skew between PHYs below both limits of the interface, 10 R
blocks and 448 blocks.

Client bus and scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``cl_tx_req`` lane is answered two cycles later on the same lane with a
block that holds the client, its next sequence number, filler and a CRC-16 check
word. The upper 12 bits of the sequence field are scrambled with a hash of the
lower 12, so every payload bit takes both values within a run and the check word
covers all of them. On ``cl_rx`` the bench checks that valid lanes are packed
from lane 0, that each block is a client block whose client equals
``cl_rx_client``, and that each client's sequence numbers arrive without gap,
repeat or reversal. A block that reached a receive port and has not left 1,500
cycles later is lost. During a declared disturbance (a core reset, lost lock, a
spacing change) gaps are allowed but order still holds.

Events
~~~~~~

Whenever the bench clears ``EVENTS`` it reads the register again, and every bit
that it wrote as 1 must then read 0. ALIGN_LOST is left out of this check while
a disturbance lasts, because it may be raised again.

Client-bus order
~~~~~~~~~~~~~~~~

The reference model writes, for each calendar and spacing, the requests of two
overhead intervals from a frame start, in group slot order within each wire pair
with overhead positions skipped (lane = wire order), and the clients of one
receive round. The bench follows the observed streams through these sequences
with one candidate bit per position (shift-and matching), so it needs no
knowledge of pipeline depths. A request stream must also start each wire pair on
lane 0. The other page's sequence may be entered only at the start of a
sequence, and only while a switch to it is under way; two frames after
``EVENTS.DONE`` the stream must follow the new page alone. The request files
cover spacings up to 24, so the request order is not followed at spacing 45;
the far end still checks every position there.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

``FIGURE blocks_per_kcycle`` is floor(1000 x blocks / 9000) over a window of 250
periods of 36 cycles that starts after lock, the first switch and pipeline fill.
Transmit blocks are the client and overhead blocks on ``phyN_tx_data`` in the
window. Receive blocks are the overhead blocks given to ``phyN_rx_data`` in the
window and the client blocks given there in the window that later leave
correctly on ``cl_rx``. The figure is the smaller of the two. The first period
that the far end sees on the new page must fall inside the window.

Receive latency is the number of cycles from the cycle a block is on
``phyN_rx_data`` to the cycle it is on ``cl_rx_data``. ``FIGURE
rx_latency_cycles`` is the largest latency of the PHY with the largest skew,
whose deskew FIFO is at minimum fill; ``FIFO_LEVEL`` of every PHY is read to
confirm that. The bench marks the worst-case block (first of a word, in lane 1,
followed by an idle cycle) and fails if none was measured.

Runs
----

Sign-off allows the bench twelve runs, so the shorter tests share runs. The
partition's bench (``designs/flexe_phy.json``) takes the ten runs marked
below and leaves out the two whose tests judge the top's join wait and
switch controller. The cycles are those of sign-off's runs, which add
``+verilator+seed+1``.

.. list-table::
   :header-rows: 1

   * - Run (``+test=``)
     - Tests, in order
     - Cycles
     - Partition
   * - ``workload``
     - ``workload``
     - 31,719
     - yes
   * - ``switch_offsets``
     - ``switch_offsets``
     - 66,733
     - yes
   * - ``deskew``
     - ``deskew``
     - 49,291
     - yes
   * - ``oh_errors``
     - ``oh_errors``
     - 46,957
     - yes
   * - ``mode200g``
     - ``mode200g``
     - 43,773
     - yes
   * - ``reset_min,reset_alone,apb_core_reset``
     - ``reset_min``, ``reset_alone``, ``apb_core_reset``
     - 68,246
     - yes
   * - ``ready_phase,lanes``
     - ``ready_phase``, ``lanes``
     - 41,712
     - yes
   * - ``pages``
     - ``pages``
     - 49,156
     - yes
   * - ``lock_counters``
     - ``lock_counters``
     - 60,106
     - yes
   * - ``join_lag,join_pair``
     - ``join_lag``, ``join_pair``
     - 167,334
     - no
   * - ``join_switch,join_switch_b``
     - ``join_switch``, ``join_switch_b``
     - 154,374
     - yes
   * - ``switch_split,reset_one_end``
     - ``switch_split``, ``reset_one_end``
     - 55,226
     - no

``reset_min`` comes first in its run because it starts with random inputs
and no reset, as at power-up.

Tests
~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - Set-up
     - Checks
     - Covers
   * - ``workload``
     - OH_SPACING 4, 16 clients with 1 to 10 slots, skews 8, 20, 4 and 36 blocks, ready lags 0 to 2; a switch to a calendar that changes every client's slot count inside the window
     - all of the above, counters clean, flip inside the window; prints both figures
     - R2, R11, the two-frame announcement
   * - ``switch_offsets``
     - OH_SPACING 1, calendars that swap 4 and 8 slots of PHY 1 between two clients; the far end acknowledges ahead, and SWITCH.REQUEST is placed on a chosen cycle after a flip boundary (stretched ``pclk`` edge): a search over one flip period for the offset at which the flip moves to the next period, then every cycle from 5 before to 5 after it, switching back and forth
     - no block lost or reordered, C changes only at even frames, wire follows the announced page, no error blocks
     - R4
   * - ``deskew``
     - equal skews at OH_SPACING 2, twice (the second after a core reset), the four PHYs at the four word phases with the frame start in lane 1 on two PHYs and in lane 0 on the others, the lanes swapped the second time; then every PHY loses lock, OH_SPACING 45 is written late in a multiframe with skews 8, 208, 108 and 448 blocks, and PHY 2 sees one more frame without block 0, so it locks a frame after the others; last, every receive port is held and PHY 0 gets single pairs until its FIFO and gearbox hold 514 blocks, then one word more
     - traffic, FIFO levels within 24 blocks of the skew differences, latency of the PHY at minimum fill at most 18 with the worst-case block seen; the new spacing on the wire from the next multiframe start; PHY 2 still unlocked when the others lock; no alignment fault at the group start; ``FIFO_LEVEL`` 514 exactly, then the overflow on PHY 0 alone (PHY_STATUS bits 7 and 6 set, bit 2 clear), ALIGN_LOST and STATUS.ALIGNED 0, and realignment with no fault once every port has withheld the same number of pairs
     - R6, R2, S4, OH_SPACING rules
   * - ``oh_errors``
     - OH_SPACING 2: CRC errors on PHYs 1 and 2; one odd frame of PHY 1 with the other C; a whole period of PHY 2 with the other C; a switch between pages of one calendar whose announcing frames and the three after them lose block 0 on every PHY; a switch to another calendar with the first announcing frame bad on PHY 1 and both bad on PHY 3
     - CRC_ERRORS counts, lock kept, RX_OVERHEAD, PHY_STATUS bit 8 set once and cleared by its read, PHY_STATE equal to PHY_STATUS bits 5:0, EVENTS.C_MISMATCH with the page kept, receive page unchanged while no PHY has multiframe lock, ALIGN_LOST, no RX_UNARMED, lossless switches
     - S1, flip-period rules
   * - ``mode200g``
     - OH_SPACING 1, calendar of PHYs 0 and 1; enter 200G with random inputs on PHYs 2 and 3; leave 200G; a 400G calendar; enter 200G again while the controller loads PHY 2's copies
     - clamped ``phy2/3_tx_valid``, STATUS.ISOLATED, CAUSE 2, refused page writes with PHY 2 or 3 slots, every PHY 2 and 3 register refused then a PHY 0 access; leaving 200G: PHYs 0 and 1 undisturbed (no loss, no ALIGN_LOST), PHY 2 transmitting from the next multiframe start, PHYs 2 and 3 in the group, 400G traffic; CAUSE 6 with CFG_TIMEOUT
     - R10, 200G rules
   * - ``reset_alone``
     - OH_SPACING 1: APB reset during a calendar write, APB reset on an idle bus, core reset in mid-traffic with an APB reset inside it
     - traffic undisturbed by the APB reset, access in the first cycle after each reset, refusal during the core reset (also in the first cycle after the APB reset inside it), a core access in the first cycle after it refused and changing nothing, an access 16 cycles after it taken, reset values, CAUSE 5 before multiframe lock, memory kept, recovery
     - reset rules
   * - ``reset_min``
     - random inputs with no reset, then both resets at their minimum length, each alone, the core reset from each ``clk`` cycle of an APB calendar write (alone and with the APB reset), the APB reset from each ``pclk`` cycle of one; traffic at OH_SPACING 1
     - no hang, written entry old or new (new if acknowledged), neighbours intact, consistent reads, reset values, traffic afterwards
     - reset rules
   * - ``apb_core_reset``
     - a read of ID, a read of CTRL (written with a new OH_SPACING just before), a write to ID and a write to a PHY 0 register, each with its setup phase at a random ``clk`` phase (stretched ``pclk`` edge) and ``rst_n`` low for 16 cycles from each ``clk`` cycle 0 to 35 after it; traffic at OH_SPACING 1
     - every transfer ends, either with ``apb_pslverr`` or OKAY with the value from before the reset; no write ends OKAY; both outcomes seen; traffic afterwards
     - reset rules
   * - ``ready_phase``
     - OH_SPACING 1, one client on all 20 slots of PHY 1; ready lags of 0, 2, 1 and 3 cycles, then 0, 3, 2 and 1; each PHY then one pair ahead and one behind; at the second lags PHY 1 three pairs behind, which fills its egress FIFO, and back
     - transmit contract, ``phy_tx_data`` held while ``phy_tx_valid`` is low, no error blocks, no loss
     - R3, S2
   * - ``pages``
     - OH_SPACING 2: four pages filled differently (invalid entries keep distinct client fields), read back, copies read back; refused writes; a second request and writes during a switch; a partial update of two slots then a switch; SWITCH.CANCEL while waiting for CA, then a late CA, then a new request; SWITCH.CANCEL while checking and while loading; SWITCH.CANCEL after the transmit page changed; the DONE interrupt
     - read-back, refusals change nothing, CAUSE 1, switch states 1 to 4, CANCELLED with CR kept on the requested page and no flip after the late CA, the later request completing, CANCELLED with CR and pages unchanged after a cancel while checking or loading, no effect of a late cancel, ``apb_irq``
     - S5, cancel rules
   * - ``lanes``
     - OH_SPACING 1, 16 clients x 5 slots, neighbours of different clients, two interleaved clients, one client on positions 1 and 2 of PHY 0; then the same calendar moved by one position
     - request and receive order, per-client order on the wire, no loss, clean counters
     - R1, S3
   * - ``lock_counters``
     - OH_SPACING 1 from reset with no calendar loaded: PHY 0 sees block 0 in every second frame for 24 frames, then in every frame; about 51,000 cycles of error blocks after alignment; then a calendar and traffic
     - PHY 0 unlocked while it sees block 0 in every second frame, lock afterwards; TX_ERRORS and RX_DROPPED at 0xFFFF on every PHY, a read restarting a saturated counter; traffic and clean counters afterwards
     - frame lock rule, saturating counters
   * - ``join_lag``
     - About 87,000 cycles. OH_SPACING 1, PHYs 0 and 1 at equal skew; the far end runs PHYs 2 and 3 already, so their receive streams copy PHY 0's frames with their own PHY number and the error block in every data position. PHYs 2 and 3 enter 200G and leave it again at lags of 0 and 7, then 8 and 8 blocks; at OH_SPACING 45 at 8 blocks ahead and 300 behind, at 64 and 436 behind, and last at 300 behind with PHY 3 started 500 behind once PHY 2 has joined
     - both PHYs join within three intervals of lock, except the one 500 behind, which stays out for four more intervals after a single wait; no loss or reorder of PHYs 0 and 1, no ALIGN_LOST, no FIFO overflow; FIFO levels within 12 blocks of the lags; latency of PHYs 0 and 1 up by 0.72 cycles a block of lag, within 4 cycles; client-bus pause no longer than that step (the wait for PHY 3 within 8 cycles of 322 less PHY 2's step); no pause as PHYs 2 and 3 leave
     - I5, join rules
   * - ``join_switch``
     - About 77,000 cycles. OH_SPACING 10, a 200G group on page B; MODE_200G written 0 in frame 10 of a multiframe, with the far end running PHYs 2 and 3 already, so they join at the OMF change half a multiframe before their transmit sequencers start; then page A of both directions holds a four-PHY calendar and is switched to, the far end holding CA on page B until frame 27 so that PHYs 0 and 1 flip at the multiframe start at which PHYs 2 and 3 start to transmit
     - after the join, no pair from PHYs 2 and 3 and both of their transmit pages on page B in PHY_STATE; in state 3, every partition's copies of page A as written; in state 4, both transmit pages of PHYs 2 and 3 on page A; their first frame at the multiframe start with C = A and its first period on page A; DONE; from the flip on the request order of the four-PHY calendar, a block of its client in every slot of PHYs 2 and 3 and no error block, every client served, no loss, clean counters
     - 200G to 400G, copies loaded into joined partitions
   * - ``join_switch_b``
     - About 77,000 cycles. As ``join_switch`` with the pages swapped: the 200G group stays on page A from reset with no switch, so no client has a slot until the flip; page B of both directions holds the four-PHY calendar and is switched to, the far end holding CA on page A until frame 27
     - after the join, both transmit pages of PHYs 2 and 3 on page A in PHY_STATE; in state 3, every partition's copies of page B as written; in state 4, both transmit pages of PHYs 2 and 3 on page B; their first frame at the multiframe start with C = B and its first period on page B; DONE; from the flip on the request order of the four-PHY calendar, a block of its client in every slot of PHYs 2 and 3 and no error block, every client served, no loss, clean counters
     - 200G to 400G, a transmit sequencer started on page B
   * - ``join_pair``
     - About 80,000 cycles. OH_SPACING 4, PHY 1 three blocks ahead of PHY 0. PHYs 2 and 3 leave 200G together with streams on one far-end timeline: first at 2 and 10 blocks behind PHY 0 from a multiframe start; then 16 times from a frame start or with streams that run on through 200G, one PHY level or 1 to 5 blocks behind and the other 6 to 16, most of them with the later PHY 6 to 8 blocks behind the earlier, where its lock can rise as the wait for the earlier one ends; last at 2 and 10 blocks as the loopback of our own transmitters, followed by a switch to a calendar over four PHYs. Each of the 16 leaves comes at a point of a frame drawn from the simulator seed (``+verilator+seed+N``)
     - both PHYs in the group within three intervals of lock; no loss or reorder of PHYs 0 and 1, no ALIGN_LOST, no FIFO overflow; FIFO levels within 12 blocks of the lags; latency of PHYs 0 and 1 up by 0.72 cycles a block of the larger lag, within 4 cycles; client-bus pause no longer than that step plus 8 cycles; after the switch, client blocks received on PHYs 2 and 3 on ``cl_rx`` and clean counters
     - join rules
   * - ``switch_split``
     - 200G at OH_SPACING 1 from reset, the far-end shim. Its transmit page moves to B alone, so our receiver takes B with its copies empty while our transmitter stays on A. Calendar c200a in our inactive pages (transmit B, receive A), then requests at both ends. Then our request alone, cancelled while waiting for CA, a far-end request that our CA still acknowledges, and our later request
     - RX_UNARMED and STATUS.RX_PAGE 1 before the request; DONE, and the far end's switch ended, within 15 frames of the later request plus 1,200 cycles; STATUS.TX_PAGE 1 and RX_PAGE 0, transmit copies of B and receive copies of A in PHYs 0 and 1; then traffic both ways with no block lost, clean counters, no far-end flip to copies not loaded. After the cancel: CANCELLED, the far end's flip onto our receive copies without RX_UNARMED, and our later request ending with DONE on transmit A and receive B with no second far-end flip, no block lost
     - I6, cancel rules
   * - ``reset_one_end``
     - 200G at OH_SPACING 1, the far-end shim. Both ends switch to page B in both directions with traffic, then our core reset of 16 cycles alone and OH_SPACING and MODE_200G written. Once step 1 of the switch steps holds, calendar c200b in our inactive pages (transmit B, receive A) and requests at both ends; last, a second switch at both ends to transmit A and receive B
     - after the reset, STATUS.RX_PAGE 1 with RX_UNARMED and the far end's receiver on A; each switch ends at both ends within 15 frames of the later request plus 1,200 cycles, with the pages and copies expected; traffic both ways with no block lost from the recovery on and through the second switch, clean counters
     - I6, reset rules

The transmit sequencers of PHYs 2 and 3 start on page A in ``join_switch``
and on page B in ``join_switch_b``. Page A is also the reset page, so only
``join_switch_b`` tells a first period sent on the selected page from one sent
on the reset page.

Refusal causes 3 and 4 are not made by any test. The controller reads
multiframe lock before the entries, and a PHY without frame lock has no
multiframe lock, so an unlocked PHY gives CAUSE 5. Entry parity is made by the
hardware on every write, so a bad entry cannot be written from APB.

Mode changes with VDD_SW
------------------------

Four more runs of the bench follow the board's sequences from the
integration notes with the rail itself modelled. They are not sign-off runs.
``make mode-change`` runs them, and ``make mode-change-bad`` gives each one a
broken sequence that it must catch.

The rail model lives in the wrapper of these runs
(``tests/mode/mode_record_tb.sv``), not in the sign-off bench, which never
reaches inside the design. A mode run of the bench alone fails at its first
rail step. While VDD_SW is off the wrapper drives a new random value on every
output of ``u_phy2`` and ``u_phy3`` in every cycle, because Verilator has no
unknown value. It also checks the partitions' own ``rst_n``. That reset must be low
whenever the rail is off and may rise no sooner than 16 cycles after the
write that leaves 200G. With the rail on and the reset held, the partition
may drive no valid, request or acknowledge. The recordings of ``mode_down``
and ``mode_up`` are then replayed on the RTL in Icarus, with the same
outputs forced unknown. Every shim output must equal the recording, so an
unknown that passes a clamp shows at the ports. In both simulators a
partition keeps its flops and memories while the rail is off. A partition
that leaves reset with unknown contents is covered only by the four-state
reset check.

.. list-table::
   :header-rows: 1

   * - Run
     - Set-up
     - Checks
     - Bad input (``+bad=``)
   * - ``mode_down``
     - 400G with 16 clients at OH_SPACING 1, a switch to a calendar of PHYs 0 and 1, MODE_200G 1, VDD_SW off once ISOLATED reads 1, then a switch in 200G
     - no loss or misroute on PHYs 0 and 1, no ALIGN_LOST, STATUS steady and PHY 2 and 3 registers refused at once with the rail off, clean counters
     - ``skip_clamp``: rail off in 400G, caught by the receive scoreboard
   * - ``mode_up``
     - 200G from power-up with the rail off; rail on, the PCSs of PHYs 2 and 3 started, MODE_200G 0, a 400G calendar; then down and up again from 400G traffic
     - ISOLATED until the write, PHYs 2 and 3 locked and in the group, no ALIGN_LOST, no loss on PHYs 0 and 1 across the join, 400G traffic, clean counters
     - ``early_release``: MODE_200G 0 written with the rail still off, caught by the reset check
   * - ``cal_unpowered``
     - entries for PHY 3 (transmit) and PHY 2 (receive) written in 400G, then 200G with the rail off: switch requests, valid writes to the 40 slots of PHYs 2 and 3 in both directions, the entries cleared; last, a request with a PHY 2 slot just after leaving 200G
     - REFUSED with CAUSE 2, never a state past checking, pages and overhead unchanged; every write refused, nothing changed; the page taken once it is clean; the request after leaving 200G refused (CAUSE 2, 3 or 5)
     - ``powered``: PHYs 2 and 3 left powered, caught by the refusal check
   * - ``cal_unpowered_late``
     - a switch to a page with a PHY 2 slot, checked in 400G and waiting for CA, when MODE_200G 1 is written
     - REFUSED with CAUSE 7, and the pages in use do not move to that page
     - none

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Cycles
     - Bench
     - Four-state replay
   * - ``mode_down``
     - 32,079
     - pass, 4 s
     - pass, 446 s
   * - ``mode_up``
     - 49,174
     - pass, 7 s
     - pass, 718 s
   * - ``cal_unpowered``
     - 43,610
     - pass, 6 s
     - not replayed
   * - ``cal_unpowered_late``
     - 16,268
     - pass, 2 s
     - not replayed

These figures are from ``make mode-change`` on the RTL with cause 7. Before
that change ``cal_unpowered_late`` failed (16,930 cycles): the switch ended
with DONE on the new page, so the page in use gave a slot to the isolated
PHY 2, which the requirements forbid. The controller now ends a switch with
cause 7 when the set of active PHYs changes before ``pg_tx_sel`` moves (the
interface, section Calendar switch). The interface still does not say
whether MODE_200G may be written 1 while the page in use gives slots to
PHYs 2 and 3, or what STATUS bits 11:10 read for isolated PHYs. The bench
checks only that those bits stay steady.

Mutation check
--------------

Five mutants of the sign-off draw survive every run. None of them can
be seen at the ports under the interface's rules, so no test is written for
them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``phy_tx.sv``: one stage of ``announced_tmr_pipe`` (PHY 1) or ``interval_pipe`` (PHY 2) loses its reset
     - The stage is overwritten within 10 cycles of the reset's end, and its value is used only with ``valid_pipe``, which is reset
   * - ``rx_gearbox.sv``: ``marker_second`` stuck at 0 (PHY 1)
     - ``oh_rx`` moves the first data block after an overhead block in lane 0 down to lane 0, so a marker never arrives with ``data_valid[1]``
   * - ``lane_select.sv``: ``select[7][7]`` stuck at 1
     - Output lane 7 loads only when all eight lanes are valid, where the bit is 1 anyway, and in the first cycle of a core reset, when ``cl_rx_valid`` is 0
   * - ``tx_egress.sv``: ``push`` stuck at 1 in ``entry_write`` (PHY 0)
     - An entry is overwritten only when the FIFO holds eight pairs. PHY 0 pushes on its own ready delayed, so its fill stays at 3 or 4 under the 25-in-36 pacing

At the partition level the sign-off bench catches 24 of the 30 mutants drawn
over all modules, against a bar of 26, and 15 of the 20 in control logic,
against 14. It drives only the ports of ``flexe_shim`` and may not reach
inside it, so the partition sees only what the top makes of its inputs. The
partition's extra bench (``tests/phy_bench``) does three things to
``u_phy0`` that the top never does. At its own ports it drives one copy of
``pg_rx_sel`` inverted until the bring-up switch has flipped
(``+select_copy=1`` and ``2``), and in every run a group read before
alignment, while ``grp_rx_avail`` is low, which must be ignored and give
exactly one cycle of ``grp_rx_fault``. The shim there is a copy with those
ports opened, written by ``make_upset_bench.py``, which CI checks against the
RTL. A third run (``+slice_upset=4``) upsets stored words in slice 2 of its
deskew FIFO, described below. With the extra bench the partition catches
26 of 30 and 17 of 20, which meets both bars. Sign-off counts an extra bench
only outside a release, so a release run still reads 24 and 15. Of the eight
survivors that the shim's ports leave, five show after an upset inside the
design, and the SEU script runs an upset for each (``make seu``, outside
sign-off).

.. list-table::
   :header-rows: 1

   * - Mutant (draw)
     - Why no port of the shim shows it
     - Upset run
   * - ``client_queue_rx.sv``: a parity bit of the bank 1 write word inverted (all)
     - The queue never holds a block from reset (see Coverage)
     - ``stored``
   * - ``ram_2p_32x46.sv``: write address bit 2 of the upper bank 0 macro stuck at 1 (all)
     - As above
     - ``stored``
   * - ``deskew_fifo.sv``: ``slice_good[2]`` stuck at 1 in ``block_good[1]`` (all)
     - Every slice is written with its own parity and read only after that write. Caught by the extra bench's ``+slice_upset=4``
     - ``stored``
   * - ``tmr_vote.sv`` of ``u_regs.u_vote_rx_select``: ``copy_a`` stuck at 1 in ``copy_a & copy_c`` (all)
     - The top drives the three copies of ``pg_rx_sel`` from one next-state value, so they differ only after an upset. Caught by the extra bench's ``+select_copy=2``
     - ``select_2``
   * - The same voter: ``copy_c`` stuck at 1 in ``copy_b & copy_c`` (control)
     - As above. Caught by the extra bench's ``+select_copy=1``
     - ``select_1``
   * - ``ram_sp_128x64.sv``: clock of the slice 1 macro inverted (all)
     - The macro output would change before the read register takes it only if the next cycle read too. ``grp_align`` registers ``grp_rx_avail`` and ``grp_rx_rd`` once each way and never reads in two consecutive cycles, and the partition relies on that: the feed spends two cycles on each word, and a staged write waits for a cycle without a read
     - none
   * - ``deskew_fifo.sv``: ``flush`` stuck at 0 for ``staged`` (all)
     - The write left pending at a flush lands at the address of the last word, behind the new read pointer, and that address is written again before it is read
     - none
   * - ``deskew_fifo.sv``: ``grp_rx_avail`` stuck at 1 in ``align_fault`` (control)
     - A read meets an empty FIFO only after a flush in the cycle that the top read. A loss of lock stops the top's reads in that same cycle, and an overflow or a misplaced marker raises the fault one cycle earlier by its own term, which already ends alignment. Caught by the extra bench's read before alignment
     - none
   * - ``client_queue_tx.sv``: stage 2 of ``request_pipe`` loses its reset (control)
     - A request left in the stage writes and reads one word with both indices stepping together, and the read pair is dropped, because the pair pipeline's valid bits are reset
     - none
   * - ``rx_gearbox.sv``: ``aligned`` stuck at 0 in ``restart_second`` (control)
     - A marker never arrives with ``data_valid[1]`` (see Coverage)
     - none
   * - ``slot_map_tx.sv``: ``sync_q`` stuck at 0 in ``lead_interval`` (control)
     - At every ``grp_tx_sync`` the request sequencer's interval count is already 0, because it counts with the spacing taken at the last one
     - none

The upset runs use ``+test=soak +soak_switches=1``, in which the bring-up
switch loads ``c16mix`` into page B and one more switch moves to ``c16mix_b``
in page A. They act on PHY 0:

* ``stored``: one bit of a stored deskew word is inverted, in slice 2 inside
  block 1, and exactly two error blocks (blocks 1 and 2 of that word) must
  reach the client bus, each in place of its client's next block. Then the
  count of client 5 in bank 0 and of client 4 in bank 1 of the receive queue
  is upset from 0 to 1. Each has one slot in its bank, so none of its blocks
  finds both entries taken. The count never returns to 0, so the stored path
  stays in use until the next core reset (315 and 225 blocks are read from
  the two banks in 900 cycles), and a block that meets a read is queued too.
  Queued blocks leave three cycles late, behind blocks of the same client on
  other lanes, so from the upset on the bench checks that every block arrives
  intact and exactly once, but not the order.
* ``select_0`` to ``select_2``: one copy of ``pg_rx_sel`` is held at page B
  from reset until the bring-up switch has loaded the page B copies and
  flipped.
  Both voters must still give page A before the flip, or the load is ignored
  and every block is dropped.

With the RTL as it stands every upset run passes. With each of the five
mutants above written into a copy of the RTL, its upset run fails: the two
queue mutants and the slice mutant give blocks that no client sent, and the
two voter mutants lose the blocks of PHY 0 after the bring-up switch.

The extra bench's ``+slice_upset=4`` run repeats the deskew part of
``stored`` inside sign-off, whose mutation check flattens the partition, so
no hierarchical path into it holds. ``ram_upset.sv`` is bound into every
``fakeram7_128x64`` and acts only in the instance whose path holds
``u_phy0`` and ``g_slice[2]``. The run is ``soak`` with no switch after
bring-up, so ``c16mix`` stays in use and every slot of PHY 0 has a client.
From 2,500 cycles into aligned traffic the module inverts bit 8 of every
eighth word written to that macro, four words in all, about 24 cycles apart.
It takes the address at the write edge and inverts the bit 1 ps later, after
the macro's own write. Each slice holds 56 bits of the 280-bit word and their
parity, and block 1 spans slices 1 and 2, so the bit is word bit 120, a
payload bit of block 1.

On the read the parity of slice 2 fails, and blocks 1 and 2 of the word both
touch that slice, so both must leave as error blocks. That is the right
output, because the FIFO cannot tell which of the slice's bits is wrong. The
receive scoreboard takes an error block in place of its client's next block
only while the run has allowed one more. Only the upsets raise that
allowance, by two for each word, so the other runs judge error blocks as
before. 400 cycles after the last upset the run checks that exactly eight
error blocks reached the client bus, and a run that ends before that check
fails. With ``slice_good[2]`` stuck at 1 in ``block_good[1]``, block 1
leaves with its bit inverted and its check word no longer matches, so the
scoreboard reports a block that no client sent and counts only four error
blocks.

.. list-table::
   :header-rows: 1

   * - Extra bench run, flattened partition
     - Result
   * - ``+slice_upset=4``, no mutant
     - pass, 8 error blocks, 17,340 cycles, 1 s
   * - ``+slice_upset=4``, mutant 24 (``slice_good[2]`` in ``block_good[1]``)
     - fail, 4 blocks that no client sent, 4 error blocks

Coverage
--------

In the last whole sign-off runs, shim-signoff-1 (commit 2fd086a) and
phy-signoff-3 (commit 3f7ed60), the bench's sign-off runs covered 100% of
the RTL lines at both levels and 99.6% of the branches (521 of 523 at the
top, 280 of 281 in ``dut.u_phy0``). Both runs were made before the join wait
was added to ``grp_align.sv`` for I5, so the top's figures do not count that
logic. The ``join_lag`` test that exercises it is now in the sign-off runs.
Three pieces of logic are left out of the count, because no input reaches
them.

.. list-table::
   :header-rows: 1

   * - Logic
     - Why no input reaches it
   * - ``client_queue_rx.sv``: the queue, its reads and the error block of a queued word
     - A block is queued only while its client's count is nonzero or a queued read is in flight. Both are 0 after reset and move only when a block is queued, so every block passes straight through
   * - ``rx_gearbox.sv``: the restart on a marker in lane 1
     - ``oh_rx`` marks lane 1 only behind an overhead block in lane 0 and moves that block down to lane 0
   * - ``cal_switch.sv``: the ``default`` arms of the switch state
     - The voted state takes only the five named codes; another code needs two of the three copies upset alike

Two branches stayed uncovered in those runs. The read of an unlisted
partition offset (``phy_regs.sv``) is refused by the bridge, so only the
partition's own register bus could reach it. CAUSE 4 (``cal_switch.sv``)
needs a page entry with bad parity, which only power-up contents or an upset
of the page macro can give.

Runtime
-------

The RTL simulates at about 20,000 cycles a second in Verilator with traffic
on all four PHYs. The twelve sign-off runs hold eighteen tests and take
about 835,000 cycles, from 31,719 (``workload``) to 167,334
(``join_lag,join_pair``). Sign-off's bench check reads 43 s for all of them
together, a little over the 40 s that it asks for, since gate simulation and
the mutants repeat every run.
Most of ``lock_counters`` is the 51,000 cycles that the counters need to
saturate.

The SEU test (``tests/seu/run_seu.sh``) runs the bench unchanged as a
submodule with ``+test=soak``, a run that is not part of sign-off. It upsets
every copy of every triplicated register once in steady traffic and once
during a switch, 246 copies each time, and passes only if the bench still
passes. A second run upsets two copies of one register together, which the
voter cannot mask, and must fail.

RTL freeze
----------

The RTL is frozen as it stands at commit d8fe92e. Its last change packed the
register arrays that synthesis had widened into memories (the receive queue's
pending counts and three pipes of ``phy_tx``), so that the partition's rtl
check pairs every register; the check then passed on the final netlist
(phy-signoff-3). The whole runs of both levels call for no other RTL change:
their open items are physical or lie in the tests. From here on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

One change has been made since the freeze: the join wait in ``grp_align.sv``
for review item I5, whose test (``join_lag``) failed on the frozen RTL with
lags of 7 blocks and more. It touches the top only, so the partition's RTL is
still that of d8fe92e.
