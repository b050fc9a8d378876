#!/usr/bin/env python3
"""Judge one level's routed layout from the flow's own reports.

Fails on a router violation in the last detailed route, an unrouted signal
net, or a negative setup or hold slack at SS or FF, unless the miss's key is
listed in the pending file. Keys: LEVEL_route_drc, LEVEL_unrouted,
LEVEL_setup_SS, LEVEL_hold_SS, LEVEL_setup_FF, LEVEL_hold_FF.

A missing report, an empty timing report or a line that does not parse
fails: nothing here is read as a pass unless it was read.

Usage: flow_gate.py LEVEL REPORTS_DIR PENDING_FILE
"""
import re
import sys
from pathlib import Path

# The last detailed route is the FF session of the ECO stage at the lane and
# the route fix after it at the top (flow/common/route_fix.tcl); the SS
# timing is the finish stage's, on the final extraction, and FF's the ECO's
# FF session, which at the top comes before the route fix's new wires.
DRC_REPORTS = {"lane": "5_eco_FF_drc.rpt", "sgw": "5_fix_drc.rpt"}
ROUTING_REPORT = "6_final_routing.rpt"
TIMING_REPORTS = {"SS": "6_final_timing.rpt", "FF": "5_eco_FF_timing.rpt"}

CLOCK_LINE = re.compile(
    r"^CLOCK\s+(\S+)\s+(setup|hold)\s+period\s+([-\d.]+) ps\s+WNS\s+([-\d.]+) ps\s+"
    r"TNS\s+([-\d.]+) ps\s+failing\s+(\d+) of (\d+) endpoints$")
NO_ENDPOINT = re.compile(r"^CLOCK\s+(\S+)\s+(setup|hold)\s+no timed endpoint$")


class Unreadable(Exception):
    pass


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def drc_count(path):
    if not path.exists():
        raise Unreadable(f"no report {path}")
    text = path.read_text()
    count = len(re.findall(r"^\s*violation type", text, re.MULTILINE))
    if text.strip() and count == 0:
        raise Unreadable(f"{path} is not empty but names no violation type")
    return count


def unrouted_count(path):
    if not path.exists():
        raise Unreadable(f"no report {path}")
    lines = path.read_text().splitlines()
    match = re.match(r"^UNROUTED (\d+) ", lines[0]) if lines else None
    if not match:
        raise Unreadable(f"{path} has no UNROUTED line first")
    return int(match.group(1))


def timing(path):
    """Worst slack of each check over all clocks, with the failing count."""
    if not path.exists():
        raise Unreadable(f"no report {path}")
    worst = {}
    for line in path.read_text().splitlines()[1:]:
        if not line.strip():
            continue
        match = CLOCK_LINE.match(line)
        if match:
            check, wns, failing = match.group(2), float(match.group(4)), int(match.group(6))
            old_wns, old_failing = worst.get(check, (float("inf"), 0))
            worst[check] = (min(old_wns, wns), old_failing + failing)
        elif not NO_ENDPOINT.match(line):
            raise Unreadable(f"{path}: line not understood: {line!r}")
    for check in ("setup", "hold"):
        if check not in worst:
            raise Unreadable(f"{path} times no {check} endpoint")
    return worst


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    level, reports, pending = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
    listed = pending_keys(pending)
    failed = False

    def judge(key, missed, figure):
        nonlocal failed
        if not missed:
            verdict = "PASS"
        elif key in listed:
            verdict = "LISTED"
        else:
            verdict = "FAIL"
            failed = True
        print(f"{verdict:6} {key:24} {figure}")

    def guarded(key, body):
        nonlocal failed
        try:
            body()
        except Unreadable as error:
            failed = True
            print(f"{'FAIL':6} {key:24} could not be read: {error}")

    def drc():
        if level not in DRC_REPORTS:
            raise Unreadable(f"no last route report is known for level {level}")
        name = DRC_REPORTS[level]
        count = drc_count(reports / name)
        judge(f"{level}_route_drc", count > 0, f"{count} router violations in {name}")

    def unrouted():
        count = unrouted_count(reports / ROUTING_REPORT)
        judge(f"{level}_unrouted", count > 0, f"{count} unrouted signal nets")

    guarded(f"{level}_route_drc", drc)
    guarded(f"{level}_unrouted", unrouted)
    for corner, name in TIMING_REPORTS.items():
        def slack(corner=corner, name=name):
            worst = timing(reports / name)
            for check in ("setup", "hold"):
                wns, failing = worst[check]
                judge(f"{level}_{check}_{corner}", wns < 0,
                      f"WNS {wns:+.1f} ps, {failing} failing endpoints ({name})")
        guarded(f"{level}_timing_{corner}", slack)
    print(f"FLOW GATE {level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
