shim-route-2: the top to GDS
============================

The top was built from its floorplan to GDS on eight threads (``make gds-shim``) on the views of the
rebuilt partition (phy-route-3), with the scripts of commit 96cccb5 up to the ECO stage and those of
2fd086a for the finish stage. It is the top's first complete layout. The changes from shim-route-1 came
from reading that run's global routes (``shim_route_1.rst``) and three scratch trials of the top's
placement, tree and global route:

- global placement at a density of 0.30, routability-driven (0.60 before);
- leaves of at most 12 sinks within 20 um, and leaves that straddled the calendar memories split;
- a BUFx12 at each partition clock pin, and the clock wires repaired before the balance;
- repair at global route without the incremental router, and a second global route after it;
- repair buffers that repair had legalized outside the strip fences joined to them.

The first finish stage stopped in ``check_placement`` on the fences (a range error); the fences are now
taken off after routing. The first netlist drove ``scan_out[8]`` to ``[15]`` from both the partitions
and the new scan output buffers, because the partitions' nets kept the ports' names. The finish stage
now renames such nets, and was run again.

.. code-block:: text

   timing: place at SS, WNS -4.1 ps, TNS -45.7 ps
   cts: 6 leaves split at the calendar memories
   cts: 7 delay stages, partition registers at 566.5 ps, top registers at 571.6 ps
   timing: repair, setup WNS -7.1 ps and TNS -23.8 ps at SS, hold WNS 6.5 ps at SS and 5.9 ps at FF
   clock: repair, clock pin slew at most 58.7 ps, 434 tree buffers, 2781 hold buffers
   Total          5151628        813173           15.78%             0 /  0 /  0
   timing: global route repair, setup WNS -98.7 ps and TNS -16940.3 ps at SS, hold WNS -57.3 ps at SS and -57.2 ps at FF
   [INFO DRT-0199]   Number of violations = 0.
   timing: final, setup WNS -33.7 ps and TNS -169.1 ps at SS, hold WNS -64.4 ps at SS and -61.4 ps at FF
   clock: final at SS, 3079 registers, insertion 514.2 to 645.7 ps (mean 549.4), skew 131.5 ps, memories 307.7 to 617.1 ps
   clock: final, clock pin slew at most 99.8 ps, 434 tree buffers, 3496 hold buffers

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route, repaired
     - Final (extracted)
   * - setup WNS / TNS at SS (ps)
     - -7.1 / -24
     - -98.7 / -16,940
     - -33.7 / -169
   * - hold WNS at SS / FF (ps)
     - +6.5 / +5.9
     - -57.3 / -57.2
     - -64.4 / -61.4
   * - register skew at SS (ps)
     - 74.0
     - 124.5
     - 131.5
   * - clock pin slew at SS (ps)
     - 58.7
     - 110.2
     - 99.8
   * - hold buffers
     - 2,781
     - 3,496
     - 3,496

Global routing used 15.8% of the resources with no overflow and took 15 minutes with its repair and
second route. Detailed routing ended with no marker after 36 minutes (465,623 um of wire).

The tree met its figures on placement parasitics, but the routed tree is worse: leaves route on M2 and
M3, and the register skew grew from 74 to 132 ps. Hold then fails by up to 64 ps, mostly from the
partitions' outputs into the crossbar's client registers, whose clocks arrive 250 ps after the partition
pins at FF while the partitions' clock-to-output is 168 ps. Hold repair at global route put in 715 more
buffers, and the second global route took back what it had gained. The worst setup paths end at the
triplicated handshake registers of ``cal_switch`` (-33.7 ps).

The ECO stage swapped 142 cells to RVT on hold paths (``eco_swaps.txt``) and none on setup paths, without
moving the SS figure. Its second round read -1,213.8 ps for the worst setup over both corners, which the
final report, at SS, does not show. A replay on the routed database later traced it to a stale required
time in OpenSTA after the first round's ``replace_cell`` swaps, at ``u_xbar_tx/port_data_q[314]_reg/D``,
whose path has +155.0 ps: the cached slack was minus the arrival. ``sta::find_requireds`` restores -33.7 ps,
and the ECO now calls it before each round. The sign-off run on this layout is shim-signoff-1.
