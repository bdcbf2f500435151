#!/usr/bin/env python3
"""Write the kit's cell models in the form that the scan simulation reads.

The kit has models of its RVT cells only. Each module is written once for
every Vt suffix, with its specify block left out and its delayed_ inputs tied
to the pins, since without the timing checks nothing drives them. The user
primitives are written once.
"""
import argparse
import glob
import os
import re
import sys

VT_SUFFIXES = ("_R", "_L", "_SL")

PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.M | re.S)
MODULE = re.compile(r"^module\s+(\w+)_R\b(.*?)^endmodule\s*$", re.M | re.S)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\s*$", re.M | re.S)
DELAYED = re.compile(r"\bdelayed_(\w+)")
FLOP_OUTPUT = re.compile(r"^(\s*)buf\s*\((QN?)\s*,\s*(int_fwire_IQN?)\s*\)\s*;", re.M)


def module_text(name, body, output_delay):
    body = SPECIFY.sub("", body)
    ports = re.match(r"\s*\((.*?)\)", body, re.S).group(1).replace(" ", "").split(",")
    pins = sorted(set(DELAYED.findall(body)) & set(ports))
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins)
    # Flops drive their outputs a little after the edge, so that a flop on a
    # deeper clock branch, which in a simulation without delays sees the edge
    # a few delta cycles later, still samples the old value of its neighbour.
    if "altos_dff" in body:
        body, count = FLOP_OUTPUT.subn(rf"\1buf #({output_delay}) (\2, \3);", body)
        if count != 1:
            sys.exit(f"scan models: {name} has {count} flop outputs, 1 expected")
    if ties:
        body = body.replace("\n\t// Function", "\n" + ties + "\n\t// Function", 1)
        if ties not in body:
            sys.exit(f"scan models: {name} has no function section")
    return f"module {name}{body}endmodule\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", help="the kit's verilog/stdcell folder")
    parser.add_argument("output")
    parser.add_argument("--output-delay", default="0.02", help="flop output delay in ns")
    args = parser.parse_args()

    files = sorted(glob.glob(os.path.join(args.model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        sys.exit(f"scan models: no cell models in {args.model_dir}")

    primitives = {}
    modules = []
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.append((match.group(1), match.group(2)))

    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for base, body in modules:
            for suffix in VT_SUFFIXES:
                out.write(module_text(base + suffix, body, args.output_delay) + "\n")
    print(f"scan models: {len(modules)} cells in {len(VT_SUFFIXES)} Vt flavours, "
          f"{len(primitives)} primitives")


if __name__ == "__main__":
    main()
