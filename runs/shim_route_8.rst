shim-route-8: the top's ECO reads slew at FF too
===============================================

shim-route-7 ended with 22 pins over their slew limit at FF in every mode, all loads of one net in the
transmit crossbar (worst ``u_xbar_tx/_5687_/B`` at 335.5 ps against 320 ps in shim-signoff-4), while the
same net passed at TT (318.9 ps) and SS. The kit's input capacitances grow from SS to FF (0.985, 1.050
and 1.154 fF at pin B of ``NOR2x1_ASAP7_75t_L``), and the net, ``u_xbar_tx/net5426``, drives 76 loads
(50 to 87 fF of pin capacitance from SS to FF) from a BUFx10. It carries the core reset's fan-out
(``u_core_reset/rst_sync_n_reg`` through the crossbar's reset buffers), with at least 122 ps of setup
slack at SS on every path through it. The top's ECO script read slew at SS only.

``eco_flexe_shim.tcl`` now lists the pins over their limit at SS and at FF. Nothing else changed, so
the top was built again from its ECO stage on shim-route-7's routed database (the stamps of every
earlier stage were unchanged), at eight threads in the checkout's own build folder (commit b12329a).

The ECO stage
-------------

.. code-block:: text

   timing: threshold swaps, setup WNS 10.3 ps and TNS 0.0 ps at SS, hold WNS 1.3 ps at SS and -8.4 ps at FF
   eco: slew buffer beside partition input u_phy1/scan_in[0]
   eco: slew buffer beside partition input u_phy1/scan_in[7]
   eco: slew buffer beside partition input u_phy2/scan_in[4]
   eco: slew buffer beside partition input u_phy3/xb_tx_data[104]
   eco: slew buffer on cfg_rdata[108] for 1 of 1 loads, 150.4 um from the driver
   eco: slew buffer on u_xbar_tx/net5426 for 48 of 76 loads, 22.8 um from the driver
   eco: 141 cells added, 0 pins over the slew limit at SS or FF after (unextracted)
   timing: top ECO, new wires unextracted, setup WNS 16.7 ps and TNS 0.0 ps at SS, hold WNS 4.9 ps at SS and -6.1 ps at FF
   timing: final, setup WNS 16.8 ps and TNS 0.0 ps at SS, hold WNS 6.3 ps at SS and 3.9 ps at FF

The threshold swaps, the clock stages (the three handshake copies of ``cal_switch``) and the 132 hold
buffers are those of shim-route-7; the one new cell is the BUFx6f beside the crossbar net's driver. The
ECO's detailed route took 37 minutes on eight threads (799 markers after the first pass, 0 after the
seventh), and the flow's final report lists no pin over its slew limit at SS or FF (``final.electrical.txt``
is empty).

.. image:: ../doc/images/flexe_shim_final.png
   :width: 100%

Sign-off (shim-signoff-5)
-------------------------

The whole sign-off run with ``--record`` (``signoff run signoff/flexe_shim.toml -j 6 --out
build/signoff/flexe_shim --record``, signoff 1.6d, commit b12329a, 68 minutes) ended SIGNOFF OPEN:
28 checks pass, and two stay open, both listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - pass in every mode at SS, TT and FF: no pin over its slew or capacitance limit; the worst slew
       is at partition inputs against their 80 ps (79.5 ps at ``u_phy1/xb_tx_data[100]`` at SS,
       67.7 ps at ``u_phy3/xb_tx_data[118]`` at FF)
   * - slack
     - pass: setup +5.2 ps at SS (``scan_in[16]`` to ``u_phy1/scan_in[0]``), +116.4 ps at TT,
       +174.7 ps at FF; hold +14.8 / +5.8 / +4.0 ps at SS / TT / FF, in func, func_200g and shift
   * - clocks
     - pass: port register skew 43.1 ps at SS against 44.4 ps (``u_reset_ctrl/pcs_enable_q[1]`` at
       525.8 ps, mean 568.9 ps), clock pin slew 21.7 ps at TT
   * - drc
     - pass: 258 rules on 175 of the die's 874 windows (sign-off draws the windows); 582,285
       markers in 16 rules that stock blocks break too are not judged by sign-off
   * - mutants
     - pass: 28 of 30 and 18 of 20 in control logic
   * - power
     - pass: 380.8 mW at TT on the workload run, 100% of 71,985 pins annotated
   * - ir
     - open (tool row, tried again): 2.69% VDD, 2.79% VDD_SW, 2.59% VSS, worst at the centre nodes of
       ``u_phy0`` and ``u_phy2``, as in shim-signoff-3 and shim-signoff-4
   * - levels
     - open: the partition is OPEN (phy-signoff-10, on its mutants)
   * - the other 22 checks
     - pass

