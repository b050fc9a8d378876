#!/bin/sh
# Copies a view with its second half cut off, as a write that stopped
# part-way would leave it: the view check must refuse the copy.
set -e
size=$(wc -c < "$1")
if [ "$size" -lt 2 ]; then
  echo "$1 is too short to cut" >&2
  exit 1
fi
head -c $((size / 2)) "$1" > "$2"
echo "$2: first $((size / 2)) of $size bytes of $1"
