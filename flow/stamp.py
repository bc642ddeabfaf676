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
    parser.add_argument("--design-keys", default="top,files,inc,macros",
                        help="keys of design.json that the stage reads")
    parser.add_argument("--value", action="append", default=[], help="NAME=VALUE setting that counts as an input")
    args = parser.parse_intermixed_args()

    # Only the keys that the stage reads count, so that a change of the bench
    # list or the sign-off entries of design.json reruns no flow stage
    files = list(args.files)
    values = list(args.value)
    if args.design:
        with open(args.design) as handle:
            design = json.load(handle)
        listed = design.get("files") or []
        if not listed:
            sys.exit(f"stamp.py: {args.design} lists no RTL file")
        for key in args.design_keys.split(","):
            if key not in design:
                sys.exit(f"stamp.py: {args.design} has no key {key}")
            values.append(f"{args.design}:{key}={json.dumps(design[key], sort_keys=True)}")
        files = listed + files

    lines = [f"value  {value}" for value in sorted(values)]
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
