shim-route-1: the top to its clock tree and global route
=========================================================

The top was built from synthesis on the routed partition's views (phy-route-2): floorplan, grid,
placement, clock tree and global route on eight threads (``make build/flow/flexe_shim/global_route.odb``,
commit c20d868). Earlier trials of the same scripts on views of the placed partition, in a scratch build
folder, found the faults that this run no longer has:

- The tree builder put the partitions' clock pins on its macro tree. With the placed view, whose clock pin
  carried 2.2 pF and no clock tree path, it delayed the register tree by a chain of 200 buffers (5 ns).
  The partitions now hang on a trunk of their own, balanced against the top's registers by BUFx12 stages.
- The router found no access to any of the 137 west-edge pins, which were drawn 0.024 um wide on M4 and
  crossed no M5 track. They are now 0.24 um long.
- The calendar memories faced each other across 4.3 um, and global routing overflowed by 7,240 between
  them. They now stand back to back, and the band is 64.8 um high instead of 47.5 um.
- Hold buffers on the PHY inputs were legalized out of the strip fences into the band, which sent 1,068
  nets twice across the partitions on M7 alone (29,044 of overflow on M3 in that trial). Repair buffers now
  join the fence that they land in at every stage.
- The pclk scan chain's ports were timed from clk and took on the core's clock latency (-157 ps).

.. code-block:: text

   floorplan: top cells 1987.3 um2, memories 702.2 um2, band 64.80 um, core 453.06 x 181.98 um
   timing: place at SS, WNS -39.4 ps, TNS -333.1 ps
   cts: partition registers at 520.3 ps (233.8 ps insertion), top registers at 396.7 ps
   cts: 5 delay stages, partition registers at 511.6 ps, top registers at 502.4 ps
   timing: repair, setup WNS -60.9 ps and TNS -169.5 ps at SS, hold WNS 6.0 ps at SS and 5.8 ps at FF
   clock: repair at SS, 3079 registers, insertion 508.2 to 595.2 ps (mean 537.2), skew 86.9 ps, memories 304.9 to 561.1 ps
   clock: repair, clock pin slew at most 92.6 ps, 364 tree buffers, 1769 hold buffers

After the tree the worst setup endpoint is ``scan_out[6]`` (-60.9 ps), a crossbar flop at the end of a top
chain against the 400 ps functional budget of the scan output, then the PHY 2 transmit outputs behind
the clamp enable (-5.1 ps). Register skew is 86.9 ps at SS: the crossbar's 24 gated branches, which the
tree builder balances coarsely against the free tree, arrive up to 58 ps after the mean. The worst
clock pin slew, 92.6 ps at SS, is on a leaf whose sinks lie far apart even after ``repair_clock_nets``.
Both are over what sign-off allows (port registers within 5% of the period of the mean, 60 ps of slew at
TT) and stay open.

Global routing overflowed nowhere once the extra iterations ended (18.7% of the resources used), but
timing on the global routes read -825.3 ps of setup and -39.3 ps / -72.7 ps of hold at SS / FF before
repair. The repair step of that stage had not finished when the session ended, so no global-route
database was written, and the cause of the setup figure has not been read yet.

.. code-block:: text

   Total          5166929        966699           18.71%             0 /  0 /  0
   timing: global route, setup WNS -825.3 ps and TNS -111685.8 ps at SS, hold WNS -39.3 ps at SS and -72.7 ps at FF

The repair step did not stop on time: it ended with GRT-0228 (a horizontal edge usage of 65,530 against
a limit of 3,300) inside setup repair, after 49 minutes, and the run wrote no database.

Cause of the global-route setup figure
--------------------------------------

The global route was run again on this run's tree database in a scratch session, and its guides were
read. The worst path went from a crossbar register over PHY 2 (x = 346 um) to ``u_phy0/xb_tx_data[126]``.
Its two nets were routed as long staircases on M2 and M3, one of them out to the die's east edge and back,
and a BUFx2 on it took 1,173 ps against 53 fF and 14 kOhm of wire.

.. code-block:: text

   xb_tx_data\[126\]
   313500 120840 314070 149910 M5
   313500 149340 365370 149910 M4
   364800 147630 444600 148200 M2
   ...

The placement picture shows why. At a target density of 0.60 the top's 2,065 um2 of cells, 7% of the
band, packed into dense blobs along the band's south edge over the partitions' pins, and the router
cleared the overflow there only by detours. The same run's clock leaves also routed on M2 and M3 (the
global router keeps only the nets above the leaves on the clock layers), and a leaf of 20 sinks that
spread across both calendar memories went round them, to 207 ps of slew.

In a scratch trial (same scripts, partition views of phy-route-2) the top was placed at a density of
0.30 with routability-driven placement. Global routing then took 4.5 minutes instead of 15, and timing on
the global routes before repair read -190.6 ps of setup (the isolation enable into PHY 3's clamps) and
-54.6 ps of hold, against -825.3 ps and -72.7 ps here. Register skew read 128.5 ps and clock pin slew
207 ps at SS, both on leaves of 20 sinks. The top's leaves are therefore limited to 12 sinks within 20 um.
