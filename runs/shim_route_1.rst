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
