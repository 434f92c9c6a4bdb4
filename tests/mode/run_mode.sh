#!/bin/sh
# usage: tests/mode/run_mode.sh OUT [bad]
set -e
cd "$(dirname "$0")/../.."
OUT=${1:?output folder}
CASE=${2:-good}
STDCELL=${FLOW_HOME:?FLOW_HOME must point at the flow with the ASAP7 platform}/platforms/asap7/verilog/stdcell
SEQ=$STDCELL/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$OUT"

# BUILD
# The bench inside its recording wrapper (Verilator), rebuilt only when a
# source is newer than it, and the four-state replay of the RTL (Icarus).
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH=$OUT/obj/Vmode_record_tb
if [ ! -x "$BENCH" ] || [ -n "$(find $RTL models $TB tests/mode/mode_record_tb.sv -newer "$BENCH" | head -1)" ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
    -Wno-MULTIDRIVEN --top-module mode_record_tb -Mdir "$OUT/obj" -j 2 --build-jobs 2 \
    -v "$SEQ" $RTL models/*.v $TB tests/mode/mode_record_tb.sv > "$OUT/build.log" 2>&1 \
    || { grep "%Error" "$OUT/build.log" | head -20; echo "mode-change: bench not built"; exit 1; }
fi
iverilog -g2012 -o "$OUT/replay.vvp" -s mode_replay_tb tests/mode/mode_replay_tb.sv $RTL models/*.v -l "$SEQ" \
  > "$OUT/replay.build.log" 2>&1 || { grep -v "sorry:" "$OUT/replay.build.log" | head -20; echo "mode-change: replay not built"; exit 1; }

# $1 run, $2 folder, then bench arguments
bench() {
  run=$1
  dir=$2
  shift 2
  mkdir -p "$dir"
  start=$(date +%s)
  "$BENCH" +test=$run +record="$dir" "$@" > "$dir/bench.log" 2>&1 || true
  seconds=$(($(date +%s) - start))
  cycles=$(sed -n 's/^FIGURE cycles //p' "$dir/bench.log")
}

replay() {
  dir=$1
  shift
  start=$(date +%s)
  vvp -n "$OUT/replay.vvp" +record="$dir" "$@" > "$dir/replay.log" 2>&1 || true
  echo $(($(date +%s) - start)) > "$dir/replay.seconds"
}

status=0

# BAD INPUTS
# Each run breaks the board's sequence and must fail on the check named.
# The replay makes the outputs of PHYs 2 and 3 unknown from halfway to the
# recorded switch-off, while they are neither clamped nor in reset.
if [ "$CASE" = bad ]; then
  for item in "mode_down skip_clamp gets a block that no client sent" \
              "mode_up early_release is out of reset with VDD_SW off" \
              "cal_unpowered powered where a refusal is expected"; do
    set -- $item
    run=$1
    name=$2
    shift 2
    bench $run "$OUT/$run-$name" +bad=$name
    if grep -q "^BENCH FAIL" "$OUT/$run-$name/bench.log" && grep -q "^ERROR.*$*" "$OUT/$run-$name/bench.log"; then
      echo "mode $run +bad=$name: caught as it must be, $(grep -m1 "^ERROR.*$*" "$OUT/$run-$name/bench.log")"
    else
      echo "mode $run +bad=$name: not caught, so the run is blind, see $OUT/$run-$name/bench.log"
      status=1
    fi
  done
  bench mode_down "$OUT/replay-bad"
  off_ps=$(awk '$2 ~ /^[23]/ { print $1; exit }' "$OUT/replay-bad/inputs.txt")
  if [ -z "$off_ps" ]; then
    echo "mode replay-bad: the recording never switches VDD_SW off"
    exit 1
  fi
  replay "$OUT/replay-bad" +x_from_ps=$((off_ps / 2))
  if grep -q "^MODE-REPLAY FAIL" "$OUT/replay-bad/replay.log" && grep -q "^ERROR cycle .* the recording has" "$OUT/replay-bad/replay.log"; then
    echo "mode replay-bad: caught as it must be, $(grep -m1 "^ERROR" "$OUT/replay-bad/replay.log") ($(cat "$OUT/replay-bad/replay.seconds") s)"
  else
    echo "mode replay-bad: unknown outputs of unclamped PHYs not caught, see $OUT/replay-bad/replay.log"
    status=1
  fi
  rm -f "$OUT"/*/inputs.txt "$OUT"/*/outputs.txt "$OUT"/*/apb.txt
  exit $status
fi

# RUNS
# The two recordings with VDD_SW off are replayed two at a time.
for run in mode_down mode_up cal_unpowered cal_unpowered_late; do
  bench $run "$OUT/$run"
  if grep -q "^BENCH PASS" "$OUT/$run/bench.log"; then
    echo "mode $run: bench PASS, $cycles cycles in $seconds s"
  else
    echo "mode $run: bench FAIL, $cycles cycles in $seconds s, see $OUT/$run/bench.log"
    grep "^ERROR" "$OUT/$run/bench.log" | head -5
    status=1
  fi
done
replay "$OUT/mode_down" &
replay "$OUT/mode_up" &
wait
for run in mode_down mode_up; do
  grep -E "^(replayed|compared)" "$OUT/$run/replay.log" || true
  if grep -q "^MODE-REPLAY PASS" "$OUT/$run/replay.log"; then
    echo "mode $run: four-state replay PASS in $(cat "$OUT/$run/replay.seconds") s"
    rm -f "$OUT/$run/inputs.txt" "$OUT/$run/outputs.txt" "$OUT/$run/apb.txt"
  else
    echo "mode $run: four-state replay FAIL, see $OUT/$run/replay.log"
    grep "^ERROR" "$OUT/$run/replay.log" | head -5
    status=1
  fi
done
for run in cal_unpowered cal_unpowered_late; do
  rm -f "$OUT/$run/inputs.txt" "$OUT/$run/outputs.txt" "$OUT/$run/apb.txt"
done
exit $status
