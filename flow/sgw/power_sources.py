#!/usr/bin/env python3
"""Print the [power] sources of signoff/sgw.toml from a top-level DEF.

The chip's M8 straps land on the top's M7 supply straps on a 40 um grid.
Each grid point feeds the nearest M7 strap of each supply net, at the
point's height.

Usage: power_sources.py DEF
"""
import re
import sys

GRID_UM = 40.0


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
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    columns = int(width // GRID_UM)
    rows = int(height // GRID_UM)
    x0 = (width - (columns - 1) * GRID_UM) / 2
    y0 = (height - (rows - 1) * GRID_UM) / 2
    print(f"# {columns} x {rows} feed points a net, {GRID_UM:.0f} um apart")
    for net in ("VDD", "VSS"):
        wires = straps(text, net)
        if not wires:
            raise SystemExit(f"no M7 straps on {net}")
        points = []
        for row in range(rows):
            y = y0 + row * GRID_UM
            for column in range(columns):
                x = x0 + column * GRID_UM
                strap = min((w for w in wires if w[1] / units <= y <= w[2] / units),
                            key=lambda w: abs(w[0] / units - x))
                points.append(f'["M7", {strap[0] / units:.3f}, {y:.3f}]')
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
