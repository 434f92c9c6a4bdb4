Top level
=========

The top ``flexe_shim`` holds the four partitions ``u_phy0`` to ``u_phy3``
and the logic that joins them into one group: the slot crossbar to the
client bus, the calendar pages and the calendar-switch controller, the
alignment of the deskewed receive reads, the APB port on ``pclk`` and the
resets and isolation clamps of PHYs 2 and 3. Everything except the APB
half runs on ``clk``.

.. list-table:: Units
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_xbar_rx``
     - ``slot_xbar_rx``
     - receive compaction, two stages, clock-gated client-bus registers
   * - ``u_xbar_tx``
     - ``slot_xbar_tx``
     - request compaction, request record, answer port, return routing
   * - ``u_pages``
     - ``cal_pages``
     - ``u_cal_rx`` and ``u_cal_tx`` (``ram_sp_256x32``), arbitration, parity
   * - ``u_switch``
     - ``cal_switch``
     - switch state machine, handshake state and page selects in TMR, CR and CA
   * - ``u_align``
     - ``grp_align``
     - group start, read pacing, join and its wait, receive flip, ``grp_tx_adv``
   * - ``u_apb``
     - ``apb_regs``
     - APB3 slave on ``pclk``, request side of the handshake
   * - ``u_bridge``
     - ``cfg_bridge``
     - core side of the handshake, address decode, refusals
   * - ``u_cfg``
     - ``cfg_master``
     - register bus to the partitions, arbitration, time-out
   * - ``u_regs``
     - ``top_regs``
     - ID, CTRL, SWITCH, STATUS, EVENTS, IRQ_ENABLE
   * - ``u_reset_ctrl``
     - ``reset_ctrl``
     - partition resets, 200G sequencing, clamp enable
   * - ``u_clamp2``, ``u_clamp3``
     - ``iso_clamp``
     - one ``iso_cell`` per output port of ``u_phy2`` and ``u_phy3``

Slot crossbar
-------------

Both directions use the same compaction select (``lane_select``). The eight
partition lanes are taken in group slot order, lane 0 of PHYs 0 to 3 and
then their lane 1, and lane ``i`` goes to output lane ``j`` when ``j`` valid
lanes lie below it. The count below each lane is a Sklansky prefix sum, three
small adders deep instead of a ripple of seven, and the output-lane busy
flags come from the total count. The select is one-hot, so every output
lane is an AND-OR of at most eight inputs.

Receive takes exactly two cycles from ``xb_rx_valid`` at the partition
output (cycle ``t``) to ``cl_rx_valid``:

.. list-table:: Receive pipeline
   :header-rows: 1

   * - Cycle
     - Logic
     - Register
   * - ``t``
     - clamps (PHYs 2 and 3), prefix count and select
     - select, busy, lane client and data
   * - ``t + 1``
     - AND-OR mux per output lane
     - ``cl_rx_*`` port registers
   * - ``t + 2``
     - client bus
     -

There is no top input register: the partition's output flop feeds the clamp
and the first stage. The stage-1 data registers are meant to sit above their
own partition, so the 430 um crossing falls in the second stage, where only
the mux remains. The select bits cross in the first stage, which has the
prefix count but only eight valid wires to carry.

Transmit compacts the requests the same way and keeps the select and the
requesting lane's client for five stages. The answer comes back through the
transposed select of the last stage, so each block returns to the lane that
asked for it.

.. list-table:: Transmit pipeline
   :header-rows: 1

   * - Cycle
     - Event
   * - ``t``
     - ``xb_tx_req`` at the partition output
   * - ``t + 1``
     - select and request record registered
   * - ``t + 2``
     - ``cl_tx_req`` and ``cl_tx_req_client`` on the port registers
   * - ``t + 4``
     - ``cl_tx_valid`` and ``cl_tx_data`` arrive and are registered at the port
   * - ``t + 5``
     - return mux from the port registers
   * - ``t + 6``
     - ``xb_tx_valid``, ``xb_tx_client``, ``xb_tx_data`` at the partition input

