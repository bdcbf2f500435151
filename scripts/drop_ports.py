#!/usr/bin/env python3
"""Copy a flat netlist without some output ports of its top module.

The equivalence check compares the placed netlist with the RTL in
functional mode, where the stitched scan outputs have no counterpart.
"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        with open(source) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"drop_ports: cannot read {source}: {error.strerror}")

    for port in ports:
        name = re.escape(port)
        header = re.compile(rf"(\bmodule\s+\w+\s*\()([^;]*?)\)\s*;", re.S)
        match = header.search(text)
        if not match:
            sys.exit(f"drop_ports: no module header in {source}")
        names = [item.strip() for item in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"drop_ports: {port} is no port of the top module")
        names.remove(port)
        text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
        declaration = re.search(rf"^\s*output\s+(\[[^\]]*\]\s*)?{name}\s*;\s*\n", text, re.M)
        if not declaration or len(re.findall(rf"^\s*output\s+(\[[^\]]*\]\s*)?{name}\s*;", text, re.M)) != 1:
            sys.exit(f"drop_ports: {port} has no single output declaration")
        text = text[:declaration.start()] + text[declaration.end():]
        text = re.sub(rf"^\s*assign\s+{name}(\[\d+\])?\s*=.*?;\s*\n", "", text, flags=re.M)
        if re.search(rf"[({{\s,]{name}(\[\d+\])?[\s),}}]", text):
            # still driven inside, by a partition's own chain: the bits become
            # an internal wire that nothing outside sees
            wire = f"dropped_{port}"
            text = re.sub(rf"(?<![\w$]){name}(?=\s*\[|\s*[),}}\s])", wire, text)
            body = text.index(";", match.start()) + 1
            text = text[:body] + f"\n  wire {declaration.group(1) or ''}{wire};" + text[body:]
            if re.search(rf"(?<![\w$]){name}(\[\d+\])?[\s),}}]", text):
                sys.exit(f"drop_ports: {port} is still connected in the copy")

    with open(copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
