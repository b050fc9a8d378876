#!/usr/bin/env python3
"""Print the [power] sources of signoff/sgw.toml from a top-level DEF.

The chip's M8 supply straps run east to west in VDD and VSS pairs, one pair
every 40 um, centred on the die's height. Each pair's VDD strap lies 1.2 um
below the pair's centre line and its VSS strap 1.2 um above, and every M8
strap lands on each M7 strap of its own net that it crosses. An M8 strap is
1.6 um wide, so a landing is given as three feed points 0.53 um apart along
the M7 strap, which sign-off takes as squares of the strap's width.

Usage: power_sources.py DEF
"""
import re
import sys

PITCH_UM = 40.0
PAIR_OFFSET_UM = {"VDD": -1.2, "VSS": 1.2}
LANDING_UM = (-0.53, 0.0, 0.53)


def straps(text, net):
    start = text.index("SPECIALNETS")
    body = text[start:]
    begin = body.index(f"- {net} ")
    body = body[begin:body.index(";\n", begin)]
    found = re.findall(r"(?:NEW|ROUTED) M7 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \S+ (\d+) \)", body)
    return sorted({(int(x), int(y0), int(y1)) for x, y0, y1 in found})


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    height = (die[3] - die[1]) / units
    rows = int(height // PITCH_UM)
    first = (height - (rows - 1) * PITCH_UM) / 2
    counts = {}
    blocks = []
    for net in ("VDD", "VSS"):
        wires = straps(text, net)
        if not wires:
            raise SystemExit(f"no M7 straps on {net}")
        points = []
        for row in range(rows):
            y = first + row * PITCH_UM + PAIR_OFFSET_UM[net]
            crossed = [x for x, y0, y1 in wires if y0 / units <= y <= y1 / units]
            if not crossed:
                raise SystemExit(f"no {net} M7 strap at y = {y:.3f} um")
            points += [f'["M7", {x / units:.3f}, {y + step:.3f}]' for x in crossed for step in LANDING_UM]
        counts[net] = len(points)
        lines = [f"power.sources.{net} = ["]
        for index in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[index:index + 4]) + ",")
        lines.append("]")
        blocks.append("\n".join(lines))
    landings = {net: count // len(LANDING_UM) for net, count in counts.items()}
    print(f"# {rows} M8 pairs {PITCH_UM:.0f} um apart: {landings['VDD']} VDD and {landings['VSS']} VSS landings,"
          f" {len(LANDING_UM)} points each")
    print("\n".join(blocks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