A request that is not answered returns with ``xb_tx_valid`` low, and the
partition sends an error block. ``xb_tx_client`` is the client of the
request, taken from the record, not from the client bus.

The 528-bit registers (client-bus receive outputs, transmit answer port and
transmit returns) run on one ``clock_gate`` per lane. Each enable is known a
cycle ahead from the pipeline's own registers, and it is also forced on
during reset, when every select is 0, so the registers load 0 there and
need no reset term. The force comes from a register of each crossbar that
follows the reset one cycle late, so that no enable path starts at the
core's reset synchronizer; the first edge after the release still loads 0.
``test_enable`` is ``scan_en``.

A first mapping to ASAP7 RVT at SS without wires or buffering gives these
logic delays (estimates, from flop clock to flop D, 888 ps period):

.. list-table:: Crossbar logic delay
   :header-rows: 1

   * - Path
     - Delay
     - Left for wires and buffering
   * - receive stage 1, partition flop through clamp and select
     - 438 ps
     - 404 ps
   * - receive stage 2, select and data to ``cl_rx`` register
     - 196 ps
     - 656 ps
   * - transmit stage 1, partition flop through clamp and select
     - 417 ps
     - 436 ps

Calendar pages
--------------

Each direction has one ``ram_sp_256x32`` addressed by ``{page, slot[6:0]}``,
so pages A and B are separate rows and slots 80 to 127 are unused. A word
holds PARITY in bit 9, VALID in bit 8 and CLIENT in bits 3:0. The parity
bit is made on the write as the even parity of VALID and CLIENT. Only bits
9, 8 and 3:0 of the read data are registered, each macro's on its own,
before the direction select.

Two requesters share the macros: the register path from the bridge and the
controller's check and load reads. The register path goes first and the
controller waits for its grant. Every access completes two cycles after it
is issued.

Calendar-switch controller
--------------------------

The controller walks a switch through five states. At the request it takes
the new transmit page ``P`` as the page other than ``pg_tx_sel`` and the new
receive page ``Q`` as the page other than ``pg_rx_sel``, so each direction
checks and loads its own inactive page.

.. list-table:: Switch states (``STATUS.STATE``)
   :header-rows: 1

   * - Code
     - State
     - Work
     - Leaves when
   * - 0
     - IDLE
     - CR holds its last value
     - ``SWITCH.REQUEST``
   * - 1
     - CHECK
     - reads PHY_STATUS of every active partition, then the 80 entries of receive page ``Q`` and the 80 of transmit page ``P``
     - a partition or an entry fails (refused), or the last entry passes
   * - 2
     - LOAD
     - writes the receive copies of ``Q`` and the transmit copies of ``P`` into every active partition, five words each
     - the last word is written, or a write times out (refused)
   * - 3
     - WAIT_CA
     - CR = ``P`` and ARMED for ``Q``, set on entry
     - CA = ``P`` on every active, locked PHY, then ``pg_tx_sel`` = ``P``
   * - 4
     - POLL
     - reads PHY_STATUS of every active partition, then pauses 64 cycles
     - every active partition shows transmit page ``P`` and has taken ``pg_rx_sel``, and CA acknowledges no far-end request (DONE)

CR is a register of the handshake state. It is set to ``P`` when LOAD ends
and changes at no other time, so after a completed switch it equals the
transmit page in use. POLL ends only once CA acknowledges no far-end
request, that is, once the far end has flipped onto the receive copies of
``Q`` or asks for no page, and the end clears ARMED.

``SWITCH.CANCEL`` in CHECK, LOAD or WAIT_CA returns to IDLE at once with
CANCELLED, and the pages stay as they were. CR keeps ``P``. A CA of ``P``
that arrives later is not looked at in IDLE, so it causes no flip, and the
next request checks and loads ``P`` again and completes the same handshake.
If the far end has flipped onto ``Q`` in the meantime, that request loads
the other receive page, and ends once the transmit flip is made.
Copies that LOAD had already written belong to the inactive page and are
not used. A cancel in IDLE or POLL has no effect and sets no event. In POLL
the transmit flip has been made, and the far end may still flip onto our
receive copies of ``P``, which a new LOAD would overwrite. A switch whose
far end never moves its own transmit page therefore stays in POLL until a
core reset.

