#!/bin/sh
# The flow gate must refuse damaged copies of a level's reports, and must
# accept the listed miss. The damaged keys must not be listed in PENDING.
# Usage: flow_gate_cases.sh LEVEL REPORTS_DIR PENDING SCRATCH
set -eu
level=$1 reports=$2 pending=$3 scratch=$4
gate=tests/flow_gate.py
rm -rf "$scratch"
mkdir -p "$scratch"
cp "$pending" "$scratch/pending"

copy() {
  rm -rf "$scratch/$1"
  mkdir -p "$scratch/$1"
  cp "$reports/5_eco_FF_drc.rpt" "$reports/6_final_routing.rpt" \
     "$reports/6_final_timing.rpt" "$reports/5_eco_FF_timing.rpt" "$scratch/$1/"
}

refuse() {
  if python3 $gate "$level" "$scratch/$1" "$scratch/pending" > "$scratch/$1.log" 2>&1; then
    echo "flow gate passed the damaged case $1"; cat "$scratch/$1.log"; exit 1
  fi
  grep -q "^FAIL" "$scratch/$1.log" || { echo "no FAIL line for case $1"; exit 1; }
}

# One router violation in the last detailed route.
copy drc
printf 'violation type: Short\n\tsrcs: net_a net_b\n\tbbox = ( 1, 1 ) - ( 2, 2 ) on Layer M4\n' \
  > "$scratch/drc/5_eco_FF_drc.rpt"
refuse drc

# A negative hold slack at FF.
copy hold
sed -i '0,/ hold  period/s/\( hold  period *[0-9.]* ps  WNS *\)[-0-9.]*/\1-3.0/' "$scratch/hold/5_eco_FF_timing.rpt"
grep -q 'WNS *-3.0' "$scratch/hold/5_eco_FF_timing.rpt"
refuse hold

# An unrouted net.
copy unrouted
printf 'UNROUTED 1 signal nets with two or more pins and no wire\n  net_a\n' > "$scratch/unrouted/6_final_routing.rpt"
refuse unrouted

# A timing line that does not parse, and a missing report.
copy garbled
echo "CLOCK clk setup slack unknown" >> "$scratch/garbled/6_final_timing.rpt"
refuse garbled
copy missing
rm "$scratch/missing/6_final_routing.rpt"
refuse missing

# The FF hold miss listed in a pending file passes.
cp "$pending" "$scratch/pending.listed"
printf '%s_hold_FF  listed for this case\n' "$level" >> "$scratch/pending.listed"
python3 $gate "$level" "$scratch/hold" "$scratch/pending.listed" > "$scratch/listed.log" 2>&1 \
  || { echo "flow gate refused a listed miss"; cat "$scratch/listed.log"; exit 1; }
grep -q "^LISTED $level" "$scratch/listed.log"
echo "flow gate refused the damaged reports of $level and passed the listed miss"
