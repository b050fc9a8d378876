#!/usr/bin/env python3
"""Writes a damaged copy of the RTL for one case of tests/cases/bench_faults.txt.

    bench_fault.py CASES NAME OUTDIR
    bench_fault.py CASES --list

The case names one RTL file, one line of it as it stands and the line that
replaces it. The script copies that file into OUTDIR with the line replaced
and writes OUTDIR/files.f, the design's and the bench's files from
design.json with the damaged copy in place of the file. It prints the case's
bench run (its plusargs) on the first line of standard output and the text
that the run's first BENCH FAIL line must hold on the second.

It fails, and writes nothing, where the case is unknown or incomplete, or
where the old line does not stand exactly once in the file, so that a case
whose line has moved cannot turn into a copy of the RTL that passes. With
--list it prints the names of the file's cases, one a line, and fails on a
file without any.
"""
import json
import os
import sys

FIELDS = ("file", "run", "old", "new", "expect")


def read_cases(path):
    cases = {}
    name = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, sep, value = line.partition(":")
            if not sep:
                raise SystemExit(f"{path}:{number}: no 'key: value' in line: {line!r}")
            key = key.strip()
            value = value.strip()
            if key == "case":
                name = value
                if name in cases:
                    raise SystemExit(f"{path}:{number}: case {name} given twice")
                cases[name] = {}
            elif key in FIELDS:
                if name is None:
                    raise SystemExit(f"{path}:{number}: {key} before any case")
                if key in cases[name]:
                    raise SystemExit(f"{path}:{number}: {key} given twice in case {name}")
                cases[name][key] = value
            else:
                raise SystemExit(f"{path}:{number}: unknown key {key!r}")
    return cases


def main():
    if len(sys.argv) == 3 and sys.argv[2] == "--list":
        cases = read_cases(sys.argv[1])
        if not cases:
            raise SystemExit(f"bench_fault: no case in {sys.argv[1]}")
        print("\n".join(cases))
        return
    if len(sys.argv) != 4:
        raise SystemExit("usage: bench_fault.py CASES NAME OUTDIR | bench_fault.py CASES --list")
    cases_path, name, outdir = sys.argv[1:]
    cases = read_cases(cases_path)
    if name not in cases:
        raise SystemExit(f"bench_fault: no case {name} in {cases_path}")
    case = cases[name]
    missing = [field for field in FIELDS if not case.get(field)]
    if missing:
        raise SystemExit(f"bench_fault: case {name} lacks {', '.join(missing)}")
    if case["old"] == case["new"]:
        raise SystemExit(f"bench_fault: case {name} replaces a line by itself")

    with open(case["file"]) as handle:
        lines = handle.read().split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == case["old"]]
    if len(hits) != 1:
        raise SystemExit(f"bench_fault: case {name}: the old line stands {len(hits)} times in {case['file']}, not once")
    indent = lines[hits[0]][: len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
    lines[hits[0]] = indent + case["new"]

    design = json.load(open("design.json"))
    files = design["files"] + design["bench"]["files"]
    if case["file"] not in design["files"]:
        raise SystemExit(f"bench_fault: case {name}: {case['file']} is not a design file of design.json")
    os.makedirs(outdir, exist_ok=True)
    damaged = os.path.join(outdir, os.path.basename(case["file"]))
    with open(damaged, "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(outdir, "files.f"), "w") as handle:
        handle.write("\n".join(damaged if f == case["file"] else f for f in files) + "\n")
    print(case["run"])
    print(case["expect"])


if __name__ == "__main__":
    main()
