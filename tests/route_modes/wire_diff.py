#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire_diff.py   Routed nets of two DEF files: which were routed, which changed
# ----------------------------------------------------------------------------
#
# Compares the NETS sections of a DEF written before routing and one written
# after it. Prints how many of the listed nets (whose wires were destroyed)
# have wires after, and how many other nets' wires differ. A wire is the
# text of its routing statements; the TAPER keyword, which the writer adds
# to a non-default-rule net's vias, is not counted as a difference.

import argparse
import sys


def routed_nets(path):
    """Net name to the text of its routing statements, from a DEF's NETS section."""
    nets = {}
    inside = False
    name = None
    lines = []
    routing = False
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("- "):
                name = line.split()[1]
                lines = []
                routing = False
            elif name is not None:
                if line.startswith("+ ROUTED") or line.startswith("+ FIXED") or line.startswith("+ COVER"):
                    routing = True
                elif line.startswith("+ "):
                    routing = False
                if routing:
                    lines.append(line.replace(" TAPER", "").rstrip(";").strip())
            if name is not None and line.endswith(";"):
                nets[name] = "\n".join(lines)
                name = None
    if not inside:
        sys.exit(f"wire_diff.py: {path} has no NETS section")
    if not nets:
        sys.exit(f"wire_diff.py: {path} lists no net")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("destroyed", help="file of the nets whose wires were destroyed, one a line")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    before = routed_nets(args.before)
    after = routed_nets(args.after)
    destroyed = open(args.destroyed).read().split()
    missing = [name for name in destroyed if name not in before]
    if missing or not destroyed:
        sys.exit(f"wire_diff.py: destroyed nets not in {args.before}: {missing or 'none listed'}")
    if set(before) != set(after):
        sys.exit("wire_diff.py: the two DEF files list different nets")
    routed = sum(1 for name in destroyed if after[name])
    kept = [name for name in before if name not in destroyed]
    changed = [name for name in kept if before[name] != after[name]]
    print(f"{args.label:8s} {routed:2d} of {len(destroyed)} destroyed nets routed, "
          f"{len(changed):4d} of {len(kept)} other nets changed")


if __name__ == "__main__":
    main()
