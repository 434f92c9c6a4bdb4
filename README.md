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

*The routed top (run shim-route-18): the four partitions in a row along the
south edge over the strip of PHY port buffers and clamps, the band with the
crossbar, the two calendar memories at its middle and the APB at the west,
client bus pins on the north edge.*

**Status: the partition is signed off; the top is SIGNOFF OPEN on one
pending row whose reason starts with 'tool:'.** Both levels are built from
the RTL with the five mends of defects seen at the ports (RTL freeze,
below). Release 1.0 (tag `v1.0`, commit 8f4cf26) is the layout before
them, as `make signoff` rebuilt it in release-run-2; its contents, figures
and open items are in `doc/release_1.0.rst` and `runs/release_run_2.rst`.

The partition is phy-route-9 (`runs/phy_route_7.rst`). The memory grid's
halo is half the placement halo, so the core's straps reach the row rail
along each memory's edge, placement caps fanout at 32, and global route
repairs slew once more before routing. Its sign-off, phy-signoff-15, is
SIGNOFF PASS with 29 checks passed. The mutants item passes with the
partition's extra bench, whose `+slice_upset=4` run upsets stored deskew
words (26 of 30 and 17 of 20); a release, which counts the shim's bench
alone, reads 24 of 30.

The top is shim-route-18 (`runs/shim_route_17.rst`): `make gds-shim` on
phy-route-9's views built shim-route-17, whose final report missed setup
by 3.3 ps at SS at a partition input, through two small buffers over
spans of 113 and 90 um; the top's ECO now gives such buffers a stronger
drive, and its slew buffers and repeaters the fastest threshold flavour,
and was run again on shim-route-17's routed database. Its sign-off,
shim-signoff-11, is SIGNOFF OPEN on ir alone, with 29 checks passed,
levels, slack, drc and mutants among them. Sign-off's drop check joins each
partition's supply pins at one node at its centre and reads 1.86% on VDD
and 1.82% on VDD_SW beside the centres of `u_phy0` and `u_phy2` (1.72% on
VSS) against 1.8%, so that row is pending with a reason that starts with
'tool:', and the project's own check, `make ir-top`, with each partition's
current along its straps, stands in (0.71%, 0.78% and 1.11%). The
committed views in `views/` and their manifest are of phy-route-9 and
shim-route-18.

Every stage after the tree reads its SDC again on its own wires, as
sign-off reads it: the SDC's port budgets count from the register nearest
the mean clock arrival, as the timer holds the arrivals when the SDC is
read, and read on a tree without wires the flow had picked a register 15.5
ps early at the top's SS (flow notes, Port budgets and parasitics).

Open beyond sign-off: hold at the top is mended by 1,970 cells in chains
(shim-route-18), most of them on input port paths and at scan inputs, with
the kit's hold buffers at the tree stage but not by a tree designed for
hold. Sign-off's deck runs on a draw of 175 of the top's 874 windows and 36
of the partition's 121; the rest is unchecked.

**RTL freeze.** The RTL was frozen at commit d8fe92e. After the freeze an RTL
change needs a reason from a report, a review or a failing test, named in its
commit. Four top-level changes followed: in `grp_align.sv` the join wait for
review item I5 (cf61e3c) and a register stage in front of its hold, from a
setup miss at global route (f341838); in `cal_switch.sv` cause 7, which ends a
switch when the set of active PHYs changes before the transmit page moves,
from the failing run `cal_unpowered_late` (458d0e6); and in `reset_ctrl.sv`
and `iso_clamp.sv` an enable register for each clamp group, from the port
register skew of the single isolation enable in shim-signoff-2 (a480820).

Five defects seen at the ports were then mended, each with a bench test that
fails on the RTL before its mend: the error control block is the clause 49
one, in `flexe_pkg.sv` (33bf6e7, `workload`); a transmit sequencer that has
not started follows `pg_tx_sel` with both of its pages, in `slot_map_tx.sv`
(4d06693, `join_switch`, and `join_switch_b` for a start on page B); the join wait refuses only the joiners that it
waited for, in `grp_align.sv` (f18c5d0, `join_pair`); the APB answer
registers in `cfg_bridge.sv` have no reset (8109c63, `apb_core_reset`); and
the calendar switch checks, loads and asks for a page of its own in each
direction, in `cal_switch.sv` (523bf45, `switch_split` and `reset_one_end`,
review item I6). The first two change the partition.

A top trial of the mended RTL then missed setup by 74.6 ps at global route
at the switch's handshake copies, through the receive flip from the far end
of the band, so `grp_align.sv` registers the flip (18856b2,
`runs/shim_route_15.rst`). The next trial missed by 68.4 ps at a transmit
crossbar's clock gate enable, from the core reset synchronizer, so the
crossbars' clock gates take their reset term from a register beside them,
one cycle late, in `slot_xbar_tx.sv` and `slot_xbar_rx.sv` (7b9b3b8).

## Targets and results

