#!/usr/bin/env python3
"""Write a copy of a routed netlist with one scan chain fault, for the scan
bench's bad cases.

--swap A B exchanges the scan inputs of the A-th and B-th scan flip-flop in
netlist order, which moves the rest of each chain onto the other. --cut A
ties the scan input of the A-th one low. --bypass A takes the A-th one out
of its chain: its scan input is tied low, and its old output net is joined
to its old scan input, so the chain runs on without it.
"""
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", re.M | re.S)
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")
SCAN_OUTPUT = re.compile(r"\.QN\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--swap", type=int, nargs=2, metavar=("A", "B"))
    fault.add_argument("--cut", type=int, metavar="A")
    fault.add_argument("--bypass", type=int, metavar="A")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"corrupt netlist: cannot read {args.netlist}: {error.strerror}")
    flops = list(SCAN_FLOP.finditer(text))
    chosen = args.swap or [args.cut if args.bypass is None else args.bypass]
    if not flops or max(chosen) >= len(flops):
        sys.exit(f"corrupt netlist: {len(flops)} scan flops, index {max(chosen)} asked for")

    # new scan input of each chosen flop
    targets = [flops[index] for index in chosen]
    nets = [SCAN_INPUT.search(match.group(2)).group(1) for match in targets]
    if args.swap:
        replacements = [nets[1], nets[0]]
    else:
        replacements = ["1'b0"]

    # edit from the end, so that earlier offsets stay valid
    pieces = sorted(zip(targets, replacements), key=lambda pair: pair[0].start(), reverse=True)
    for match, net in pieces:
        body = SCAN_INPUT.sub(f".SI({net})", match.group(2), count=1)
        if args.bypass is not None:
            output = SCAN_OUTPUT.search(body)
            if not output:
                sys.exit(f"corrupt netlist: {match.group(1)} has no QN")
            body = SCAN_OUTPUT.sub(".QN(bypassed_qn)", body, count=1)
            end = text.rindex("endmodule")
            text = f"{text[:end]}assign {output.group(1).strip()} = {nets[0].strip()};\n{text[end:]}"
            print(f"corrupt netlist: {output.group(1).strip()} joined to {nets[0].strip()}")
        start, end = match.span(2)
        text = text[:start] + body + text[end:]
        print(f"corrupt netlist: {match.group(1)} takes SI from {net}")

    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
