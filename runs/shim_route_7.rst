shim-route-7: the top with a 30 ps clamp enable lead, a single-width M6 trunk and its own ECO
==============================================================================================

The top was built again from the tree stage, on the placement of shim-route-5 and shim-route-6
(the stamps of synthesis to placement were unchanged) and phy-route-5's views, at eight threads in
the checkout's own build folder. Against shim-route-6 the tree stage changes two things:

- the four clamp enable registers of PHYs 2 and 3 are led by 30 ps instead of 40 ps, since 40 ps
  put ``u_reset_ctrl/band_enable_q[1]`` 49.7 ps before the routed port register mean at SS in
  shim-signoff-3, against 44.4 ps;
- the clock trunk's non-default rule keeps double spacing but takes M6 at its own width (32 nm),
  since the double width (64 nm) broke M6.W.3 at two short pieces in shim-signoff-3.

The ECO stage then runs the top's own script, ``eco_flexe_shim.tcl``, after the threshold swaps
(flow notes, ECO).

Tree to detailed route
----------------------

.. code-block:: text

   cts: after 1 delay stages at SS, partition registers at 613.8 ps (233.0 ps insertion), top registers at 633.4 ps
   cts: u_clamp2/pass_pcs rebuilt for 133 clamps, 8 leaves, 9 buffers removed
   cts: u_clamp3/pass_pcs rebuilt for 133 clamps, 8 leaves, 14 buffers removed
   cts: 1067 nets between a partition pin and its strip cell left untouched by repair
   timing: repair, setup WNS 8.3 ps and TNS 0.0 ps at SS, hold WNS 9.1 ps at SS and 5.6 ps at FF
   timing: global route repair, setup WNS -40.2 ps and TNS -4671.4 ps at SS, hold WNS 7.2 ps at SS and 5.9 ps at FF
   timing: routed, setup WNS -4.6 ps and TNS -4.6 ps at SS, hold WNS -3.3 ps at SS and -8.4 ps at FF
   clock: routed at SS, 3260 registers, insertion 525.0 to 626.5 ps (mean 568.0), skew 101.5 ps, memories 323.0 to 559.6 ps
   eco: 30 pins over the slew limit at SS before the swaps, 5 after
   timing: threshold swaps, setup WNS 10.3 ps and TNS 0.0 ps at SS, hold WNS 1.3 ps at SS and -8.4 ps at FF

The tree stage took 13 minutes, global route 22 and detailed route 74 (9,584 markers after the
first pass, 0 after the ninth). At global route the worst paths ran from
``u_reset_ctrl/pcs_enable_q[1]`` through PHY 3's clamp enable tree to ``phy3_tx_data``
(-40.2 ps): the enable crosses from the band to the strip under PHY 3, a wire of 36 fF whose last
hop took 182.6 ps. Routed, the design read -4.6 ps, against -36.1 ps in shim-route-6, and the
threshold swaps took it to +10.3 ps. What the swaps left: hold at FF down to -8.4 ps at the
transmit crossbar's return registers (scan and data inputs), and five pins over their slew limit
at SS, three of them partition scan inputs (up to 232.4 ps at ``u_phy1/scan_in[7]`` against
80 ps) and a crossbar net at 335.6 ps against 320 ps.

The register tree's spread grows from placement to routing: 72.4 ps after the tree, 78.3 ps at
global route and 101.5 ps routed (SS), with the handshake copies of ``cal_switch`` at its early
end. The tree's balance is judged on global routes; the routed spread is left to the ECO's clock
stages here and remains an open point of the tree.

The top's ECO
-------------

``eco_flexe_shim.tcl`` read the routed database after the swaps and timed it on the ECO's
extraction. Its edits are listed in ``eco_top.txt`` of the run.

.. code-block:: text

   timing: before the top ECO, setup WNS 10.3 ps and TNS 0.0 ps at SS, hold WNS 1.3 ps at SS and -8.4 ps at FF
   eco: slew buffer beside partition input u_phy1/scan_in[0]
   eco: slew buffer beside partition input u_phy1/scan_in[7]
   eco: slew buffer beside partition input u_phy2/scan_in[4]
   eco: slew buffer beside partition input u_phy3/xb_tx_data[104]
   eco: slew buffer on cfg_rdata[108] for 1 of 1 loads, 150.4 um from the driver
   eco: 1 clock stages at u_switch/handshake_copy_c[1]_reg, setup 10.3 to 32.2 ps (launched 535.3 ps, hold 52.4 ps)
   eco: 1 clock stages at u_switch/handshake_copy_a[1]_reg, setup 11.7 to 33.3 ps (launched 553.4 ps, hold 50.9 ps)
   eco: 1 clock stages at u_switch/handshake_copy_b[1]_reg, setup 11.7 to 33.3 ps (launched 543.1 ps, hold 50.9 ps)
   eco: 140 cells added, 0 pins over the slew limit at SS after (unextracted)
   timing: top ECO, new wires unextracted, setup WNS 16.7 ps and TNS 0.0 ps at SS, hold WNS 4.9 ps at SS and -6.1 ps at FF
   timing: final, setup WNS 16.6 ps and TNS 0.0 ps at SS, hold WNS 6.3 ps at SS and 3.9 ps at FF

