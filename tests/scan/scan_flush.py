#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
KIT_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE")
CLOCKS = ("clk", "pclk")
RESETS = ("rst_n", "presetn")
EXTRA_BITS = 200
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.MULTILINE)
DECLARATION = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", re.MULTILINE)
INSTANCE = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+\s|[A-Za-z_]\w*)(\s*\()", re.MULTILINE)
PARTITION = re.compile(r"^\s*flexe_phy\s+\\?(\S+)\s*\(", re.MULTILINE)

# The interface contract puts the top's own chains on scan bits 7:0 and partition n on bits 8n+15:8n+8.
PARTITIONS = ("u_phy0", "u_phy1", "u_phy2", "u_phy3")


class Chain:
    def __init__(self, name, bit, length):
        self.name = name
        self.bit = bit
        self.length = length
        self.measured = None
        self.problem = "not simulated"


def port_bit(name):
    match = re.fullmatch(r"\w+\[(\d+)\]", name)
    if not match:
        raise ValueError(f"scan port {name} has no bit index")
    return int(match.group(1))


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            scan_in, scan_out, domain, length = fields[:4]
            if port_bit(scan_in) != port_bit(scan_out):
                raise ValueError(f"{path}: {scan_in} is paired with {scan_out}")
            chains.append((scan_in, scan_out, domain, int(length)))
    return chains


def kit_models():
    if "FLOW_HOME" not in os.environ:
        raise FileNotFoundError("FLOW_HOME must point at the flow with the ASAP7 platform")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    files = []
    for group in KIT_GROUPS:
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            raise FileNotFoundError(f"no {group} cell models under {folder}")
        files.append(found[-1])
    files.append(os.path.join(folder, "empty.v"))
    return files


def simulation_netlist(source, target):
    with open(source) as handle:
        text = handle.read()

    # The kit's models are RVT only. LVT and SLVT cells have the same function, so they are renamed.
    text = re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text)

    # Verilog keeps nets and instances in one name space, yet the top's port buffers share their names
    # with the nets that they drive. Such an instance is renamed, since no check here uses its name.
    nets = set(DECLARATION.findall(text))
    renamed = 0

    def rename(match):
        nonlocal renamed
        name = match.group(2).strip()
        if name not in nets:
            return match.group(0)
        renamed += 1
        suffix = " " if name.startswith("\\") else ""
        return f"{match.group(1)}{name}_cell{suffix}{match.group(3)}"

    text = INSTANCE.sub(rename, text)
    with open(target, "w") as handle:
        handle.write(text)
    return text, renamed


def write_wrapper(text, target):
    module = re.search(r"^module\s+(\S+)", text, re.MULTILINE).group(1)
    header = text[:text.index(";", text.index("module")) + 1]
    body = text[len(header):]
    ports = []
    for match in PORT.finditer(body):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high is not None else 1
        ports.append((direction, name, width))
    widths = {name: width for _, name, width in ports}
    if "scan_in" not in widths or widths["scan_in"] != widths.get("scan_out"):
        raise ValueError(f"{module} has no matching scan_in and scan_out buses")

    connections = []
    for direction, name, width in ports:
        if name in CLOCKS:
            value = "clock"
        elif name in RESETS:
            value = "reset_n"
        elif name == "scan_en":
            value = "scan_enable"
        elif name == "test_mode":
            value = "test_enable"
        elif name == "scan_in":
            value = "chain_in"
        elif name == "scan_out":
            value = "chain_out"
        elif direction == "input":
            value = f"{width}'b0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")

    chains = widths["scan_in"]
    with open(target, "w") as handle:
        handle.write("module scan_dut (\n")
        handle.write("  input clock,\n  input reset_n,\n  input scan_enable,\n  input test_enable,\n")
        handle.write(f"  input [{chains - 1}:0] chain_in,\n  output [{chains - 1}:0] chain_out\n);\n\n")
        handle.write(f"  {module} u_design (\n")
        handle.write(",\n".join(connections))
        handle.write("\n  );\n\nendmodule\n")
    return module, chains


def level_chains(level, phy_chains, shim_chains, shim_text):
    if level == "flexe_phy":
        return [Chain(scan_in, port_bit(scan_in), length) for scan_in, _, _, length in phy_chains]
    chains = [Chain(f"top {scan_in}", port_bit(scan_in), length) for scan_in, _, _, length in shim_chains]
    found = PARTITION.findall(shim_text)
    if sorted(found) != sorted(PARTITIONS):
        raise ValueError(f"flexe_shim holds partitions {found}, expected {list(PARTITIONS)}")
    for index, instance in enumerate(PARTITIONS):
        for scan_in, _, _, length in phy_chains:
            bit = 8 * index + 8 + port_bit(scan_in)
            chains.append(Chain(f"{instance} {scan_in}", bit, length))
    return chains


def write_stimulus(path, width, cycles, seed):
    # Each scan input gets its own pseudo-random stream, so a chain that is shortened, lengthened,
    # inverted or crossed with another one shows a mismatch.
    generator = random.Random(seed)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[bit][cycle]) for bit in reversed(range(width))) + "\n")
    return streams


def read_trace(path, width, cycles):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise ValueError(f"{path}: {len(lines)} of {cycles} cycles recorded")
    return [[line[width - 1 - bit] for line in lines] for bit in range(width)]


def matches(sent, seen, delay, inverted):
    return all(seen[cycle] == str(sent[cycle - delay] ^ inverted) for cycle in range(delay, len(seen)))


