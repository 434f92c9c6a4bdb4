phy-route-4: the partition's grid doubled, and its sign-off runs
================================================================

The partition was built again from its power grid (commit 4bb7886, eight threads), synthesis and
floorplan being unchanged. phy-signoff-3 had left the static drop at 0.726% against 0.6%, worst at a
memory clock buffer in the 4.32 um pin channel between two facing transmit queue macros, which one
0.12 um M5 strap fed. Trial analyses of phy-route-3's placement at equal power gave:

.. list-table::
   :header-rows: 1

   * - Core grid
     - VDD drop
   * - M5 0.12 um and M6 on 5.4 um (phy-route-3)
     - 0.57%
   * - M5 on 2.7 um
     - 0.56%
   * - M6 on 2.7 um
     - 0.51%
   * - M5 0.216 um
     - 0.44%
   * - M5 0.216 um, M5 and M6 on 2.7 um (this run)
     - 0.41%

With M5 straps on 2.7 um every pin channel holds a strap of each net whatever the channel's position.
The M6 straps, the partition's supply pins, double to 39 a net, which also doubles the joints to the
top's M7. Setup is now repaired with 8 ps in hand at the tree and at global route. Detailed routing
took 82 minutes (67 in phy-route-3).

.. code-block:: text

   timing: repair, setup WNS 7.2 ps and TNS 0.0 ps at SS, hold WNS 28.4 ps at SS and 10.7 ps at FF
   timing: global route repair, setup WNS 7.5 ps and TNS 0.0 ps at SS, hold WNS 27.2 ps at SS and 4.4 ps at FF
   [INFO DRT-0199]   Number of violations = 0.
   eco: 11 pins over the slew limit at SS before the swaps, 1 after
   timing: final, setup WNS 9.7 ps and TNS 0.0 ps at SS, hold WNS 27.7 ps at SS and 3.8 ps at FF
   clock: final at SS, 5121 registers, insertion 233.0 to 274.7 ps (mean 250.5), skew 41.7 ps, memories 250.2 to 276.3 ps
   clock: final, clock pin slew at most 54.0 ps, 439 tree buffers, 3021 hold buffers

The first whole sign-off run, phy-signoff-4, passed ir at 0.535% (3.74 mV) and failed electrical: 11
pins over the 320 ps slew limit at SS, behind OAI22x1 and AO22x1 gates whose single loads stand up to
68 um away. Repair at global route had seen these nets under the limit on their estimated wires. The ECO
stage now swaps the driver of each such net to SLVT unless hold suffers, which cleared 10 of them; the
last driver is already the largest OAI22, so its load stays at 330 ps. Buffering it needs a slew margin
in the global route's repair and a new detailed route, which this run did not take.

.. list-table::
   :header-rows: 1

   * - Figure
     - phy-signoff-3
     - phy-signoff-5
   * - Static drop, VDD
     - 0.726%
     - 0.535% (3.74 mV)
   * - Setup at SS / TT, func
     - +1.9 ps / --
     - +12.1 ps / +55.1 ps
   * - Hold at SS / TT / FF
     - -- / -- / +6.1 ps
     - +27.7 / +11.8 / +3.8 ps
   * - Slew misses at SS
     - 0
     - 1 (330 ps, open)
   * - Mutants
     - 24 of 30
     - 24 of 30 (open)
   * - Power at the workload
     - 88.9 mW
     - 89.1 mW
   * - Verdict
     - OPEN (ir, mutants)
     - OPEN (electrical, mutants)

phy-signoff-5 (commit c98587f, whole, ``--record``) passed 26 checks. Hold at FF is thin at +3.8 ps;
flat timing at the top takes a few ps more off it (the flow notes). Not run on this layout yet: the own
checks (scan flush, four-state reset, domain-off, targets, clock check).

The memories' M4 supply bars were then added to the partition's own cell in the stream (commit 25a3906),
for the top's DRC. phy-signoff-6 (commit 25a3906, whole, ``--record``) on that GDS gave the same verdict
as phy-signoff-5: SIGNOFF OPEN, 26 checks passed, drc and lvs among them, open electrical and mutants.
