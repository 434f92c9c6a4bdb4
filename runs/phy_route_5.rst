phy-route-5: slew buffers on the routed partition, and a model that carries the pins' slew
===========================================================================================

The partition was taken up again from phy-route-4's routed database (commits 70702ce and
1126948, eight threads). Synthesis, floorplan, placement, tree and routes are unchanged. Two
things changed.

The ECO now buffers a net whose pin stays within 30 ps of the slew limit at SS after the
threshold swaps. A buffer goes beside the driver and takes the loads further than half the
furthest one, and only the new buffers are legalized before the changed nets are routed again.
phy-signoff-8 and phy-signoff-9 had left ``u_rx/u_deskew/_09909_/B2`` at 330 ps against 320 ps,
at the end of a 68 um net from an OAI22x1 that global route's repair had seen under the limit.

.. code-block:: text

   eco: 11 pins over the slew limit at SS before the swaps, 1 after
   eco: buffer on u_rx/u_deskew/_04707_ for 1 of 1 loads, 69.1 um from the driver
   ... 8 buffers, all on deskew nets of 47 to 69 um
   timing: final, setup WNS 9.7 ps and TNS 0.0 ps at SS, hold WNS 27.3 ps at SS and 3.6 ps at FF
   clock: final, clock pin slew at most 54.0 ps, 439 tree buffers, 3021 hold buffers

The router read the routed database back from disk and found 270 spacing markers on M1 and M2
that it had not reported when it wrote it, so the ECO's detailed route took 47 minutes (400, 270,
270, then 0 markers). No pin is over the slew limit in the final report.

The timing views are written again with the new model script. write_timing_model gives each
check a single value at the SDC's input edge, and with an ideal edge the top timed a 1,216 ps
edge at ``u_phy3/cfg_addr[4]`` as a 0 ps one. Flat timing of shim-route-4 found 175 ps of setup
there that the model hid, and no limit flagged the 229 partition pins above 320 ps. Setup arcs
are now taken at 80 ps of input slew, hold arcs at an ideal edge, and every data input carries
``max_transition : 80``, so both checks hold for any edge that the top delivers within it.

.. list-table:: ``cfg_addr[4]`` in the SS model
   :header-rows: 1

   * - Model
     - Setup arc (rise / fall)
     - Hold arc (rise / fall)
   * - phy-route-4, ideal input edge
     - -55.9 / -46.3 ps
     - as below
   * - phy-route-5, setup at 80 ps, hold at an ideal edge
     - -30.6 / -20.4 ps
     - 82.6 / 81.9 ps

The LEF abstract is unchanged by the ECO. Not checked here: the partition's flat timing inside
the top, which waits for the top built on these views.
