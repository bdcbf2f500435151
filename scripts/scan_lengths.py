#!/usr/bin/env python3
"""Write the stitched length of every scan chain of a level for the scan bench.

The lengths are those that the stitch step printed in the layout's log. At
the top, chain 12*k+i is chain i of partition k, so the partition's log gives
the first chains. The lengths must add up to the scan flip-flops of the
routed netlists. Exit code 1 on a mismatch, 2 on a missing input.
"""
import argparse
import re
import sys

STITCH = re.compile(r"scan stitch: chain (\d+) holds (\d+) flops")
SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s", re.M)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print(f"scan lengths: cannot read {path}: {error.strerror}")
        sys.exit(2)


def stitched(path):
    lengths = {}
    for chain, count in STITCH.findall(read(path)):
        if int(chain) in lengths:
            print(f"scan lengths: chain {chain} stitched twice in {path}")
            sys.exit(2)
        lengths[int(chain)] = int(count)
    if not lengths:
        print(f"scan lengths: no stitched chains in {path}")
        sys.exit(2)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--stitch", required=True, help="layout log of the level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-stitch")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partitions", type=int, default=0)
    args = parser.parse_args()

    lengths = {}
    flops = len(SCAN_FLOP.findall(read(args.netlist)))
    if args.partitions:
        inner = stitched(args.partition_stitch)
        for partition in range(args.partitions):
            for chain, count in inner.items():
                lengths[partition * len(inner) + chain] = count
        flops += args.partitions * len(SCAN_FLOP.findall(read(args.partition_netlist)))
    for chain, count in stitched(args.stitch).items():
        if chain in lengths:
            print(f"scan lengths: chain {chain} is both a partition chain and the level's own")
            sys.exit(1)
        lengths[chain] = count

    missing = [chain for chain in range(args.chains) if chain not in lengths]
    extra = sorted(chain for chain in lengths if chain >= args.chains)
    failed = False
    if missing or extra:
        print(f"scan lengths: chains missing {missing}, beyond the ports {extra}")
        failed = True
    total = sum(lengths.values())
    if total != flops:
        print(f"scan lengths: chains hold {total} flops, the netlists have {flops} scan flops")
        failed = True

    with open(args.output, "w") as out:
        for chain in range(args.chains):
            out.write(f"{lengths.get(chain, 0):x}\n")
    print(f"scan lengths: {args.chains} chains, {total} flops, "
          f"{min(lengths.values())} to {max(lengths.values())} a chain")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
