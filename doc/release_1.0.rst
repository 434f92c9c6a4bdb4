Release 1.0
===========

Release 1.0 of Zabrze-FlexE is the partition ``flexe_phy`` and the top ``flexe_shim`` as the run
release-run-2 rebuilt them with ``make signoff`` from an empty build folder: the partition byte for byte
as phy-route-5 and the top as shim-route-10, the ECO of shim-route-8's routed database. The release is
the commit tagged ``v1.0`` (8f4cf26). The flow, RTL and constraints are those of commit ac00df2, from which the run was
built; the commits since then change documents, run records and the wording of the pending rows only.

The release is not signed off. Both levels pass every sign-off check but three, which stay open as
pending rows of the sign-off configuration with their reasons (What stays open, below). Flat timing of
both levels' final netlists and SPEF, the domain-off simulation and every other acceptance check pass on
the release netlists.

Contents
--------

.. list-table::
   :header-rows: 1

   * - View
     - ``flexe_phy``
     - ``flexe_shim``
     - Where
   * - GDS (the top with the partitions and memories merged)
     - ``flexe_phy.gds``
     - ``flexe_shim.gds``
     - rebuilt by ``make views``
   * - LEF abstract with supply pins
     - ``flexe_phy.lef``
     - ``flexe_shim.lef``
     - ``views/``
   * - Liberty timing model at SS, TT and FF
     - ``flexe_phy_{ss,tt,ff}.lib``
     - ``flexe_shim_{ss,tt,ff}.lib``
     - ``views/``
   * - SDC of each mode
     - ``func``, ``shift``
     - ``func``, ``func_200g``, ``shift``
     - ``views/``
   * - Verilog netlist, without and with supply pins
     - ``flexe_phy.v``, ``flexe_phy_pg.v``
     - ``flexe_shim.v``, ``flexe_shim_pg.v``
     - rebuilt by ``make views``
   * - SPEF at SS, TT and FF
     - ``flexe_phy_{ss,tt,ff}.spef``
     - ``flexe_shim_{ss,tt,ff}.spef``
     - rebuilt by ``make views``
   * - UPF (VDD, VDD_SW, VSS, isolation, state table)
     - --
     - ``flexe_shim.upf``
     - rebuilt by ``make views``

``views/manifest.txt`` gives the size and SHA-256 of every view. In release-run-2 every committed view was
rebuilt byte for byte, and the rebuilt ones match the manifest except the GDS and SPEF files, whose date
stamps differ (``flow/gds_compare.py`` finds nothing else in the GDS streams). The integration notes give
the pin map, port budgets, clocks, the power-down sequence, the bump map and the drop maps.

Building
--------

``make signoff THREADS=8`` builds both levels from the committed files, writes the views and runs the
whole sign-off of the partition, then of the top, and every acceptance check. In release-run-2 it took
about 8 hours on eight threads (``runs/release_run_2.rst``). It ends without an error when every step
has run, since an OPEN verdict counts as run, and the verdicts are in ``build/signoff/NAME/report.json``.

Figures
-------

