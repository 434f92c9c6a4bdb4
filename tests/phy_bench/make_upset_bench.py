#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = "tests/phy_bench/make_upset_bench.py"

SHIM = "rtl/top/flexe_shim.sv"
HARNESS = "tests/phy_bench/flexe_shim_upset.sv"
BENCH = "tb/flexe_tb.sv"
UPSET_BENCH = "tests/phy_bench/flexe_phy_upset_tb.sv"


def replace_once(text, old, new, source):
    count = text.count(old)
    if count != 1:
        sys.exit(f"{SCRIPT}: {source} holds {count} copies of {old.strip()!r}, one expected; update the script")
    return text.replace(old, new)


def first_line(source):
    return f"// Written by {SCRIPT} from {source}; edit the source or the script, not this file.\n"


# HARNESS
# The shim with u_phy0's pg_rx_sel copies and grp_rx_rd open to the bench,
# and u_phy0's grp_rx_avail and grp_rx_fault shown on ports.
def harness(text):
    lines = text.splitlines(keepends=True)
    if not lines[0].startswith("//"):
        sys.exit(f"{SCRIPT}: {SHIM} does not begin with its comment line")
    text = first_line(SHIM) + "".join(lines[1:])

    text = replace_once(text, "module flexe_shim\n", "module flexe_shim_upset\n", SHIM)
    text = replace_once(
        text,
        "  output logic [8*(PHYS+1)-1:0]             scan_out\n);\n",
        "  output logic [8*(PHYS+1)-1:0]             scan_out,\n"
        "\n"
        "  // PHY 0 UPSETS\n"
        "  input  logic [2:0]                        phy0_pg_rx_sel_flip,   // inverts copies on their way in\n"
        "  input  logic                              phy0_grp_rx_rd_extra,  // ORed into grp_rx_rd\n"
        "  output logic                              phy0_grp_rx_avail,\n"
        "  output logic                              phy0_grp_rx_fault\n"
        ");\n",
        SHIM,
    )

    start = text.find("  flexe_phy u_phy0 (\n")
    end = text.find("\n  );\n", start)
    if start < 0 or end < 0:
        sys.exit(f"{SCRIPT}: no instance u_phy0 in {SHIM}")
    block = text[start:end]
    block = replace_once(block, "(pg_rx_sel),", "(pg_rx_sel ^ phy0_pg_rx_sel_flip),", f"{SHIM} u_phy0")
    block = replace_once(block, "(grp_rx_rd[0]),", "(grp_rx_rd[0] | phy0_grp_rx_rd_extra),", f"{SHIM} u_phy0")
    text = text[:start] + block + text[end:]

    if not text.endswith("\nendmodule\n"):
        sys.exit(f"{SCRIPT}: {SHIM} does not end with endmodule")
    text = text[: -len("endmodule\n")]
    text += (
        "  // PHY 0 OBSERVED\n"
        "  assign phy0_grp_rx_avail = grp_rx_avail[0];\n"
        "  assign phy0_grp_rx_fault = grp_rx_fault[0];\n"
        "\n"
        "endmodule\n"
    )
    return text


# BENCH TOP
# The sign-off bench's top with the harness as dut and the upset driver.
def bench(text):
    text = first_line(BENCH) + text
    text = replace_once(text, "module flexe_tb;\n", "module flexe_phy_upset_tb;\n", BENCH)
    text = replace_once(text, "  flexe_shim dut (\n", "  flexe_shim_upset dut (\n", BENCH)
    text = replace_once(
        text,
        "  logic [39:0] scan_out;\n",
        "  logic [39:0] scan_out;\n"
        "  logic [2:0] select_flip;\n"
        "  logic read_extra;\n"
        "  logic read_avail;\n"
        "  logic read_fault;\n",
        BENCH,
    )
    text = replace_once(
        text,
        "    .scan_out         (scan_out)\n  );\n",
        "    .scan_out         (scan_out),\n"
        "    .phy0_pg_rx_sel_flip  (select_flip),\n"
        "    .phy0_grp_rx_rd_extra (read_extra),\n"
        "    .phy0_grp_rx_avail    (read_avail),\n"
        "    .phy0_grp_rx_fault    (read_fault)\n"
        "  );\n"
        "\n"
        "  flexe_tb_upset u_upset (\n"
        "    .clk         (clk),\n"
        "    .select_flip (select_flip),\n"
        "    .read_extra  (read_extra),\n"
        "    .read_avail  (read_avail),\n"
        "    .read_fault  (read_fault)\n"
        "  );\n",
        BENCH,
    )
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the files in place and write nothing")
    args = parser.parse_args()

    outputs = {
        HARNESS: harness((ROOT / SHIM).read_text()),
        UPSET_BENCH: bench((ROOT / BENCH).read_text()),
    }
    stale = []
    for name, text in outputs.items():
        path = ROOT / name
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
    if stale:
        print(f"{SCRIPT}: out of step with {SHIM} or {BENCH}: {', '.join(stale)}; run {SCRIPT}")
        return 1
    print(f"{SCRIPT}: {'checked' if args.check else 'wrote'} {', '.join(outputs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
