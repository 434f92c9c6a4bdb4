shim-route-13: hold buffers at the tree, derates in the models' check arcs, bump pads
=====================================================================================

Three changes were made together (``shim_route_13.patch`` beside this record), and the top was built
again by ``make`` from its floorplan in a checkout of its own. Sign-off failed on one setup path at SS
(below), so the changes were not taken into the flow with this run. Shim-route-14 (``shim_route_14.rst``)
found the cause of the miss, mended it in the top's ECO, and took these changes into the flow.

- The partition's and the top's timing models carry the derates inside their level in their setup and
  hold arcs (``flow/model_derates.tcl``, sourced by ``timing_model.tcl`` and ``top_model.tcl``).
  ``write_timing_model`` leaves ``set_timing_derate`` out, and the partition's model had read hold at
  its inputs 5.9 to 12.6 ps more hopeful than its gates at FF (``runs/shim_route_12.rst``). After a model
  is written, each input is timed inside the level with and without the functional SDC's derates, at
  the input slew of the arc and with an input delay of 0 ps on the arc's clock, and its setup and hold
  values are raised by the slack that the derates take. This is the trial ``model_derates.patch`` of
  shim-route-12, made general for several clocks (the top's ``scan_en`` has arcs on ``clk`` and
  ``pclk``).
- The top's tree stage may use the kit's RVT hold buffers (``cts_flexe_shim.tcl``, the change of
  ``runs/shim_route_11.patch``), and the top's ECO mends hold at partition inputs up to 6.5 ps, at
  other pins up to 4 ps as before (``eco_flexe_shim.tcl``). 6.5 ps is the ECO's 4 ps plus the 2.3 ps by
  which the trial model with derates still read more hopeful than the gates.
- Each bump is a pad of 16 um square: the grid stage gives each of the two M9 straps of the bump's pair
  a supply pin of the strap's width and 16 um long, and writes the pins as sign-off's power sources,
  a point every 2 um along each (``power_sources.toml``, 1,168 points, which the patch copies into
  ``signoff/flexe_shim.toml``; ``flow/check_sources.py``, run by ``make ir-top``, fails when the two
  differ, as it did on the configuration without the pads). Before, each bump was one pin and one source
  point on one strap.

The partition's layout is phy-route-5's; only its timing models changed. Their stage ran again, and
every later stage of the top, since the top's floorplan reads the SS model. phy-signoff-12 signed off
the partition with the new models.

Run
---

``make gds-shim THREADS=8`` in a build folder of its own, with phy-route-5's partition and the top's
synthesis unchanged, from 00:15 to 03:44 (the grid stage ran a second time at 00:24, after the pad
change). ``make update-views THREADS=8`` then took 22 minutes, of which the top's
three models took most: the fold times each of the top's 1,161 inputs four times.

.. code-block:: text

   timing: place at SS, WNS -43.6 ps, TNS -763.8 ps
   timing: tree, setup WNS -172.3 ps and TNS -1405.1 ps at SS, hold WNS -82.1 ps at SS and -55.0 ps at FF
   timing: repair, setup WNS 7.4 ps and TNS 0.0 ps at SS, hold WNS 6.7 ps at SS and 6.0 ps at FF
   timing: global route, setup WNS -97.5 ps and TNS -946.8 ps at SS, hold WNS -20.4 ps at SS and -10.7 ps at FF
   timing: global route repair, setup WNS -37.4 ps and TNS -444.4 ps at SS, hold WNS 13.6 ps at SS and 4.6 ps at FF
   timing: routed, setup WNS 4.8 ps and TNS 0.0 ps at SS, hold WNS -6.7 ps at SS and -16.2 ps at FF
   timing: threshold swaps, setup WNS 4.8 ps and TNS 0.0 ps at SS, hold WNS -6.7 ps at SS and -9.9 ps at FF
   eco: 342 cells added, 0 pins over the slew limit at SS or FF after (unextracted)
   timing: top ECO, new wires unextracted, setup WNS 11.0 ps and TNS 0.0 ps at SS, hold WNS 10.1 ps at SS and 4.1 ps at FF
   timing: final, setup WNS 10.9 ps and TNS 0.0 ps at SS, hold WNS 8.4 ps at SS and 2.1 ps at FF
   clock: final at SS, 3260 registers, insertion 561.6 to 641.0 ps (mean 587.2), skew 79.3 ps, memories 364.5 to 597.6 ps
   clock: final at FF, 3260 registers, insertion 342.1 to 391.9 ps (mean 357.7), skew 49.8 ps, memories 227.9 to 364.0 ps

