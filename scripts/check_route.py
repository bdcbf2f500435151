#!/usr/bin/env python3
"""Hold a routed level's summary to the CI bars: no router violation and no
negative setup or hold slack at either corner, unless signoff/pending lists
the item (check_route.LEVEL.ITEM).

Exit 1 when a bar is missed, 2 when the summary cannot be read.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="route_summary.rpt of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", help="list of open items, a key at the start of each row")
    args = parser.parse_args()

    try:
        text = open(args.summary).read()
    except OSError as error:
        print(f"check_route: cannot read {args.summary}: {error.strerror}", file=sys.stderr)
        return 2

    pending = set()
    if args.pending:
        try:
            rows = open(args.pending).read().splitlines()
        except OSError:
            rows = []
        prefix = f"check_route.{args.level}."
        pending = {row.split()[0][len(prefix):] for row in rows
                   if row.strip() and row.split()[0].startswith(prefix)}

    corners = {}
    for line in text.splitlines():
        match = re.match(r"^(slow|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", line)
        if match:
            corners[match.group(1)] = [float(value) for value in match.groups()[1:]]
    violations = re.search(r"^router violations:\s*(\d+)\s*$", text, re.M)
    if set(corners) != {"slow", "fast"} or not violations:
        print(f"check_route: {args.summary} lacks the slack of both corners or the router's count",
              file=sys.stderr)
        return 2

    failures = []
    failing = set()

    def judge(ok, message, item):
        if not ok:
            failing.add(item)
        state = "pass  " if ok else ("open  " if item in pending else "FAIL  ")
        print(state + message)
        if not ok and item not in pending:
            failures.append(message)

    count = int(violations.group(1))
    judge(count == 0, f"router violations: {count}", "drc")
    for corner, (setup_wns, setup_tns, hold_wns, hold_tns, _) in sorted(corners.items()):
        judge(setup_wns >= 0.0, f"{corner} setup WNS {setup_wns:.1f} ps, TNS {setup_tns:.1f} ps", f"setup_{corner}")
        judge(hold_wns >= 0.0, f"{corner} hold WNS {hold_wns:.1f} ps, TNS {hold_tns:.1f} ps", f"hold_{corner}")
    for item in sorted(pending - failing):
        print(f"FAIL  check_route.{args.level}.{item} is listed but passes: remove its row")
        failures.append(item)

    print(f"check_route: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
