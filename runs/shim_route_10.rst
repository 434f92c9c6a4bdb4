shim-route-10: the top's ECO with its hold endpoints in name order
==================================================================

release-run-1 rebuilt shim-route-8's routed database byte for byte, and its ECO then placed the same
hold buffers in another order (``runs/release_run_1.rst``). ``eco_flexe_shim.tcl`` now takes the hold
endpoints in the order of their names. Nothing else changed, so the top was built again from its ECO
stage on shim-route-8's routed database (every earlier stamp unchanged), at eight threads in the
checkout's own build folder, beside other runs (10:08 to 11:01 for the stage, 11:06 for the stream).

.. code-block:: text

   timing: threshold swaps, setup WNS 10.3 ps and TNS 0.0 ps at SS, hold WNS 1.3 ps at SS and -8.4 ps at FF
   eco: 141 cells added, 0 pins over the slew limit at SS or FF after (unextracted)
   timing: top ECO, new wires unextracted, setup WNS 16.7 ps and TNS 0.0 ps at SS, hold WNS 4.9 ps at SS and -6.1 ps at FF
   timing: final, setup WNS 16.7 ps and TNS 0.0 ps at SS, hold WNS 6.3 ps at SS and 3.9 ps at FF
   clock: final at SS, 3260 registers, insertion 525.8 to 627.3 ps (mean 569.0), skew 101.5 ps, memories 323.7 to 560.4 ps

The ECO's edits are shim-route-8's: the same 102 threshold swaps, six slew buffers, three clock stages
and 120 hold buffer sites. One hold figure reads differently in the log, ``return_client_q[21]`` at
-0.9 ps where shim-route-8 read +0.2 ps, since the buffers before it in the new order had changed its
neighbours; release-run-1 read -0.9 ps there too. The ECO's detailed route had 791 markers after its
first pass and none after the seventh. The final report lists no pin over its slew limit
(``final.electrical.txt`` is empty), setup +16.7 ps at SS against +16.8 ps, hold as before.

The views of both levels were rebuilt from this database and copied to ``views/`` (``make
update-views``); the partition's are unchanged.

Checks
------

- shim-signoff-6 (``signoff run signoff/flexe_shim.toml -j 8 --out build/signoff/flexe_shim --record``,
  signoff 1.6d, commit 7eb2b13, 56 minutes beside other runs): SIGNOFF OPEN, 28 passed. ``rebuilt``
  passes (the committed views are this layout's). Slack passes: setup +5.1 ps at SS, +116.2 ps at TT,
  +174.7 ps at FF; hold +14.8 / +5.8 / +4.0 ps at SS / TT / FF. Port register skew is 43.1 ps against
  44.4 ps, clock pin slew 21.7 ps at TT, power 380.8 mW. drc passes on its windows and mutants pass.
  Open, as listed in ``signoff/pending``: ir (the 'tool:' row, tried again: 2.69% VDD, 2.79% VDD_SW,
  2.59% VSS at the partitions' centre nodes) and levels (the partition is OPEN).
- ``make flat-timing``: setup +9.2 / +122.5 / +180.4 ps and hold +14.8 / +5.8 / +3.6 ps at SS / TT / FF in
  func (func_200g the same; shift met).
- ``make scan-flush``: 48 of 48 chains pass. ``make clock-check``: 0 clock pins over the limit.
- The other acceptance checks were not run on this layout. It differs from shim-route-8 only in the
  order and wiring of the ECO's hold buffers, and release-run-1 passed every one of them on its own
  such variant.