The partition's figures are of phy-route-9 and phy-signoff-15, the top's of shim-route-18 and
shim-signoff-11, both built from the mended RTL, wherever those runs are named.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Group throughput, full-rate workload | at least 5555 blocks per 1000 cycles | 5555 | phy-signoff-15, shim-signoff-11 |
| Receive latency at minimum FIFO fill | at most 18 cycles | 15 | phy-signoff-15, shim-signoff-11 |
| Cells, partition and top | 22,000 and 12,000 planned | 22,115 synthesized (20,445 without buffers and ties) and 11,824 logic cells (13,126 synthesized) | phy-signoff-15 (9c5658d), shim-signoff-11 |
| Core clock at SS with OCV, partition | 888 ps, setup slack >= 0 | +12.7 ps at SS, +53.5 ps at TT (sign-off, extracted) | phy-signoff-15 on phy-route-9 |
| Core clock at SS with OCV, top | 888 ps, setup slack >= 0 | +15.5 ps at SS, +125.4 ps at TT, +187.0 ps at FF (sign-off, extracted; +15.5 ps in the flow's final report) | shim-signoff-11 on shim-route-18 (accc832) |
| Hold at SS, TT and FF | 0 ps | partition +26.2, +16.2, +4.0 ps; top +15.8, +10.2, +2.7 ps | phy-signoff-15, shim-signoff-11 |
| Clock pin slew at TT | at most 60 ps | partition 32.1 ps; top 16.2 ps | phy-signoff-15, shim-signoff-11 |
| SLVT share, each level | at most 25% | partition 0.71%, top 0.90% | `make check-targets` on phy-route-9 and shim-route-18 |
| Partition outline at 56% starting utilization | at most 12,000 um2 | 109.08 x 109.08 um die (11,898 um2) at 55.6% starting utilization, 60.9% with taps as placed | phy-route-3, `make check-targets` on phy-route-9 |
| Top channels between partitions | at most 10 um | 5.4 um | `make check-targets` on shim-route-18 |
| Static IR drop | 0.6% partition, 1.8% top; 3% per rail at 1.25 times the workload's power | partition 0.570% on VDD and 0.447% on VSS (phy-signoff-15); top 0.71% VDD, 0.78% VDD_SW, 1.11% VSS with the partitions' current along their straps (the project's check, `make ir-top` on shim-route-18); both levels at 1.25 times: 1.60%, 1.69%, 1.95%; sign-off reads 1.86% VDD, 1.82% VDD_SW, 1.72% VSS at the top with each partition's current at its centre (pending, 'tool:') | phy-signoff-15, `make ir-top`, shim-signoff-11 |
| Routing markers | none | partition 0, top 0 (router); the kit's deck passes on the windows that sign-off draws (175 of the top's 874 windows and 36 of the partition's 121 in each run; the rest unchecked) | phy-route-9, shim-route-18, phy-signoff-15, shim-signoff-11 |
| TMR copies in the netlist | three each | 9 of 9 registers (partition), 3 of 3 (top, 30 flops) | `make check-tmr` on the mended RTL |
| SEU upset of each TMR copy | no loss or misroute | 246 copies, in traffic and during a switch | `make seu` on the mended RTL |
| Mutants (sign-off) | 26 of 30, 14 of 20 control | top 28 and 18 (shim-signoff-11); partition 26 of 30 and 17 of 20 with its extra bench, whose `+slice_upset=4` run upsets stored deskew words; 24 and 15 with the shim's bench alone, which is what a release counts | shim-signoff-11, phy-signoff-15; the shim's bench alone: sign-off's mutants check alone on c86690f's partition bench |
| Coverage (sign-off) | 90% lines and branches | partition 100% and 99.6%, top 99.1% and 98.6% | phy-signoff-15, shim-signoff-11 |
| Scan flush, every chain | all chains pass | 48 of 48 on the final netlists | `make scan-flush` (phy-route-9, shim-route-18) |
| No unknown control output after reset | none | none at either level | `make reset-x` on the mended RTL |
| Domain off (PHYs 2 and 3 unknown) | clamps and top flops known, 200G passes | passes on the final netlists (0 unknown clamp outputs, 3,364 top flops known, 24,528 blocks, 0 mismatches) | `make domain-off` (shim-route-18) |
| Flat timing, both levels' final netlists and SPEF | setup and hold >= 0 | setup +7.0 / +145.9 / +203.6 ps and hold +15.6 / +9.9 / +2.7 ps at SS / TT / FF (func; func_200g and shift also met; the least setup is at a partition boundary) | `make flat-timing` (phy-route-9, shim-route-18) |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | partition PASS, 29 passed; top OPEN on ir (the 'tool:' row), 29 passed | phy-signoff-15 (9c5658d), shim-signoff-11 |
| Release bars (`signoff run --release`) | SIGNOFF PASS at both levels | partition FAIL (mutants 24 of 30 without the extra bench), 29 passed; top FAIL (ir, levels), 29 passed; not run since release 1.0 | phy-release-2, shim-release-2 (release-run-2, dc2cc21) |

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

Trial patches of the flow kept beside their run records are not in the flow,
in `make` or in CI. Each applies (`git apply`) at the commit named here, where
its record's run was made:

| Patch | Applies at | Record |
|---|---|---|
| `runs/shim_route_9.patch` | 18b9ab8 | `runs/shim_route_9.rst` |
| `runs/shim_route_11.patch` | ac00df2 | `runs/shim_route_11.rst` |
| `runs/shim_route_12.patch` | ac00df2, after `shim_route_11.patch` | `runs/shim_route_12.rst` |
| `runs/model_derates.patch` | ac00df2 | `runs/shim_route_12.rst` |
| `runs/shim_route_13.patch` | f3d4287 | `runs/shim_route_13.rst` |

## Documents

- `doc/specification.rst`: the design, its budgets, floorplan and clocking
- `doc/interface.rst`: ports, overhead format, calendar switch, registers and resets
- `doc/integration.rst`: notes for the chip team
- `doc/release_1.0.rst`: release 1.0, its contents, figures and open items
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/verification.rst`, `doc/flow.rst`, `doc/units/`: testbench, flow and unit notes
- `runs/`: the table of runs and a record of each run that decided something
