#!/usr/bin/env python3

import json
import math
import re
import sys

# TARGETS
SLVT_SHARE_MAX = 0.25
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
FINAL_UTILIZATION_MAX = 0.65  # the placed limit of check_floorplan.py
CHANNEL_MAX_UM = 10.0
STRIP_UM = (6.0, 10.0)
PARTITION = "flexe_phy"
PARTITIONS = 4
CORE_MARGIN_UM = 2.16
ROW_PAIR_UM = 0.54
EPSILON = 0.002

THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

results = []


def check(name, passed, figure, limit):
    passed = bool(passed)
    results.append(passed)
    print(f"{'ok  ' if passed else 'FAIL'} {name}: {figure} (limit: {limit})")


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def inside(box, region):
    return (region[0] - EPSILON <= box[0] and box[2] <= region[2] + EPSILON
            and region[1] - EPSILON <= box[1] and box[3] <= region[3] + EPSILON)


def mean_x(boxes):
    return sum(centre(box)[0] for box in boxes) / len(boxes) if boxes else float("nan")


def threshold_mix(cells):
    counts = {name: 0 for name in THRESHOLDS.values()}
    unknown = []
    for name, master in cells:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match:
            counts[THRESHOLDS[match.group(1)]] += 1
        else:
            unknown.append(f"{name} ({master})")
    total = len(cells)
    check("every cell has a threshold suffix", not unknown, f"{len(unknown)} without one" +
          (f", first {unknown[0]}" if unknown else ""), "_SL, _L or _R")
    share = counts["SLVT"] / total if total else float("nan")
    mix = ", ".join(f"{counts[name]} {name}" for name in ("SLVT", "LVT", "RVT"))
    check("SLVT share of the cells", total and share <= SLVT_SHARE_MAX, f"{share:.2%} ({mix} of {total})",
          f"at most {SLVT_SHARE_MAX:.0%}")


def partition_targets(layout, instances):
    core = layout["core"]
    core_area = area(core)
    macro_area = sum(area(box) for _, _, kind, box in instances if kind == "block")
    cell_area = sum(area(box) for _, _, kind, box in instances if kind in ("cell", "tap"))

    # UTILIZATION
    sized = layout["floorplan_cell_area"]
    if sized is None:
        check("outline sized for the starting utilization", False, "no floorplan_cell_area on the block",
              f"{UTILIZATION:.0%} +- {UTILIZATION_TOLERANCE:.0%}")
    else:
        start = (sized + macro_area) / core_area
        check("outline sized for the starting utilization", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"{start:.1%} ({sized:.1f} um2 of cells and {macro_area:.1f} um2 of macros over {core_area:.1f} um2)",
              f"{UTILIZATION:.0%} +- {UTILIZATION_TOLERANCE:.0%}")
    final = (cell_area + macro_area) / core_area
    check("utilization", final <= FINAL_UTILIZATION_MAX,
          f"{final:.1%} ({cell_area:.1f} um2 of cells and taps and {macro_area:.1f} um2 of macros over "
          f"{core_area:.1f} um2)", f"at most {FINAL_UTILIZATION_MAX:.0%}")

    # The outline that the cells and macros of this database would need at the starting utilization.
    side = math.ceil(math.sqrt((cell_area + macro_area) / UTILIZATION) / ROW_PAIR_UM - 1e-9) * ROW_PAIR_UM
    die = side + 2 * CORE_MARGIN_UM
    print(f"note die at {UTILIZATION:.0%} from this area: core {side:.2f} um square, die {die:.2f} x {die:.2f} um "
          f"({die * die:.1f} um2)")


