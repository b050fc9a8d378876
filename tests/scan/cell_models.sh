#!/bin/sh
# Writes run-time copies of the kit's cell models into $2, from the folder $1:
# the RVT files as shipped, their LVT and SLVT twins by name, and the
# sequential cells with a 10 ps delay on their outputs.
set -e
stdcell=$1
out=$2
mkdir -p "$out"

# Clock trees run at zero delay in the simulator, so a register behind a
# deeper branch would see its neighbour's new value at the same edge. The
# delay on every register and latch output keeps the shift free of races.
sed -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' \
  "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_rvt.v"

for group in AO INVBUF OA SIMPLE; do
  file=$(ls "$stdcell"/asap7sc7p5t_${group}_RVT_TT_*.v)
  cp "$file" "$out/$(echo $group | tr A-Z a-z)_rvt.v"
  for vt in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$out/$(echo $group | tr A-Z a-z)_$(echo $vt | tr A-Z a-z)vt.v"
  done
done

for file in "$out"/*.v; do
  echo "-v $file"
done > "$out/cells.f"
