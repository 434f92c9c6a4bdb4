shim-route-17 and shim-route-18: the top rebuilt from the mended RTL
====================================================================

Shim-route-17 is the top built by ``make gds-shim THREADS=12`` on e86b5e3, from its floorplan, with the
RTL of the five mends, the registered receive flip and the crossbars' registered gate reset, and with
phy-route-9's partition views. Shim-route-18 is the top's ECO stage and everything after it again, on
shim-route-17's routed database, with the ECO changed as below (accc832). Shim-route-18 is the layout
that shim-signoff-10 signs.

Stages of shim-route-17
-----------------------

Each figure is the stage's own report, setup at SS and hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold SS / FF
     - Notes
   * - tree, after repair
     - +0.6 ps / 0
     - +8.1 / +5.2 ps
     - -53.9 ps before repair
   * - global route, after repair
     - -73.4 ps / -4,446.7 ps
     - +18.7 / -0.3 ps
     - 0 overflow, 523,480 um of wire; worst ``u_phy3/oh_spacing[3]``, then the ``phy3_tx_data`` output
       ports at -34 to -37 ps
   * - detailed route (extracted)
     - -48.5 ps / -48.5 ps
     - -3.1 / -9.6 ps
     - 0 markers after five iterations; one endpoint below 0
   * - threshold swaps (37 cells)
     - -3.9 ps / -3.9 ps
     - +6.0 / -6.5 ps
     -
   * - top ECO, final report
     - -3.3 ps / -3.3 ps
     - +15.6 / +1.9 ps
     - 70 cells added; setup at ``u_phy3/oh_spacing[3]`` left alone, a partition input

Detailed route was started with the global route's miss at one partition input and at PHY 3's output
ports, which the routed and extracted reading put back to one endpoint.

Cause of the last miss
----------------------

