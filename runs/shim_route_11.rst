shim-route-11: the kit's hold buffers at the top's tree stage
=============================================================

The flow keeps every cell whose name matches ``*xp*`` out of repair (the corner setup of the flow
scripts), for the kit's weak xp cells. That pattern also takes the kit's hold buffers, HB1xp67 to
HB4xp67, so every hold buffer that repair puts in is a BUFx2. At 1.5 fF of load and 20 ps of input slew
(OpenSTA on the kit's RVT Liberty):

.. list-table::
   :header-rows: 1

   * - Cell
     - Delay at SS (ps)
     - Delay at FF (ps)
     - Area (um2)
   * - BUFx2_ASAP7_75t_R
     - 30.1
     - 17.2
     - 0.0729
   * - HB1xp67_ASAP7_75t_R
     - 39.7
     - 20.7
     - 0.0583
   * - HB2xp67_ASAP7_75t_R
     - 54.6
     - 28.7
     - 0.0729
   * - HB3xp67_ASAP7_75t_R
     - 70.9
     - 36.7
     - 0.0875
   * - HB4xp67_ASAP7_75t_R
     - 88.8
     - 45.4
     - 0.1021

This trial allows the four RVT hold buffers for the repair of the top's tree stage alone, the stage that
put in 2,824 of shim-route-8's hold buffers. The script change is ``shim_route_11.patch`` beside this
record (the end of ``cts_flexe_shim.tcl``); it is not in the flow. Global route and the top's ECO read
the shared cell list again and keep BUFx2. The trial was run outside ``make``, on shim-route-8's placed
database and the partition views of phy-route-5, in a build folder of its own: the tree stage and global
route on six threads, detailed route, ECO and finish on seven, beside release-run-2. Its figures show
what the change does; they are not a reference, since the flow's stages run on eight threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - shim-route-8 and shim-route-10
     - shim-route-11
   * - tree: hold repair
     - 1,302 endpoints, 2,824 BUFx2
     - 1,302 endpoints, 1,494 HB4xp67 (repair took the one with the most delay for its area)
   * - tree: after repair
     - setup +8.3 ps, hold +9.1 / +5.6 ps (SS / FF)
     - setup +5.3 ps, hold +9.3 / +5.1 ps
   * - global route, before repair
     - setup -115.5 ps (TNS -819.3 ps), hold -24.8 / -23.3 ps
     - setup -70.6 ps (TNS -706.6 ps), hold -16.8 / -30.8 ps
   * - global route, after repair
     - setup -40.2 ps (TNS -4,671.4 ps), hold +7.2 / +5.9 ps, 3,513 hold buffers
     - setup -53.0 ps (TNS -6,272.8 ps), hold +0.6 / -2.8 ps, 1,824 hold buffers
   * - detailed route
     - 0 markers (66 minutes on eight threads in release-run-1)
     - 0 markers (86 minutes on seven threads)
   * - ECO, routed and extracted
     - setup -4.6 ps, hold -3.3 / -8.4 ps
     - setup +20.7 ps, hold -12.5 / -17.2 ps
   * - ECO edits
     - 102 swaps, 6 slew buffers, 3 clock stages, 132 hold cells
     - 203 swaps, 5 slew buffers, no clock stage, 232 hold cells at 224 pins (139 of them at the
       receive data pins of ``u_phy2`` and ``u_phy3``)
   * - final report
     - setup +16.7 ps, hold +6.3 / +3.9 ps (shim-route-10)
     - setup +11.2 ps, hold +13.6 / +3.6 ps; 0 markers after the ECO's detailed route

The worst setup paths at global route are in both runs the clamp enable of PHY 3 into
``phy3_tx_data``, where repair left the strip buffer of the enable at RVT in this run (209 ps) and took
it to SLVT in shim-route-8 (183 ps).

Hold cells
----------

The census of hold cells by the end of their chains (instances named ``hold*`` by repair and
``eco_hold*`` by the top's ECO), on each final database:

.. list-table::
   :header-rows: 1

   * - Chains that end at
     - shim-route-10
     - shim-route-11
   * - input port buffers (from a port to its first register)
     - 560 chains, 1,246 cells
     - 560 chains, 616 cells
   * - register data inputs
     - 797 chains, 1,338 cells
     - 455 chains, 464 cells
   * - scan inputs
     - 665 chains, 943 cells
     - 635 chains, 649 cells
   * - partition inputs
     - none
     - 140 chains, 140 cells
   * - other gates
     - 201 chains, 214 cells
     - 233 chains, 241 cells
   * - all
     - 3,741 cells
     - 2,110 cells

Checks on the final netlist
---------------------------

- Scan flush (``make scan-flush`` with ``SHIM_DB`` on this run's database): 48 of 48 chains pass.
- Flat timing (``make flat-timing`` with this run's netlist and SPEF and phy-route-5's):

  .. list-table::
     :header-rows: 1

     * - Corner
       - Setup, func
       - Hold, func
       - Hold, func_200g
       - Hold, shift
     * - SS
       - +3.8 ps
       - +5.0 ps
       - +5.0 ps
       - +5.0 ps
     * - TT
       - +115.4 ps
       - +9.1 ps
       - +9.1 ps
       - +9.4 ps
     * - FF
       - +177.5 ps
       - **-4.2 ps** (TNS -110.6 ps)
       - +3.6 ps
       - **-2.8 ps** (TNS -41.8 ps)

The hold misses at FF are all on the receive data of PHYs 2 and 3, from ``phyN_rx_data`` through the
strip buffer into the first register of the partition's ingress (``u_phy2/u_rx/u_ingress/pair_data[17]``
at -4.2 ps, behind one BUFx2 that global route's repair added and the partition's own hold buffers). In
200G mode PHYs 2 and 3 are off and the paths are not timed.

The cause is in the clock trunk to the partitions, not in the hold cells. At FF the trunk clocked
``u_phy2/clk`` at 245.0 ps in this run against 226.2 ps in shim-route-10, nearly all of the difference in one
stage: the net from ``clkbuf_partition_639`` to ``clkbuf_partition_640``, the trunk ahead of PHYs 2 and
3, carries 17.0 fF of wire against 10.9 fF (a longer route in this run's detailed route), and the stage takes
45.4 ps against 26.7 ps. Partition input hold at FF is therefore about 19 ps tighter for PHYs 2 and 3.
The ECO saw it and put 139 hold buffers at those pins, judged against the partition's timing model with
its margin; on the model ``pair_data[17]``'s pin ``u_phy2/phy_rx_data[17]`` reads +2.6 ps at FF (+20.9 ps
in shim-route-10), while flat timing of the same path reads -4.2 ps. The model's hold at these inputs is
thus about 7 ps more hopeful than the partition's gates, more than the ECO's margin.

The change is therefore not taken into the flow. It saves 1,631 hold cells (44%), 630 of them on the
input port paths. Before it goes in, the top's ECO needs a hold margin at the partitions' inputs that
covers the model's 7 ps, and the trunk nets to the partitions need a guard against long routes in detailed
routing; either would have caught this run's miss.
