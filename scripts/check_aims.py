#!/usr/bin/env python3
"""Hold the routed levels to the release aims that sign-off has no figure
for: hold cells a level, routed cells of the four partitions and the top
together, and the top's global-route overflow before detailed routing.
A speed grade's aims are routed cells a level (--level-cells-aims) in
place of the total and the overflow, and the worst slack of its flat
timing summaries (--flat, --slack-aim).
An aim that signoff/pending lists (PREFIX.ITEM, aims.ITEM by default) is
reported open.

Exit 1 when an aim is missed and not listed, 2 when a report cannot be read.
"""
import argparse
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}") from None


def hold_cells(path):
    match = re.search(r"^hold cells:\s*(\d+)\s*$", read(path), re.M)
    if not match:
        raise ValueError(f"{path} gives no hold cell count")
    return int(match.group(1))


def overflow(path):
    match = re.search(r"^global routing overflow:\s*(\d+) tracks", read(path), re.M)
    if not match:
        raise ValueError(f"{path} gives no global routing overflow")
    return int(match.group(1))


def routed_cells(path, macros):
    count = 0
    inside = False
    for line in read(path).splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return count
        if inside and line.lstrip().startswith("- "):
            master = line.split()[2]
            if not master.startswith(PHYSICAL) and master not in macros:
                count += 1
    raise ValueError(f"{path} has no complete COMPONENTS section")


def flat_worst(path):
    """Mode, corner, check and worst slack over all paths of a flat summary."""
    text = read(path)
    head = re.match(r"mode (\w+) corner (\w+) check (\w+)\n", text)
    row = re.search(r"^all (-?[\d.]+) ", text, re.M)
    if not head or not row or not re.search(r"^end$", text, re.M):
        raise ValueError(f"{path} is not a whole flat timing summary")
    return head.groups(), float(row.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", nargs=3, metavar=("HOLD", "GRT", "DEF"), required=True)
    parser.add_argument("--top", nargs=3, metavar=("HOLD", "GRT", "DEF"), required=True)
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--macro", action="append", default=[], help="macro master, not counted")
    parser.add_argument("--hold-aims", nargs=2, type=int, default=[1500, 3000])
    parser.add_argument("--cells-aim", type=int, default=300000)
    parser.add_argument("--level-cells-aims", nargs=2, type=int, metavar=("PARTITION", "TOP"))
    parser.add_argument("--flat", action="append", default=[], help="flat timing summary")
    parser.add_argument("--slack-aim", type=float, default=0.0, help="least flat slack, ps")
    parser.add_argument("--pending")
    parser.add_argument("--pending-prefix", default="aims.")
    args = parser.parse_args()

    try:
        partition_hold = hold_cells(args.partition[0])
        top_hold = hold_cells(args.top[0])
        top_overflow = overflow(args.top[1])
        overflow(args.partition[1])
        macros = set(args.macro)
        partition_cells = routed_cells(args.partition[2], macros)
        top_cells = routed_cells(args.top[2], macros)
        flat = [flat_worst(path) for path in args.flat]
    except ValueError as error:
        print(f"check_aims: {error}", file=sys.stderr)
        return 2

    pending = set()
    if args.pending:
        try:
            rows = open(args.pending).read().splitlines()
        except OSError:
            rows = []
        prefix = args.pending_prefix
        pending = {row.split()[0][len(prefix):] for row in rows
                   if row.strip() and row.split()[0].startswith(prefix)}

    failures = []

    def judge(ok, message, item):
        state = "pass  " if ok else ("open  " if item in pending else "FAIL  ")
        print(state + message)
        if not ok and item not in pending:
            failures.append(item)

    total = args.partitions * partition_cells + top_cells
    if args.level_cells_aims:
        judge(partition_cells <= args.level_cells_aims[0],
              f"partition routed cells: {partition_cells} (aim at most {args.level_cells_aims[0]})",
              "partition_cells")
        judge(top_cells <= args.level_cells_aims[1],
              f"top routed cells: {top_cells} (aim at most {args.level_cells_aims[1]})", "top_cells")
    for (mode, corner, check), worst in flat:
        judge(worst >= args.slack_aim, f"flat {check} slack, {mode} at {corner}: {worst:+.1f} ps "
              f"(aim at least {args.slack_aim:+.1f})", f"flat_{mode}_{check}")
    judge(partition_hold <= args.hold_aims[0],
          f"partition hold cells: {partition_hold} (aim at most {args.hold_aims[0]})", "partition_hold_cells")
    judge(top_hold <= args.hold_aims[1],
          f"top hold cells: {top_hold} (aim at most {args.hold_aims[1]})", "top_hold_cells")
    if not args.level_cells_aims:
        judge(total <= args.cells_aim,
              f"routed cells: {args.partitions} x {partition_cells} + {top_cells} = {total} "
              f"(aim at most {args.cells_aim})", "routed_cells")
        judge(top_overflow == 0, f"top global routing overflow: {top_overflow} tracks (aim 0)", "top_overflow")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