CHECK first reads PHY_STATUS of each active partition over the register
bus and refuses with cause 5 when bit 1 (multiframe lock) is 0 or the read
times out. The partition has no multiframe lock port, so the register is
the only source. Note that these reads, like the polls, clear the sticky
bits 6 to 8 of PHY_STATUS. The entries are checked next, and when one entry
fails in several ways, parity is reported first, because a bad word makes
its VALID bit unreliable.

.. list-table:: Refusal causes (``STATUS.CAUSE``)
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - request while a switch is in progress
   * - 2
     - a valid entry of page ``P`` or ``Q`` is on an isolated PHY, or one held in reset
   * - 3
     - a valid entry of page ``P`` or ``Q`` is on a PHY without frame lock
   * - 4
     - an entry of page ``P`` or ``Q`` fails parity
   * - 5
     - an active PHY has no multiframe lock
   * - 6
     - a copy write in LOAD timed out on the register bus
   * - 7
     - the set of active PHYs changed in CHECK, LOAD or WAIT_CA

A change of ``active`` (``CTRL.MODE_200G`` written, which isolates PHYs 2 and
3 or lets them join) in CHECK, LOAD or WAIT_CA returns to IDLE with cause 7,
because the check and the load covered only the partitions active at the
time. ``active_q``, a plain register of ``active``, finds the change. An
upset of it can refuse a switch in progress, which software repeats. CR
keeps ``P`` as after a cancel.

CA acknowledges a far-end request. When the CR of every active PHY equals
a page and our receive copies of that page have been loaded since the last
receive flip (the ARMED flag and its page ``Q``, set when LOAD ends unless
``Q`` came into use during the check or load, and cleared when a new LOAD
starts or the switch ends), CA is that page. An active PHY without frame
lock counts with the CR it last received. Otherwise CA repeats the receive page in use. CR
and CA leave from single flops, so an upset there lasts one cycle.

``pg_rx_sel`` changes only when ``grp_align`` issues a group read of a
marked word and the valid announcements (``grp_rx_c``) of the partitions
read in that cycle agree. ``grp_align`` registers the flip on the same edge
as ``grp_rx_rd``, and the switch takes it into ``pg_rx_sel`` on the next. A
partition looks the word's first block up four cycles after ``grp_rx_rd``,
through its own register of ``pg_rx_sel``, so the page arrives two cycles
before it is needed. When two valid announcements differ, the page is kept and
C_MISMATCH is set. A flip to a page that is not armed raises RX_UNARMED,
and every flip clears ARMED.

TMR of the handshake
~~~~~~~~~~~~~~~~~~~~

Three registers are held in SEU-I TMR as compared in the paper on
fault-tolerant state machine architectures (section Performance Evaluation
and Analysis): the handshake state (state code, new transmit and receive
pages, CR, ARMED and its page, 8 bits), the transmit page select and the
receive page select. One next-state logic feeds three flop copies of each,
and a ``tmr_vote`` majority produces the present value. Because the voted value is what the
next-state logic reads, a flipped copy is rewritten on the next edge. This
is the correcting feedback of the TMR scheme in Coding Approaches to Fault
Tolerance in Combinational and Dynamic Systems (chapter 1, section
Fault-Tolerant Dynamic Systems), which assumes a fault-free voter. The
partitions get the three raw copies of each page select (``pg_rx_sel[2:0]``,
``pg_tx_sel[2:0]``, bits 0, 1 and 2 from copies ``a``, ``b`` and ``c``) and
vote them themselves.

The naming rule is that every flop copy of a TMR register is named after
the register with the suffix ``_copy_a``, ``_copy_b`` or ``_copy_c``, and no
other register or net of the top uses these suffixes or the string
``_tmr``. The flow sets ``keep`` on the flops that drive these nets, and the
netlist count finds them the same way.

