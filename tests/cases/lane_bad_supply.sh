#!/bin/sh
# Copies a placed lane DEF with the second segment buffer macro moved onto
# the first and the VDD grid renamed away from the cells' VDD pins: the
# floorplan check must fail on macro legality and on the supplies.
set -e
awk '
/ u_segbuf\.u_half_0\.u_ram fakeram7_64x256 / && match($0, /\( [0-9]+ [0-9]+ \)/) { first = substr($0, RSTART, RLENGTH) }
/ u_segbuf\.u_half_1\.u_ram fakeram7_64x256 / && first != "" { sub(/\( [0-9]+ [0-9]+ \)/, first); moved = 1 }
/^SPECIALNETS/ { special = 1 }
special && /^    - VDD / { sub(/- VDD /, "- VDD_CUT "); renamed = 1 }
{ print }
END { if (!moved || !renamed) exit 1 }' "$1" > "$2" || {
  echo "no segment buffer macros or VDD grid found in $1" >&2
  exit 1
}
