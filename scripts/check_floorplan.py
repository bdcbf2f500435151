#!/usr/bin/env python3
"""Hold a placed design (DEF) and its flow settings to the floorplan and scan targets.

Exit 1 when a check fails, 2 when an input cannot be read.
"""
import argparse
import fnmatch
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SIDES = {"north", "south", "east", "west"}


class InputError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_config(path):
    """Variables of a make file of the stock flow, as plain strings."""
    values = {}
    for line in read(path).splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    if not sizes:
        raise InputError("the LEF files hold no cell sizes")
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else None


def read_def(path):
    text = read(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    components = section(text, "COMPONENTS")
    if not units or not die or components is None:
        raise InputError(f"{path} is no placed DEF (UNITS, DIEAREA or COMPONENTS missing)")
    scale = float(units.group(1))
    design = {
        "die": tuple(int(value) / scale for value in die.groups()),
        "components": [],
        "pins": [],
        "nets": {},
        "wire_layers": set(),
    }
    for entry in components.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        design["components"].append({
            "name": match.group(1).replace("\\", ""),
            "master": match.group(2),
            "placed": place is not None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orientation": place.group(4) if place else None,
        })
    pins = section(text, "PINS") or ""
    for entry in pins.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
        design["pins"].append({
            "name": match.group(1).replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "shape": tuple(int(value) / scale for value in layer.groups()[1:]) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orientation": place.group(4) if place else None,
        })
    nets = section(text, "NETS") or ""
    for entry in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        connections = [(inst.replace("\\", ""), pin)
                       for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
                       if not re.match(r"-?\d+$", inst)]
        design["nets"][name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", match.group(2)):
            design["wire_layers"].add(layer)
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(pin, die, tolerance=0.01):
    x0, y0, x1, y1 = die
    px, py = pin["x"], pin["y"]
    if pin["shape"]:
        sx0, sy0, sx1, sy1 = pin["shape"]
        if pin["orientation"] in ("N", "FN", None):
            xs, ys = (px + sx0, px + sx1), (py + sy0, py + sy1)
        else:
            xs, ys = (px - sy1, px - sy0), (py + sx0, py + sx1)
    else:
        xs, ys = (px, px), (py, py)
    if abs(max(ys) - y1) <= tolerance:
        return "north"
    if abs(min(ys) - y0) <= tolerance:
        return "south"
    if abs(max(xs) - x1) <= tolerance:
        return "east"
    if abs(min(xs) - x0) <= tolerance:
        return "west"
    return "inside"


def def_core(path):
    text = read(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not units or len(rows) < 2:
        return None
    scale = float(units.group(1))
    ys = sorted({int(row[1]) for row in rows})
    height = min(b - a for a, b in zip(ys, ys[1:]))
    x0 = min(int(row[0]) for row in rows)
    x1 = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    return (x0 / scale, ys[0] / scale, x1 / scale, (ys[-1] + height) / scale)


def trace_chains(design, scan_master):
    """Follow each chain from scan_in[k] through SI and QN to scan_out[k].

    Repair may put buffers or inverter pairs into a chain, so the walk passes
    through them between two flops.
    """
    masters = {c["name"]: c["master"] for c in design["components"]}
    pin_net = {}
    loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    flops = {name for name, master in masters.items() if re.match(scan_master, master)}
    through = re.compile(r"^(BUF|INV|HB)")

    def stops(net):
        found, ports, seen_nets, queue = [], [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen_nets:
                continue
            seen_nets.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        ports.append(pin)
                elif inst in flops and pin == "SI":
                    found.append(inst)
                elif through.match(masters.get(inst, "")) and pin == "A" and (inst, "Y") in pin_net:
                    queue.append(pin_net[(inst, "Y")])
        return found, ports

    chains = {}
    seen = set()
    for (inst, pin), net in sorted(pin_net.items()):
        match = re.match(r"scan_in\[(\d+)\]$", pin) if inst == "PIN" else None
        if not match:
            continue
        chain = int(match.group(1))
        length, end = 0, None
        while True:
            following, ports = stops(net)
            if len(following) > 1:
                raise InputError(f"chain {chain} forks after {length} flops")
            if not following:
                end = ports[0] if len(ports) == 1 else None
                break
            flop = following[0]
            if flop in seen:
                raise InputError(f"chain {chain} meets {flop} a second time")
            seen.add(flop)
            length += 1
            net = pin_net.get((flop, "QN"))
            if net is None:
                break
        chains[chain] = (length, end)
    return chains, flops, seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--utilization", type=float, help="floorplan target in percent")
    parser.add_argument("--utilization-margin", type=float, nargs=2, default=[3.0, 8.0],
                        metavar=("BELOW", "ABOVE"), help="allowed points below and above the target")
    parser.add_argument("--pin-side", choices=sorted(SIDES), help="side that holds every signal pin")
    parser.add_argument("--pin-map", action="append", default=[], metavar="PATTERN=SIDE",
                        help="side of the pins that match PATTERN (first match wins)")
    parser.add_argument("--north-order", metavar="PATTERN,PATTERN,...",
                        help="groups of north pins from west to east, buses in ascending bits")
    parser.add_argument("--facing", choices=["centre", "pairs"], default="centre",
                        help="macro pins face the core centre, or the channel of their pair")
    parser.add_argument("--scan-first", type=int, default=0,
                        help="first chain stitched at this level; lower chains pass through partitions")
    parser.add_argument("--top-layer", required=True, help="highest routing layer")
    parser.add_argument("--scan-chains", type=int, help="number of chains once stitched")
    parser.add_argument("--scan-limit", type=int, help="longest chain")
    parser.add_argument("--scan-master", default=r"SDF", help="pattern of scan flop masters")
    parser.add_argument("--partition", help="master of the partitions placed at a top")
    parser.add_argument("--channel", type=float, nargs=2, metavar=("LEAST", "MOST"),
                        help="channel width between neighbouring partitions in um")
    parser.add_argument("--level", help="level name for the keys of the pending list")
    parser.add_argument("--pending", help="list of open items, a key at the start of each row")
    args = parser.parse_args()

    # A failing item whose key (check_floorplan.LEVEL.ITEM) is on the pending
    # list is shown as open and does not fail the run; a listed item that
    # passes fails, so that its row is removed.
    pending = set()
    if args.pending:
        try:
            rows = read(args.pending).splitlines()
        except InputError:
            rows = []
        prefix = f"check_floorplan.{args.level}."
        pending = {row.split()[0][len(prefix):] for row in rows
                   if row.strip() and row.split()[0].startswith(prefix)}
    failing_items = set()

    try:
        config = read_config(args.config)
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
    except InputError as error:
        print(f"check_floorplan: {error}", file=sys.stderr)
        return 2

    failures = []

    def judge(ok, text, item):
        if not ok:
            failing_items.add(item)
        if not ok and item in pending:
            print("open  " + text)
            return
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    components = design["components"]
    if not components:
        print("check_floorplan: the DEF holds no component", file=sys.stderr)
        return 2
    unknown = sorted({c["master"] for c in components if c["master"] not in sizes})
    if unknown:
        print(f"check_floorplan: no LEF size for {', '.join(unknown[:5])}", file=sys.stderr)
        return 2
    unplaced = [c["name"] for c in components if not c["placed"]]
    judge(not unplaced, f"every instance placed ({len(unplaced)} not)", "placement")
    if unplaced:
        return 1

    # utilization over the core, with macros and taps
    core = config.get("CORE_AREA", "").split()
    if len(core) == 4 and all(re.match(r"^-?[\d.]+$", value) for value in core):
        core = tuple(float(value) for value in core)
    else:
        # the core computed by the flow: the extent of the DEF's rows
        core = def_core(args.def_file)
        if core is None:
            print("check_floorplan: no core area in the config nor rows in the DEF", file=sys.stderr)
            return 2
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    filler = re.compile(r"^(FILLER|DECAP)")
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components
               if not filler.match(c["master"]))
    utilization = 100.0 * used / core_area
    below, above = args.utilization_margin
    if args.utilization is None:
        print("note  utilization is not a target at this level")
    else:
        judge(args.utilization - below <= utilization <= args.utilization + above,
              f"utilization {utilization:.1f}% against {args.utilization:.0f}% (-{below:.0f}/+{above:.0f})",
              "utilization")

    # macros: orientation and keep-outs
    macros = [c for c in components if sizes[c["master"]][2] == "BLOCK"]
    centre = (core[0] + core[2]) / 2.0
    halo = float(config.get("MACRO_ROWS_HALO_X", "0") or 0)
    for macro in macros:
        if args.partition and macro["master"] == args.partition:
            continue
        macro_box = box(macro, sizes)
        west = (macro_box[0] + macro_box[2]) / 2.0 < centre
        wanted = "FN" if west else "N"
        facing = "the centre"
        if args.facing == "pairs":
            # a pair of macros faces the channel between them
            east_partner = [m for m in macros if m is not macro and m["master"] != args.partition
                            and 0 <= box(m, sizes)[0] - macro_box[2] <= 30.0]
            west_partner = [m for m in macros if m is not macro and m["master"] != args.partition
                            and 0 <= macro_box[0] - box(m, sizes)[2] <= 30.0]
            if east_partner and not west_partner:
                wanted, facing = "FN", "its partner to the east"
            elif west_partner and not east_partner:
                wanted, facing = "N", "its partner to the west"
        judge(macro["orientation"] == wanted,
              f"{macro['name']} orientation {macro['orientation']}, pins face {facing} ({wanted})", "orientation")
        keep_out = (macro_box[0] - halo + 0.01, macro_box[1] - halo + 0.01,
                    macro_box[2] + halo - 0.01, macro_box[3] + halo - 0.01)
        intruders = [c["name"] for c in components
                     if c is not macro and sizes[c["master"]][2] != "BLOCK"
                     and overlaps(box(c, sizes), keep_out)]
        judge(not intruders, f"{macro['name']} keep-out of {halo:g} um is clear "
              f"({len(intruders)} cells inside{', such as ' + intruders[0] if intruders else ''})", "keep_out")
        others = [m["name"] for m in macros if m is not macro and overlaps(box(m, sizes), macro_box)]
        judge(not others, f"{macro['name']} overlaps no macro", "macro_overlap")

    # pins
    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    if args.pin_side:
        wrong = [p["name"] for p in signal_pins if p["x"] is None or pin_side(p, design["die"]) != args.pin_side]
        judge(not wrong, f"every signal pin on the {args.pin_side} edge "
              f"({len(wrong)} not{', such as ' + wrong[0] if wrong else ''})", "pin_side")

    for rule in args.pin_map:
        if "=" not in rule or rule.split("=", 1)[1] not in SIDES:
            print(f"check_floorplan: bad --pin-map {rule}", file=sys.stderr)
            return 2
    if args.pin_map:
        rules = [rule.split("=", 1) for rule in args.pin_map]
        wrong = []
        for pin in signal_pins:
            side = next((side for pattern, side in rules if fnmatch.fnmatchcase(pin["name"], pattern)), None)
            if side is None or pin["x"] is None or pin_side(pin, design["die"]) != side:
                wrong.append(pin["name"])
        judge(not wrong, f"every signal pin on its edge ({len(wrong)} not"
              f"{', such as ' + wrong[0] if wrong else ''})", "pin_side")

    if args.north_order:
        groups = args.north_order.split(",")
        north = sorted((p for p in signal_pins if p["x"] is not None and pin_side(p, design["die"]) == "north"),
                       key=lambda p: p["x"])
        ranks = []
        for pin in north:
            rank = next((k for k, pattern in enumerate(groups) if fnmatch.fnmatchcase(pin["name"], pattern)), None)
            if rank is None:
                judge(False, f"north pin {pin['name']} is in no group of the order", "pin_order")
                continue
            bit = re.search(r"\[(\d+)\]$", pin["name"])
            ranks.append((rank, pin["name"].split("[")[0], int(bit.group(1)) if bit else -1, pin["name"]))
        misplaced = [b[3] for a, b in zip(ranks, ranks[1:])
                     if b[0] < a[0] or (b[0] == a[0] and b[1] == a[1] and b[2] < a[2])]
        judge(bool(ranks) and not misplaced, f"north pins in the stated order from west to east "
              f"({len(ranks)} pins, {len(misplaced)} out of order"
              f"{', such as ' + misplaced[0] if misplaced else ''})", "pin_order")

    # routing layers
    top = config.get("MAX_ROUTING_LAYER", "")
    judge(top in LAYER_ORDER and LAYER_ORDER.index(top) <= LAYER_ORDER.index(args.top_layer),
          f"MAX_ROUTING_LAYER {top or 'unset'} at most {args.top_layer}", "routing_layers")
    above_top = sorted({p["layer"] for p in signal_pins if p["layer"]
                        and LAYER_ORDER.index(p["layer"]) > LAYER_ORDER.index(args.top_layer)}
                       | {layer for layer in design["wire_layers"] if layer in LAYER_ORDER
                          and LAYER_ORDER.index(layer) > LAYER_ORDER.index(args.top_layer)})
    judge(not above_top, f"no signal pin or wire above {args.top_layer} ({', '.join(above_top) or 'none'})",
          "routing_layers")

    # scan chains
    if args.scan_chains:
        try:
            chains, flops, chained = trace_chains(design, args.scan_master)
        except InputError as error:
            judge(False, f"scan chains: {error}", "scan_chains")
            chains, flops, chained = {}, set(), set()
        chains = {k: value for k, value in chains.items() if k >= args.scan_first}
        stitched = [k for k, (length, _) in chains.items() if length > 0]
        judge(len(stitched) == args.scan_chains,
              f"{len(stitched)} stitched scan chains, {args.scan_chains} wanted", "scan_chains")
        for chain in sorted(chains):
            length, end = chains[chain]
            judge(0 < length <= args.scan_limit and end == f"scan_out[{chain}]",
                  f"chain {chain}: {length} flops, ends at {end}, limit {args.scan_limit}", "scan_chains")
        judge(flops and chained == flops, f"{len(chained)} of {len(flops)} scan flops on a chain",
              "scan_chains")

    # channels between partitions at a top
    if args.partition and args.channel:
        blocks = sorted((box(c, sizes) for c in components if c["master"] == args.partition))
        judge(len(blocks) >= 2, f"{len(blocks)} partitions of {args.partition} placed", "channels")
        least, most = args.channel
        for left, right in zip(blocks, blocks[1:]):
            gap = right[0] - left[2]
            judge(least <= gap <= most,
                  f"channel of {gap:.2f} um between partitions ({least:g} to {most:g})", "channels")

    for item in sorted(pending - failing_items):
        failures.append(item)
        print(f"FAIL  check_floorplan.{args.level}.{item} is pending but passes: remove its row")
    print(f"check_floorplan: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
