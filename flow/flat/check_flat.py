#!/usr/bin/env python3
"""Judge the flat timing summaries: no negative setup slack at SS and no
negative hold slack at FF over all paths, unless signoff/pending lists the
item (check_flat.ITEM, ITEM being setup_ss or hold_ff, with a shift_ prefix
for the shift mode). Also counts the top's hold buffers.

Exit 1 when slack is negative, 2 when a summary is missing or cannot be read.
"""
import argparse
import re
import sys

GROUPS = ("all", "into", "out_of", "inside")


def read_summary(path):
    text = open(path).read()
    head = re.match(r"mode (\w+) corner (\w+) check (\w+)\n", text)
    if not head or not re.search(r"^end$", text, re.M):
        raise ValueError("no head or end line")
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] in GROUPS:
            worst = None if fields[1] == "none" else float(fields[1])
            groups[fields[0]] = (worst, float(fields[2]), int(fields[3]), fields[4], fields[5])
    if set(groups) != set(GROUPS):
        raise ValueError(f"groups {sorted(groups)}")
    for name, (worst, tns, violations, _, _) in groups.items():
        if worst is not None and worst < 0 and (violations == 0 or tns >= 0):
            raise ValueError(f"group {name} misses its violating endpoints")
    return head.groups(), groups


def hold_buffers(netlist):
    count = 0
    masters = {}
    for line in open(netlist):
        match = re.match(r"\s*(\w+)\s+hold\d+\s*\(", line)
        if match:
            count += 1
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return count, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summaries", nargs="+")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--pending", help="list of open items, a key at the start of each row")
    args = parser.parse_args()

    pending = set()
    if args.pending:
        try:
            rows = open(args.pending).read().splitlines()
        except OSError:
            rows = []
        pending = {row.split()[0][len("check_flat."):] for row in rows
                   if row.strip() and row.split()[0].startswith("check_flat.")}

    runs = []
    for path in args.summaries:
        try:
            runs.append(read_summary(path))
        except OSError as error:
            print(f"check_flat: cannot read {path}: {error.strerror}", file=sys.stderr)
            return 2
        except ValueError as error:
            print(f"check_flat: {path} is incomplete ({error})", file=sys.stderr)
            return 2
    try:
        count, masters = hold_buffers(args.top_netlist)
    except OSError as error:
        print(f"check_flat: cannot read {args.top_netlist}: {error.strerror}", file=sys.stderr)
        return 2

    failures = []
    judged = set()
    print(f"{'run':<10} {'group':<7} {'worst':>8} {'TNS':>10} {'count':>6}  endpoint")
    for (mode, corner, check), groups in runs:
        item = f"{check}_{corner}" if mode == "func" else f"{mode}_{check}_{corner}"
        for name in GROUPS:
            worst, tns, violations, start, end = groups[name]
            shown = "none" if worst is None else f"{worst:.1f}"
            print(f"{mode + '_' + corner:<10} {name:<7} {shown:>8} {tns:>10.1f} {violations:>6}  {end}")
        worst = groups["all"][0]
        ok = worst is None or worst >= 0.0
        judged.add(item)
        state = "pass" if ok else ("open" if item in pending else "FAIL")
        print(f"{state}  {mode} {check} at {corner.upper()}: worst {groups['all'][0]} ps, "
              f"TNS {groups['all'][1]:.1f} ps, {groups['all'][2]} endpoints")
        if not ok and item not in pending:
            failures.append(item)
        if ok and item in pending:
            print(f"FAIL  check_flat.{item} is listed but passes: remove its row")
            failures.append(item)

    print(f"top hold buffers: {count} ("
          + ", ".join(f"{number} {master}" for master, number in sorted(masters.items())) + ")")
    print(f"check_flat: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
