#!/usr/bin/env python3
"""Write the ECO revision's design descriptions from the patched copy.

Each description is the copy's own, with every source, bench file, data
folder, specification and model taken from the copy. The bench runs from
the project's root, so its data folders are renamed inside the copy's bench
files as well, and the ECO bench reads the ECO revision's cases.
"""
import argparse
import json
import os
import re
import sys


def in_copy(copy, path):
    if path is None:
        return None
    if not os.path.exists(os.path.join(copy, path)):
        sys.exit(f"eco_design: {path} is missing from the copy")
    return os.path.join(copy, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="patched copy of the tracked files, relative to the root")
    parser.add_argument("out", help="folder of the ECO descriptions")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for level in args.levels:
        source = os.path.join(args.copy, "designs", f"{level}.json")
        try:
            with open(source) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            sys.exit(f"eco_design: cannot read {source}: {error}")

        design["files"] = [in_copy(args.copy, path) for path in design["files"]]
        design["inc"] = [in_copy(args.copy, path) for path in design["inc"]]
        design["spec"] = in_copy(args.copy, design.get("spec"))
        design["model"] = in_copy(args.copy, design.get("model"))

        bench = design.get("bench")
        if bench:
            data = bench.get("data", [])
            bench["files"] = [in_copy(args.copy, path) for path in bench["files"]]
            bench["inc"] = [in_copy(args.copy, path) for path in bench.get("inc", [])]
            bench["data"] = [in_copy(args.copy, path) for path in data]
            named = set()
            for path in bench["files"]:
                with open(path) as handle:
                    text = handle.read()
                for folder in data:
                    pattern = re.compile(r'"(' + re.escape(folder.rstrip("/")) + r'/)')
                    text, count = pattern.subn('"' + os.path.join(args.copy, folder.rstrip("/")) + '/', text)
                    if count or os.path.join(args.copy, folder.rstrip("/")) + "/" in text:
                        named.add(folder)
                with open(path, "w") as handle:
                    handle.write(text)
            unnamed = [folder for folder in data if folder not in named]
            if unnamed:
                sys.exit(f"eco_design: no bench file of {level} names {', '.join(unnamed)}")

        target = os.path.join(args.out, f"{level}.json")
        with open(target, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        print(f"eco_design: {target}, {len(design['files'])} sources from {args.copy}")


if __name__ == "__main__":
    main()
