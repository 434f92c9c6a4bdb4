#!/bin/sh
# usage: tests/xsim/run_reset_x.sh OUT [bad]
set -e
cd "$(dirname "$0")/../.."
OUT=${1:?output folder}
CASE=${2:-good}
STDCELL=${FLOW_HOME:?FLOW_HOME must point at the flow with the ASAP7 platform}/platforms/asap7/verilog/stdcell
mkdir -p "$OUT"

# RTL, OR A COPY WITH TWO RESETS REMOVED
# The bad case drops the reset of CTRL.MODE_200G at the top and of the
# frame-lock state in the partition's overhead receiver.
RTL_ROOT=.
if [ "$CASE" = bad ]; then
  RTL_ROOT=$OUT/bad
  rm -rf "$RTL_ROOT"
  mkdir -p "$RTL_ROOT"
  cp -r rtl "$RTL_ROOT/"
  sed -i "/^      mode_200g <= 1'b1;/d" "$RTL_ROOT/rtl/top/top_regs.sv"
  sed -i "/^      state <= HUNT;/d" "$RTL_ROOT/rtl/phy/oh_rx.sv"
  if cmp -s rtl/top/top_regs.sv "$RTL_ROOT/rtl/top/top_regs.sv" || cmp -s rtl/phy/oh_rx.sv "$RTL_ROOT/rtl/phy/oh_rx.sv"; then
    echo "reset-x-bad: the edits of the RTL copy did not apply"
    exit 1
  fi
fi
SHIM_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$RTL_ROOT/rtl/#g")
PHY_FILES=$(echo "$SHIM_FILES" | tr ' ' '\n' | grep -v /top/ | tr '\n' ' ')

# BUILD AND RUN
status=0
for level in shim phy; do
  if [ $level = shim ]; then files=$SHIM_FILES; top=reset_x_tb; else files=$PHY_FILES; top=reset_x_phy_tb; fi
  start=$(date +%s)
  if ! iverilog -g2012 -o "$OUT/$level.vvp" -s $top $files models/*.v tests/xsim/$top.sv \
      -l "$STDCELL"/asap7sc7p5t_SEQ_RVT_*.v > "$OUT/$level.build.log" 2>&1; then
    grep -v "sorry:" "$OUT/$level.build.log" | head -20
    echo "reset-x $level: build failed"
    exit 1
  fi
  vvp -n "$OUT/$level.vvp" > "$OUT/$level.log" 2>&1 || true
  seconds=$(($(date +%s) - start))
  grep -E "^(ERROR|checked|unknown)" "$OUT/$level.log" | head -8
  if grep -q "^RESET-X PASS" "$OUT/$level.log"; then
    echo "reset-x $level: PASS in $seconds s"
  else
    echo "reset-x $level: FAIL in $seconds s, see $OUT/$level.log"
    status=1
  fi
done

if [ "$CASE" = bad ]; then
  if [ $status -eq 1 ] && ! grep -q "^RESET-X PASS" "$OUT/shim.log" "$OUT/phy.log"; then
    echo "reset-x-bad: both levels fail on the RTL copy without resets, as they must"
    exit 0
  fi
  echo "reset-x-bad: a level passes with a reset removed, so the check is blind"
  exit 1
fi
exit $status
