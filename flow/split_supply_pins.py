import re
import sys

# Each supply strap of the block becomes segments of about 10.8 um, each a pin of its own (VDD, VDD_s1, ...),
# so that an IR analysis of the top draws the block's current along its straps and not at its centre.
SEGMENT_UM = 10.8
RECT = re.compile(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def split(lines, net):
    start = next((i for i, line in enumerate(lines) if line.strip() == f"PIN {net}"), None)
    if start is None:
        sys.exit(f"split_supply_pins: no pin {net}")
    end = lines.index(f"  END {net}", start) if f"  END {net}" in lines[start:] else \
        next(i for i in range(start, len(lines)) if lines[i].strip() == f"END {net}")
    use = next(line.strip() for line in lines[start:end] if line.strip().startswith("USE "))
    layers = {}
    layer = None
    for line in lines[start:end]:
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
        rect = RECT.match(line)
        if rect:
            layers.setdefault(layer, []).append(tuple(float(value) for value in rect.groups()))
    if not layers:
        sys.exit(f"split_supply_pins: pin {net} has no shapes")
    pins = []
    for layer, rects in layers.items():
        for x0, y0, x1, y1 in rects:
            count = max(1, round((x1 - x0) / SEGMENT_UM))
            width = (x1 - x0) / count
            for k in range(count):
                left = x0 + k * width
                right = x1 if k == count - 1 else x0 + (k + 1) * width
                pins.append((layer, left, y0, right, y1))
    text = []
    for index, (layer, x0, y0, x1, y1) in enumerate(pins):
        name = net if index == 0 else f"{net}_s{index}"
        text += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    {use}", "    PORT", f"      LAYER {layer} ;",
                 f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;", "    END", f"  END {name}"]
    return lines[:start] + text + lines[end + 1:], len(pins)


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")
    for net in ("VDD", "VSS"):
        lines, count = split(lines, net)
        print(f"split_supply_pins: {net} in {count} pins")
    open(target, "w").write("# Written by flow/split_supply_pins.py from " + source + "\n" + "\n".join(lines))


if __name__ == "__main__":
    main()
