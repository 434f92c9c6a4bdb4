phy-route-3: the partition rebuilt from synthesis to GDS
========================================================

The partition was built again from synthesis (``make BUILD=build/flow2 gds-phy`` on eight threads, the
scripts of commit d8fe92e) with the fixes that phy-route-2 and its sign-off run called for:

- the register arrays that synthesis had widened into memories (the receive queue's pending counts and
  three transmit pipes) are packed, so the rtl check can pair every register;
- stacked deskew memories stand 2.16 um apart (phy-route-2 ended with three router markers there);
- a grid of wide M5 straps over each memory (phy-signoff-1 read 3.22% of static drop against 0.6%);
- a buffer on each scan output (the electrical check's port_buffers item);
- hold kept with 12 ps in hand at the tree and at global route, and the new ECO stage on the extracted
  routed database.

Two faults stopped the first attempts. Repair at global route ended with GRT-0228 (an edge usage of
65,530 against 3,300), once during hold repair and, after that was moved out, when the incremental router
closed after setup repair alone. Repair now runs on the global route's parasitics without the incremental
router, and the design is routed again from the start (370 s for the stage). At the top, repair_design
stopped with RSZ-3006 on a scan output buffer marked don't-touch; the port's net is kept instead.

The database was then copied into ``build/flow`` and its stamps written for that folder. Later commits
changed ``fences.tcl`` (a partition has no fences, so the stages do the same) and the top's own tree
script, which the partition does not read. A fresh build repeats these stages.

.. code-block:: text

   floorplan: cells 3476.2 um2, macros 2622.9 um2, core 104.76 x 104.76 um, die 109.08 x 109.08 um
   timing: repair, setup WNS 0.1 ps and TNS 0.0 ps at SS, hold WNS 28.4 ps at SS and 10.7 ps at FF
   Total          1126407        288287           25.59%             0 /  0 /  0
   timing: global route repair, setup WNS -0.2 ps and TNS -0.2 ps at SS, hold WNS 30.6 ps at SS and 8.4 ps at FF
   [INFO DRT-0199]   Number of violations = 0.
   eco: round 0, hold 6.1 ps, setup -0.7 ps
   eco: 4 cells swapped
   timing: final, setup WNS 0.1 ps and TNS 0.0 ps at SS, hold WNS 27.6 ps at SS and 6.1 ps at FF
   clock: final at SS, 5121 registers, insertion 227.0 to 264.2 ps (mean 244.2), skew 37.2 ps, memories 246.2 to 271.4 ps
   clock: final, clock pin slew at most 56.7 ps, 439 tree buffers, 2952 hold buffers

.. list-table::
   :header-rows: 1

   * - Figure
     - phy-route-2
     - phy-route-3
   * - setup WNS at SS, extracted (ps)
     - +4.8
     - +0.1
   * - hold WNS at SS / FF, extracted (ps)
     - +12.3 / -4.9
     - +27.6 / +6.1
   * - register skew at SS (ps)
     - 63.4
     - 37.2
   * - clock pin slew at SS (ps)
     - 57.9
     - 56.7
   * - router markers
     - 3
     - 0
   * - wire length (um)
     - 160,681
     - 165,680
   * - hold buffers
     - 1,906
     - 2,952
   * - SLVT share
     - 0.38%
     - 0.33%
   * - utilization, sized / routed
     - 55.7% / 60.7%
     - 55.6% / 61.6%
   * - detailed route time (8 threads)
     - 58 min
     - 67 min

The ECO stage swapped four cells to a faster flavour for -0.7 ps of setup; no hold miss was left for it.
Its first version wrote the database after extracting, which drops the router's patches: the first
whole sign-off run on this layout found 9,042 V1 enclosure markers, 760 corner-spacing markers on M2 and
M3 (2,240 in the routing check) and two wires missing from the stream, all where the router had patched,
and it was stopped. The swaps are now made on the routed database in a session of their own (commit
96cccb5), and the ECO, final, stream and view stages were run again. The LEF and the Liberty views came out
byte for byte the same.
Its buffer-inserting first version was tried on phy-route-2's routed database: after incremental global
routing, the detailed router took every net again (476,705 markers at 60% of its first pass) and was
stopped. The threshold swaps took that database's FF hold from -4.9 ps to +0.9 ps with five cells.

With the final cell and macro area, the die at 56% utilization would be 114.48 x 114.48 um (core 110.16 um
square, 13,106 um2), from ``check_targets.py`` on the final database.
