#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db

# The kit's memories have no layout. Sign-off draws a block's memories from their LEF pins in the block's
# own run, but not once the block is nested in the top, where the M4 landing pads of the memory grid would
# stand alone. The memories' supply bars are therefore drawn as extra M4 in the block's top cell.
#
# The kit puts each signal pin 24 nm from the end of a supply bar, closer than the deck's 40 nm end-to-end
# spacing, so the bars stop this far inside the memory's left and right edges.
BAR_CLEARANCE = 0.096  # um from the left and right edges
SUPPLY_USES = ("POWER", "GROUND")
ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}


def read_lef(path):
    macros = {}
    macro = pin = layer = None
    section = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "PROPERTYDEFINITIONS":
            section = keyword
        elif section == "PROPERTYDEFINITIONS":
            if words == ["END", "PROPERTYDEFINITIONS"]:
                section = None
        elif keyword == "MACRO":
            macro = {"size": None, "bars": []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"use": "SIGNAL"}
            section = "PIN"
        elif keyword == "OBS":
            section = "OBS"
        elif keyword == "USE" and section == "PIN":
            pin["use"] = words[1]
        elif keyword == "LAYER" and section == "PIN":
            layer = words[1]
        elif keyword == "RECT" and section == "PIN" and pin["use"] in SUPPLY_USES:
            macro["bars"].append((layer, db.DBox(*map(float, words[1:5]))))
        elif keyword == "POLYGON" and section == "PIN":
            sys.exit(f"[ERROR] {path}: pin polygons are not read")
        elif keyword == "END" and len(words) > 1 and words[1] in macros:
            macro = None
    return macros


def read_placements(path, names):
    units = None
    placements = []
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                break
        statement = ""
        for line in text:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            match = component.search(statement)
            statement = ""
            if match and match.group(2) in names:
                instance, macro, x, y, orientation = match.groups()
                placements.append((instance, macro, int(x) / units, int(y) / units, orientation))
    return placements


parser = argparse.ArgumentParser(description="Draw the memories' supply bars into a block's top cell.")
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("lefs", nargs="*")
args = parser.parse_args()

# LAYERS
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
layer_map = config.layer_map.dup()
layout = db.Layout()
layout.dbu = config.dbu
top = layout.create_cell(args.design)


def layer(name):
    info = db.LayerInfo(name)
    if not layer_map.is_mapped(info):
        sys.exit(f"[ERROR] {args.tech}: no layer {name} in the LEF/DEF layer map")
    return layout.layer(layer_map.mapping(layer_map.logical(info)))


# MEMORIES
macros = {}
for lef in args.lefs:
    macros.update(read_lef(lef))
for name, macro in macros.items():
    if not macro["bars"]:
        sys.exit(f"[ERROR] {name}: no supply pin shapes in its LEF")

# BARS
placements = read_placements(args.def_file, macros)
for instance, name, x, y, orientation in placements:
    width, height = macros[name]["size"]
    rotation = db.DTrans(ORIENTATIONS[orientation], 0.0, 0.0)
    outline = rotation * db.DBox(0, 0, width, height)
    place = db.DTrans(x - outline.left, y - outline.bottom) * rotation
    window = db.DBox(BAR_CLEARANCE, -1.0, width - BAR_CLEARANCE, height + 1.0)
    for metal, box in macros[name]["bars"]:
        bar = box & window
        if not bar.empty():
            top.shapes(layer(metal)).insert(place * bar)
    print(f"[INFO] {instance} ({name}, {orientation}): {len(macros[name]['bars'])} bars")

print(f"[INFO] {len(placements)} memories in {args.def_file}")
layout.write(args.output)
