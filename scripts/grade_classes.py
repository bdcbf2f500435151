#!/usr/bin/env python3
"""Failing setup endpoints of one timing run, by unit and by path class.

Reads the summary and the JSON paths that flow/grade/measure_timing.tcl
writes, sorts every failing endpoint into a unit (from its instance path) and
a class (from its start and end points), and writes a report with the count,
worst and total slack of each, and, for the worst path of each class, its
split into cell delay, wire delay and clock skew and the Vt of its cells.

Exit 0 with the report written, 2 when an input is missing or cannot be read,
or when the paths do not match the summary's count of failing endpoints.
"""

import argparse
import collections
import json
import re
import sys

# class rules in order: (class, start pattern, end pattern); the first that
# matches both names wins. Names have their bit indices removed and keep the
# instance path; a port is named "port:NAME", a macro pin "sram:PIN", a clock
# gate's enable "icg:NAME".
CLASSES = [
    ("clock gates", r".*", r"^icg:"),
    ("SRAM outputs", r"^sram:", r".*"),
    ("SRAM inputs", r".*", r"^sram:"),
    ("stream ports", r"^port:(smp|seq)_", r".*"),
    ("stream ports", r".*", r"^port:(smp|seq)_"),
    ("partition pins", r"^(port:|.*u_corr/?$|part:)", r".*"),
    ("partition pins", r".*", r"^(port:|part:)"),
    ("lane squarers", r".*u_lane\.sums_[iq]", r".*u_lane\.magnitude_[iq]"),
    ("lane squarers", r".*u_lane\.magnitude", r".*"),
    ("lane row sums", r".*", r".*u_lane\.(rows_[iq]|sums_[iq])"),
    ("lane sum over groups", r".*u_lane\.", r".*u_lane\.(total|low_total|high_|energy)"),
    ("store read-add-write", r".*", r".*u_store\."),
    ("store read-add-write", r".*u_store\.", r".*"),
    ("sample fan-out tree", r".*(bc_data_pin|bc_stage|u_bc|sample_|pair_)", r".*"),
    ("peak-list insertion", r".*", r".*u_peak"),
    ("peak-list insertion", r".*u_peak", r".*"),
]
CLASS_ORDER = ["lane row sums", "lane squarers", "lane sum over groups", "store read-add-write",
               "peak-list insertion", "sample fan-out tree", "SRAM inputs", "SRAM outputs",
               "partition pins", "stream ports", "clock gates", "other"]

SRAMS = ("fakeram", "fakeregfile")


def fail(text):
    print(f"grade classes: {text}", file=sys.stderr)
    sys.exit(2)


def strip_bits(name):
    return re.sub(r"\[\d+\]", "[]", name)


def point_name(point, top, end):
    """A start or end point as the class rules see it."""
    cell = point.get("cell", "")
    pin = point.get("pin", "")
    if point.get("instance", "") == "" or cell == top:
        return "port:" + strip_bits(pin)
    if cell.startswith(SRAMS):
        return "sram:" + strip_bits(pin)
    if cell.startswith("rimd_corr"):
        return "part:" + strip_bits(pin)
    if end and cell.startswith("ICG"):
        return "icg:" + strip_bits(point["instance"])
    return strip_bits(point["instance"])


def unit_of(instance):
    """The RTL unit that holds an instance, from its hierarchical name."""
    name = strip_bits(instance)
    partition = ""
    match = re.match(r"(g_part\[\]\.u_corr)/(.*)", name)
    if match:
        partition, name = match.group(1) + "/", match.group(2)
    parts = name.split(".")
    units = [p for p in parts[:-1] if p.startswith(("u_", "gen_", "g_"))]
    if not units:
        return partition + "(level)"
    return partition + ".".join(units)


def vt_of(cell):
    for suffix, vt in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith("_ASAP7_75t" + suffix):
            return vt
    return "macro" if cell.startswith(SRAMS) or cell.startswith("rimd_") else "other"


def split_path(check):
    """Cell and wire delay of the data path, and the clock skew, in ps."""
    points = check["source_path"]
    cell = wire = 0.0
    previous = None
    for point in points:
        if previous is not None:
            step = (point["arrival"] - previous["arrival"]) * 1e12
            if point.get("instance") and point.get("instance") == previous.get("instance"):
                cell += step
            else:
                wire += step
        previous = point
    launch = check["source_clock_path"][-1]["arrival"] * 1e12 if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] * 1e12 if check.get("target_clock_path") else 0.0
    first = points[0]["arrival"] * 1e12
    vts = collections.Counter()
    seen = set()
    for point in points:
        instance = point.get("instance")
        if instance and instance not in seen:
            seen.add(instance)
            vts[vt_of(point.get("cell", ""))] += 1
    return {
        "launch_clock_ps": launch,
        "capture_clock_ps": capture,
        "skew_ps": capture - launch,
        "clock_to_data_ps": first - launch,
        "cell_ps": cell,
        "wire_ps": wire,
        "cells": len(seen),
        "vt": dict(vts),
        "crpr_ps": check.get("crpr", 0.0) * 1e12,
        "margin_ps": check.get("margin", 0.0) * 1e12,
    }


