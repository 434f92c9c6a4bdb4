#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
OUT=${1:-build/seu}
JOBS=${SEU_JOBS:-4}
SEQ=${FLOW_HOME:?FLOW_HOME must point at the flow with the ASAP7 platform}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$OUT"

RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
  -Wno-MULTIDRIVEN --public-flat-rw --top-module flexe_seu_tb -Mdir "$OUT/obj" -j "$JOBS" --build-jobs "$JOBS" \
  -v "$SEQ" $RTL models/*.v $TB tests/seu/flexe_seu_tb.sv > "$OUT/build.log" 2>&1 \
  || { grep "%Error" "$OUT/build.log" | head -20; exit 1; }

"$OUT/obj/Vflexe_seu_tb" +test=soak +soak_switches=3 +period_ns=0.888 > "$OUT/single.log" 2>&1 || true
"$OUT/obj/Vflexe_seu_tb" +test=soak +soak_switches=1 +seu_double +period_ns=0.888 > "$OUT/double.log" 2>&1 || true
"$OUT/obj/Vflexe_seu_tb" +test=soak +soak_switches=1 +upset=stored +period_ns=0.888 > "$OUT/stored.log" 2>&1 || true
for copy in 0 1 2; do
  "$OUT/obj/Vflexe_seu_tb" +test=soak +soak_switches=1 +upset=select +select_copy=$copy +period_ns=0.888 \
    > "$OUT/select_$copy.log" 2>&1 || true
done

status=0
if grep -q "^BENCH PASS" "$OUT/single.log" && grep -q "^SEU COMPLETE" "$OUT/single.log"; then
  echo "seu single upsets: PASS, $(grep '^SEU COMPLETE' "$OUT/single.log" | cut -c15-)"
else
  echo "seu single upsets: FAIL, see $OUT/single.log"
  grep -E "^ERROR|^SEU INCOMPLETE" "$OUT/single.log" | head -10
  status=1
fi
if grep -q "^BENCH FAIL" "$OUT/double.log"; then
  echo "seu double upset: caught as expected, $(grep -c '^ERROR' "$OUT/double.log") errors, first: $(grep -m1 '^ERROR' "$OUT/double.log")"
else
  echo "seu double upset: NOT caught, see $OUT/double.log"
  status=1
fi
for run in stored select_0 select_1 select_2; do
  if grep -q "^BENCH PASS" "$OUT/$run.log" && grep -q "^UPSET COMPLETE" "$OUT/$run.log"; then
    echo "upset $run: PASS, $(grep '^UPSET COMPLETE' "$OUT/$run.log" | cut -c17-)"
  else
    echo "upset $run: FAIL, see $OUT/$run.log"
    grep -E "^ERROR|^UPSET" "$OUT/$run.log" | head -10
    status=1
  fi
done
exit $status
