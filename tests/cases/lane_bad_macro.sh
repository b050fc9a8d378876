#!/bin/sh
# Copies a placed lane DEF with its first segment buffer macro mirrored the
# wrong way: the floorplan check must fail on the copy.
set -e
awk '!done && / fakeram7_64x256 \+ (FIXED|PLACED|FIRM) \( [0-9]+ [0-9]+ \) F?N / {
  if (sub(/\) FN /, ") N ")) { done = 1 } else if (sub(/\) N /, ") FN ")) { done = 1 }
}
{ print }' "$1" > "$2"
if cmp -s "$1" "$2"; then
  echo "no segment buffer macro found in $1" >&2
  exit 1
fi
