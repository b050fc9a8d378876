#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
VARIANT = re.compile(r"^(\w+_ASAP7_75t)_(L|SL)$")


def kit_modules(folder):
    modules = {}
    for path in sorted(Path(folder).glob("*.v")):
        text = path.read_text()
        for match in MODULE.finditer(text):
            name = match.group(1)
            end = text.find("endmodule", match.end())
            body = text[match.end():end]
            ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            directions = {}
            for decl in DIRECTION.finditer(body):
                for port in decl.group(2).split(","):
                    directions[port.strip()] = decl.group(1)
            modules[name] = [(port, directions.get(port)) for port in ports]
    return modules


def netlist_cells(paths):
    defined = set()
    used = set()
    for path in paths:
        text = Path(path).read_text()
        defined.update(match.group(1) for match in MODULE.finditer(text))
        used.update(match.group(1) for match in INSTANCE.finditer(text))
    return used - defined - KEYWORDS


# The kit's models cover the RVT cells alone. An LVT or SLVT cell has the
# function and pins of its RVT twin, so it is written as a wrapper of that
# twin, and a cell with no twin fails the run.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--other", action="append", default=[],
                        help="a model file of the other modules that the netlists instantiate")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = kit_modules(args.kit)
    other = set()
    for path in args.other:
        other.update(match.group(1) for match in MODULE.finditer(Path(path).read_text()))

    lines = []
    missing = []
    wrapped = 0
    for cell in sorted(netlist_cells(args.netlists)):
        if cell in modules or cell in other:
            continue
        match = VARIANT.match(cell)
        twin = match and match.group(1) + "_R"
        if not twin or twin not in modules:
            missing.append(cell)
            continue
        pins = modules[twin]
        if any(direction is None for _, direction in pins):
            missing.append(cell)
            continue
        names = ", ".join(pin for pin, _ in pins)
        lines.append(f"module {cell} ({names});")
        for pin, direction in pins:
            lines.append(f"  {direction} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin, _ in pins)
        lines.append(f"  {twin} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
        wrapped += 1

    if missing:
        for cell in missing:
            print(f"cell_variants: no model for {cell}", file=sys.stderr)
        return 1
    Path(args.out).write_text("\n".join(lines))
    print(f"cell_variants: {wrapped} wrapped cells in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