Global routing ended with no overflow (17.5% of the resources used), and detailed routing and the
ECO's detailed route with 0 markers. The ECO swapped 217 cells' threshold flavour and added 8 slew
buffers, 8 clock stages (at ``u_xbar_tx/select_q`` and ``u_xbar_rx/busy_q`` registers) and 326 hold
buffers at 285 pins, 224 of them partition inputs. The final report lists no pin over its slew limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - shim-route-10 (release 1.0)
     - shim-route-12 (trial)
     - shim-route-13
   * - Hold cells after the tree stage's repair
     - 2,824 (shim-route-8)
     - 1,494
     - 1,731
   * - ECO hold cells (pins)
     - 132
     - 550 (345)
     - 326 (285; 224 partition inputs)
   * - Hold cells in the final database
     - 3,741
     - 2,428
     - 2,267 (1,724 of them HB4xp67)
   * - Final report, setup at SS
     - +16.7 ps
     - +11.2 ps
     - +10.9 ps
   * - Final report, hold at SS / FF
     - +6.3 / +3.9 ps
     - +13.6 / +3.8 ps
     - +8.4 / +2.1 ps
   * - Register skew at SS (final report)
     - 101.5 ps
     - --
     - 79.3 ps
   * - Flat timing, setup at SS / TT / FF, func
     - +9.2 / +122.5 / +180.4 ps
     - +3.8 ps at SS
     - +16.7 / +129.6 / +188.1 ps
   * - Flat timing, hold at SS / TT / FF, func
     - +14.8 / +5.8 / +3.6 ps
     - +5.0 / +9.1 / +3.6 ps
     - +8.4 / +6.4 / +2.1 ps
   * - Flat timing, worst hold at a partition boundary, FF
     - --
     - +7.4 ps
     - +12.1 ps
   * - Scan flush
     - 48 of 48
     - 48 of 48
     - 48 of 48

The census of hold cells by the ends of their chains (the final database) gives 573 on input port
paths, 463 at register data inputs, 673 at scan inputs, 252 at partition inputs and 306 elsewhere.

The model against the gates
---------------------------

``runs/model_hold.tcl`` at FF on this run's netlist and SPEF: on the new partition model, the least
hold at a partition input is +11.8 ps (``u_phy0/phy_rx_data[69]``). Flat, with phy-route-5's gates and
SPEF, the 263 inputs within 25 ps on the model read:

.. list-table::
   :header-rows: 1

   * - Partition
     - Inputs traced
     - Model minus gates
   * - ``u_phy0``
     - 133
     - -0.8 to -0.1 ps
   * - ``u_phy1``
     - 127
     - -0.7 to 0.0 ps
   * - ``u_phy3``
     - 3
     - +0.1 to +0.4 ps

The model now reads hold at the partition's inputs within 0.8 ps of its gates, against 5.9 to 12.6 ps
more hopeful before. The slew at the partitions' ``clk`` pins was 12.2 to 25.6 ps on the model.

The drop with pads
------------------

Before this run was built, sign-off's own drop analysis was run on shim-route-10 (``signoff run
signoff/flexe_shim.toml --only ir``, signoff 1.6d, with only the power sources replaced by those of
16 um pads; shim-ir-4). It read 2.10% on VDD, 1.96% on VDD_SW and 1.97% on VSS, against 2.69%, 2.79%
and 2.59% with one point a bump (shim-signoff-7). The worst points stayed at the centres of PHYs 0, 1
and 2, where sign-off joins each partition's supply pins at one node, so the ``tool:`` row stays open.

Setup at a test port
--------------------

