release-run-2: ``make signoff`` from an empty build folder, first part
=====================================================================

``make signoff THREADS=8`` was started again as a new user would run it: a clean clone of commit
ac00df2 (the top's ECO taking its hold endpoints by name), an empty build folder, beside other runs on
the same machine. It started at 13:04:43 UTC. This record covers its first part, up to the partition's
sign-off; the run was stopped there and goes on from its stamps in the same folder, after the
clone is brought to the commit that holds this record. The commits between change documents, run
records and the trial patch ``shim_route_11.patch`` only, none of which a stage reads.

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

The top's sign-off had started when the run was stopped at 18:33. The top's sign-off, the acceptance
checks and the ``--release`` runs are still to come. Since the top's final netlist and every committed
view match the ones that shim-signoff-6 passed on, this part of the run reproduces the committed state of
both levels.
