phy-mutants-1 and phy-mutants-2: the partition's mutants and upset runs
=======================================================================

The partition's draw (30 mutants over all modules, 20 more in control logic,
drawn inside ``dut.u_phy0``) was run alone with ``signoff run
signoff/flexe_phy.toml -j 2 --only mutants``, once at the start of this work
(phy-mutants-1) and once on the final bench (phy-mutants-2). Both drew the
mutants of phy-signoff-3, mutant for mutant, and gave the same verdicts::

    OPEN  mutants      1 of 2 items passed, 896 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Upset runs that catch a survivor
   * - phy-signoff-3 (whole run)
     - 24 of 30
     - 15 of 20
     - none
   * - phy-mutants-1
     - 24 of 30
     - 15 of 20
     - none
   * - phy-mutants-2
     - 24 of 30
     - 15 of 20
     - 5 of the 11 survivors, outside sign-off

We looked for a test at the shim's ports for every survivor and found none.
The sign-off bench may only drive the ports of ``flexe_shim`` (the design
check counts the places where a bench reaches inside the design), and the
mutated partition is simulated flattened, so a bench could not name an
internal register of it anyway. At those ports the partition's inputs are
what the top makes of them: the three copies of ``pg_rx_sel`` are always
equal, ``grp_rx_rd`` never comes in two consecutive cycles, and from reset
the receive queue never holds a block and no deskew slice is read before
its write. The reason for each survivor is in the verification plan's
mutation table.

Five survivors show after an upset inside the design, so the SEU script
(``make seu``) gained an upset for each: ``stored`` inverts one bit of a
stored deskew word and upsets two receive queue counts of PHY 0, and
``select_0`` to ``select_2`` hold one copy of PHY 0's receive page select
at page B through the bring-up switch. The bench gained two settings that
only these runs change: a number of error blocks that may each stand in for
a client's next block, and a switch that stops the per-client order check.
Every upset run passes on the RTL as it stands. Each of the five mutants,
written by hand into a copy of the RTL, fails its run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Result on the mutated copy
   * - 10: parity bit of the bank 1 write word inverted
     - ``stored``
     - BENCH FAIL, ``cl_rx lane 0: client 4 gets a block that no client sent``
   * - 17: write address bit 2 of the upper bank 0 macro stuck at 1
     - ``stored``
     - BENCH FAIL, ``cl_rx lane 0: client 5 gets a block that no client sent``
   * - 24: ``slice_good[2]`` stuck at 1 in ``block_good[1]``
     - ``stored``
     - BENCH FAIL, ``cl_rx lane 4: client 15 gets a block that no client sent``
   * - 13: ``copy_a`` stuck at 1 in the receive select voter of ``phy_regs``
     - ``select_2``
     - BENCH FAIL, ``client 1: first block received is 1`` (``select_0`` and ``select_1`` pass)
   * - 111: ``copy_c`` stuck at 1 in the same voter
     - ``select_1``
     - BENCH FAIL, as above (``select_0`` and ``select_2`` pass)

The ``stored`` run also showed how the receive queue behaves after a count
upset. The count never returns to 0, so the client's blocks keep taking the
stored path until the next core reset (315 and 225 blocks were read from the
two banks in 900 cycles), and every block that meets one of those reads is
queued too. A queued block leaves three cycles late, behind blocks of its
client on other lanes, so the client bus order breaks for many clients. A
first version of the run, which kept the bench's order check, stopped at the
bench's limit of 40 errors on the unmutated RTL. The run now checks only that
every block arrives intact and exactly once. The receive unit notes still say
that the queue drains and keeps each client's order, which this run does not
bear out.

Six survivors have no test: the inverted clock of one deskew macro, the
``flush`` of the staged deskew write, ``grp_rx_avail`` in the alignment
fault, the reset of one request pipe stage of the transmit queue, the lane 1
marker restart of the gearbox and ``sync_q`` in the request sequencer's
interval. The bar of 26 stays unmet, and ``flexe_phy:mutants`` stays in
``signoff/pending``.

The partition's mutants now run in CI (``ci-function``). The check runs the
bench itself, with no mutant and then with each, so the partition's line
needs no bench check of its own; that would repeat the top's. At ``-j 2`` it
took 13.7 and 15.0 minutes, 25 and 27 CPU-minutes. At CI's 8 cores we expect
about 4 to 6 minutes, which was not measured.
