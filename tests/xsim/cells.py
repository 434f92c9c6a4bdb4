#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The kit models R cells only and the netlists also use L and SL cells of the same functions, so each module is
# written once for every suffix. The timing sections are dropped, since Icarus runs no timing checks, and the
# delayed inputs that they would drive become the inputs themselves.
GROUPS = ["SIMPLE", "INVBUF", "AO", "OA", "SEQ"]
SUFFIXES = ["R", "L", "SL"]

# Flop outputs change 1 ps after the clock. Without a delay, a flop on a later buffer of a clock tree or behind
# a clock gate would see the new output of a flop clocked earlier in the same time step. The delay stays below
# 4 ps, the closest that a clk edge comes to a pclk edge, so that both clocks order their crossings as in RTL.
FLOP_DELAY_NS = "0.001"


def module_blocks(text):
    return re.findall(r"^module .*?^endmodule", text, flags=re.S | re.M)


def functional(block):
    lines = []
    skipping = False
    for line in block.splitlines():
        stripped = line.strip()
        if stripped.startswith("// Timing"):
            skipping = True
        if stripped == "endmodule":
            skipping = False
        if skipping:
            continue
        lines.append(re.sub(r"\bdelayed_(\w+)", r"\1", line))
    body = "\n".join(lines)
    name = re.match(r"module (\w+)", body).group(1)
    if re.match(r"(DFF|SDF)", name):
        body = re.sub(r"^(\s*)(buf|not) \((QN?),", r"\1\2 #(" + FLOP_DELAY_NS + r") (\3,", body, flags=re.M)
    return body


def main():
    source = Path(sys.argv[1])
    target = Path(sys.argv[2])
    out = ["`timescale 1ns/1ps"]

    seq_text = source.joinpath(next(p.name for p in source.glob("asap7sc7p5t_SEQ_RVT_*.v"))).read_text()
    primitives = {}
    for primitive in re.findall(r"^primitive .*?^endprimitive", seq_text, flags=re.S | re.M):
        primitives.setdefault(re.match(r"primitive (\w+)", primitive).group(1), primitive)
    out += primitives.values()

    blocks = []
    for group in GROUPS:
        path = sorted(source.glob(f"asap7sc7p5t_{group}_RVT_*.v"))[0]
        blocks += [functional(b) for b in module_blocks(path.read_text())]
    blocks += module_blocks(source.joinpath("empty.v").read_text())

    count = 0
    for block in blocks:
        for suffix in SUFFIXES:
            out.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", block))
            count += 1

    target.write_text("\n\n".join(out) + "\n")
    print(f"{target}: {count} cell models")


if __name__ == "__main__":
    main()
