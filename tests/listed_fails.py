#!/usr/bin/env python3
"""Judge a floorplan check's log against the pending file.

Every "FAIL item: ..." line of the log must have the row LEVEL_check:ITEM in
the pending file, where ITEM is the text up to the colon. The check's own
last line (CHECK PASSED, or CHECK FAILED: N items with N FAIL lines above it)
must be there, or the log is taken as unread.

Usage: listed_fails.py LEVEL LOG PENDING_FILE
"""
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    level, log, pending = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    if not log.exists():
        print(f"FAIL {level} check: no log {log}")
        return 1
    text = log.read_text()
    items = re.findall(r"^FAIL ([^:]+):", text, re.MULTILINE)
    summary = re.search(r"^CHECK (PASSED|FAILED: (\d+) items)$", text, re.MULTILINE)
    if not summary:
        print(f"FAIL {level} check: {log} has no summary line, the check did not finish")
        return 1
    expected = 0 if summary.group(1) == "PASSED" else int(summary.group(2))
    if expected != len(items):
        print(f"FAIL {level} check: {len(items)} FAIL lines against a summary of {expected}")
        return 1
    listed = {line.split("  ")[0].strip() for line in pending.read_text().splitlines() if line.strip()}
    failed = False
    for item in items:
        key = f"{level}_check:{item}"
        if key in listed:
            print(f"LISTED {key}")
        else:
            print(f"FAIL   {key} is not listed in {pending}")
            failed = True
    print(f"CHECK {level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
