shim-route-3: the top on the filled grid, stopped in detailed routing
======================================================================

The top was built from synthesis on the views of phy-route-4 (commit f0fde06 for the grid, with the I5
join wait of cf61e3c in ``grp_align.sv``, eight threads). What changed against shim-route-2:

- M7 to M9 filled for the partitions' current (flow notes, Drop budget): 11,115 V6 cuts a net over each
  partition (1,080 before), about 180,000 V7 cuts and 52,600 V8 cuts;
- setup repaired with 8 ps in hand at the tree and at global route;
- the I5 join wait, which grows ``grp_align`` from 492 to 1,846 cells (16,850 top cells in synthesis).

.. code-block:: text

   floorplan: top cells 2150.9 um2, memories 702.2 um2, band 64.80 um, core 453.06 x 181.98 um
   timing: place at SS, WNS 6.2 ps, TNS 0.0 ps
   clock: tree at SS, 3248 registers, insertion 518.6 to 686.0 ps (mean 557.3), skew 167.4 ps, memories 346.6 to 566.7 ps
   timing: repair, setup WNS 8.7 ps and TNS 0.0 ps at SS, hold WNS 5.9 ps at SS and 6.0 ps at FF
   timing: global route, setup WNS -200.6 ps and TNS -29670.7 ps at SS, hold WNS 3.2 ps at SS and -24.4 ps at FF
   timing: global route repair, setup WNS -161.4 ps and TNS -18472.9 ps at SS, hold WNS 6.1 ps at SS and -1.5 ps at FF
   clock: global route repair at SS, 3248 registers, insertion 522.3 to 715.7 ps (mean 568.6), skew 193.4 ps, memories 353.4 to 581.1 ps
   M7              309618          3021            0.98%             0 /  0 /  0

Global routing had no overflow, and the filled M7 left the signals what they use (1% of M7's tracks).
Timing did not hold: the register skew grew from 131.5 ps (shim-route-2) to 193.4 ps, and the worst path
ran from the isolation enable through PHY 3's clamped lock, across the band into the join wait and the page
flip, to cal_switch's handshake registers (-161.4 ps). The join wait now reads the joiners' state through a
register (f341838), so that path loses the wait's logic; the tree is being redesigned in the top's own
tree script.

Detailed routing converged slowly: 9,180, 1,821 and 1,227 markers after its first three passes, 39 after
about 100 minutes and 30 after two and a quarter hours, still in the seventh optimization pass (mostly end-of-line keep-out on
M2 and metal spacing on M3 and M4, in the band). shim-route-2 routed in 36 minutes. The run was left
running when the session's work was landed and was not signed off; the grid's drop has not been measured
on a routed layout.
