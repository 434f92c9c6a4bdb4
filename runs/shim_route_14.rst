shim-route-14: port budgets read with the wires, repeaters into partition inputs
=================================================================================

Shim-route-13 (``shim_route_13.rst``) missed setup at sign-off by 2.0 ps at SS from ``scan_in[16]`` into
``u_phy1/scan_in[0]`` (shim-signoff-8), where the flow's final report read +13.5 ps. This run finds the
cause, mends it in the top's ECO, and takes shim-route-13's changes into the flow with it.

Cause
-----

``runs/port_reference.tcl`` reads a final database in the flow's session of two corners, with the SDC
read before the SPEF, as every stage after the tree reads them, or after it, as sign-off reads them.
The SDC's port budgets count from the register that ``at_mean_arrival`` finds nearest the mean clock
arrival, read from the arrivals that the timer holds when the SDC is read; read first, the SDC saw a
tree without wires. On shim-route-13's final database:

.. list-table::
   :header-rows: 1

   * - Reading
     - Reference register for ``clk``
     - Its arrival at SS, late
     - Setup at ``u_phy1/scan_in[0]``
   * - SDC first (the flow's final report)
     - ``u_xbar_rx/cl_rx_valid[7]_reg``
     - 610.2 ps
     - +13.46 ps
   * - SPEF first
     - ``u_xbar_rx/g_out[4].data_out_q[14]_reg``
     - --
     - -1.75 ps
   * - sign-off (SS alone, SPEF first; shim-signoff-8)
     - ``u_xbar_rx/g_out[6].data_out_q[34]_reg``
     - 625.7 ps
     - -1.98 ps

The input budgets at SS were thus read 15.5 ps early by the flow, and the output budgets as much late.
Read with the SPEF first, no other endpoint was within 15 ps of setup but two partition inputs of PHY 3
(``oh_spacing[7]`` at +10.9 ps and ``oh_spacing[2]`` at +14.1 ps, register paths, read alike both ways),
and the worst hold stayed +2.1 ps at FF. On phy-route-5's final database the partition's reference moves
by 2.3 ps (``u_rx/u_deskew/align_fault_reg`` at 248.4 ps against ``u_rx/u_rxq/g_bank[0].out_client[0]_reg``
at 250.7 ps at SS), and its worst port path reads +9.7 ps the flow's way and +12.0 ps with the SPEF first.

The path itself ran from the port's buffer ``wire2690`` (BUFx12f, beside the port) over 203 um of wire
to the ECO's slew buffer beside the partition pin: 89 ps of wire and 145 ps to the buffer's output at SS.
The ECO places that slew buffer and cannot time its new wire, so its path read hopeful there too.

Changes
-------

- ``flow/eco_flexe_shim.tcl`` reads its SPEF, then the SDC, then the SPEF again (the SDC's loads reach no
  net whose reduced model was read before them).
- The same script puts a repeater (BUFx6f) at the middle of the span from a driver to each slew buffer
  that it places beside a partition input, where the span is more than 80 um, whatever the path's slack.
- A first ECO of this run also put a repeater on the longest span of any path into a partition input
  within 15 ps of setup. At ``u_phy3/oh_spacing[7]`` that span was 113 um from a BUFx3, and the final
  report went from +10.9 to -18.6 ps there, 99.1 ps from place6621's output to place6620's. That rule was
  taken out and the ECO ran again; the figures below are from the second ECO.
- Shim-route-13's changes (``shim_route_13.patch``) are in the flow with it: the kit's hold buffers at the
  top's tree stage, both levels' models with their derates in their check arcs, a hold margin of 6.5 ps at
  partition inputs in the top's ECO, and bumps drawn as 16 um pads.

The stages that both levels share still read the SDC before their parasitics (``doc/flow.rst``, Port
budgets and parasitics). Changing them rebuilds both levels, which is left for their next rebuild.

Run
---

``make gds-shim THREADS=8`` in the checkout of shim-route-13, from its routed database: the ECO stage
(``eco.tcl``'s extraction and threshold swaps, ``eco_apply.tcl``, then ``eco_flexe_shim.tcl``), the final
database and the GDS, 08:03 to 09:10 for the second ECO. The tree, global and detailed routes are
shim-route-13's. ``make update-views THREADS=8`` followed.

.. code-block:: text

   timing: routed, setup WNS 4.8 ps and TNS 0.0 ps at SS, hold WNS -6.7 ps at SS and -16.2 ps at FF
   timing: threshold swaps, setup WNS 4.8 ps and TNS 0.0 ps at SS, hold WNS -6.7 ps at SS and -9.9 ps at FF
   timing: before the top ECO, setup WNS 4.8 ps and TNS 0.0 ps at SS, hold WNS -6.7 ps at SS and -9.9 ps at FF
   eco: repeater at (80.4, 144.0) between wire2690/Y and eco_slew_111628/A, a span of 203.8 um on the path to u_phy1/scan_in[0] (setup 124.1 ps)
   eco: 175 cells added, 0 pins over the slew limit at SS or FF after (unextracted)
   timing: top ECO, new wires unextracted, setup WNS 11.0 ps and TNS 0.0 ps at SS, hold WNS 10.1 ps at SS and 4.1 ps at FF
   timing: final, setup WNS 11.0 ps and TNS 0.0 ps at SS, hold WNS 8.5 ps at SS and 1.0 ps at FF
   clock: final at SS, 3260 registers, insertion 561.6 to 641.0 ps (mean 587.2), skew 79.3 ps, memories 364.5 to 597.6 ps
   clock: final at FF, 3260 registers, insertion 342.1 to 391.9 ps (mean 357.7), skew 49.8 ps, memories 227.9 to 364.0 ps

The ECO added 8 slew buffers beside the scan inputs 0, 1, 2, 4 and 6 of PHY 1 and 0, 1 and 2 of PHY 2,
8 repeaters in front of them over spans of 199 to 208 um (the setup that it prints for them is the
unextracted reading), 8 clock stages as in shim-route-13, and 151 hold buffers at 138 pins, 77 of them
partition inputs (326 at 285 pins and 224 in shim-route-13). Its detailed route ended with 0 markers.
The final database holds 2,092 hold cells (2,267 in shim-route-13): by the ends of their chains, 573 on
input port paths, 463 at register data inputs, 673 at scan inputs, 77 at partition inputs and 306
elsewhere.

The final report still reads the SDC first. Read both ways by ``runs/port_reference.tcl`` on this run's
final database: with the SDC first the reference is ``u_xbar_rx/cl_rx_valid[7]_reg`` (574.6 ps at SS,
351.9 ps at FF, midway between early and late), setup +10.99 ps and hold +0.97 ps; with the SPEF first it
is ``u_xbar_rx/g_out[4].data_out_q[14]_reg`` (587.3 and 357.6 ps), setup +10.99 ps and hold +2.00 ps.
Either way only ``u_phy3/oh_spacing[7]`` and ``[2]`` (+10.99 and +14.14 ps) lie within 15 ps of setup.
Sign-off, one corner a session with its SPEF first, read the same setup and hold (shim-signoff-9, below).

Sign-off and checks
-------------------

- shim-signoff-9 (``signoff run signoff/flexe_shim.toml -j 8 --record``, signoff 1.6d, 09:37 to 10:47):
  SIGNOFF OPEN on ir and levels, 28 passed, ``record`` N/A as the run wrote its figures. Slack passes
  54 of 54 items: setup +11.0 ps at SS (``u_regs/oh_spacing[7]_reg`` into ``u_phy3/oh_spacing[7]``),
  +142.6 ps at TT and +203.1 ps at FF; hold +8.5, +6.4 and +2.0 ps at SS, TT and FF. Clock pin slew at
  TT 19.0 ps. Mutants 28 of 30 and 18 of 20 in control logic; lines 99.1% and branches 98.7%. The deck
  passed on its 175 of the die's 874 windows. The drop, still the ``tool:`` row, reads 2.10% on VDD,
  1.96% on VDD_SW and 1.97% on VSS, at the centres of PHYs 0, 2 and 1, as in shim-signoff-8. Levels
  waits on the partition (phy-signoff-12, SIGNOFF OPEN on its mutants).
- ``make flat-timing``: met in every corner and mode. Setup +16.7 / +164.9 / +215.2 ps and hold +8.5 /
  +6.4 / +2.0 ps at SS / TT / FF in ``func`` (``func_200g`` alike, setup +44.1 ps at SS); ``shift`` hold
  +18.6 / +9.4 / +2.0 ps. The least hold at a partition boundary is +6.8 ps at FF (+12.1 ps in
  shim-route-13, whose ECO put 224 hold buffers at partition inputs against 77 here).
- ``make scan-flush``: 48 of 48 chains. ``make domain-off``: passes (0 mismatches over 24,536 blocks),
  and ``make domain-off-bad`` catches its unclamped output. ``make reset-x`` and ``make reset-x-bad`` pass.
- ``make ir-top``: 0.85% on VDD, 0.74% on VDD_SW and 1.11% on VSS (its source check passes on the 1,168
  points); ``make ir-top-bad`` fails at three times the partitions' power, as it must.
- ``make clock-check``: 0 clock pins over the limit at either level, at SS, TT and FF in every mode.
  ``make check-targets``: 23 of 23 at the top (SLVT 0.95%, channels 5.4 um) and 4 of 4 at the
  partition (SLVT 0.70%). ``make check-targets-bad`` catches each of its 28 broken layouts, and
  ``make scan-flush-bad`` its broken chain.
- Not run again: ``make check-tmr``, ``make seu`` and the mode-change runs, which read the RTL or the
  synthesized netlists, unchanged since release-run-2.

Worst paths
-----------

Excerpts of shim-signoff-9's reports (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` in its
folder), the clock paths shortened to their ends. The setup path is a register path, read alike with the
SDC before or after the SPEF; the hold path ends at a scan input behind one of the ECO's clock stages.

.. code-block:: text

   Startpoint: u_regs/oh_spacing[7]_reg    Endpoint: u_phy3 (flexe_phy model)    Path Type: max, SS
                       0.0197    0.0014    0.6197 ^ u_regs/oh_spacing[7]_reg/CLK (SDFHx1_ASAP7_75t_L)
        3    3.7102    0.0580    0.0814    0.7011 ^ u_regs/oh_spacing[7]_reg/QN (SDFHx1_ASAP7_75t_L)
        7   11.2748    0.0352    0.0834    0.8223 v place6624/Y (BUFx5_ASAP7_75t_L)
        1   28.0924    0.0985    0.0459    0.8682 v place6623/Y (BUFx3_ASAP7_75t_L)
        2    7.3687    0.0444    0.1358    1.0040 v place6622/Y (BUFx2_ASAP7_75t_L)
        1   20.2416    0.0707    0.0531    1.0571 v place6621/Y (BUFx3_ASAP7_75t_L)
        1    2.6564    0.0213    0.0640    1.1211 v place6620/Y (BUFx2_ASAP7_75t_L)
                       0.0215    0.0012    1.1223 v u_phy3/oh_spacing[7] (flexe_phy)
                       0.0295    0.0056    1.2385 ^ u_phy3/clk (flexe_phy)
                                -0.0270    1.2115   clock uncertainty
                                 0.0115    1.2230   clock reconvergence pessimism
                                -0.0898    1.1333   library setup time
                                           0.0110   slack (MET)

   Startpoint: u_xbar_tx/select_q[14]_reg  Endpoint: u_xbar_tx/select_q[15]_reg  Path Type: min, FF
                       0.0094    0.0007    0.3400 ^ u_xbar_tx/select_q[14]_reg/CLK (SDFHx1_ASAP7_75t_L)
        4    3.6293    0.0258    0.0354    0.3754 v u_xbar_tx/select_q[14]_reg/QN (SDFHx1_ASAP7_75t_L)
                       0.0258    0.0002    0.3756 v u_xbar_tx/select_q[15]_reg/SI (SDFHx1_ASAP7_75t_L)
                       0.0064    0.0001    0.4034 ^ u_xbar_tx/select_q[15]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.4114   clock uncertainty
                                -0.0412    0.3702   clock reconvergence pessimism
                                 0.0034    0.3736   library hold time
                                           0.0020   slack (MET)

The picture of the routed top in the README and the drop maps of the integration notes are this run's
(``make pictures``, ``make ir-maps``).