def top_targets(layout, instances, partitions):
    die, core = layout["die"], layout["core"]
    middle = (core[0] + core[2]) / 2

    # PARTITIONS IN A ROW
    names = [name for name, box in partitions]
    expected = [f"u_phy{index}" for index in range(PARTITIONS)]
    check("partitions west to east", names == expected, " ".join(names), " ".join(expected))
    if len(partitions) != PARTITIONS:
        return
    outlines = [box for name, box in partitions]
    rows = sorted({round(box[1], 3) for box in outlines})
    check("partitions in one row", len(rows) == 1, f"south edges at {', '.join(f'{y:.2f}' for y in rows)} um",
          "one y")
    strip = min(box[1] for box in outlines) - core[1]
    check("south strip height", STRIP_UM[0] <= strip <= STRIP_UM[1], f"{strip:.2f} um",
          f"{STRIP_UM[0]:g} to {STRIP_UM[1]:g} um")
    outside = [name for name, box in partitions if not inside(box, core)]
    check("partitions inside the core", not outside, ", ".join(outside) or "all inside", "all inside")
    channels = [east[0] - west[2] for west, east in zip(outlines, outlines[1:])]
    check("channels between partitions", channels and all(0 < gap <= CHANNEL_MAX_UM for gap in channels),
          ", ".join(f"{gap:.2f}" for gap in channels) + " um", f"above 0, at most {CHANNEL_MAX_UM:g} um")

    # The band above the partitions is read as four columns, one over each partition, split at the middle
    # of each channel as the strip fences are.
    edges = [core[0]] + [(west[2] + east[0]) / 2 for west, east in zip(outlines, outlines[1:])] + [core[2]]
    columns = list(zip(edges, edges[1:]))
    strip_top = min(box[1] for box in outlines)
    band_bottom = max(box[3] for box in outlines)
    cells = [(name, master, box) for name, master, kind, box in instances if kind == "cell"]

    # SOUTH STRIP
    ports = {}
    for name, layer, *box in layout["pins"]:
        ports.setdefault(name, []).append((layer, box))
    port_cells = layout["port_cells"]
    boxes_by_name = {name: box for name, master, box in cells}
    strip_cells = set()
    faults = []
    phy_ports = sorted(name for name in port_cells if re.match(r"phy\d_", name))
    for port in phy_ports:
        index = int(port[3])
        region = [columns[index][0], core[1], columns[index][1], strip_top]
        attached = port_cells[port]
        if len(attached) != 1 or attached[0] not in boxes_by_name:
            faults.append(f"{port} reaches {len(attached)} cells")
        elif not inside(boxes_by_name[attached[0]], region):
            faults.append(f"{port} buffer {attached[0]} at {centre(boxes_by_name[attached[0]])}")
        strip_cells.update(attached)
    check("PHY port buffers in the strip under their partition", phy_ports and not faults,
          f"{len(phy_ports) - len(faults)} of {len(phy_ports)}" + (f", first fault {faults[0]}" if faults else ""),
          "every PHY port")

    for index in (2, 3):
        outputs = [port for port in port_cells if re.match(rf"phy{index}_tx_(valid|data)", port)]
        clamps = [(name, box) for name, master, box in cells
                  if name.startswith(f"u_clamp{index}/u_phy_tx_") and master.startswith("AND")]
        region = [columns[index][0], core[1], columns[index][1], strip_top]
        away = [name for name, box in clamps if not inside(box, region)]
        strip_cells.update(name for name, box in clamps)
        check(f"PHY {index} transmit clamps in the strip under u_phy{index}",
              outputs and len(clamps) == len(outputs) and not away,
              f"{len(clamps) - len(away)} of {len(clamps)} clamps in the strip for {len(outputs)} outputs"
              + (f", first away {away[0]}" if away else ""), "one clamp a transmit output, all in the strip")

    others = [f"{name} ({master})" for name, master, box in cells
              if box[3] <= strip_top + EPSILON and name not in strip_cells and not master.startswith("BUF")]
    check("strip holds port buffers, clamps and buffers only", not others,
          f"{len(others)} other cells" + (f", first {others[0]}" if others else ""), "none")

    # BAND
    stray = [name for name, master, box in cells if box[3] > strip_top + EPSILON and box[1] < band_bottom - EPSILON]
    check("top cells in the strip or the band", not stray,
          f"{len(stray)} cells beside or over the partitions" + (f", first {stray[0]}" if stray else ""), "none")

    def column_of(x):
        return next((index for index, (west, east) in enumerate(columns) if west <= x <= east), None)

    def placed(label, prefix, wanted, where):
        group = [box for name, master, box in cells if name.startswith(prefix) and box[1] >= band_bottom - EPSILON]
        x = mean_x(group)
        check(label, group and column_of(x) in wanted, f"{len(group)} cells, centroid x {x:.1f} um, column "
              f"{column_of(x) if group else 'none'}", where)

    placed("APB registers at the west", "u_apb/", {0}, "over u_phy0")
    crossbar = [box for name, master, box in cells if name.startswith(("u_xbar_rx/", "u_xbar_tx/"))]
    x = mean_x(crossbar)
    west = sum(centre(box)[0] < middle for box in crossbar)
    spread = len(crossbar) / 4 <= west <= 3 * len(crossbar) / 4
    check("crossbar across the middle", crossbar and column_of(x) in (1, 2) and spread,
          f"{len(crossbar)} cells, centroid x {x:.1f} um, {west} west and {len(crossbar) - west} east of "
          f"{middle:.1f} um", "centroid over u_phy1 or u_phy2, a quarter of the cells or more on each side")
    memories = [(name, box) for name, master, kind, box in instances if kind == "block" and master != PARTITION]
    wrong = [name for name, box in memories if column_of(centre(box)[0]) not in (1, 2) or box[1] < band_bottom]
    centres = ", ".join(f"{centre(box)[0]:.1f}" for name, box in memories)
    check("calendar memories near the centre", memories and not wrong,
          f"{len(memories)} memories, centres x {centres} um", "in the band over u_phy1 or u_phy2")
    placed("calendar switch controller near the centre", "u_switch/", {1, 2}, "over u_phy1 or u_phy2")
    for index in (2, 3):
        clamps = [box for name, master, box in cells if name.startswith(f"u_clamp{index}/")
                  and not name.startswith(f"u_clamp{index}/u_phy_tx_") and master.startswith("AND")]
        x = mean_x(clamps)
        in_band = all(box[1] >= band_bottom - EPSILON for box in clamps)
        check(f"PHY {index} clamps above u_phy{index}", clamps and in_band and column_of(x) == index,
              f"{len(clamps)} clamps, centroid x {x:.1f} um, column {column_of(x) if clamps else 'none'}"
              + ("" if in_band else ", not all in the band"), f"in the band over u_phy{index}")

    # PINS
    def on_edge(name, edge):
        shapes = ports.get(name, [])
        position = {"north": lambda box: abs(box[3] - die[3]), "south": lambda box: abs(box[1] - die[1]),
                    "west": lambda box: abs(box[0] - die[0]), "east": lambda box: abs(box[2] - die[2])}[edge]
        return shapes and all(position(box) <= EPSILON for layer, box in shapes)

    def edge_check(label, pattern, edges, limit):
        names = [name for name in port_cells if re.fullmatch(pattern, name)]
        wrong = [name for name in names if not any(on_edge(name, edge) for edge in edges)]
        check(label, names and not wrong, f"{len(names) - len(wrong)} of {len(names)}"
              + (f", first off {wrong[0]}" if wrong else ""), limit)

    edge_check("client bus pins on the north edge", r"cl_.*", ["north"], "every cl_* port")
    edge_check("APB, clock and reset pins on the west edge", r"apb_.*|clk|rst_n|pclk|presetn", ["west"],
               "every apb_* port, clk, rst_n, pclk, presetn")
    edge_check("test mode pins on the west edge", r"scan_en|test_mode", ["west"], "scan_en, test_mode")
    edge_check("scan pins on the west or east edge", r"scan_(in|out)\[\d+\]", ["west", "east"], "every scan port")
    under = []
    for port in phy_ports:
        west, east = outlines[int(port[3])][0], outlines[int(port[3])][2]
        if not on_edge(port, "south") or not all(west <= centre(box)[0] <= east for layer, box in ports[port]):
            under.append(port)
    check("PHY pins on the south edge under their partition", phy_ports and not under,
          f"{len(phy_ports) - len(under)} of {len(phy_ports)}" + (f", first off {under[0]}" if under else ""),
          "every PHY port")


def main(path):
    try:
        with open(path) as handle:
            layout = json.load(handle)
        instances = [(name, master, kind, box) for name, master, kind, *box in layout["instances"]]
        partitions = sorted(((name, box) for name, master, kind, box in instances
                             if kind == "block" and master == PARTITION), key=lambda item: item[1][0])
        design = layout["design"]
        print(f"{design} from {layout.get('database', path)}: die {layout['die'][2] - layout['die'][0]:.2f} x "
              f"{layout['die'][3] - layout['die'][1]:.2f} um, {len(instances)} instances")

        # THRESHOLD MIX
        # Logic and tie cells count. Taps, fill and decap cells are physical only, and the memories and
        # partitions are counted at their own level.
        threshold_mix([(name, master) for name, master, kind, box in instances if kind == "cell"])

        if design == PARTITION:
            partition_targets(layout, instances)
        else:
            top_targets(layout, instances, partitions)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        check("layout facts readable", False, f"{type(error).__name__}: {error}", "a JSON from flow/targets.tcl")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_targets.py LAYOUT.json")
    sys.exit(main(sys.argv[1]))
