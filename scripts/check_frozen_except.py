#!/usr/bin/env python3
"""Compare an ECO sign-off configuration's frozen exceptions with the ECO
layout's instance report, before the sign-off run.

The sign-off's frozen check keeps every cell of the base layout in place,
except the cells that the configuration names in [frozen] except. The ECO
layout removes and moves cells by the base layout's instance names, which a
rebuilt base layout may change. So the names excepted must be exactly the
cells that the instance report lists as removed or moved: a cell removed or
moved and not excepted fails the frozen check, and a cell excepted and not
removed or moved would let a base cell change unchecked.

Exit 0 when the two lists are equal, 1 when they differ, 2 when either file
cannot be read in full (a missing file, a missing [frozen] table, a line of
the report that is not understood, or a count that disagrees with its list).
"""
import argparse
import re
import sys
import tomllib

COUNT = re.compile(r"^(added|moved|removed|added and moved|nets routed again): (\d+)$")
ENTRY = re.compile(r"^(added|moved|removed) (\S+)$")
SCAN = re.compile(r"^scan \S+ after \S+$")


def excepted(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}") from None
    except tomllib.TOMLDecodeError as error:
        raise ValueError(f"{path} is not valid TOML: {error}") from None
    frozen = config.get("frozen")
    if not isinstance(frozen, dict):
        raise ValueError(f"{path} has no [frozen] table")
    names = frozen.get("except", [])
    if not isinstance(names, list) or not all(isinstance(name, str) for name in names):
        raise ValueError(f"{path}: [frozen] except is not a list of names")
    if len(set(names)) != len(names):
        raise ValueError(f"{path}: [frozen] except names a cell twice")
    return set(names)


def changed(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}") from None
    if not lines or not lines[0].startswith("start: "):
        raise ValueError(f"{path} does not begin with the start layout")
    counts = {}
    lists = {"added": [], "moved": [], "removed": []}
    for number, line in enumerate(lines[1:], start=2):
        count = COUNT.match(line)
        entry = ENTRY.match(line)
        if count:
            counts[count.group(1)] = int(count.group(2))
        elif entry:
            lists[entry.group(1)].append(entry.group(2))
        elif not SCAN.match(line):
            raise ValueError(f"{path}:{number}: line not understood: {line!r}")
    for label, names in lists.items():
        if label not in counts:
            raise ValueError(f"{path} gives no count of cells {label}")
        if counts[label] != len(names):
            raise ValueError(f"{path}: {counts[label]} cells {label}, {len(names)} listed")
    return set(lists["removed"]), set(lists["moved"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="ECO sign-off configuration")
    parser.add_argument("report", help="the ECO layout's eco_instances.rpt")
    args = parser.parse_args()
    try:
        names = excepted(args.config)
        removed, moved = changed(args.report)
    except ValueError as error:
        print(f"frozen exceptions: {error}")
        return 2
    wanted = removed | moved
    missing = sorted(wanted - names)
    extra = sorted(names - wanted)
    for name in missing:
        kind = "removed" if name in removed else "moved"
        print(f"frozen exceptions: {name} is {kind} by the ECO and not excepted")
    for name in extra:
        print(f"frozen exceptions: {name} is excepted and neither removed nor moved")
    if missing or extra:
        print(f"frozen exceptions FAIL: {args.config} against {args.report}")
        return 1
    print(f"frozen exceptions PASS: {args.config}: {len(names)} excepted, "
          f"{len(removed)} removed and {len(moved)} moved in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
