#!/bin/sh
# Runs the bench's directed runs that the sign-off bench does not list yet.
# A directed run stays out of design.json while it fails, because the mutant
# check needs every listed run to pass on the RTL. Each failing run is an item
# of the check log, so listed_fails.py wants the row bench_check:NAME in the
# pending file.
# Usage: directed_runs.sh STDCELL_DIR OUT PENDING
set -u
stdcell=$1 out=$2 pending=$3
runs="first_segment"

rm -rf "$out"
mkdir -p "$out"
files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --top-module sgw_tb -o bench --x-initial unique \
    --x-assign unique -j 1 \
    -v "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" \
    -v "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    -Irtl/common -Irtl/macros -Irtl/top -Irtl/lane -Imodel -Itb $files > "$out/build.log" 2>&1; then
  echo "FAIL directed runs: the bench did not build; see $out/build.log"
  exit 1
fi

failed=0
for run in $runs; do
  "$out/obj/bench" +test=$run +period_ns=0.78125 > "$out/$run.log" 2>&1
  if [ "$(grep -v '^- ' "$out/$run.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "PASS $run"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 '^BENCH FAIL' "$out/$run.log" || echo "no BENCH PASS line")
    echo "FAIL $run: $reason"
  fi
done > "$out/check.log"
if [ $failed -eq 0 ]; then
  echo "CHECK PASSED" >> "$out/check.log"
else
  echo "CHECK FAILED: $failed items" >> "$out/check.log"
fi
cat "$out/check.log"
python3 tests/listed_fails.py bench "$out/check.log" "$pending"
