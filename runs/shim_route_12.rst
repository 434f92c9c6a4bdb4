shim-route-12: a hold margin for the partition model at the top's ECO
=====================================================================

shim-route-11 allowed the kit's hold buffers at the top's tree stage and missed flat hold at FF by 4.2 ps
on the receive data inputs of PHYs 2 and 3, where the top's ECO had judged hold on the partition's timing
model. We measured how far that model is from the partition's gates at every partition input and gave
the ECO a margin to match.

The model against the gates
---------------------------

``runs/model_hold.tcl`` reads hold at FF at each partition input twice: on the top's final netlist and
SPEF with the partition's Liberty model, and flat, with phy-route-5's gates and SPEF in each partition
instance, at the worst path through the same pin. The flat session traced every input within 25 ps of
hold on the model (223 pins on shim-route-10, 282 on shim-route-11). The model minus the gates, in ps:

.. list-table::
   :header-rows: 1

   * - Partition
     - Slew at its clk pin (model)
     - shim-route-10
     - shim-route-11
   * - ``u_phy0``, ``u_phy1``
     - 12.2 to 12.5 ps
     - 5.9 to 6.2
     - 7.2 to 7.4
   * - ``u_phy2``
     - 22.4 ps (22.6 in shim-route-11)
     - 8.6 to 10.9
     - 4.6 to 12.5
   * - ``u_phy3``
     - 24.9 ps (22.1 in shim-route-11)
     - 8.8 to 11.4
     - 9.0 to 12.6

The model is always the more hopeful, for two reasons:

- Its check arcs are single values taken with an ideal edge at ``clk``. Written again from phy-route-5
  with 25 ps of transition at ``clk``, the FF hold arc of ``phy_rx_data[17]`` grows from 75.69 to 79.63 ps
  and every clock-to-output arc by the same 3.9 ps. Flat, the first clock buffers inside the partitions
  see 30 ps (PHYs 0 and 1) and 43 to 46 ps (PHYs 2 and 3) of slew.
- ``write_timing_model`` ignores ``set_timing_derate``: written with the top's 5% derates in the model's
  SDC, the arcs came out byte for byte the same. Flat timing derates the partition's clock tree late
  and its data path early, which makes up the remaining 4 to 8 ps.

Each was measured alone on the arc; which of them makes the difference at the top is shown by a trial
model below. The ECO's margin of 4 ps covered neither. In shim-route-10 the miss stayed hidden, since the partition
inputs had over 17 ps of hold on the model.

Change
------

The top's ECO (``eco_flexe_shim.tcl``) mends hold at a partition input up to 17 ps on the model (the
largest difference above, 12.6 ps, plus the ECO's 4 ps), and at every other pin up to 4 ps as before (``shim_route_12.patch`` beside this record). The
run started from shim-route-11's routed database and repeated the ECO stage and the final stage outside
``make``, on six threads, in the study's build folder. It is not a reference run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - shim-route-10
     - shim-route-11
     - shim-route-12
   * - ECO hold cells (pins)
     - 132
     - 232 (224)
     - 550 (345; 458 cells at 261 partition inputs)
   * - Final report, setup at SS
     - +16.7 ps
     - +11.2 ps
     - +11.2 ps
   * - Final report, hold at SS / FF
     - +6.3 / +3.9 ps
     - +13.6 / +3.6 ps
     - +13.6 / +3.8 ps
   * - Hold cells in the final database
     - 3,741
     - 2,110
     - 2,428
   * - Flat timing, setup at SS
     - +9.2 ps (shim-route-8)
     - +3.8 ps
     - +3.8 ps
   * - Flat timing, hold at SS / TT / FF, func
     - +14.8 / +5.8 / +3.6 ps (shim-route-8)
     - +5.0 / +9.1 / -4.2 ps
     - +5.0 / +9.1 / +3.6 ps
   * - Flat timing, hold at FF, shift
     - met
     - -2.8 ps
     - +4.8 ps
   * - Scan flush
     - 48 of 48
     - 48 of 48
     - 48 of 48

Flat timing (``make flat-timing`` with this run's netlist and SPEF and phy-route-5's) meets setup and
hold at SS, TT and FF in every mode. The worst hold at a partition boundary at FF is now +7.4 ps. The
census of hold cells by the ends of their chains gives 616 on input port paths, 464 at register data
inputs, 649 at scan inputs, 458 at partition inputs and 241 elsewhere.

The ECO stage's detailed route ended with 0 markers. Sign-off was not run on this database, nor the
clock check, domain-off, reset or drop checks.

Under ``make``
--------------

With both patches (``shim_route_11.patch`` and ``shim_route_12.patch``) applied to a clean checkout of
dc2cc21, ``make build/flow/flexe_shim/final.odb THREADS=8``, in a build folder of its own with
shim-route-8's placement and phy-route-5's views, rebuilt the tree, global-route and routed databases
byte for byte as shim-route-11's, and the final netlist byte for byte and the SPEF (but its date line) as
this run's, with the same final report. The figures above therefore hold for the flow with both
changes at eight threads. Sign-off was not run on it.

The derates in the model
------------------------

``model_derates.patch`` beside this record (not in the flow) folds the derates into the model's check
arcs. After the merged model is written, each data input gets an input delay of 0 ps, its worst setup
and hold slack are read inside the partition without and with the partition's own derates (5%, and 10%
on the memories), and each setup and hold value of that input is raised by the slack that the derates
take away. On phy-route-5 at FF that raised 1,368 values, those of the 342 inputs with a timed path,
by about 10 ps at ``phy_rx_data[17]`` (hold 75.69 to 85.79 ps, setup -45.00 to -34.24 ps). The same
comparison with that model, against the same flat paths:

.. list-table::
   :header-rows: 1

   * - Partition
     - shim-route-10, ideal edge at clk
     - shim-route-10, 25 ps at clk
     - shim-route-11, ideal edge at clk
     - shim-route-11, 25 ps at clk
   * - ``u_phy0``, ``u_phy1``
     - -2.1 to -1.8
     - -6.2 to -5.9
     - -0.9 to -0.6
     - -5.0 to -4.7
   * - ``u_phy2``
     - +0.4 to +0.9
     - -3.7 to -3.2
     - -3.9 to +2.3
     - -8.1 to -1.8
   * - ``u_phy3``
     - +0.6 to +1.6
     - -3.5 to -2.6
     - -0.2 to +2.3
     - -4.3 to -1.9

The derates make up most of the difference: with them in the arcs and an ideal edge at ``clk`` the model
reads within 2.3 ps of the gates on both layouts, and with 25 ps at ``clk`` it is the more pessimistic
everywhere. Folding the derates into the partition's (and the top's) models fixes the fault at its cause,
so that the top's flow, its ECO and sign-off read hold at partition inputs as flat timing does. It
changes the partition's views, so the top is then rebuilt from its floorplan.

Next
----

The hold buffers at the tree stage (``shim_route_11.patch``) are to go into the flow together with one
of the two cures for the model: the ECO's margin of this run, or the derates in the models' check arcs,
which cures the cause and lets the margin at partition inputs return to a few ps. Either rebuild changes
the top's layout and views, so it follows release 1.0.
