phy-route-6: the partition rebuilt from the mended RTL
=====================================================

The partition was built again by ``make gds-phy THREADS=8`` from an empty build folder, on commit
4d06693's partition inputs, which the landing commit leaves unchanged. Two RTL mends reach the
partition: the clause 49 error block (``flexe_pkg.sv``) and the transmit pages of a sequencer that
has not started, which follow ``pg_tx_sel`` (``slot_map_tx.sv``). The flow's global route, ECO and
final report now read the SDC again on their own wires (commit b2cac78), so their port budgets count
from the register that sign-off picks. Sign-off of the result is phy-signoff-13
(``signoff run signoff/flexe_phy.toml -j 6 --record``, with the partition's views copied to
``views/``).

.. code-block:: text

   timing: repair, setup WNS 1.5 ps and TNS 0.0 ps at SS, hold WNS 22.3 ps at SS and 9.7 ps at FF
   timing: global route repair, setup WNS -2.0 ps and TNS -3.1 ps at SS, hold WNS 30.7 ps at SS and 4.5 ps at FF
   timing: routed, setup WNS 10.6 ps and TNS 0.0 ps at SS, hold WNS 25.7 ps at SS and 1.1 ps at FF
   eco: 68 pins over the slew limit at SS before the swaps, 39 after
   eco: 9 slew buffers placed and routed
   timing: final, setup WNS 10.5 ps and TNS 0.0 ps at SS, hold WNS 25.7 ps at SS and 5.2 ps at FF
   clock: final, clock pin slew at most 55.4 ps, 438 tree buffers, 2994 hold buffers

.. list-table:: Against phy-route-5 (sign-off figures from phy-signoff-12 and phy-signoff-13)
   :header-rows: 1

   * - Figure
     - phy-route-5
     - phy-route-6
   * - synthesized cells
     - 22,092
     - 22,115
   * - cell area
     - 4,081 um2
     - 4,088 um2
   * - setup at SS / TT (sign-off)
     - +12.2 / +55.2 ps
     - +10.5 / +48.8 ps
   * - hold at SS / TT / FF (sign-off)
     - +27.3 / +11.5 / +3.6 ps
     - +25.7 / +14.7 / +5.2 ps
   * - clock pin slew at TT
     - 36.6 ps
     - 38.1 ps
   * - wire length
     - 173,174 um
     - 168,860 um
   * - static drop
     - 0.534%
     - 0.661% on VSS (fails against 0.6%)
   * - detailed route
     - 3,735 s
     - 6,222 s, then 546, 274, 269, 9, 1, 1 and 0 markers in the ECO's route

Sign-off is SIGNOFF FAIL on ir, with mutants open as before (25 of 30, the pending row) and 27
checks passed, slack, clocks, electrical, drc and the rebuilt views among them.

Drop
----

The worst VSS node is ``clkbuf_leaf_175_clk_regs`` at (10.9, 11.88) um, 4.63 mV. The whole VSS rail
at y = 11.88 um from x = 2 to 15 um reads 4.6 mV, while the rails below it read under 0.7 mV. That
rail runs along the lower edge of the halo of ``u_rx/u_deskew/g_slice[0]``, whose macro spans x =
2.16 to 18.88 um from y = 12.96 um. The M5 straps below the macro stop at the rail beneath it (y =
11.34 um) and the macro's own straps start at 12.96 um, so the rail at 11.88 um takes its first via
stack at the strap at x = 21.3 um and feeds the cells west of it along 19 um of its M1 and M2 rail.
In phy-route-5 that row held less current.
The grid is not changed here: the mend belongs in the partition's grid script (vias or a strap on
the last rail under each macro halo, or no cells on rails without them), which rebuilds the
partition and then the top.

Not run here: the partition's own checks on the final database (scan flush, four-state reset,
targets, clock check), which run with the top's.
