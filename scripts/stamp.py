#!/usr/bin/env python3
"""Write a stamp holding the hash of a stage's inputs, only when the hash changes.

A stage depends on its stamp, so make redoes it when the content of its
inputs changes and not when a checkout renews their dates.
"""
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--text", action="append", default=[],
                        help="settings that enter the hash as words")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for name in args.files:
        if not os.path.isfile(name):
            sys.exit(f"stamp: input {name} is missing")
        digest.update(b"file\0" + name.encode() + b"\0")
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    line = digest.hexdigest() + "\n"

    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if old != line:
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as handle:
            handle.write(line)
        print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
