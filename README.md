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

**Status: release 1.0 (tag `v1.0`, commit 8f4cf26), not signed off.** Release 1.0 is
both levels as `make signoff` rebuilt them from an empty build folder in
release-run-2: the partition byte for byte as phy-route-5, and the top's
final netlist, report and every committed view byte for byte as
shim-route-10. Its contents, figures and open items are in
`doc/release_1.0.rst`, and the run in `runs/release_run_2.rst`.

The partition's sign-off (phy-signoff-11, equal in every figure to
phy-signoff-10) is SIGNOFF OPEN with one item open: mutants, 25 of 30
against 26 with the partition's extra bench (24 with the shim's bench
alone). The five survivors show only after an upset inside the design or
under a group read that the interface rules out. The top's sign-off
(shim-signoff-7, equal in every figure to shim-signoff-6) is SIGNOFF OPEN
on two items, with 29 checks passed, slack, clocks, electrical, drc and
mutants among them. Levels waits on the partition's PASS. Sign-off's drop
check joins each partition's supply pins at one node at its centre
(2.59% to 2.79%, the same again in shim-signoff-7), so that row is pending
with a reason that starts with 'tool:', and the project's own check,
`make ir-top`, stands in (1.39%, 1.55% and 1.76% against 1.8%).
`signoff run --release` fails at both levels on these pending items
(phy-release-2 on the mutants, 24 of 30 without the extra bench;
shim-release-2 on the drop and levels). Flat timing of both levels' final
netlists and SPEF meets setup and hold at SS, TT and FF in every mode
(setup +9.2 ps at SS, hold +3.6 ps at FF), and every acceptance check of
`make signoff` passes on the release netlists.

