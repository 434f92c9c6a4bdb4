# Zabrze-FlexE

Zabrze-FlexE is the calendar and slot engine of a 400G FlexE shim. It bonds
four 100GBASE-R PHYs into one group of 80 calendar slots of 5G and carries up
to 16 clients. It is built in ASAP7 for 1.125 GHz at SS, 0.63 V and 100 C, in
two levels: the partition `flexe_phy` (one PHY: overhead lock, deskew, slot
lookup, client queues, overhead insertion), hardened once and placed four
times, and the top `flexe_shim` (slot crossbar to an 8-block client bus,
calendar pages A and B, the calendar-switch controller, APB on its own clock,
isolation of PHYs 2 and 3 on their switched rail VDD_SW).

![Routed partition flexe_phy](doc/images/flexe_phy_final.png)

*The routed partition (run phy-route-2): deskew memories in two columns in
the south-west, receive queue memories at the north-west, transmit queue
memories in the east half, PHY ports on the south edge and crossbar ports
on the north edge.*

**Status: not signed off, RTL not frozen.** The partition is routed to GDS
with its views, and its whole sign-off run (phy-signoff-1) leaves eight
checks open. The top is built on the routed partition's views through its
clock tree and global route; its detailed route, GDS and whole sign-off run
are not done. Every open item, with its figure, is in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Group throughput, full-rate workload | at least 5555 blocks per 1000 cycles | 5555 | bench-2, a91f248; phy-signoff-1 |
| Receive latency at minimum FIFO fill | at most 18 cycles | 15 | bench-2, a91f248; phy-signoff-1 |
| Cells, partition and top | 22,000 and 16,000 planned | 22,059 and 11,906 synthesized | phy-signoff-1, shim-place-1 |
| Core clock at SS with OCV, partition | 888 ps, setup slack >= 0 | +3.5 ps (sign-off, extracted) | phy-signoff-1, 113434a |
| Core clock at SS with OCV, top | 888 ps, setup slack >= 0 | -60.9 ps after the clock tree | shim-route-1, c20d868 |
| Hold at SS and FF | 0 ps | partition -4.9 ps at FF (one endpoint); top +6.0 / +5.8 ps after its tree | phy-signoff-1, shim-route-1 |
| SLVT share, each level | at most 25% | partition 0.38% routed, top 0.3% placed | phy-route-2, shim-place-1 |
| Partition starting utilization | 56% | 55.7% sized, 60.7% routed; 56% needs a 113.94 um die | phy-route-2 |
| Top channels between partitions | at most 10 um | 5.4 um | shim-route-1, c20d868 |
| Static IR drop | 0.6% partition, 1.8% top | partition 3.22% (fails); top not measured | phy-signoff-1 |
| Routing markers | none | partition 3 (stacked memories); top global route 0 overflow | phy-route-2, shim-route-1 |
| TMR copies in the netlist | three each | 9 of 9 registers (partition), 3 of 3 (top) | `make check-tmr` |
| SEU upset of each TMR copy | no loss or misroute | 243 copies, in traffic and during a switch | `make seu` |
| Mutants (sign-off) | 26 of 30, 14 of 20 control | top 27 and 18; partition 21 of 30 (fails) | mutants-2, phy-signoff-1 |
| Coverage (sign-off) | 90% lines and branches | 100% and 99.6% at both levels | CI, bf0ad5a |
| Scan flush, every chain | all chains pass | 48 of 48 on the placed databases | `make scan-flush` |
| No unknown control output after reset | none | none at either level | `make reset-x` |
| Domain off (PHYs 2 and 3 unknown) | clamps and top flops known, 200G passes | passes on the placed top | `make domain-off` |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | partition FAIL (8 open, see `signoff/pending`); top not run whole | phy-signoff-1 |

## Building and testing

The flow needs the machine's installed tools, used where they lie: Yosys
(with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, rumur
for the Murphi models, Python 3, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage of the top, lock, design and coverage of the partition; the partition through global placement with the floorplan check; the TMR count; the early constraint runs of both levels |
| `make place-phy`, `make place-shim` | each level through detailed placement |
| `make gds-phy`, `make gds-shim`, `make gds` | each level to GDS (the top's detailed route has not been run to the end) |
| `make check-floorplan`, `make check-tmr`, `make seu` | own checks: floorplan and scan targets, TMR copies, SEU injection |
| `make scan-flush`, `make reset-x`, `make domain-off`, `make check-targets`, `make flat-timing`, `make clock-check` | own checks on the final databases (each with a `-bad` target where it applies) |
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
