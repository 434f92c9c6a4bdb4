release-run-2: ``make signoff`` from an empty build folder
==========================================================

``make signoff THREADS=8`` was started again as a new user would run it: a clean clone of commit
ac00df2 (the top's ECO taking its hold endpoints by name), an empty build folder, beside other runs on
the same machine. It started at 13:04:43 UTC. It ran in two parts: to the partition's sign-off, and then on from its stamps in
the same folder. The commits between change documents, run records and the trial patch
``shim_route_11.patch`` only, none of which a stage reads.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Time
     - Against the recorded run
   * - ``flexe_phy``
     - synthesis to GDS and its three timing views
     - 13:04 to 15:07 (detailed route 3,735 s in its first command)
     - phy-route-5 byte for byte: the routed, ECO and final databases, the final netlist and the three
       Liberty views; the SPEF differs in its ``*DATE`` line alone, and the GDS streams in their 112 date
       stamps alone (``flow/gds_compare.py``)
   * - ``flexe_shim``
     - synthesis, floorplan, grid, placement, tree, global route
     - 15:07 to 16:08
     - shim-route-8 byte for byte: the synthesized netlist and the floorplan, grid, placed, tree and
       global-route databases
   * - ``flexe_shim``
     - detailed route
     - 16:08 to 17:16 (3,957 s in the router)
     - shim-route-8's routed database byte for byte, 0 markers
   * - ``flexe_shim``
     - ECO, final report, stream, picture
     - 17:16 to 18:07
     - shim-route-10's final netlist byte for byte, and its final report (setup +16.7 ps at SS, hold
       +6.3 / +3.9 ps at SS / FF); the GDS streams differ in their 164 date stamps alone. The ECO and
       final database files differ from shim-route-10's; the cause was not looked into, since the
       netlist, the stream and every view agree.
   * - views of both levels
     - LEF, Liberty at SS, TT and FF, SDC of every mode, netlists, SPEF, UPF, manifest
     - to about 18:13
     - every committed view (``views/``) byte for byte; the manifest differs only in the SHA-256 of the
       GDS and SPEF files, whose date stamps differ
   * - sign-off of ``flexe_phy``
     - ``signoff run signoff/flexe_phy.toml -j 8``
     - about 18:13 to 18:32
     - SIGNOFF OPEN on mutants alone (25 of 30 with the extra bench), 29 passed; all 89 figures of its
       report equal phy-signoff-10's but the RTL simulation time

The run was stopped at 18:33, once the top's sign-off had started, and went on at 18:54:54 in the same
folder with ``make signoff THREADS=8``, after the clone was brought to commit dc2cc21, which changed
documents only. Every stage and view reported itself up to date, so the second part reran the two
sign-offs and the acceptance checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Time
     - Result
   * - sign-off of ``flexe_phy``, again
     - phy-signoff-11
     - 18:55 to 19:11
     - SIGNOFF OPEN on mutants alone, 29 passed; all 89 figures equal phy-signoff-10's but the RTL
       simulation time
   * - sign-off of ``flexe_shim``
     - shim-signoff-7
     - 19:11 to 19:55 (drc 2,599 s)
     - SIGNOFF OPEN on ir (the pending 'tool:' row: 2.69% VDD, 2.79% VDD_SW, 2.59% VSS, the same
       centres, so tried again with the same result) and levels; 29 passed, the 28 of shim-signoff-6 and
       the record check, which that recorded run marked not applicable; all 109 figures equal
       shim-signoff-6's but the RTL simulation time
   * - acceptance checks
     - --
     - 19:55 to 21:49
     - every check passes and every ``-bad`` target fails as it must (below)

Acceptance checks, each on the release netlists and databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``domain-off``
     - PASS (1,499 s): 0 cycles with an unknown clamp output, all 3,353 top flops known from cycle 7,493,
       24,536 client blocks and 0 mismatches; ``domain-off-bad`` catches the unclamped output
   * - ``scan-flush``
     - 48 of 48 chains; ``scan-flush-bad`` catches the broken chain ``scan_in[3]`` alone
   * - ``reset-x``
     - PASS at both levels; ``reset-x-bad`` fails at both on the RTL copy without resets
   * - ``flat-timing``
     - setup +9.2 / +122.5 / +180.4 ps and hold +14.8 / +5.8 / +3.6 ps at SS / TT / FF in ``func``;
       ``func_200g`` and ``shift`` met too (the README had +180.5 ps of setup at FF, from shim-route-8)
   * - ``clock-check``
     - 0 clock pins over the limit at either level, in every corner and mode. In ``shift`` the check
       counts 1,648 clock pins of the top and 1,641 of each partition without a clock arrival, and in
       ``func_200g`` every clock pin of PHYs 2 and 3, the same counts as on the committed layouts
   * - ``check-targets``
     - 23 of 23 (SLVT 0.70% and 1.28%, channels 5.40 um); ``check-targets-bad`` catches each of its 28 spoiled inputs
   * - ``check-tmr``
     - 9 of 9 in the partition, 3 of 3 at the top
   * - ``ir-top``
     - 1.39% VDD, 1.55% VDD_SW, 1.76% VSS against 1.8%; ``ir-top-bad`` fails at three times the
       partitions' power
   * - ``seu``
     - 243 copies upset in traffic and 243 during switches, the stored paths and every select copy held;
       the double upset is caught
   * - ``mode-change``
     - ``mode_down``, ``mode_up``, ``cal_unpowered`` and ``cal_unpowered_late`` pass on the bench, and the
       four-state gate replays of ``mode_down`` and ``mode_up`` pass with 0 mismatches;
       ``mode-change-bad`` catches ``skip_clamp``, ``early_release``, ``powered`` and a spoiled replay

The top's ECO and final database files differ from shim-route-10's at the same sizes (10,425,681 of
the final database's 267,646,172 bytes), in what look like the database's internal tables. The DEF
written with the final database is byte for byte the same, and so are the netlist and, but for its
``*DATE`` line, the SPEF.

Release bars
------------

``signoff run ... --release`` ran on the release run's build folder, each level with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Run
     - Command and time
     - Verdict
   * - phy-release-2
     - ``--release -j 3 --out build/signoff/release-flexe_phy``, 18:55 to 19:29
     - SIGNOFF FAIL on mutants alone, 29 passed: 24 of 30 and 15 of 20 in control logic, since the
       partition's extra bench does not count at a release
   * - shim-release-2
     - ``--release -j 5 --out build/signoff/release-flexe_shim``, 20:05 to 21:09
     - SIGNOFF FAIL on ir (the pending 'tool:' row, which a release does not accept) and levels (the
       partition's release run is FAIL), 29 passed

Every other figure of the release runs equals the whole run's but the RTL simulation time.

Time
----

The first part took 5 hours 28 minutes to the partition's sign-off, and the second 2 hours 54 minutes (18:55 to 21:49), of which
16 minutes repeated the partition's sign-off. Uninterrupted, ``make signoff`` would thus have taken
about 8 hours 6 minutes on eight threads, beside other runs on the same machine.

``make signoff`` ended without an error, since an OPEN verdict counts as run and every other step
passed. Release 1.0 is made from this run (``doc/release_1.0.rst``).
