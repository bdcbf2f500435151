#!/usr/bin/env python3
"""Copy a netlist and its SPEF, renaming every net that has the name of an
instance. OpenSTA reads an internal node NAME:N of such a net as pin N of the
instance, and drops the net's wiring.

Exit 2 when an input is missing.
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        print("usage: rename_clashes.py NETLIST SPEF OUT_NETLIST OUT_SPEF", file=sys.stderr)
        return 2
    netlist, spef, out_netlist, out_spef = sys.argv[1:]
    try:
        spef_text = open(spef).read()
        netlist_text = open(netlist).read()
    except OSError as error:
        print(f"rename_clashes: cannot read {error.filename}: {error.strerror}", file=sys.stderr)
        return 2

    names = dict(re.findall(r"^\*(\d+) (\S+)$", spef_text, re.M))
    nets = set(re.findall(r"^\*D_NET \*(\d+) ", spef_text, re.M))
    instances = set(re.findall(r"^\*I \*(\d+):", spef_text, re.M))
    instance_names = {names[index] for index in instances if index in names}
    clashes = sorted(index for index in nets if index in names and names[index] in instance_names)

    for index in clashes:
        old = names[index]
        new = old + "_net"
        spef_text = re.sub(rf"^\*{index} {re.escape(old)}$", f"*{index} {new}", spef_text, flags=re.M)
        netlist_text = re.sub(rf"(?<=[(\s{{,]){re.escape(old)}(?=\s*[)}},;])", new, netlist_text)
        print(f"rename_clashes: net {old} is now {new}")

    open(out_spef, "w").write(spef_text)
    open(out_netlist, "w").write(netlist_text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
