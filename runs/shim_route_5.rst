shim-route-5: the top on phy-route-5's views, with the new clamp enables and grid
==================================================================================

The top was built from synthesis at eight threads on phy-route-5's views (the partition models
with the input-slew rule), with the RTL of 458d0e6 and a480820 (cause 7, an enable register for
each clamp group), the M7 straps of 36c88fc and the strip's band buffer for ``phy0_tx_ready``.
The tree stage was run twice. The first tree (a480820's script) left the PCS clamp enables as a
serial chain of six BUFx6 and the enable registers 70 ps after the register mean, so it was
stopped at global route and the tree stage was run again with 35864ae.

.. code-block:: text

   timing: place at SS, WNS -46.7 ps, TNS -1599.8 ps
   cts: u_clamp2/pass_pcs rebuilt for 133 clamps, 8 leaves, 9 buffers removed
   cts: u_clamp3/pass_pcs rebuilt for 133 clamps, 8 leaves, 14 buffers removed
   cts: 27 repair buffers beside a partition pin joined their strip
   timing: repair, setup WNS -4.7 ps and TNS -12.0 ps at SS, hold WNS 7.5 ps at SS and 5.0 ps at FF
   clock: repair, clock pin slew at most 36.9 ps, 831 tree buffers, 3322 hold buffers
   timing: global route repair, setup WNS -132.2 ps and TNS -1090.8 ps at SS, hold WNS 11.8 ps at SS and 5.3 ps at FF
   clock: global route repair, clock pin slew at most 35.1 ps, 831 tree buffers, 4195 hold buffers
   timing: routed, setup WNS -86.0 ps and TNS -677.7 ps at SS, hold WNS 4.5 ps at SS and -11.1 ps at FF
   eco: 87 pins over the slew limit at SS before the swaps, 76 after

.. list-table:: Setup at SS after each stage's repair
   :header-rows: 1

   * - Stage
     - First tree
     - Tree of 35864ae
   * - tree
     - -83.0 ps (TNS -5,013 ps), ``phy3_tx_data`` behind the enable chain
     - -4.7 ps (TNS -12 ps)
   * - global route
     - -41.8 ps after the first slew pass, then stopped
     - -132.2 ps (TNS -1,091 ps), ``u_phy3/phy_tx_ready`` and ``phy_rx_data`` inputs
   * - detailed route
     - --
     - -86.0 ps (TNS -678 ps), ``u_phy3/phy_rx_data``

At global route the partition inputs went wrong. The slew passes, which now meet the
partitions' 80 ps input limit, put buffers on the short nets between strip buffers and partition
pins, and the shared fence rule left those buffers outside the strip, so they were legalized in
the band. The strip buffer of ``phy3_tx_ready`` is gone as well (setup repair reports 200
buffers removed), and the input reaches its partition pin through five repeaters and 158 ps of
wire, with a 323 ps edge at the pin. Commit 35f30d4 leaves those 1,067 nets untouched by repair from the tree stage on. A build of
the same placement with it (shim-route-6, six threads, in its own folder) read -44.7 ps (TNS
-3,554 ps) after global route's repair, at ``u_align/ready_q`` and the PHY 3 transmit outputs; its
detailed route was still running when this record was written.

Detailed routing of shim-route-5 took 98 minutes to 0 markers (9,649 at the first pass). Hold at
FF misses by up to 11.1 ps at the transmit crossbar's return-client registers, as in shim-route-4.
The ECO swaps 92 cells and places 126 slew buffers, most on nets into the partitions' inputs,
whose limit is now 80 ps. The ECO's detailed route of those buffers was running when this record
was written, so the final figures, the sign-off run and the acceptance checks of this layout are
not in this record.