.. list-table:: TMR copies in ``u_switch``
   :header-rows: 1

   * - Register
     - Copies
     - Flops per copy
   * - handshake state
     - ``handshake_copy_a``, ``handshake_copy_b``, ``handshake_copy_c``
     - 8
   * - transmit page select
     - ``pg_tx_sel_copy_a``, ``pg_tx_sel_copy_b``, ``pg_tx_sel_copy_c``
     - 1
   * - receive page select
     - ``pg_rx_sel_copy_a``, ``pg_rx_sel_copy_b``, ``pg_rx_sel_copy_c``
     - 1

The ``a``, ``b`` and ``c`` copies are each written by their own
``always_ff`` with a ``keep`` attribute, and the nets are kept too, so synthesis neither merges the copies nor renames
them (the flow's flop mapping appends ``_reg``). The netlist must hold 10
flops for each suffix, 30 in all, with no flop driving two copies.

Register access
---------------

``apb_regs`` takes a transfer from its setup phase. It holds the address,
the write flag and the data in ``pclk`` registers and raises ``apb_req``.
The core side synchronizes only ``apb_req`` and captures the held fields
when the synchronized request rises, which makes the fields a qualified
crossing. The handshake is four-phase:

1. ``pclk``: fields loaded, ``apb_req`` raised.
2. ``clk``: request seen, fields captured, access run, response registered, ``core_ack`` raised.
3. ``pclk``: ``core_ack`` seen, ``apb_prdata``, ``apb_pslverr`` and a one-cycle ``apb_pready`` from flops, ``apb_req`` lowered.
4. ``clk``: ``apb_req`` seen low, ``core_ack`` lowered, ``core_idle`` raised.

A new transfer starts only after the synchronized ``core_idle``. That
synchronizer resets to 0, so after an APB reset the first transfer waits
until the core has finished whatever it was doing. The core finishes a
transfer cut off by an APB reset and drops its result. The request field
registers have no reset, so an APB reset cannot change them under a
capture. Every synchronizer on the ``pclk`` side is ignored for two cycles
after an APB reset, until it has been refilled.

The core's synchronized reset reaches ``pclk`` through a synchronizer.
While it is low, a transfer ends with ``apb_pslverr`` one cycle after its
setup phase, and a transfer waiting on the core is ended the same way. The
core in turn takes a request only after it has seen ``apb_req`` low since
its own reset, so a request from before a core reset, which the ``pclk``
side has already ended with an error, is never run.

The response registers (``core_rdata``, ``core_error``) have no reset. An
acknowledge raised just before a core reset can still be crossing when the
reset acts, and the ``pclk`` side may see it before it sees the reset. It
then takes the core's answer, which the reset has left as it was.

The bridge decodes the captured address:

.. list-table:: Windows
   :header-rows: 1

   * - Address
     - Target
     - Refused (``apb_pslverr``)
   * - 0x000 to 0x0FC
     - ``top_regs``
     - unlisted offset, write to ID or STATUS, CTRL write with OH_SPACING 0
   * - 0x100 + 0x100 n
     - partition ``n`` over the register bus
     - unlisted offset, any write, partition not active, ``cfg_ack`` time-out
   * - 0x500 to 0x7FC
     - none
     - always
   * - 0x800 to 0xFFC
     - ``cal_pages``
     - slot 80 or above; for a write, the page in use in its direction, a switch in progress, or VALID on a slot of PHY 2 or 3 in 200G

Every listed partition register is read-only from APB, so the bridge only
reads on the register bus and the controller is its only writer. The
refusal is decided from the state at decode, one cycle after the capture.

``cfg_master`` runs one register-bus access at a time. The bridge goes
first and the controller waits. ``cfg_sel`` rises with the address and
data, and ``cfg_ack`` drops it directly, so ``cfg_sel`` falls in the cycle
after ``cfg_ack``. After every access ``cfg_sel`` stays low for two cycles.
If no ``cfg_ack`` comes in 16 cycles of ``cfg_sel``, the access ends with
an error and CFG_TIMEOUT is set.

Group alignment
---------------

While not aligned, ``grp_align`` waits until every active partition shows
``grp_rx_avail``, ``grp_rx_mark`` and ``oh_rx_lock``, with the same
interval parity. It then raises ``grp_rx_go`` and ``grp_rx_rd`` together
for all of them, which makes them members. A hunting partition keeps a
marked word at its head for a limited time, so the first read takes that
word.

The parity of a marked head is ``grp_rx_c[0]`` when ``grp_rx_c[1]`` (C
valid) is 0, and even otherwise, because C is announced only with interval
0 of a frame. The partitions show a marker only while it is younger than
about one interval, so equal parity means the same interval for any skew
below one interval (see the receive path notes).

While aligned, a read is issued when every member shows ``grp_rx_avail``,
the group did not read in the previous cycle and no join wait holds it (see
below). Each side registers the loop once, so in the cycle after a read
``grp_rx_avail`` does not yet show the claim, and reads never come in
consecutive cycles.

Alignment is lost, for all members at once, when a member's marks or their
parities disagree with the others' at a read, when a member loses frame
lock, or when a
member pulses ``grp_rx_fault`` (FIFO overflow after ``grp_rx_go``, or a
marker away from word offset 0). A fault of a partition that is not a
member is ignored.
``grp_rx_go`` drops for every partition and ALIGN_LOST is set. A member
that stops being active (entering 200G) leaves without a loss.

A partition that becomes active in a running group (leaving 200G) is not a
member. It hunts, and joins in a cycle in which the group reads a marked
word while it shows a marked word of the same parity. Its ``grp_rx_go`` and
``grp_rx_rd`` then rise together with that read, and the others are not
disturbed.

The group reads a marked word as soon as its latest member has it, so a
joiner whose stream lags the latest member would always find that word read.
A marked read is therefore held while a locked joiner has no marked head of
PHY 0's parity. A held read drives no ``grp_rx_rd``, flip or C_MISMATCH, and
is tried again in the next cycle. The wait ends when the joiner shows the
word, which it then joins with, or after ``room_q`` cycles.

``room_q`` is ``WAIT_BUDGET`` = 322 cycles less the spread of the members'
offsets. In 322 cycles a PCS gives about 448 blocks, the 512-block FIFO
less its 16-word margin, so the earliest member never holds more than that.
The offsets are in cycles behind the group's reference:

- A non-member's offset is what it would be if it started or joined in this
  cycle: the latest member's offset plus the wait so far (0 before the
  start), less the cycles for which its own marked head has shown. It is
  kept once the partition is a member.