Open beyond sign-off: hold at the top is still mended by 3,741 buffers in
chains, most of them on input port paths, not at the clock tree. The flow's
list of cells kept from repair also kept out the kit's hold buffers
(HB1xp67 to HB4xp67), and the partition's timing model reads hold at its
inputs 5.9 to 12.6 ps more hopeful than its gates, because
`write_timing_model` leaves the derates out of its check arcs (integration
notes, Timing models). Trial shim-route-13 (`runs/shim_route_13.rst`) took
both into a full build of the top: the hold buffers at the tree stage, both
levels' models with their derates folded into their check arcs (the
partition's model then read hold within 0.8 ps of its gates), and bumps
drawn as 16 um pads. It left 2,267 hold cells and met flat timing at SS, TT
and FF in every mode (setup +16.7 ps at SS, hold +2.1 ps at FF), but its
sign-off (shim-signoff-8) missed setup at SS by 2.0 ps on one test port path
into a partition's scan input, which the flow's own report read at
+13.5 ps. So the flow is unchanged, and the changes wait in
`runs/shim_route_13.patch`.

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
| Group throughput, full-rate workload | at least 5555 blocks per 1000 cycles | 5555 | phy-signoff-11, shim-signoff-7 |
| Receive latency at minimum FIFO fill | at most 18 cycles | 15 | phy-signoff-11, shim-signoff-7 |
| Cells, partition and top | 22,000 and 12,000 planned | 22,092 synthesized (20,423 without buffers and ties) and 11,854 logic cells (13,167 synthesized) | phy-signoff-11, shim-signoff-7 (release-run-2, dc2cc21) |
| Core clock at SS with OCV, partition | 888 ps, setup slack >= 0 | +12.2 ps at SS, +55.2 ps at TT (sign-off, extracted) | phy-signoff-11 (release-run-2, dc2cc21), as phy-signoff-10 |
| Core clock at SS with OCV, top | 888 ps, setup slack >= 0 | +5.1 ps (sign-off, extracted; +16.7 ps in the flow's final report) | shim-signoff-7 (release-run-2, dc2cc21), as shim-signoff-6 |
| Hold at SS, TT and FF | 0 ps | partition +27.3, +11.5, +3.6 ps; top +14.8, +5.8, +4.0 ps | phy-signoff-11, shim-signoff-7 |
| Clock pin slew at TT | at most 60 ps | partition 36.6 ps; top 21.7 ps | phy-signoff-11, shim-signoff-7 |
| SLVT share, each level | at most 25% | partition 0.70%, top 1.28% | `make check-targets` (release-run-2, dc2cc21) |
| Partition outline at 56% starting utilization | at most 12,000 um2 | 109.08 x 109.08 um die (11,898 um2) at 55.6% starting utilization, 61.6% routed | phy-route-3 |
| Top channels between partitions | at most 10 um | 5.4 um | `make check-targets` (release-run-2, dc2cc21) |
| Static IR drop | 0.6% partition, 1.8% top; 3% per rail at 1.25 times the workload's power | partition 0.534% (3.74 mV, phy-signoff-11); top 1.39% VDD, 1.55% VDD_SW, 1.76% VSS with the partitions' current along their straps (the project's check, `make ir-top` in release-run-2); both levels at 1.25 times: 2.41%, 2.61%, 2.81%; sign-off reads 2.69%, 2.79%, 2.59% at the top with each partition's current at its centre (pending, 'tool:') | phy-signoff-11, shim-signoff-7, `make ir-top` (release-run-2, dc2cc21) |
| Routing markers | none | partition 0, top 0 (router); the kit's deck passes on the windows that sign-off draws, in three draws at each level (175 of the top's 874 windows and 36 of the partition's 121 each; the rest unchecked) | phy-route-5, shim-route-8, phy-signoff-11, shim-signoff-7 |
| TMR copies in the netlist | three each | 9 of 9 registers (partition), 3 of 3 (top) | `make check-tmr` (release-run-2, dc2cc21) |
| SEU upset of each TMR copy | no loss or misroute | 243 copies, in traffic and during a switch | `make seu` (release-run-2, dc2cc21) |
| Mutants (sign-off) | 26 of 30, 14 of 20 control | top 28 and 18 (shim-signoff-7); partition 25 of 30 and 17 of 20 with its extra bench, 24 and 15 with the shim's bench alone (open, `runs/mutants_2.rst`) | shim-signoff-7, phy-signoff-11, phy-release-2 |
| Coverage (sign-off) | 90% lines and branches | partition 100% and 99.6%, top 99.1% and 98.7% | phy-signoff-11, shim-signoff-7 |
| Scan flush, every chain | all chains pass | 48 of 48 on the final netlists | `make scan-flush` (release-run-2, dc2cc21) |
| No unknown control output after reset | none | none at either level | `make reset-x` (release-run-2, dc2cc21) |
| Domain off (PHYs 2 and 3 unknown) | clamps and top flops known, 200G passes | passes on the final netlists (0 unknown clamp outputs, 3,353 top flops known, 24,536 blocks, 0 mismatches) | `make domain-off` (release-run-2, dc2cc21) |
| Flat timing, both levels' final netlists and SPEF | setup and hold >= 0 | setup +9.2 / +122.5 / +180.4 ps and hold +14.8 / +5.8 / +3.6 ps at SS / TT / FF (func; func_200g and shift also met) | `make flat-timing` (release-run-2, dc2cc21) |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | partition OPEN (mutants), 29 passed; top OPEN (ir 'tool:', levels), 29 passed | phy-signoff-11, shim-signoff-7 (release-run-2, dc2cc21) |
| Release bars (`signoff run --release`) | SIGNOFF PASS at both levels | partition FAIL (mutants 24 of 30 without the extra bench), 29 passed; top FAIL (ir, levels), 29 passed | phy-release-2, shim-release-2 (release-run-2, dc2cc21) |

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
| `make signoff` | from an empty build folder: both levels to GDS, the views, the whole sign-off of the partition and then the top, and every acceptance check above (about 8 hours on eight threads in release-run-2) |
| `python3 flow/gds_compare.py A B` | compares two GDS streams record by record, leaving out their date stamps |
| `make model` | the two Murphi models (outside CI) |

`build/` holds every result and is rebuilt from the committed files; a stage
reruns when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, its budgets, floorplan and clocking
- `doc/interface.rst`: ports, overhead format, calendar switch, registers and resets
- `doc/integration.rst`: notes for the chip team
- `doc/release_1.0.rst`: release 1.0, its contents, figures and open items
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/verification.rst`, `doc/flow.rst`, `doc/units/`: testbench, flow and unit notes
- `runs/`: the table of runs and a record of each run that decided something
