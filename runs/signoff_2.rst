phy-signoff-3 and shim-signoff-1: whole sign-off runs of both levels
=====================================================================

Partition
---------

``signoff run signoff/flexe_phy.toml -j 4 --record`` on the layout of phy-route-3 (commit 3f7ed60 for the
pending list): **SIGNOFF OPEN**, 25 checks pass, open are ir and mutants. The run before it,
phy-signoff-2, found the router's patches missing from the database (9,042 V1 enclosure markers, 2,240
corner-spacing markers in the routing check, two wires missing from the stream) and was stopped; the ECO
stage was mended and the layout's last stages were run again (``phy_route_3.rst``).

.. code-block:: text

   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 0.72643 % (at most 0.6), 5.09 mV at clkbuf_memory_10 (71.982, 59.13)
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   figures: ... cell_area_um2=4067.6 wire_length_um=1.6568e+05 power_mw=88.893 period_ns=0.888
            setup_slack_ns=0.001899 hold_slack_ns=0.006097 timed_endpoints=22802
   SIGNOFF OPEN flexe_phy (not signed off): 25 passed; open: mutants, ir

The rtl check now pairs every register and proves the outputs and macro inputs; phy-signoff-1's 3
outputs and 1,115 registers were names that synthesis had given to widened memories. Drop fell from
3.22% to 0.726% with the memories' own M5 straps; the worst point is now a memory's clock buffer beside a
transmit queue memory, where the rows meet the memory's keep-out. The run's figures are in
``runs/signoff.csv``.

Top
---

``signoff run signoff/flexe_shim.toml -j 8 --record`` on the layout of shim-route-2 (commit 2fd086a), with
the partition's views of phy-route-3: **SIGNOFF FAIL**, the whole run took 62 minutes. Its pending list was still that of shim-route-1, so every check that
now passes failed on its stale row; the list has been rewritten from this run's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, bench, coverage, mutants, exceptions, constrained, sdc
     - pass (mutants 28 of 30, 18 of 20 control)
   * - equiv, rtl, gatesim, placement, grid, macros, power, parasitics, corners, lvs, routing, antenna,
       goals, record
     - pass apart from the stale pending row (record wrote the run's 16 figures to ``runs/signoff.csv``;
       power 377.8 mW)
   * - structure
     - three unread APB inputs (``apb_paddr[1:0]``, ``apb_penable``), now listed under ``[[allow]]``
   * - crossings
     - 83 crossings with no entry (the configuration bridge and the resets), now listed; with the entries
       crossings and structure pass (``--only crossings,structure``, build/signoff/shim-crossings)
   * - slack
     - setup -33.7 ps at SS, hold -64.4 / -62.9 / -61.4 ps at SS / TT / FF
   * - clocks
     - port register skew 73.8 ps against 44.4 ps; clock pin slew 92.8 ps at TT against 60 ps
   * - electrical
     - slew over 320 ps on 130 pins at SS
   * - ir
     - 24.5% (VDD_SW), 21.7% (VDD), 19.3% (VSS) against 1.8%, worst at the partitions
   * - drc
     - 2,080 markers of M4.W.3 in the top's own cell over the partitions, on 175 of 874 windows (55 minutes)
   * - levels
     - open: the partition's run is OPEN

Flat timing of both levels' final netlists and SPEF (``make flat-timing``) reads the same worst setup and
hold as sign-off at the top, and no untimed register in ``func``:

.. code-block:: text

   SS func      setup WNS    -33.7 TNS     -186.8  hold WNS    -64.4 TNS     -913.7  boundary setup    -17.2 hold    -46.7
   FF func      setup WNS    184.8 TNS        0.0  hold WNS    -61.4 TNS    -1777.6  boundary setup    191.7 hold    -50.0
   SS func_200g setup WNS     39.4 TNS        0.0  hold WNS    -64.4 TNS     -805.0  boundary setup     39.4 hold    -46.7

Own checks on the final netlists: the scan flush passes 48 of 48 chains, the four-state reset
simulation passes at both levels, and the domain-off replay passes (16,769 cycles, VDD_SW off from cycle
219, 0 unknown clamp outputs, every top flop known from cycle 7,493, 24,536 client blocks and 0
mismatches). A first domain-off run was started while an earlier one was still writing the same folder,
and failed on the truncated recording; it is not counted.