It added 5 slew buffers, 3 clock stages and 132 hold buffers on 126 register inputs (76 of the
transmit crossbar's return-data registers, 23 port-data and 16 return-client registers, most at
scan inputs). The in-session figure of -6.1 ps at FF after the edits counts the new wires as
ideal; the endpoint behind it was not identified. Once routed and extracted again, the final
report reads +16.6 ps of setup at SS and +3.9 ps of hold at FF.

The first run of the stage stopped in detailed routing with DRT-0206: the router reached neither
the ``clk`` nor the ``pclk`` port pin (1 pin not visited) on nets that the ECO had not touched,
after 34 minutes. The script now routes the clock ports' nets again with the touched nets, and the
second run routed to 0 markers in about 40 minutes on eight threads (750 markers after the first
pass).

The flow's final report still reads 22 pins over their slew limit, all loads of one
high-fanout net in the transmit crossbar (worst ``u_xbar_tx/_5687_/B`` at 335.5 ps against
320 ps); the ECO's own reading at SS on the routed extraction did not list them, so no buffer went
there. They were already in the final report of the layout without the top's ECO.

.. image:: ../doc/images/flexe_shim_final.png
   :width: 100%

Sign-off (shim-signoff-4)
-------------------------

The whole sign-off run with ``--record`` (``signoff run signoff/flexe_shim.toml -j 6 --out
build/signoff/flexe_shim --record``, signoff 1.6d, commit a8f5c25, about 70 minutes) ended
SIGNOFF OPEN: 27 checks pass, three are open and listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, 54 of 54 items: setup +5.1 ps at SS (``scan_in[16]`` to ``u_phy1/scan_in[0]``),
       hold +14.8 / +5.8 / +3.9 ps at SS / TT / FF
   * - clocks
     - pass: port register skew 43.1 ps at SS against 44.4 ps (``pcs_enable_q[1]`` at
       525.8 ps, mean 568.9 ps), clock pin slew 21.7 ps at TT
   * - drc
     - pass: 258 rules on 175 of the die's 874 windows (sign-off draws the windows; the
       other 699 were not checked), no M6.W.3 marker left of shim-signoff-3's four; 582,295
       markers in 16 rules that stock blocks break too are not judged by sign-off
   * - mutants
     - pass, 28 of 30 and 18 of 20 in control logic
   * - electrical
     - open: 22 pins over their slew limit at FF in every mode (worst
       ``u_xbar_tx/_5687_/B`` at 335.5 ps against 320 ps), all loads of one transmit crossbar
       net; SS (79.5 ps at the partition inputs' 80 ps limit) and TT (318.9 ps) pass. The
       top's ECO reads slew at SS only.
   * - ir
     - open (tool row): 2.69% VDD, 2.79% VDD_SW, 2.59% VSS at the partitions' centre nodes,
       as in shim-signoff-3
   * - levels
     - open: the partition is OPEN (phy-signoff-10)
   * - the other 21 checks
     - pass (power 380.8 mW at TT on the workload, 100% of 71,983 pins annotated)

The pre-ECO layout had been checked for clocks alone (``--only clocks``, in a folder of its
own): port register skew 43.0 ps, which the ECO's clock stages, all on internal registers, left
at 43.1 ps.

Acceptance checks on this layout (``make`` targets in the checkout): flat timing passes at SS,
TT and FF in every mode (func: setup +9.2 / +121.4 / +179.8 ps, hold +14.8 / +5.8 / +3.6 ps);
the clock check passes (no clock pin over its limit); the target check passes 23 of 23 (SLVT
1.28% at the top); the TMR count passes; the scan flush passes 48 of 48 chains; the four-state
reset check passes at both levels; each ``-bad`` target that ran fails its spoiled input as it
must.
``make ir-top`` on this layout, with the top's power of shim-signoff-4 and each partition's
current along its straps, reads 1.39% on VDD, 1.55% on VDD_SW and 1.76% on VSS against 1.8%
(it passes).

``make domain-off`` on this layout passes (668 clamp gates, 3,353 top flops known, 24,536
client blocks delivered, 0 mismatches against the recording; 26 minutes), and
``make domain-off-bad`` fails its spoiled input as it must.