Against shim-signoff-4 only electrical changed its verdict; the other figures moved by at most
0.1 ps (setup +5.1 to +5.2 ps at SS, hold at FF +3.9 to +4.0 ps).

Acceptance checks
-----------------

The acceptance checks ran on this layout as ``make`` targets in the checkout, at four threads
(``flat-timing`` to ``ir-top``, 00:18 to 01:58 UTC, beside the sign-off run). All pass, and each
``-bad`` target fails its spoiled input as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - pass: func setup +9.2 / +122.5 / +180.5 ps and hold +14.8 / +5.8 / +3.6 ps at SS / TT / FF;
       func_200g and shift met at every corner
   * - ``make clock-check``
     - pass: no clock pin over its limit; at SS the registers of both levels on ``clk`` arrive at
       511.0 to 627.3 ps (mean 542.3 ps), the 54 memories at 528.0 to 572.5 ps
   * - ``make check-targets``
     - pass, 23 of 23: SLVT 1.28% at the top and 0.70% in the partition, channels 5.4 um
   * - ``make check-tmr``
     - pass, 3 of 3 registers in three copies
   * - ``make scan-flush``
     - pass, 48 of 48 chains
   * - ``make reset-x``
     - pass at both levels
   * - ``make domain-off``
     - pass: 668 clamp gates and 3,353 top flops known in every checked cycle, 24,536 client
       blocks received and 0 mismatches against the recording (1,537 s)
   * - ``make ir-top``
     - pass: 1.39% on VDD, 1.55% on VDD_SW and 1.76% on VSS against 1.8% (9.72, 10.88 and
       12.29 mV), at the top's power of shim-signoff-5 and the partition's of phy-signoff-10

The RTL-level checks of the acceptance list ran again too (02:01 to 02:30 UTC, two threads), though
no RTL changed: ``make seu`` (every upset run), ``make mode-change`` and ``make mode-change-bad`` pass,
as do ``make ir-top-bad`` (the check fails at three times the partitions' power) and ``make
check-views-bad`` (the supply check fails with ``u_phy2`` on VDD).

Whole-die deck
--------------

Sign-off's drc check runs the kit's deck on a draw of the die's 10 um windows: 175 of the top's
874 and 36 of the partition's 121. To look at more of them, the check was run again alone on other
draws (``signoff run ... --only drc --seed N``, each in a folder of its own):

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Result
   * - ``flexe_shim`` (shim-route-8)
     - shim-signoff-5 (the whole run), seed 2, seed 3
     - 175 each, of 874
     - pass in each: 0 markers in the rules that sign-off judges (42 and 45 minutes for the
       second and third draws at ``-j 6``)
   * - ``flexe_phy`` (phy-route-5)
     - phy-signoff-10 (the whole run), seed 2, seed 3
     - 36 each, of 121
     - pass in each: 0 markers in the rules that sign-off judges (19 and 16 minutes at ``-j 2``)

The draws overlap, so together they cover fewer windows than the sum of their sizes: at most 525 of
the top's 874 and 108 of the partition's 121. How many distinct windows they reached was not
counted.

The kit's deck as installed (deep mode) was also started over each level's whole GDS. Neither run
got past the rule ACTIVE.W.2 (line 186 of 561, a chain of twelve ``without_bbox_height`` filters):
the top's stayed on it for 70 minutes and the partition's for 55, each on one core, and both were
stopped. A copy of the deck in tiled mode (its ``deep`` line taken out, tiles of 40 um, six threads)
spent over 11 minutes on the partition's well rules (line 160) and was stopped as well. The whole-die
target that ran the deck was taken out again; the windows that no draw reached stay unchecked.
