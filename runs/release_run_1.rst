release-run-1: ``make signoff`` from an empty build folder
==========================================================

``make signoff`` was run as a new user would run it: a clean clone, an empty build folder and
``THREADS=8``, beside other runs on the same machine. It ran in two parts, 3 hours 35 minutes and
5 hours 26 minutes, of which the last 33 minutes of the first were lost in the top's detailed route: about
8 hours 28 minutes of stages in all. It exits with an error, since the top's sign-off failed. The first started at
01:45:54 UTC from commit 710c291 and was stopped at 05:21 in the top's detailed route. The second
started at 05:42 in the same folder, after the clone was brought to commit 18b9ab8, which changed
documents and one unused make target only; every stage up to the top's global route reported itself
up to date, and the top's detailed route started again from its global-route database.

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
     - about two hours (01:46 to 03:48); 5,086 s in the stages' first commands (synthesis 23,
       global placement 148, tree 136, global route 498, detailed route 3,818, final 100)
     - phy-route-5 byte for byte: the same final netlist, final report (setup +9.7 ps at SS, hold
       +27.3 / +3.6 ps at SS / FF) and Liberty views; the GDS streams differ only in their 112 date
       stamps (``flow/gds_compare.py``)
   * - ``flexe_shim``
     - synthesis, floorplan, grid, placement, tree, global route
     - 3,667 s (synthesis 21, grid 274, global placement 943, placement 499, tree 609, global
       route 1,308)
     - shim-route-8 byte for byte: the synthesized netlist and the placed, tree and global-route
       databases
   * - ``flexe_shim``
     - detailed route
     - 66 minutes (05:42 to 06:48; 3,942 s in the router)
     - shim-route-8's routed database byte for byte, 0 markers
   * - ``flexe_shim``
     - ECO, final report, stream, picture
     - 53 minutes (06:48 to 07:41)
     - not the same: see below
   * - views of both levels
     - LEF, Liberty at SS, TT and FF, SDC of every mode, netlists, SPEF, UPF, manifest
     - 7 minutes (to 07:47)
     - the partition's views as committed
   * - sign-off of ``flexe_phy``
     - ``signoff run signoff/flexe_phy.toml -j 8``
     - 18 minutes (to 08:05)
     - SIGNOFF OPEN on mutants alone, 29 passed; all 89 figures of its report equal phy-signoff-10's
       but the RTL simulation time
   * - sign-off of ``flexe_shim``
     - ``signoff run signoff/flexe_shim.toml -j 8``
     - 47 minutes (to 08:52)
     - SIGNOFF FAIL on ``rebuilt`` (the committed top views are shim-route-8's; see below), with ir and
       levels open as in shim-signoff-5, 28 passed. 47 of its 109 figures differ from shim-signoff-5's,
       none by much: setup +5.1 ps at SS against +5.2 ps, hold +14.8 / +5.8 / +4.0 ps as before, port
       register skew 43.1 ps, power 380.8 mW, wire 482,116 um against 482,109 um
   * - acceptance checks
     - domain-off, scan-flush, reset-x, flat-timing, clock-check, check-targets, check-tmr, ir-top,
       seu, mode-change and their ``-bad`` targets
     - 2 hours 16 minutes (to 11:08), beside the ``--release`` runs
     - every check passes and every ``-bad`` target fails as it must, with the README's figures: flat
       timing setup +9.2 / +122.4 / +179.7 ps and hold +14.8 / +5.8 / +3.6 ps at SS / TT / FF (the
       README had +122.5 and +180.5 ps from shim-route-8); domain-off 24,536 blocks and 0 mismatches
       (1,668 s); scan flush 48 of 48; targets 23 of 23; drop 1.39 / 1.55 / 1.76%

``flow/gds_compare.py`` reads two streams record by record and passes when nothing but the
BGNLIB and BGNSTR dates differs: the two partition streams gave "same 4871988 records, 112 of them
differing only in their date stamps". It fails on the same stream with one byte changed at byte
30,000,000 ("record 3045005 ... differs") and on its first 1,000,000 bytes ("a record of 44 bytes at
byte 999982 does not fit").

The top's ECO was not reproducible
----------------------------------

The top's ECO stage read the same routed database as shim-route-8 and made the same decisions (102
threshold swaps, the same six slew buffers and three clock stages, 120 hold buffer sites at the same
endpoints), but it placed its hold buffers in another order. The script sorted the hold endpoints as
OpenSTA pin objects, whose names are their memory addresses, so the order changed from run to run, and
with it the buffers' net names and, through the ECO's detailed route, the wires. The final report stayed
within 0.07 ps of shim-route-8's (setup +16.8 ps at SS, hold +6.3 / +3.9 ps at SS / FF), but the final
netlist differs, and so do the top's Liberty views and SDC. Sign-off's ``rebuilt`` check therefore fails
on the top: the committed views are shim-route-8's. ``eco_flexe_shim.tcl`` now sorts the endpoints by
name. The partition's ECO script also gathers cells as objects, but only to swap each once, which no
order changes, and the partition was reproduced byte for byte.

Release bars
------------

``signoff run ... --release`` was run on each level of the release run, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``flexe_phy``
     - ``--release -j 3 --out build/signoff/release-flexe_phy``, 39 minutes
     - SIGNOFF FAIL on mutants alone, 29 passed: at a release the partition's extra bench does not
       count, and the sign-off bench catches 24 of 30 against 26
   * - ``flexe_shim``
     - ``--release -j 5 --out build/signoff/release-flexe_shim``, 75 minutes, beside the acceptance
       checks
     - SIGNOFF FAIL, 28 passed: ``rebuilt`` (the views, as above); ir (2.69% VDD, 2.79% VDD_SW,
       2.59% VSS, the pending 'tool:' row, which a release does not accept); levels (the partition's
       release run is FAIL). drc passed on its windows, and every other check as in the whole run

Release 1.0 is therefore not made. A release needs a new ``make signoff`` from a clean checkout of a
commit whose committed views it reproduces, and it cannot pass ``--release`` while the partition's
mutants and the top's drop row stay open.
