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

The ECO first chose 92 threshold swaps and 126 slew buffers, most on nets into the partitions'
inputs, whose limit is now 80 ps. With the buffers placed, ``check_placement`` in
``eco_apply.tcl`` stopped with a range error (``vector::_M_range_check``), the fault with fences that
``report.tcl`` avoids by lifting them for the check. ``eco_apply.tcl`` is shared with the
partition, whose layout would have to be built again if it changed, so the top's ECO now takes no
slew buffers (3acdcb2), and the stage was run again with the swaps alone. The final database, its
stream and the views were made from the same tree and route in a folder of their own, with the flow
of a0b48ea and the top ECO setting of 3acdcb2 (the tree stage of 35f30d4 had been committed
meanwhile and would have built the tree again).

.. code-block:: text

   timing: final, setup WNS -67.8 ps and TNS -416.7 ps at SS, hold WNS 4.5 ps at SS and -10.9 ps at FF
   clock: final at SS, 3260 registers, insertion 516.6 to 619.1 ps (mean 566.3), skew 102.5 ps
   clock: final, clock pin slew at most 32.7 ps, 831 tree buffers, 4195 hold buffers

The final report lists 76 pins over their slew limit at SS, all partition inputs against 80 ps
(worst ``u_phy3/phy_rx_data[95]`` at 377 ps). The first stream of that folder lost every cell and
via, because its technology file, copied from the main build folder, counted its LEF paths from a
folder of a different depth; the stream was made again with the file written for its own folder.

Sign-off (shim-signoff-3)
-------------------------

The whole run (``signoff run --record``, six threads) on this layout, with the partition's run
phy-signoff-10 beside it, ended SIGNOFF FAIL after 71 minutes: 23 checks pass, drc and clocks fail,
and ir, slack, electrical and levels are open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open: setup -78.7 ps at SS (21 endpoints, ``phy3_rx_data[49]`` into ``u_phy3``), hold
       -2.9 ps at TT (9) and -10.9 ps at FF (33, the transmit crossbar's return registers)
   * - electrical
     - open: 76 pins over their limit at SS, 87 at FF, all partition inputs against 80 ps (worst
       377 ps)
   * - clocks
     - fail: port register skew 49.7 ps against 44.4 ps at 2 of 1,149 port registers,
       ``u_reset_ctrl/band_enable_q[1]`` at 516.6 ps against a mean of 566.3 ps; the 40 ps lead
       is about 5 ps too large at the routed mean. The pending row was taken out before the run
       on the expectation that the lead kept it inside; it is back in the list
   * - drc
     - fail: 4 markers of M6.W.3 (M6 width an even multiple of its minimum), two at the foot of
       the band where the partition clock trunk runs at double width on M6. The row had been taken
       out on the expectation that the M7 straps were the only cause; it is back in the list. No
       M7.W.2 marker is left
   * - ir
     - open (tool row): 2.69% VDD, 2.79% VDD_SW, 2.59% VSS at the partitions' centre nodes
   * - levels
     - open: the partition is OPEN (phy-signoff-10)
   * - the other 23 checks (mutants 28 of 30 and 18 of 20 among them)
     - pass

The project's checks on the same final netlists (``make`` targets in that folder): domain-off
passes (0 unknown clamp outputs, 3,353 top flops known, 24,536 blocks, 0 mismatches); ``make
ir-top`` reads 1.39% on VDD, 1.55% on VDD_SW and 1.76% on VSS against 1.8% with the new M7 straps;
``make check-targets`` passes 23 of 23 (SLVT 0.70% and 2.25%, channels 5.4 um); ``make
clock-check`` passes; the scan flush passes 48 of 48 chains; the four-state reset check passes at
both levels. Flat timing was still running at the end of the session.

Trial with the strip nets untouched (shim-route-6)
--------------------------------------------------

The same placement was built on in a folder of its own with the tree stage of 35f30d4 and the top
ECO setting of 3acdcb2, the flow as committed at the end of this work (six threads; its first ECO
still had the old setting, stopped with the same range error, and was run again).

.. code-block:: text

   timing: global route repair, setup WNS -44.7 ps and TNS -3553.8 ps at SS, hold WNS 14.0 ps at SS and 4.2 ps at FF
   timing: routed, setup WNS -36.1 ps and TNS -184.2 ps at SS, hold WNS -0.1 ps at SS and -14.1 ps at FF
   eco: 31 pins over the slew limit at SS before the swaps, 10 after
   timing: final, setup WNS -31.7 ps and TNS -153.6 ps at SS, hold WNS 0.9 ps at SS and -13.5 ps at FF

Detailed routing took 106 minutes to 0 markers. Against shim-route-5, setup improves from -67.8 to
-31.7 ps and the pins over their slew limit fall from 76 to 10 (now mostly partition scan inputs,
up to 238 ps). Hold at FF is slightly worse (-13.5 ps). This layout has not been signed off, and
its acceptance checks have not run.