Sign-off figures are from release-run-2's whole sign-off runs, phy-signoff-11 and shim-signoff-7, whose
figures equal those of phy-signoff-10 and shim-signoff-6 but the RTL simulation time. The acceptance
figures are from the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``flexe_phy``
     - ``flexe_shim``
   * - Setup slack at SS, 888 ps with OCV
     - >= 0
     - +12.2 ps
     - +5.1 ps
   * - Hold slack at SS / TT / FF
     - >= 0
     - +27.3 / +11.5 / +3.6 ps
     - +14.8 / +5.8 / +4.0 ps
   * - Flat timing of both levels' netlists and SPEF, every mode
     - >= 0
     - --
     - setup +9.2 / +122.5 / +180.4 ps, hold +14.8 / +5.8 / +3.6 ps at SS / TT / FF (func; func_200g and shift also met)
   * - Clock pin slew at TT
     - 60 ps
     - 36.6 ps
     - 21.7 ps
   * - Port registers from the mean clock arrival at SS
     - 44.4 ps
     - 17.5 ps
     - 43.1 ps
   * - Static drop at the workload's power
     - 0.6% and 1.8%
     - 0.534%
     - sign-off 2.69% VDD, 2.79% VDD_SW, 2.59% VSS (pending); ``make ir-top``, which stands in, 1.39% VDD, 1.55% VDD_SW, 1.76% VSS
   * - Workload power at TT
     - --
     - 89.05 mW
     - 380.8 mW with the four partitions
   * - Routing markers, deck markers on sign-off's windows
     - none
     - 0, 0
     - 0, 0
   * - Mutants caught (all, control)
     - 26 and 14 of 30 and 20
     - 25 and 17 with the partition's extra bench, 24 and 15 without it (at a release)
     - 28 and 18
   * - Line and branch coverage
     - 90%
     - 100%, 99.6%
     - 99.1%, 98.7%
   * - Cells in the netlist
     - 22,000 and 12,000 planned
     - 22,092 (20,423 logic cells)
     - 13,167 (11,854 logic cells)
   * - Scan flush
     - every chain
     - 8 of 8
     - 40 of 40, the partitions' chains among them
   * - Domain off (PHYs 2 and 3 unknown)
     - clamps and top flops known, 200G traffic passes
     - --
     - passes on the release netlists: 0 cycles with an unknown clamp output, all 3,353 top flops known, 24,536 client blocks with 0 mismatches

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - phy-signoff-11
     - ``signoff run signoff/flexe_phy.toml``
     - SIGNOFF OPEN on mutants, 29 passed
   * - shim-signoff-7
     - ``signoff run signoff/flexe_shim.toml``
     - SIGNOFF OPEN on ir and levels, 29 passed
   * - phy-release-2
     - ``signoff run signoff/flexe_phy.toml --release``
     - SIGNOFF FAIL on mutants (24 of 30, since the extra bench does not count at a release), 29 passed
   * - shim-release-2
     - ``signoff run signoff/flexe_shim.toml --release``
     - SIGNOFF FAIL on ir (the pending 'tool:' row, which a release does not accept) and levels, 29 passed

A release run accepts no pending row, so ``--release`` fails at both levels while the items below stay
open.

What stays open
---------------

- Partition mutants: 25 of 30 with the partition's extra bench against 26. The five survivors lie in
  state that only an upset reaches (a receive queue macro's parity and address bits, a slice check, a
  staged-write flush in the deskew FIFO) or show only under group reads in consecutive cycles, which the
  interface rules out. The SEU script's injected upsets catch three of them (verification notes,
  Mutation check).
- The top's levels check waits on the partition's PASS.
- The top's static drop: sign-off joins each partition's supply pins at one node at its centre, so the
  whole partition current enters there. The row's reason starts with 'tool:', it was tried again in
  shim-signoff-7 with the same figures, and ``make ir-top`` stands in.

Known weaknesses, outside sign-off:

- Hold at the top is mended by 3,741 buffers in chains, most of them on input port paths, not at the
  clock tree. Two trials that cut the count (shim-route-9 and shim-route-11) missed flat timing. A
  third, shim-route-12, met flat timing at SS, TT and FF in every mode with 2,428 hold cells, using the
  kit's hold buffers at the tree stage and a hold margin of 17 ps at partition inputs in the top's ECO.
  Those changes are not in this release; they change the top's layout and need its sign-off again.
- The Liberty models' check arcs are taken at an ideal clock edge and carry no OCV derate inside the
  level (integration notes, Timing models). The partition's model reads hold at its inputs up to 11.4 ps
  more hopeful than its gates at FF on this layout, which is why the top is also signed off on flat
  timing.
- Sign-off's deck runs on a draw of 10 um windows (175 of the top's 874 and 36 of the partition's 121).
  Three draws pass at each level; the windows that no draw reached are unchecked.
- The top's ECO and final database files differ from shim-route-10's, at the same sizes, in what look
  like internal tables (10.4 of the final database's 267.6 million bytes). The DEF, netlist and views
  written from them are the same, and the SPEF and GDS differ only in their date stamps.