- The latest and earliest member offsets and ``room_q`` are found in a
  short register pipeline, so they follow a join or a leave a few cycles
  late. That is safe, because the next join or wait comes an interval later
  and a leave only narrows the spread.

A wait starts only when the group has no backlog, that is, when a member
has run dry since the last wait. A join is taken only then or at the end of
a wait, so that the join cycle gives the joiner's offset. After a member
leaves, the group counts as backlogged until it runs dry again, because the
member that left may have been the latest. A joiner that the last held
cycle waited for and that is still missing when the wait times out is
refused, and the group is not held for it again until it loses frame lock,
stops being active or joins, or the group loses alignment. A joiner whose
lock rises too late for a held cycle to wait for it is not refused.

``grp_tx_adv`` is ``phy0_tx_ready`` registered twice: once at the port in
the south strip and once more to drive the four partitions. ``grp_tx_sync``
comes with the first advance after reset and with every
``128 (20 R + 1)`` advances after it, one multiframe. The counter counts
interval pairs (``20 R + 1`` pairs) and wraps at 128 of them. Its limit
``20 R`` is loaded from ``CTRL.OH_SPACING`` only in the cycle in which
``grp_tx_sync`` is driven, the same value that the partitions take with
that pair, and resets to ``20 x 1023``. The count is compared with ``>=``,
and when the limit changes the count is at most 2 against a limit of at
least 20, so it never runs past its wrap.

Resets and 200G sequencing
--------------------------

``rst_n`` and ``presetn`` go through ``reset_sync`` to the core and APB
halves. Each partition gets its own registered reset from ``reset_ctrl``.
``CTRL.MODE_200G`` resets to 1, so after every core reset PHYs 2 and 3 are
clamped and held in reset and STATUS.ISOLATED reads 1. VDD_SW may therefore
be off when ``rst_n`` is released. The partitions come up only when
software writes MODE_200G = 0, which starts this sequence on a counter:

