shim-route-15 and shim-route-16: the receive flip registered in grp_align
=========================================================================

Both runs are trials of the top on phy-route-6's partition views, taken to global route to judge the
top's setup before the partition and then the top are rebuilt for sign-off. Neither is a sign-off
layout.

Shim-route-15 (``make gds-shim THREADS=8`` on 36b2942, the RTL with the calendar switch's two
directions) read -74.6 ps at SS after global route repair, TNS -4,240 ps, at the handshake copies and
the ``pg_rx_sel`` copies of ``u_switch``. Shim-route-13 and shim-route-14 had read -37 to -45 ps at
this stage and met setup once routed. The run was stopped in detailed route.

Cause
-----

The path starts at ``u_reset_ctrl/band_enable_q[1]``, passes u_clamp3's clamp of ``grp_rx_c`` beside
PHY 3 at x = 348 um, and crosses the band to ``grp_align`` at x = 155 um (146 ps in one buffered span).
There the announcements of the words read decide the receive flip, which the switch's next state
takes in the same cycle: the flip clears ARMED and raises RX_UNARMED, and since the switch has a page
of each direction, ARMED is set and compared against its own page. The excerpt is from
shim-route-15's ``global_route.timing.txt``:

.. code-block:: text

   651.9 ^ u_reset_ctrl/band_enable_q[1]_reg/CLK (SDFHx4_ASAP7_75t_SL)
   793.2 v u_clamp3/_2_/Y (NAND2x2_ASAP7_75t_SL)
   869.6 v u_clamp3/u_grp_rx_c/_0_/Y (AND2x4_ASAP7_75t_SL)
   962.5 v u_align/rebuffer9223/Y (BUFx16f_ASAP7_75t_SL)
  1108.3 v u_align/rebuffer13122/Y (BUFx6f_ASAP7_75t_L)
  1439.1 ^ u_align/_2882_/Y (NOR2x2_ASAP7_75t_SL)          flip, after 11 gates of read and announce logic
  1545.3 v u_switch/handshake_copy_a[1]_reg/D (SDFHx1_ASAP7_75t_L)
         -74.6 slack (VIOLATED)

Change
------

``grp_align`` registers ``flip`` and ``flip_page`` on the edge that issues ``grp_rx_rd``, and the switch
takes the registered flip into ``pg_rx_sel`` an edge later. A partition looks the word's first block
up four cycles after ``grp_rx_rd`` (``read_pending``, ``read_return``, ``feed_first``, then
``feed_frame``), through its own register of ``pg_rx_sel``, so the page still arrives two cycles before
it is needed. The bench shows that margin: with the flip delayed by two more registers every run
still passes, and with three more ``workload``, ``pages`` and ``switch_offsets`` fail (40, 41 and 44
errors, client blocks looked up in the old page). All 18 tests pass with the change.

Shim-route-16
-------------

The same trial with the registered flip (``make`` of the top's global route in a separate build
folder at 3 threads, with phy-route-6's LEF and Liberty given to the top):

.. list-table::
   :header-rows: 1

   * - At SS
     - shim-route-15
     - shim-route-16
   * - after the tree's repair
     - -2.8 ps
     - +5.0 ps
   * - after global route repair, WNS
     - -74.6 ps
     - -68.4 ps
   * - after global route repair, TNS
     - -4,240 ps
     - -233 ps
   * - ``u_switch`` endpoints below 0
     - 7
     - 0

No ``u_switch`` or ``u_align`` endpoint is within the ten worst. The worst is now
``u_xbar_tx/g_return[4].u_gate.u_cell/ENA``, from the core reset synchronizer through the crossbar's
gate enable, whose last net is driven by an INVx3 over 26 fF with 230 ps of slew and 92 ps of library
setup at the gate. Then come ``u_phy3/grp_tx_sync`` (-41.6 ps) and scan inputs of PHYs 1 and 2 (-35.8
ps and less), the class that the top's ECO mends with repeaters. The gate enable is left to the
flow's slew passes and ECO, and is the first path to read in the top's rebuild.
