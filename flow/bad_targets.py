#!/usr/bin/env python3

import copy
import json
import os
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_targets.py")


def cells(layout, prefix):
    return [inst for inst in layout["instances"] if inst[0].startswith(prefix) and inst[2] == "cell"]


def move(instances, dx, dy=0.0):
    for inst in instances:
        inst[3:7] = [inst[3] + dx, inst[4] + dy, inst[5] + dx, inst[6] + dy]


def move_pin(layout, name, x=None, y=None):
    for pin in layout["pins"]:
        if pin[0] == name:
            width, height = pin[4] - pin[2], pin[5] - pin[3]
            if x is not None:
                pin[2:6] = [x, pin[3], x + width, pin[5]]
            if y is not None:
                pin[2:6] = [pin[2], y, pin[4], y + height]


def instance(layout, name):
    return next(inst for inst in layout["instances"] if inst[0] == name)


def slvt(layout, share):
    logic = [inst for inst in layout["instances"] if inst[2] == "cell"]
    for inst in logic[:int(len(logic) * share) + 1]:
        inst[1] = inst[1].rsplit("_", 1)[0] + "_SL"


def add_cell(layout, name, master, box):
    layout["instances"].append([name, master, "cell"] + box)


def strip_buffer(layout):
    buffer = layout["port_cells"]["phy1_rx_data[5]"][0]
    move([instance(layout, buffer)], 0.0, 150.0)


def clamp_under_phy2(layout):
    clamp = next(inst for inst in cells(layout, "u_clamp3/u_phy_tx_data/") if inst[1].startswith("AND"))
    move([clamp], -115.0)


def no_suffix(layout):
    cells(layout, "")[0][1] = "BUFx2"


def swap_partitions(layout):
    first, second = instance(layout, "u_phy1"), instance(layout, "u_phy2")
    first[0], second[0] = "u_phy2", "u_phy1"


def oversize(layout):
    layout["floorplan_cell_area"] *= 1.1


def fill_core(layout):
    core = layout["core"]
    add_cell(layout, "bad_block", "BUFx2_ASAP7_75t_L",
             [core[0], core[1], core[0] + 0.4 * (core[2] - core[0]), core[1] + 0.4 * (core[3] - core[1])])


# CASES
# Each case spoils one fact of a good layout, and the check named beside it must then fail.
PARTITION_CASES = [
    ("slvt", "SLVT share of the cells", lambda layout: slvt(layout, 0.26)),
    ("suffix", "every cell has a threshold suffix", no_suffix),
    ("sizing", "outline sized for the starting utilization", oversize),
    ("utilization", "utilization", fill_core),
    ("no_core", "layout facts readable", lambda layout: layout.pop("core")),
]
TOP_CASES = [
    ("slvt", "SLVT share of the cells", lambda layout: slvt(layout, 0.26)),
    ("order", "partitions west to east", swap_partitions),
    ("row", "partitions in one row", lambda layout: move([instance(layout, "u_phy2")], 0.0, 2.16)),
    ("strip_height", "south strip height",
     lambda layout: move([inst for inst in layout["instances"] if inst[1] == "flexe_phy"], 0.0, 3.24)),
    ("channel", "channels between partitions", lambda layout: move([instance(layout, "u_phy3")], 6.0)),
    ("port_buffer", "PHY port buffers in the strip under their partition", strip_buffer),
    ("clamp", "PHY 3 transmit clamps in the strip under u_phy3", clamp_under_phy2),
    ("strip_flop", "strip holds port buffers, clamps and buffers only",
     lambda layout: add_cell(layout, "u_switch/stray_flop", "SDFHx1_ASAP7_75t_L", [60.0, 3.0, 61.0, 4.0])),
    ("channel_cell", "top cells in the strip or the band",
     lambda layout: add_cell(layout, "u_align/stray_cell", "INVx1_ASAP7_75t_L", [112.0, 60.0, 112.3, 60.27])),
    ("apb", "APB registers at the west", lambda layout: move(cells(layout, "u_apb/"), 300.0)),
    ("crossbar", "crossbar across the middle", lambda layout: move(cells(layout, "u_xbar_tx/"), -200.0)),
    ("memories", "calendar memories near the centre",
     lambda layout: move([inst for inst in layout["instances"] if inst[1].startswith("fakeram")], -150.0)),
    ("switch", "calendar switch controller near the centre", lambda layout: move(cells(layout, "u_switch/"), -140.0)),
    ("clamps_above", "PHY 2 clamps above u_phy2",
     lambda layout: move([inst for inst in cells(layout, "u_clamp2/") if "/u_phy_tx_" not in inst[0]], -170.0)),
    ("client_pin", "client bus pins on the north edge", lambda layout: move_pin(layout, "cl_rx_data[7]", y=0.0)),
    ("apb_pin", "APB, clock and reset pins on the west edge", lambda layout: move_pin(layout, "apb_psel", x=200.0)),
    ("test_pin", "test mode pins on the west edge", lambda layout: move_pin(layout, "test_mode", x=200.0)),
    ("scan_pin", "scan pins on the west or east edge", lambda layout: move_pin(layout, "scan_in[3]", x=200.0)),
    ("phy_pin", "PHY pins on the south edge under their partition",
     lambda layout: move_pin(layout, "phy1_rx_valid", x=50.0)),
]


def run(path, label):
    result = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
    failed = [line for line in result.stdout.splitlines() if line.startswith(f"FAIL {label}:")]
    return result.returncode == 1 and failed, (failed or result.stdout.splitlines()[-1:] or ["no output"])[0]


def main(partition_path, top_path, folder):
    os.makedirs(folder, exist_ok=True)
    outcomes = []
    for level, path, cases in (("flexe_phy", partition_path, PARTITION_CASES), ("flexe_shim", top_path, TOP_CASES)):
        with open(path) as handle:
            good = json.load(handle)
        for name, label, spoil in cases:
            layout = copy.deepcopy(good)
            spoil(layout)
            bad = os.path.join(folder, f"{level}_{name}.json")
            with open(bad, "w") as handle:
                json.dump(layout, handle)
            outcomes.append((f"{level} {name}",) + run(bad, label))

        # Unreadable inputs: a file that is not there, and one cut short.
        with open(path) as handle:
            text = handle.read()
        cut = os.path.join(folder, f"{level}_cut.json")
        with open(cut, "w") as handle:
            handle.write(text[:len(text) // 2])
        outcomes.append((f"{level} cut",) + run(cut, "layout facts readable"))
        missing = os.path.join(folder, f"{level}_missing.json")
        outcomes.append((f"{level} missing",) + run(missing, "layout facts readable"))

    for case, failed, line in outcomes:
        print(f"{'ok  ' if failed else 'FAIL'} {case}: {line}")
    missed = sum(not failed for case, failed, line in outcomes)
    print(f"{len(outcomes) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: bad_targets.py PARTITION.json TOP.json FOLDER")
    sys.exit(main(*sys.argv[1:]))