.. list-table:: Leaving 200G, counted from the first cycle with MODE_200G = 0
   :header-rows: 1

   * - Cycle
     - PHYs 2 and 3
   * - 0 to 16
     - clamped, reset
   * - 17
     - clamps released, still in reset
   * - 18
     - reset released, active
   * - later
     - join the group as above

Entering 200G clamps and resets both partitions in the next cycle, and
STATUS.ISOLATED then reads 1.

A partition is active when its reset is released. Inactive partitions are
left out of alignment, CA, loading and polling, and their register windows
refuse every access.

When ``rst_n`` falls, every PCS and client-bus output is invalid after at
most four ``clk`` edges: two in ``reset_sync``, one in ``reset_ctrl`` and
one in the partition, while the crossbar registers take the core reset
directly. A metastable first stage adds one edge, which is still within the
six cycles of the specification. When ``rst_n`` rises, the ``pclk`` side
learns of it through ``u_core_up_sync``. In simulation at random clock
phases with the reset at its 16-cycle minimum, transfers started up to 6
``clk`` cycles after the rise ended with ``apb_pslverr``, and every
transfer started 7 or more cycles after it was taken, well inside the 16
cycles of the specification.

Isolation clamps
~~~~~~~~~~~~~~~~

Every used output of ``u_phy2`` and ``u_phy3`` passes an ``iso_cell``
before it reaches top logic or a top port, including ``phy2_tx_*``,
``phy3_tx_*`` and their scan outputs. The clamp value is 0 everywhere.
Every 0 reads as idle or absent: valids, requests, ``cfg_ack``, marks,
``grp_rx_fault`` and ``oh_rx_lock`` low, and the top already leaves inactive partitions out of
every decision that reads their data. ``oh_rx_c`` is not connected at the
top, because the receive flip uses the announcement on ``grp_rx_c``, and it
needs no clamp.

``iso_cell`` is a plain AND of the data and a pass signal, with the output
net kept. We chose this over instantiating ``AND2x2_ASAP7_75t_R`` because
RTL simulation then needs no cell model and the four-state behaviour (an
unknown input ANDed with 0 gives 0) is the same as the gate's. The kept net
still leaves exactly one AND gate per bit in the netlist, which the flow can
find by name, keep and place in always-on rows. Each clamp has two pass
signals, ``pass_pcs = ~pcs_enable | test_mode`` for the PCS transmit ports in
the south strip and ``pass = ~band_enable | test_mode`` for the outputs that
leave into the band. Each enable is a ``clk`` register of ``reset_ctrl`` of
its own (``pcs_enable_q`` and ``band_enable_q``, one bit per partition, kept
apart in synthesis), next to its group, so that no enable net spans the die.
All of them load the same value as ``iso_enable``, which only
``STATUS.ISOLATED`` reads. In scan shift VDD_SW is on and ``test_mode`` holds
the clamps open, so the PHY 2 and 3 chains shift through.

Scan ports stand in the RTL: ``scan_out[7:0]`` for the top chains is 0, and
partition ``n`` drives ``scan_out[8n+15:8n+8]`` from its own ``scan_in``
slice.

Synthesis
---------

Yosys (``read_slang``, ``synth -flatten``) of ``flexe_shim``, with
``flexe_phy``, the macros and the clock gates as black boxes, gives these
figures:

.. list-table:: Top cell count
   :header-rows: 1

   * - Figure
     - Value
   * - generic cells, black boxes excluded
     - 15,613
   * - flops
     - 3,309
   * - latches
     - 0
   * - clock gates
     - 24
   * - ASAP7 cells after mapping, tie cells excluded
     - 9,564
   * - clamp AND gates
     - 668
   * - TMR flops
     - 30

The mapped count has neither buffers nor scan, which the flow adds. The
flow's synthesis script, run on the same RTL, also keeps 30 TMR flops and
maps 668 clamp gates.
