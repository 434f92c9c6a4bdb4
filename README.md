# Zabrze-FlexE

Zabrze-FlexE is the calendar and slot engine of a 400G FlexE shim. It bonds
four 100GBASE-R PHYs into one group of 80 calendar slots of 5G and carries up
to 16 clients. It is built in ASAP7 for 1.125 GHz at SS, 0.63 V and 100 C, in
two levels: the partition `flexe_phy` (one PHY: overhead lock, deskew, slot
lookup, client queues, overhead insertion), hardened once and placed four
times, and the top `flexe_shim` (slot crossbar to an 8-block client bus,
calendar pages A and B, the calendar-switch controller, APB on its own clock,
isolation of PHYs 2 and 3 on their switched rail VDD_SW).

![Routed top flexe_shim](doc/images/flexe_shim_final.png)

*The routed top (run shim-route-10): the four partitions in a row along the
south edge over the strip of PHY port buffers and clamps, the band with the
crossbar, the two calendar memories at its middle and the APB at the west,
client bus pins on the north edge.*

**Status: not signed off.** Both levels are routed to GDS from one `make`.
The partition's last whole sign-off run (phy-signoff-10, commit 9c45149, on
phy-route-5) is SIGNOFF OPEN with one item open: mutants, 25 of 30 against
26 with the partition's extra bench (24 with the shim's bench alone). The five
survivors show only after an upset inside the design or under a group read
that the interface rules out. Every other check passes, including slew
(phy-route-5 buffers its long deskew nets on the routed layout) and the drop
(0.534%). The partition's timing model now takes setup at 80 ps of input slew
and carries that limit on every input, since the top had timed edges of over
1 ns at partition pins as ideal ones (flat timing -130.8 ps at SS on
shim-route-4).