def classify(start, end):
    for name, start_rule, end_rule in CLASSES:
        if re.match(start_rule, start) and re.match(end_rule, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("summary")
    parser.add_argument("paths")
    parser.add_argument("--top", required=True, help="module of the level (its ports have no instance)")
    parser.add_argument("--title", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        summary = {}
        for line in open(args.summary):
            words = line.split()
            for key, value in zip(words[::2], words[1::2]):
                summary[key] = value
        count = int(summary["failing_endpoints"])
        wns = float(summary["wns_ps"])
        tns = float(summary["tns_ps"])
        period = float(summary["period_ps"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {args.summary}: {error}")
    try:
        # the session's warnings may stand ahead of the JSON
        text = open(args.paths).read()
        checks = json.loads(text[text.index("{"):] if "{" in text else text)["checks"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {args.paths}: {error}")
    if len(checks) != count:
        fail(f"{args.paths} holds {len(checks)} paths, {args.summary} counts {count} failing endpoints")

    by_class = collections.defaultdict(list)
    by_unit = collections.defaultdict(list)
    for check in checks:
        try:
            slack = check["slack"] * 1e12
            start_point = check["source_path"][0]
            end_point = check["source_path"][-1]
        except (KeyError, IndexError, TypeError):
            fail(f"a path in {args.paths} lacks its slack or points")
        start = point_name(start_point, args.top, False)
        end = point_name(end_point, args.top, True)
        name = classify(start, end)
        by_class[name].append((slack, check, start, end))
        unit = unit_of(end_point.get("instance") or "") if not end.startswith("port:") else "(ports)"
        by_unit[unit].append(slack)

    out = []
    out.append(f"{args.title}")
    out.append(f"period {period:.1f} ps, setup at SS: WNS {wns:.1f} ps, TNS {tns:.1f} ps, "
               f"{count} failing endpoints")
    out.append("")
    out.append("by class                 endpoints  worst_ps     tns_ps")
    for name in CLASS_ORDER:
        rows = by_class.get(name, [])
        if rows:
            worst = min(r[0] for r in rows)
            out.append(f"{name:24s} {len(rows):9d} {worst:9.1f} {sum(r[0] for r in rows):10.1f}")
        else:
            out.append(f"{name:24s} {0:9d} {'-':>9s} {'-':>10s}")
    out.append("")
    out.append("by unit (endpoint)                          endpoints  worst_ps     tns_ps")
    for unit, slacks in sorted(by_unit.items(), key=lambda item: min(item[1])):
        out.append(f"{unit[:43]:43s} {len(slacks):9d} {min(slacks):9.1f} {sum(slacks):10.1f}")
    out.append("")
    out.append("worst path of each class: slack, launch and capture clock arrival, skew (capture minus")
    out.append("launch, and with the common path's pessimism removed), clock-to-output of the start (for")
    out.append("a port its input arrival), cell and wire delay of the data path after it, setup, cells on")
    out.append("the path by Vt")
    for name in CLASS_ORDER:
        rows = by_class.get(name, [])
        if not rows:
            continue
        slack, check, start, end = min(rows, key=lambda r: r[0])
        part = split_path(check)
        vts = ", ".join(f"{vt} {n}" for vt, n in sorted(part["vt"].items()))
        out.append(f"{name}: slack {slack:.1f}")
        out.append(f"  from {check['startpoint']}")
        out.append(f"  to   {check['endpoint']}")
        if start.startswith("port:"):
            clocks = (f"  capture {part['capture_clock_ps']:.1f}  "
                      f"input arrival {part['clock_to_data_ps']:.1f}  ")
        else:
            clocks = (f"  launch {part['launch_clock_ps']:.1f}  capture {part['capture_clock_ps']:.1f}  "
                      f"skew {part['skew_ps']:+.1f} ({part['skew_ps'] + part['crpr_ps']:+.1f} after CRPR)  "
                      f"clock-to-output {part['clock_to_data_ps']:.1f}  ")
        out.append(clocks +
                   f"cell {part['cell_ps']:.1f}  wire {part['wire_ps']:.1f}  "
                   f"setup {part['margin_ps']:.1f}  crpr {part['crpr_ps']:.1f}")
        out.append(f"  {part['cells']} cells: {vts}")
    text = "\n".join(out) + "\n"
    with open(args.output, "w") as stream:
        stream.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
