#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py   Content stamp of a stage's inputs
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--design", help="design.json whose RTL files count as inputs")
    parser.add_argument("--value", action="append", default=[], help="NAME=VALUE setting that counts as an input")
    args = parser.parse_intermixed_args()

    files = list(args.files)
    if args.design:
        with open(args.design) as handle:
            listed = json.load(handle).get("files") or []
        if not listed:
            sys.exit(f"stamp.py: {args.design} lists no RTL file")
        files = [args.design] + listed + files

    lines = [f"value  {value}" for value in sorted(args.value)]
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: input {path} of {args.stamp} does not exist")
        lines.append(f"{digest(path)}  {path}")
    text = "\n".join(lines) + "\n"

    # The stamp is rewritten only when the content changed, so make sees a new date only then
    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if text != old:
        os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
        with open(args.stamp + ".tmp", "w") as handle:
            handle.write(text)
        os.replace(args.stamp + ".tmp", args.stamp)
        print(f"stamp.py: {args.stamp} changed")


if __name__ == "__main__":
    main()