def judge(chain, sent, seen):
    # SDFH has only QN, so a chain of odd length returns its input inverted.
    inverted = chain.length & 1
    tail = seen[chain.length:]
    unknown = sum(value not in "01" for value in tail)
    wrong = sum(tail[cycle] != str(sent[cycle] ^ inverted) for cycle in range(len(tail))) - unknown
    for delay in range(len(seen) - EXTRA_BITS // 2):
        if any(matches(sent, seen, delay, polarity) for polarity in (0, 1)):
            chain.measured = delay
            break
    if unknown:
        chain.problem = f"{unknown} unknown bits"
    elif wrong:
        chain.problem = f"{wrong} wrong bits"
    else:
        chain.problem = None


def simulate(netlists, chains, width, folder):
    cycles = max(chain.length for chain in chains) + EXTRA_BITS
    stimulus = os.path.join(folder, "stimulus.txt")
    trace = os.path.join(folder, "trace.txt")
    binary = os.path.join(folder, "scan_tb.vvp")
    streams = write_stimulus(stimulus, width, cycles, seed=width)
    models = glob.glob(os.path.join(REPOSITORY, "models", "*.v"))
    sources = [os.path.join(HERE, "scan_tb.sv"), os.path.join(HERE, "scan_cells.v")] + kit_models() + sorted(models)
    sources += netlists + [os.path.join(folder, "scan_dut.v")]

    compile_command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", binary,
                       f"-Pscan_tb.CHAINS={width}", f"-Pscan_tb.CYCLES={cycles}"] + sources
    run_command = ["vvp", "-n", binary, f"+stimulus={stimulus}", f"+trace={trace}"]
    with open(os.path.join(folder, "simulation.log"), "w") as log:
        subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT, check=True)
        subprocess.run(run_command, stdout=log, stderr=subprocess.STDOUT, check=True)
    seen = read_trace(trace, width, cycles)
    for chain in chains:
        judge(chain, streams[chain.bit], seen[chain.bit])
    return cycles


def run_level(level, netlist, phy_netlist, phy_chains, shim_chains, output):
    folder = os.path.join(output, level)
    os.makedirs(folder, exist_ok=True)
    started = time.time()
    chains = []
    try:
        text, renamed = simulation_netlist(netlist, os.path.join(folder, f"{level}_sim.v"))
        netlists = [os.path.join(folder, f"{level}_sim.v")]
        if level == "flexe_shim":
            # Every partition instance runs the partition's own gate netlist.
            renamed += simulation_netlist(phy_netlist, os.path.join(folder, "flexe_phy_sim.v"))[1]
            netlists.append(os.path.join(folder, "flexe_phy_sim.v"))
        if renamed:
            print(f"{level}: {renamed} instances renamed that share a net's name")
        chains = level_chains(level, phy_chains, shim_chains, text)
        module, width = write_wrapper(text, os.path.join(folder, "scan_dut.v"))
        if module != level:
            raise ValueError(f"{netlist} holds {module}, not {level}")
        listed = sorted(chain.bit for chain in chains)
        if listed != list(range(width)):
            raise ValueError(f"the chain lists do not cover scan bits 0 to {width - 1} once each")
        cycles = simulate(netlists, chains, width, folder)
        note = f"{cycles} shift cycles"
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        note = f"not simulated: {error}"
        if not chains:
            chains = [Chain(f"{level} (all chains)", None, 0)]
        for chain in chains:
            chain.problem = "not simulated"
    seconds = time.time() - started
    print(f"{level}: {len(chains)} chains, {note}, {seconds:.0f} s")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Scan shift flush of both levels at a 10 ns clock")
    parser.add_argument("--phy", nargs=2, metavar=("NETLIST", "CHAINS"), required=True)
    parser.add_argument("--shim", nargs=2, metavar=("NETLIST", "CHAINS"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect-fail", metavar="CHAIN",
                        help="pass only if this chain of the partition fails and every other chain passes")
    arguments = parser.parse_args()

    phy_chains = read_chains(arguments.phy[1])
    results = [("flexe_phy", chain) for chain in
               run_level("flexe_phy", arguments.phy[0], None, phy_chains, None, arguments.out)]
    if arguments.shim:
        shim_chains = read_chains(arguments.shim[1])
        results += [("flexe_shim", chain) for chain in
                    run_level("flexe_shim", arguments.shim[0], arguments.phy[0], phy_chains, shim_chains,
                              arguments.out)]

    # REPORT
    report = os.path.join(arguments.out, "scan_flush.txt")
    passed = failed = 0
    with open(report, "w") as handle:
        header = f"{'level':<11} {'chain':<20} {'port bit':>8} {'length':>6} {'measured':>8}  result"
        print(header)
        handle.write(header + "\n")
        for level, chain in results:
            measured = "none" if chain.measured is None else str(chain.measured)
            bit = "" if chain.bit is None else str(chain.bit)
            result = "pass" if chain.problem is None else f"FAIL ({chain.problem})"
            line = f"{level:<11} {chain.name:<20} {bit:>8} {chain.length:>6} {measured:>8}  {result}"
            print(line)
            handle.write(line + "\n")
            if chain.problem is None:
                passed += 1
            else:
                failed += 1

    if arguments.expect_fail:
        caught = [chain for level, chain in results if chain.problem is not None]
        if len(caught) == 1 and caught[0].name == arguments.expect_fail:
            print(f"scan-flush-bad: broken chain {arguments.expect_fail} caught, every other chain passes")
            print("scan-flush-bad: 1 passed, 0 failed")
            return 0
        print(f"scan-flush-bad: expected only {arguments.expect_fail} to fail, {len(caught)} chains failed")
        print("scan-flush-bad: 0 passed, 1 failed")
        return 1

    print(f"scan-flush: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
