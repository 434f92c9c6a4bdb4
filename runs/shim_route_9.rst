shim-route-9: scan chains in clock order
========================================

shim-route-8 held 3,741 hold cells, 943 of them in chains that end at scan inputs. The chains are
stitched by location after global placement, before the tree exists, and a census of shim-route-8's tree
(before repair, placement parasitics) found 105 scan inputs below the hold margin at SS and 251 at FF.
This trial orders each chain by its leaves' clock arrival as the last step of the top's tree stage (flow
notes, Clock tree of the top). The script change is ``shim_route_9.patch`` beside this record; it is not
in the flow. The top's ECO also took its hold endpoints by name (``runs/release_run_1.rst``), as the
flow now does. The top was built again from its tree stage, on shim-route-8's placed database and the
partition's views of phy-route-5 (every earlier stamp unchanged), at six threads beside release-run-1,
in a build folder of its own.

Trial before the run
--------------------

On shim-route-8's tree, ordering the chains gave (endpoints below the 6 ps margin, before repair):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - By location, SS
     - By location, FF
     - Clock order, SS
     - Clock order, FF
   * - scan inputs
     - 105 (2.2 ns to mend)
     - 251 (3.8 ns)
     - 7 (0.06 ns)
     - 27 (0.3 ns)
   * - register data inputs
     - 134 (2.8 ns)
     - 137 (2.2 ns)
     - 138 (2.8 ns)
     - 141 (2.3 ns)
   * - paths from input ports
     - 539 (30.1 ns)
     - 544 (19.7 ns)
     - 539 (30.1 ns)
     - 544 (19.7 ns)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - shim-route-8
     - shim-route-9
   * - tree: hold repair
     - 1,302 endpoints, 2,824 hold buffers
     - 808 endpoints, 2,202 hold buffers
   * - tree: after repair
     - setup +8.3 ps, hold +9.1 / +5.6 ps (SS / FF)
     - setup +8.7 ps, hold +9.1 / +6.0 ps
   * - global route, before repair
     - setup -115.5 ps (TNS -819.3 ps), hold -24.8 / -23.3 ps
     - setup -118.0 ps (TNS -1,893.9 ps), hold -14.2 / -8.5 ps
   * - global route, after repair
     - setup -40.2 ps (TNS -4,671.4 ps), hold +7.2 / +5.9 ps, 3,513 hold buffers
     - setup -21.5 ps (TNS -99.0 ps), hold +10.9 / +6.1 ps, 3,011 hold buffers
   * - detailed route
     - 9,584 markers after the first pass, 0 at the end
     - 8,776 after the first pass, 0 at the end (105 minutes on six threads)
   * - ECO's detailed route
     - 799 markers after the first pass, 0 at the end
     - 705 after the first pass, 0 at the end (69 minutes for the stage on six threads)
   * - ECO
     - routed: setup -4.6 ps, hold -3.3 / -8.4 ps; 102 swaps, 6 slew buffers, 3 clock stages, 132 hold
       buffers
     - routed: setup +22.4 ps, hold -5.8 / -10.6 ps; 62 swaps, 7 slew buffers, no clock stage, 86 hold
       buffers (93 cells)
   * - final report
     - setup +16.8 ps, hold +6.3 / +3.9 ps
     - setup +7.7 ps, hold +5.3 / +2.1 ps

The tree's register skew is the same (72.4 ps at SS on placement wires); the chains' hops add up to
12.0 mm against 28.7 mm.

Final database
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - shim-route-8
     - shim-route-9
   * - hold cells (``hold*`` and ``eco_hold*``)
     - 3,741
     - 3,202
   * - chains ending at scan inputs
     - 665 (943 cells)
     - 84 (110 cells)
   * - chains ending at register data inputs
     - 797 (1,338 cells)
     - 772 (1,229 cells)
   * - chains ending at input port buffers
     - 560 (1,246 cells)
     - 560 (1,296 cells)
   * - chains ending at other gates
     - 201 (214 cells)
     - 350 (567 cells)
   * - register skew at SS, final report
     - 101.5 ps
     - 95.7 ps

Checks on the final netlists (six threads):

- ``make scan-flush``: 48 of 48 chains pass, the top's eight in their new order.
- ``make flat-timing``: setup -1.5 ps at SS in func and func_200g, hold +19.0 ps at SS. The miss is on
  the path from ``scan_in[16]`` into the first flop of ``u_phy1``'s chain 0
  (``u_phy1/u_rx/u_rxq/g_bank[1].out_block[34]_reg/SI``), a test port path in the functional mode with
  its 400 ps budget, the same kind of path that binds shim-route-8 (+9.2 ps in flat timing there). The
  ECO put slew buffers beside four of ``u_phy1``'s scan inputs (two in shim-route-8), and the flow's own
  final report, which times the partition by its model, read +7.7 ps. TT and FF were not run, and
  neither was sign-off, since the layout misses setup at SS.

The order is not taken into the flow: the top's ECO must first keep a setup margin on the paths into the
partitions' scan inputs. With that, the order saves about 540 hold cells and 19 ps of setup at global
route on this placement.
