#!/bin/sh
# usage: tests/xsim/run_domain_off.sh OUT [bad]
set -e
cd "$(dirname "$0")/../.."
OUT=${1:?output folder}
CASE=${2:-good}
SHIM_DB=${SHIM_DB:-build/flow/flexe_shim/final.odb}
PHY_DB=${PHY_DB:-build/flow/flexe_phy/final.odb}
PHY_MODEL=${PHY_MODEL:-gate}
VDD_SW_OFF_AT_START=${VDD_SW_OFF_AT_START:-0}
STDCELL=${FLOW_HOME:?FLOW_HOME must point at the flow with the ASAP7 platform}/platforms/asap7/verilog/stdcell
OPENROAD=${OPENROAD_BIN:-openroad}
mkdir -p "$OUT/record"
start=$(date +%s)

fail() {
  echo "domain-off: FAIL, $1"
  exit 1
}

# NETLISTS
# The top's gate netlist with u_phy2 and u_phy3 as the powered-off stub, and
# u_phy0 and u_phy1 as the partition's gate netlist or, with PHY_MODEL=rtl,
# its RTL.
[ -f "$SHIM_DB" ] || fail "no database $SHIM_DB"
DB=$SHIM_DB NETLIST=$OUT/flexe_shim.v $OPENROAD -no_init -no_splash -threads 2 -exit tests/xsim/write_netlist.tcl \
  > "$OUT/netlist.log" 2>&1 || fail "netlist of $SHIM_DB not written, see $OUT/netlist.log"
if [ "$PHY_MODEL" = rtl ]; then
  PHY_FILES=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if "/top/" not in f))')
else
  [ -f "$PHY_DB" ] || fail "no database $PHY_DB"
  DB=$PHY_DB NETLIST=$OUT/flexe_phy.v $OPENROAD -no_init -no_splash -threads 2 -exit tests/xsim/write_netlist.tcl \
    >> "$OUT/netlist.log" 2>&1 || fail "netlist of $PHY_DB not written, see $OUT/netlist.log"
  PHY_FILES=$OUT/flexe_phy.v
fi
python3 tests/xsim/cells.py "$STDCELL" "$OUT/asap7_cells.v" > /dev/null
UNCLAMP=
[ "$CASE" = bad ] && UNCLAMP="--unclamp xb_rx_valid"
python3 tests/xsim/prepare_netlist.py "$OUT/flexe_shim.v" "$OUT/flexe_shim_replay.v" "$OUT/probes.svh" $UNCLAMP \
  || fail "netlist not prepared"

# RECORDING
# The RTL with the project's bench pieces, in Verilator, runs 200G on PHYs 0
# and 1 and checks the traffic. Its inputs and outputs are kept for the replay.
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["bench"]["files"] if not f.endswith("/flexe_tb.sv")))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
  -Wno-MULTIDRIVEN --top-module domain_off_record_tb -Mdir "$OUT/record/obj" -j 2 --build-jobs 2 \
  -v "$STDCELL"/asap7sc7p5t_SEQ_RVT_*.v $RTL models/*.v $TB tests/xsim/domain_off_pkg.sv tests/xsim/domain_off_record_tb.sv \
  > "$OUT/record/build.log" 2>&1 || { grep "%Error" "$OUT/record/build.log" | head -20; fail "recording bench not built"; }
RECORD_ARGS="+record=$OUT/record"
[ "$VDD_SW_OFF_AT_START" = 1 ] && RECORD_ARGS="$RECORD_ARGS +vdd_sw_off_at_start"
"$OUT/record/obj/Vdomain_off_record_tb" $RECORD_ARGS > "$OUT/record/run.log" 2>&1 || true
grep -q "^BENCH PASS" "$OUT/record/run.log" || { grep "^ERROR" "$OUT/record/run.log" | head; fail "the recording run fails its own checks"; }
grep -E "^run domain_off:" "$OUT/record/run.log"

# REPLAY ON THE NETLIST
# The bad case needs only the cycles up to some way past the switch-off.
REPLAY_ARGS="+record=$OUT/record +out=$OUT"
[ "$CASE" = bad ] && REPLAY_ARGS="$REPLAY_ARGS +stop_cycle=2000"
iverilog -g2012 -o "$OUT/replay.vvp" -s domain_off_replay_tb -I "$OUT" tests/xsim/domain_off_replay_tb.sv \
  tests/xsim/flexe_phy_off.sv "$OUT/flexe_shim_replay.v" $PHY_FILES "$OUT/asap7_cells.v" models/*.v \
  > "$OUT/replay.build.log" 2>&1 || { grep -v "sorry:" "$OUT/replay.build.log" | head -20; fail "replay not built"; }
vvp -n "$OUT/replay.vvp" $REPLAY_ARGS > "$OUT/replay.log" 2>&1 || true
seconds=$(($(date +%s) - start))
grep -E "^(ERROR|replayed|probed|cycles with|top flops|traffic)" "$OUT/replay.log" | head -30

if [ "$CASE" = bad ]; then
  if grep -q "^DOMAIN-OFF FAIL" "$OUT/replay.log" && grep -q "clamp output .* is unknown" "$OUT/replay.log"; then
    echo "domain-off-bad: the unclamped output is caught, as it must be ($seconds s)"
    exit 0
  fi
  echo "domain-off-bad: the unclamped output is not caught, so the check is blind ($seconds s)"
  exit 1
fi
if grep -q "^DOMAIN-OFF PASS" "$OUT/replay.log"; then
  echo "domain-off: PASS on $SHIM_DB with the partition as $PHY_MODEL ($seconds s)"
  exit 0
fi
fail "see $OUT/replay.log ($seconds s)"
