#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF, held to a limit.

Standard cells are counted by their flavour (the ASAP7 name ends in _R, _L,
_SL or _SRAM). Taps, fill and decap cells are left out, and so are macros.
Exit 1 when the share is over the limit, 2 when the input cannot be read or
holds no standard cell.
"""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def masters(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"slvt_share: cannot read {path}: {error.strerror}", file=sys.stderr)
        sys.exit(2)
    if path.endswith(".def"):
        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS", start)
        if start < 0 or end < 0:
            print(f"slvt_share: {path} has no COMPONENTS section", file=sys.stderr)
            sys.exit(2)
        return [m.group(2) for m in DEF_COMPONENT.finditer(text[start:end])]
    if not re.search(r"^\s*module\s", text, re.M):
        print(f"slvt_share: {path} holds no Verilog module", file=sys.stderr)
        sys.exit(2)
    return [m.group(1) for m in VERILOG_INSTANCE.finditer(text)
            if m.group(1) not in ("module", "input", "output", "wire", "assign")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or placed design (.def)")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = collections.Counter()
    for master in masters(args.design):
        match = CELL.match(master)
        if match and not match.group(1).startswith(PHYSICAL):
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: no standard cell found in {args.design}", file=sys.stderr)
        sys.exit(2)

    share = 100.0 * counts["SL"] / total
    flavours = ", ".join(f"{name} {counts[name]}" for name in ("R", "L", "SL", "SRAM") if counts[name])
    print(f"{args.design}: {total} cells ({flavours}), SLVT {share:.1f}% (limit {args.limit:.0f}%)")
    if share > args.limit:
        print("slvt_share: FAIL, SLVT share over the limit")
        sys.exit(1)


if __name__ == "__main__":
    main()