The top's last whole sign-off run (shim-signoff-6, commit 7eb2b13, on
shim-route-10, the ECO of shim-route-8 again with its hold buffers in name
order) is SIGNOFF OPEN: 28 checks pass, among them rebuilt (the committed
views), slack (setup +5.1 ps at SS, hold +4.0 ps at FF), clocks (port register skew 43.1 ps
against 44.4 ps), electrical (no pin over its slew limit at SS, TT or FF),
drc (on the 175 of the die's 874 windows that sign-off draws) and mutants,
and two items stay open in `signoff/pending`. Levels waits on the
partition's PASS. Sign-off's drop check joins each partition's supply pins at
one node at its centre (2.59% to 2.79%, the same when tried again in
shim-signoff-6); that is a
pending row whose reason starts with 'tool:', and the project's own check,
`make ir-top`, stands in (1.39%, 1.55% and 1.76% against 1.8% on
shim-route-8). shim-route-8 differs from shim-route-7 in one buffer: the
top's ECO script now reads slew at FF as well as at SS, since the kit's input
capacitances are largest at FF, and buffers the 48 far loads of a transmit
crossbar net whose 22 pins had read 335.5 ps against 320 ps at FF in
shim-signoff-4. Flat timing of both levels' final netlists meets setup and
hold at SS, TT and FF in every mode (setup +9.2 ps at SS, hold +3.6 ps at
FF; the same on shim-route-10 but +180.4 ps of setup at FF). The runs
are in `runs/shim_route_8.rst` and `runs/shim_route_10.rst`.

**Release 1.0 has not been made.** `make signoff` was run whole from an
empty build folder (release-run-1, `runs/release_run_1.rst`): it rebuilt the
partition byte for byte as phy-route-5, and its sign-off gave every figure
of phy-signoff-10; it rebuilt the top byte for byte as shim-route-8 up to
the routed database. The top's ECO then placed the same hold buffers in
another order, since it took the endpoints in the order of their memory
addresses, so the top's views differed from the committed ones and the
top's sign-off failed on `rebuilt`. The ECO now takes them by name.
The committed top views are now those of shim-route-10,
the top's ECO in that order on shim-route-8's routed database (final
report setup +16.7 ps at SS, hold +3.9 ps at FF, `runs/shim_route_10.rst`);
its sign-off is shim-signoff-6 above. `signoff run --release` failed at both levels: the
partition on its mutants (24 of 30, since the extra bench does not count at
a release), the top on `rebuilt`, the drop row and levels. A release needs
another `make signoff` from a clean checkout of a commit whose views it
reproduces, and the open items closed. A second `make signoff` from an empty
build folder (release-run-2, commit ac00df2, `runs/release_run_2.rst`) has
run to the partition's sign-off: it rebuilt the partition byte for byte,
and the top's final netlist and every committed view byte for byte as
shim-route-10; the partition's sign-off gave phy-signoff-10's figures. The
top's sign-off, the acceptance checks and the release bars are still to
run.

Open beyond sign-off: hold at the top is still mended by 3,741 buffers, not
at the clock tree. Most of the delay that they add serves input port
paths, whose minimum delay of 0 ps from the mean clock arrival meets 5% derates on about 600 ps
of insertion; ordering the scan chains by clock arrival after the tree
saved about 540 in the trial shim-route-9 but missed setup by 1.5 ps in
flat timing on a test port path into a partition, and is not in the flow.
The flow's list of cells kept from repair also keeps out the kit's hold
buffers (HB1xp67 to HB4xp67); allowed at the top's tree stage in the trial
shim-route-11 they left 2,110 hold cells, but flat timing read -4.2 ps of
hold at FF on the receive data inputs of PHYs 2 and 3, so that change is not
in the flow either (flow notes, Clock tree of the top).

**RTL freeze.** The RTL was frozen at commit d8fe92e. After the freeze an RTL
change needs a reason from a report, a review or a failing test, named in its
commit. Four top-level changes followed: in `grp_align.sv` the join wait for
review item I5 (cf61e3c) and a register stage in front of its hold, from a
setup miss at global route (f341838); in `cal_switch.sv` cause 7, which ends a
switch when the set of active PHYs changes before the transmit page moves,
from the failing run `cal_unpowered_late` (458d0e6); and in `reset_ctrl.sv`
and `iso_clamp.sv` an enable register for each clamp group, from the port
register skew of the single isolation enable in shim-signoff-2 (a480820). The
partition's RTL is unchanged.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Group throughput, full-rate workload | at least 5555 blocks per 1000 cycles | 5555 | phy-signoff-3, 3f7ed60 |
| Receive latency at minimum FIFO fill | at most 18 cycles | 15 | phy-signoff-3, 3f7ed60 |
| Cells, partition and top | 22,000 and 12,000 planned | 22,092 and 11,809 logic cells (13,099 synthesized with buffers and ties) | phy-signoff-8, shim-signoff-2 |
| Core clock at SS with OCV, partition | 888 ps, setup slack >= 0 | +12.2 ps at SS, +55.2 ps at TT (sign-off, extracted) | phy-signoff-10, 9c45149 |
| Core clock at SS with OCV, top | 888 ps, setup slack >= 0 | +5.1 ps (sign-off, extracted; +16.7 ps in the flow's final report) | shim-signoff-6, 7eb2b13 |
| Hold at SS, TT and FF | 0 ps | partition +27.3, +11.5, +3.6 ps; top +14.8, +5.8, +4.0 ps | phy-signoff-10, shim-signoff-6 |
| Clock pin slew at TT | at most 60 ps | partition 36.6 ps; top 21.7 ps | phy-signoff-10, shim-signoff-6 |
| SLVT share, each level | at most 25% | partition 0.70%, top 1.28% | `make check-targets` on phy-route-5 and shim-route-8 |
| Partition outline at 56% starting utilization | at most 12,000 um2 | 109.08 x 109.08 um die (11,898 um2) at 55.6% starting utilization, 61.6% routed | phy-route-3 |
| Top channels between partitions | at most 10 um | 5.4 um | `make check-targets` on shim-route-8 |
| Static IR drop | 0.6% partition, 1.8% top; 3% per rail at 1.25 times the workload's power | partition 0.534% (3.74 mV, phy-signoff-10); top 1.39% VDD, 1.55% VDD_SW, 1.76% VSS with the partitions' current along their straps (the project's check, `make ir-top` on shim-route-8); both levels at 1.25 times: 2.41%, 2.61%, 2.81%; sign-off reads 2.69%, 2.79%, 2.59% at the top with each partition's current at its centre (pending, 'tool:') | phy-signoff-10, shim-route-8, shim-signoff-5 |
| Routing markers | none | partition 0, top 0 (router); the kit's deck passes on the windows that sign-off draws, in three draws at each level (175 of the top's 874 windows and 36 of the partition's 121 each; the rest unchecked) | phy-route-5, shim-route-8, shim-signoff-5 |
| TMR copies in the netlist | three each | 9 of 9 registers (partition), 3 of 3 (top) | `make check-tmr` |
| SEU upset of each TMR copy | no loss or misroute | 243 copies, in traffic and during a switch | `make seu` |
| Mutants (sign-off) | 26 of 30, 14 of 20 control | top 28 and 18 (shim-signoff-6); partition 25 of 30 and 17 of 20 with its extra bench, 24 with the shim's bench alone (open, `runs/mutants_2.rst`) | shim-signoff-6, phy-signoff-10 |
| Coverage (sign-off) | 90% lines and branches | 100% and 99.6% at both levels | phy-signoff-3, shim-signoff-1 |
| Scan flush, every chain | all chains pass | 48 of 48 on the final netlists | `make scan-flush` on shim-route-8 and phy-route-5 |
| No unknown control output after reset | none | none at either level | `make reset-x` on shim-route-8 and phy-route-5 |
| Domain off (PHYs 2 and 3 unknown) | clamps and top flops known, 200G passes | passes on the final netlists (0 unknown clamp outputs, 3,353 top flops known, 24,536 blocks, 0 mismatches) | `make domain-off` on shim-route-8 |
| Flat timing, both levels' final netlists and SPEF | setup and hold >= 0 | setup +9.2 / +122.5 / +180.5 ps and hold +14.8 / +5.8 / +3.6 ps at SS / TT / FF (func; func_200g and shift also met) | `make flat-timing` on shim-route-8 and phy-route-5 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | partition OPEN (mutants); top OPEN (ir 'tool:', levels), 28 passed | phy-signoff-10, shim-signoff-6 |
| Release bars (`signoff run --release`) | SIGNOFF PASS at both levels | partition FAIL (mutants 24 of 30 without the extra bench); top FAIL (rebuilt, ir, levels), 28 passed | phy-release-1, shim-release-1 on release-run-1, 18b9ab8 |

## Building and testing

The flow needs the machine's installed tools, used where they lie: Yosys
(with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
rumur for the Murphi models, Python 3 (with Tkinter for `make pin-map`), the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command,
which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage of the top, lock, design and coverage of the partition; the partition through global placement with the floorplan check; the TMR count; the early constraint runs of both levels |
| `make place-phy`, `make place-shim` | each level through detailed placement |
| `make gds-phy`, `make gds-shim`, `make gds` | each level to GDS, with the partition's LEF and Liberty views |
| `make check-floorplan`, `make check-tmr`, `make seu` | own checks: floorplan and scan targets, TMR copies, SEU injection |
| `make ir-top`, `make ir-maps`, `make pictures` | the top's drop with the partitions' current along their straps; the drop maps and the layout pictures of the documents |
| `make scan-flush`, `make reset-x`, `make domain-off`, `make check-targets`, `make flat-timing`, `make clock-check` | own checks on the final databases (each with a `-bad` target where it applies) |
| `make mode-change`, `make mode-change-bad` | the mode-change runs with the rail modelled, and their broken sequences |
| `make views`, `make update-views` | the hand-off views of both levels and their manifest; the small ones are copied to `views/` |
| `make pin-map` | the pin, budget and bump tables of the integration notes |
| `make signoff` | from an empty build folder: both levels to GDS, the views, the whole sign-off of the partition and then the top, and every acceptance check above (about 8.5 hours on eight threads in release-run-1) |
| `python3 flow/gds_compare.py A B` | compares two GDS streams record by record, leaving out their date stamps |
| `make model` | the two Murphi models (outside CI) |

`build/` holds every result and is rebuilt from the committed files; a stage
reruns when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, its budgets, floorplan and clocking
- `doc/interface.rst`: ports, overhead format, calendar switch, registers and resets
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/verification.rst`, `doc/flow.rst`, `doc/units/`: testbench, flow and unit notes
- `runs/`: the table of runs and a record of each run that decided something