The path runs from ``u_regs/oh_spacing[3]_reg`` through the band to PHY 3's pin. Two BUFx3 of the SL
flavour, placed by repair, each drive a long span: ``place6443`` at (177.9, 123.4) um to ``place6442`` at
(274.2, 140.1) um (113 um, 33.9 fF, 157.9 ps from its output to the next one's) and ``place6441`` to
``place6440`` (90 um, 25.7 fF, 70.1 ps). The top's ECO mends setup by delaying a register's clock pin,
which a partition input does not have, so it left the pin alone. An excerpt of shim-route-17's
``final.timing.txt`` at SS:

.. code-block:: text

   583.4 ^ u_regs/oh_spacing[3]_reg/CLK (SDFHx2_ASAP7_75t_SL)
   761.0 v place6444/Y (BUFx2_ASAP7_75t_SL)
   799.4 v place6443/Y (BUFx3_ASAP7_75t_SL)      4 loads, 33.9 fF
   957.3 v place6442/Y (BUFx3_ASAP7_75t_SL)
   994.8 v place6441/Y (BUFx3_ASAP7_75t_SL)      25.7 fF
  1064.9 v place6440/Y (BUFx2_ASAP7_75t_SL)
  1094.1 v u_phy3/oh_spacing[3] (flexe_phy)      required 1090.8
          -3.3 slack (VIOLATED)

On the final database, the same timer session with both BUFx3 replaced by BUFx6f of the SL flavour
read +27.1 ps there (the wires as extracted). The second path below 15 ps was ``scan_in[20]`` into
``u_phy1/scan_in[4]``, +4.6 ps, through the ECO's own repeater and slew buffer, both BUFx6f of the L
flavour, where the ECO's session had read 109.5 ps with their new wires unextracted; with both in the
SL flavour the same session read +17.7 ps.

Change (shim-route-18)
----------------------

``flow/eco_flexe_shim.tcl``: on the worst path into each partition input that misses setup by the
ECO's margin (15 ps), each buffer below BUFx6f that drives a load more than 50 um away takes the BUFx6f
of its own threshold flavour, and is legalized with the new cells; its slew buffers and repeaters are
BUFx6f of the SL flavour. A repeater on such a span had been tried in shim-route-14's first ECO and read
worse (``shim_route_14.rst``).

Shim-route-18 (``make gds-shim THREADS=12``, which redid the ECO stage and what follows) swapped
``place6443`` and ``place6441`` and added 72 cells in all: 13 slew buffers, 12 repeaters, 4 clock stages
and 41 hold buffers (``eco_top.txt``). Its detailed route ended with 0 markers, with no DRT-1231 stop.
The final report reads setup +15.5 ps at SS (``u_xbar_rx/select_q[7]_reg``; ``u_phy1/scan_in[4]``
+17.7 ps) and hold +15.6 ps at SS and +1.9 ps at FF, with no pin over its slew, capacitance or fanout
limit.

Sign-off
--------

Both runs are ``signoff run signoff/flexe_shim.toml --record --out build/signoff/flexe_shim`` on
shim-route-18, the first at ``-j 10`` and the second at ``-j 12``, with the partition's run
phy-signoff-15 (SIGNOFF PASS) under ``build/signoff/flexe_phy``.

- shim-signoff-10 was SIGNOFF FAIL on levels alone: the levels check itself passed, and the pending row
  ``flexe_shim:levels``, kept while the partition was not PASS, then held nothing ("remove the row"). The
  row was taken out, and the static drop row given this run's figures.
- shim-signoff-11 is SIGNOFF OPEN on ir alone, with 29 checks passed; every figure equals
  shim-signoff-10's but the RTL simulation time (39.9 s against 40.7 s).

.. list-table::
   :header-rows: 1

   * - Figure (shim-signoff-11)
     - Value
   * - setup at SS, TT, FF (``func``)
     - +15.5, +125.4, +187.0 ps
   * - hold at SS, TT, FF
     - +15.8, +10.2, +2.7 ps
   * - clock pin slew, clock skew
     - 16.2 ps, 104.1 ps
   * - static drop (ir, pending 'tool:')
     - 1.86% on VDD at (54.9, 67.1) um, 1.82% on VDD_SW at (283.8, 67.1) um, 1.72% on VSS, against 1.8%
   * - drc
     - 0 violations on 175 of the die's 874 windows
   * - mutants
     - 28 of 30, 18 of 20 in control logic
   * - coverage
     - 99.1% of lines, 98.6% of branches
   * - cells
     - 13,126 synthesized, 11,824 logic cells, 20,587 placed; 93,604 in both levels
   * - power at the workload
     - 380.8 mW, 364.5 mW of it in the partitions and memories

The worst drop points lie 2 to 3 um from the centres of ``u_phy0`` and ``u_phy2``, where sign-off joins
each partition's supply pins, as in every top sign-off since shim-ir-2, so the row stays pending with
its 'tool:' reason.

Acceptance checks
-----------------

Each on the final databases of phy-route-9 and shim-route-18 (``make`` of the check, two threads where
it takes them, beside the sign-off runs):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``domain-off``
     - PASS (879 s): 0 cycles with an unknown clamp output, all 3,364 top flops known from cycle 7,495,
       24,528 client blocks and 0 mismatches; ``domain-off-bad`` catches the unclamped output
   * - ``scan-flush``
     - 48 of 48 chains; ``scan-flush-bad`` catches the broken chain ``scan_in[3]`` alone
   * - ``reset-x``
     - PASS at both levels; ``reset-x-bad`` fails at both on the RTL copy without resets
   * - ``flat-timing``
     - setup +7.0 / +145.9 / +203.6 ps and hold +15.6 / +9.9 / +2.7 ps at SS / TT / FF in ``func``, the
       least setup at a partition boundary; ``func_200g`` and ``shift`` met too
   * - ``clock-check``
     - 0 clock pins over the limit at either level, in every corner and mode
   * - ``check-targets``
     - 4 of 4 for the partition and 23 of 23 for the top (SLVT 0.71% and 0.90%, channels 5.40 um);
       ``check-targets-bad`` catches each of its 28 spoiled inputs
   * - ``check-tmr``
     - 9 of 9 in the partition, 3 of 3 at the top
   * - ``ir-top``
     - 0.71% VDD, 0.78% VDD_SW, 1.11% VSS against 1.8%, with the top's instance power of
       shim-signoff-10 (the same figures as shim-signoff-11's); ``ir-top-bad`` fails at three
       times the partitions' power (2.12%, 2.33%, 3.31%). A first ``ir-top-bad`` ran while shim-signoff-11
       had emptied its folder, found no power report and failed; it passed when run again after the
       sign-off
   * - ``seu``
     - 246 copies upset in traffic and 246 during switches, the stored paths and every select copy held;
       the double upset is caught
   * - ``mode-change``
     - ``mode_down``, ``mode_up``, ``cal_unpowered`` and ``cal_unpowered_late`` pass on the bench, and the
       four-state gate replays of ``mode_down`` and ``mode_up`` pass with 0 mismatches;
       ``mode-change-bad`` catches ``skip_clamp``, ``early_release``, ``powered`` and a spoiled replay
