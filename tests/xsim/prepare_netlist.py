#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^ (\w+) (\\\S+ |\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def net_name(text):
    return text.strip()


def probe(instance, pin):
    instance = instance.strip()
    if instance.startswith("\\"):
        return f"dut.{instance} .{pin}"
    return f"dut.{instance}.{pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_netlist")
    parser.add_argument("out_probes")
    parser.add_argument("--unclamp", default="", help="output of u_phy2 whose bit 0 is left unclamped")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # POWERED-OFF PARTITIONS
    count = 0
    for phy in ("u_phy2", "u_phy3"):
        text, n = re.subn(rf"^ flexe_phy {phy} \(", f" flexe_phy_off {phy} (", text, flags=re.M)
        count += n
    if count != 2:
        sys.exit("u_phy2 and u_phy3 not found as flexe_phy instances")

    # NAME CLASHES
    # The port buffers are written with the name of the net they drive, which
    # Verilog does not allow in one scope, so such instances are renamed.
    nets = set(m.group(1).strip() for m in re.finditer(r"^ wire (\\\S+ |\w+)", text, flags=re.M))
    clashes = 0

    def rename(match):
        nonlocal clashes
        instance = match.group(2).strip()
        if instance not in nets:
            return match.group(0)
        clashes += 1
        if instance.startswith("\\"):
            return f" {match.group(1)} {instance}_cell  ("
        return f" {match.group(1)} {instance}_cell ("

    text = re.sub(r"^ (\w+) (\\\S+ |\w+)\s*\(", rename, text, flags=re.M)
    print(f"renamed {clashes} instances named like a net")

    # CELLS
    cells = []
    drivers = {}
    for match in CELL.finditer(text):
        cell, instance, pins = match.group(1), match.group(2).strip(), match.group(3)
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        cells.append((cell, instance, connections, match))
        for pin in ("Y", "QN", "Q", "GCLK"):
            if pin in connections:
                drivers[connections[pin]] = (cell, connections)

    clamps = []
    flops = []
    for cell, instance, connections, match in cells:
        if re.match(r"\\u_clamp[23]/u_\w+/", instance) and cell.startswith("AND2"):
            clamps.append((instance, connections))
        elif cell.startswith(("SDF", "DFF")) and not instance.startswith(("u_phy", "\\u_phy")):
            flops.append((instance, "QN" if "QN" in connections else "Q"))

    # BAD CASE
    # The pass pin of the chosen gate is the one that does not lead back,
    # through buffers, to the raw partition output.
    if args.unclamp:
        def source(net):
            seen = 0
            while net in drivers and drivers[net][0].startswith("BUF") and seen < 20:
                net = drivers[net][1]["A"]
                seen += 1
            return net

        target = [c for c in clamps if c[0].startswith(f"\\u_clamp2/u_{args.unclamp}/")]
        target = [c for c in target if any(re.search(rf"raw2_{args.unclamp}(\b|\[0\])", source(n)) and
                                           not re.search(r"\[[1-9]", source(n)) for n in c[1].values())]
        if not target:
            sys.exit(f"no clamp gate found for bit 0 of {args.unclamp}")
        instance, connections = target[0]
        pass_pin = [p for p in ("A", "B") if not re.search(rf"raw2_{args.unclamp}", source(connections[p]))][0]
        old = f".{pass_pin}({connections[pass_pin]}"
        start = text.find(f" {instance} ")
        end = text.find(";", start)
        block = text[start:end]
        if old not in block:
            sys.exit(f"pin {pass_pin} of {instance} not found")
        text = text[:start] + block.replace(old, f".{pass_pin}(1'b1", 1) + text[end:]
        print(f"unclamped: {instance} pin {pass_pin} tied high")

    open(args.out_netlist, "w").write(text)

    # PROBES
    lines = [f"localparam int CLAMP_COUNT = {len(clamps)};", f"localparam int FLOP_COUNT = {len(flops)};",
             "wire [CLAMP_COUNT-1:0] clamp_out;", "wire [FLOP_COUNT-1:0] flop_out;",
             "string clamp_names [CLAMP_COUNT];", "string flop_names [FLOP_COUNT];"]
    for i, (instance, _) in enumerate(clamps):
        lines.append(f"assign clamp_out[{i}] = {probe(instance, 'Y')};")
    for i, (instance, pin) in enumerate(flops):
        lines.append(f"assign flop_out[{i}] = {probe(instance, pin)};")
    lines.append("initial begin")
    for i, (instance, _) in enumerate(clamps):
        lines.append(f'  clamp_names[{i}] = "{instance.lstrip(chr(92))}";')
    for i, (instance, _) in enumerate(flops):
        lines.append(f'  flop_names[{i}] = "{instance.lstrip(chr(92))}";')
    lines.append("end")
    open(args.out_probes, "w").write("\n".join(lines) + "\n")
    print(f"{args.out_netlist}: {len(clamps)} clamp gates, {len(flops)} top flops")


if __name__ == "__main__":
    main()