shim-signoff-8 read -2.0 ps of setup at SS in ``func`` and ``func_200g`` from ``scan_in[16]`` into
``u_phy1/scan_in[0]``, the only endpoint of 8,118 that misses; the flow's final report read +13.5 ps at
that pin.

.. code-block:: text

   0.6257 ^ u_xbar_rx/g_out[6].data_out_q[34]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.4000    1.0257 v input external delay
   0.0204    1.0550 v wire2690/Y (BUFx12f_ASAP7_75t_SL)
   0.1449    1.1998 v eco_slew_111628/Y (BUFx6f_ASAP7_75t_L)
             1.2338 ^ u_phy1/clk (flexe_phy)
  -0.0270    1.2068   clock uncertainty
  -0.0087    1.1981   library setup time
            -0.0020   slack (VIOLATED)

- The port's budget (400 ps in ``func``, counted from a register near the mean clock arrival) leaves
  the path to the partition's pin about 170 ps. The port's buffer drives 31 fF of wire to a slew
  buffer that the ECO put beside the partition's pin; wire and buffer take 145 ps.
- The model's setup arc at ``scan_in[0]`` (fall), taken at the 80 ps slew limit, rose from -10.7 to
  +8.7 ps with the derates. Flat timing of the same path, at the pin's real slew of 20 ps, reads
  +21.3 ps, so the scalar arc at the slew limit is the model's larger pessimism here, about 22 ps.
- An sta session on the same netlist, SPEF and SDC read -0.6 ps with SS alone and -0.1 ps with SS and
  FF loaded, with the flow report's required time (1,198.1 ps). The flow's report thus takes the data
  about 15 ps earlier than sign-off and sta do; why was not traced.

Setup arcs indexed by the input slew, in place of one value at the limit, or a budget of the flow's own
report at the partitions' test inputs, are the next steps; neither was tried.

Checks
------

- shim-signoff-8 (``signoff run signoff/flexe_shim.toml -j 8 --record`` in the trial's checkout,
  signoff 1.6d, 66 minutes beside other runs): SIGNOFF FAIL on slack (above). ``rebuilt`` passes on the trial's views; setup at TT and
  FF, hold at every corner, clocks, electrical, corners, sdc, constrained, exceptions, lvs, grid and
  power pass (hold +8.4, +6.4 and +2.1 ps at SS, TT and FF). ir stays open on its ``tool:`` row, tried again: 2.10% on VDD, 1.96% on VDD_SW and 1.97%
  on VSS with the pads, at the centres of PHYs 0, 2 and 1. Routing, mutants, bench, coverage, equiv, gatesim, rtl and drc (on 175 of the die's 874 windows) pass, 27 checks in all; levels is open, the partition being OPEN. Power 380.4 mW. Its figures were written to the
  trial checkout's ``runs/signoff.csv``, not to this one's, whose figures stay those of release 1.0's
  layout.
- phy-signoff-12 (``signoff run signoff/flexe_phy.toml -j 4 --record``, signoff 1.6d, on phy-route-5
  with the new models in ``views/``, 36 minutes beside this run): SIGNOFF OPEN on its mutants alone
  (25 of 30 against 26, pending), 28 passed, ``record`` N/A as the run wrote its figures. Its 15
  figures equal phy-signoff-11's.
- ``make flat-timing``: met at SS, TT and FF in every mode (table above; ``func_200g`` as ``func``, shift
  met with hold +18.6 / +9.5 / +2.1 ps).
- ``make scan-flush``: 48 of 48 chains. ``make check-targets``: 23 of 23. ``make clock-check``: 0
  clock pins over the limit.
- ``make ir-top`` (the partitions' current along their straps; the check of the power sources first
  passed, 1,168 points): 0.85% on VDD, 0.74% on VDD_SW and 1.11% on VSS against 1.8%, where
  release-run-2 read 1.39%, 1.55% and 1.76% with one point a bump.
- Not run on this layout: domain-off, the four-state reset, the SEU script, the mode change and the TMR
  count (the last three read the RTL or the synthesis, which are unchanged).
