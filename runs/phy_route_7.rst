phy-route-7 to phy-route-9: the memory grid's halo, and slew mended before routing
===================================================================================

Phy-signoff-13 failed on the partition's static drop, 0.661% on VSS against 0.6%, along the row rail
at the outer edge of a deskew macro's halo (``runs/phy_route_6.rst``). These runs rebuild the
partition from the grid stage with the mend, and then from global route and placement for slew. All
three ran by ``make gds-phy`` in the checkout, on the RTL of phy-route-6.

Grid
----

The memory grid's ``-halo`` in ``pdn_flexe_phy.tcl`` is now 0.54 um, half the placement halo. With
the two equal, pdngen cut the core's M5 straps at the rail below the outermost one, so the rail along
a macro's halo edge ran the macro's width on M1 and M2 alone. At 0.54 um the core straps reach that
rail, with a via stack every 2.7 um (a trial grid on phy-route-6's floorplan passed the power-grid
check on both nets). The drop map below is phy-signoff-13's, before the change.

phy-route-7
-----------

``make gds-phy THREADS=10`` from the grid stage. Global route repair read setup -2.9 ps (TNS -4.7 ps)
and the routed database +10.6 ps at SS, hold +24.1 ps at SS and +5.0 ps at FF. Detailed route took
4,217 s with 0 markers. The ECO then listed 17 nets with a pin within 30 ps of the slew limit at SS:
two receive queue nets of 88 and 100 loads (``u_rx/u_rxq/net739`` and ``net1345``) and 15 deskew
nets of one load 53 to 70 um long. The detailed route of their buffers stopped in its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regs/g_copy\[0\].g_word\[1\].data\[25\]_reg/D does not have access point

No buffer or swap was near that flop (at 95.5, 106.1 um). With the partition's ECO margin at 0 the
stage placed no buffer and ended, and the final report read 23 pins over the limit, all loads of the
two queue nets, worst ``u_rx/u_rxq/_5177_/B`` at 334.6 ps against 320 ps. The ECO's own reading had
put those pins under the limit.

phy-route-8
-----------

The partition's global route now repairs slew once more on its new route with a 20% margin, as the
top does twice. From global route (``THREADS=12``): global route repair +7.4 ps, hold +20.6 and +9.6
ps; detailed route 4,521 s, 0 markers; routed +13.8 ps setup and +6.1 ps hold at FF. Three nets were
still within 30 ps (``net1345`` and two deskew nets), and the route of their buffers stopped again
with DRT-1231, in its second pass, at ``u_rx/u_deskew/u_gearbox.partial\[1\]\[13\]_reg/D``.

phy-route-9
-----------

Placement now caps the partition's fanout at 32 before its electrical repair (117 nets, 390 buffers),
and the partition's ECO buffers only pins over the limit. From placement (``make gds-phy THREADS=14``
on e64e4b2), then the views:

.. code-block:: text

   timing: repair, setup WNS 1.5 ps and TNS 0.0 ps at SS, hold WNS 26.4 ps at SS and 9.5 ps at FF
   timing: global route repair, setup WNS -11.5 ps and TNS -14.0 ps at SS, hold WNS 27.9 ps at SS and 4.3 ps at FF
   timing: routed, setup WNS 12.3 ps and TNS 0.0 ps at SS, hold WNS 26.6 ps at SS and 4.1 ps at FF
   eco: 0 pins over the slew limit at SS before the swaps, 0 after
   timing: final, setup WNS 12.3 ps and TNS 0.0 ps at SS, hold WNS 26.6 ps at SS and 4.1 ps at FF
   clock: final, clock pin slew at most 57.4 ps, 438 tree buffers, 3023 hold buffers

The final report lists no pin over its slew or capacitance limit. Global route repair read -11.5 ps
at ``u_rx/u_rxq/g_bank[0].out_block[6]``, behind the new fanout tree of the queue's select (an AO21x1
at 269 ps of slew into a BUFx5 and a BUFx2 of 32 loads); the detailed route put it at +12.3 ps.
Detailed route took 5,374 s on 14 threads with 0 markers, and 172,977 um of wire.

.. list-table:: Against phy-route-6
   :header-rows: 1

   * - Figure
     - phy-route-6
     - phy-route-9
   * - setup at SS (final report)
     - +10.5 ps
     - +12.3 ps
   * - hold at SS / FF (final report)
     - +25.7 / +5.2 ps
     - +26.6 / +4.1 ps
   * - slew buffers placed by the ECO
     - 9
     - 0
   * - hold buffers
     - 2,994
     - 3,023
   * - utilization (``make check-targets``)
     - --
     - 60.9%, SLVT 0.71%

Sign-off
--------

phy-signoff-14 (``signoff run signoff/flexe_phy.toml -j 10 --record``, signoff 1.6d, with the views
copied to ``views/``): SIGNOFF FAIL on gatesim, 28 checks passed.

- ir passes: 0.570% on VDD (3.99 mV at ``clkbuf_memory_10``, 71.98, 58.59 um) and 0.447% on VSS
  (3.13 mV at ``clkbuf_memory_8``, 33.91, 103.68 um). The rail under ``g_slice[0]`` no longer stands out
  (``doc/images/ir_flexe_phy_VSS.png``).
- mutants pass with the extra bench: 26 of 30 and 17 of 20.
- Slack: setup +12.7 / +53.5 ps and hold +26.2 / +16.2 / +4.0 ps at SS / TT / FF. Clock pin slew at TT
  32.1 ps. Electrical: no pin over a limit. Cell area 3,996 um2, power 89.16 mW, wire 172,978 um.
- gatesim fails one item: ``join_switch,join_switch_b`` on the final netlist from random starts 2 and
  3 (``ERROR cycle 56358: PHY 2 transmits before the multiframe start``). It passes on the synthesized
  netlist, from all ones and from start 1, and passed on phy-route-6's final netlist. Its cause is not
  analysed yet.
- The deck passed on its 36 of the 121 windows; the rest are unchecked.

Not run here: the partition's scan flush, four-state reset and domain-off runs, which run with the
top's. ``make check-targets`` on the partition alone passes 4 of 4 (SLVT 0.71%, utilization 60.9%).

phy-signoff-15
--------------

The gatesim miss of phy-signoff-14 was the bench's. A monitor bound into a copy of the gate
simulation showed no ``phy_tx_valid`` from PHY 2 between its link turning on (cycle 48,837) and the
join (cycle 56,358); the pair was counted at the run's first clock edge, from the random power-up
state, before the test turned the upper links off. RTL simulation never counted it, since the output
is unknown there. The PCS model now counts pairs and feeds its far end only once the first reset has
acted (9c5658d). Sign-off's gatesim alone on the same layout then passed 20 of 20.

phy-signoff-15 (``signoff run signoff/flexe_phy.toml -j 3 --record`` on 9c5658d, signoff 1.6d, the
layout and views of phy-route-9): **SIGNOFF PASS**, 29 checks passed; frozen, antenna, levels,
faults and record not applicable. Its figures equal phy-signoff-14's, and its record wrote the same
15 figures to ``runs/signoff.csv``:

- slack: setup +12.7 / +53.5 ps at SS / TT, hold +26.2 / +16.2 / +4.0 ps at SS / TT / FF; clock pin
  slew at TT 32.1 ps;
- ir: 0.570% on VDD and 0.447% on VSS;
- mutants: 26 of 30 and 17 of 20 (80.0% by the shim's bench alone, which is what a release counts);
- gatesim 20 of 20; the deck passed on its 36 of the 121 windows, the rest unchecked.
