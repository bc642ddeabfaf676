#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# damage_netlist.py   Damaged netlist copies for the failing runs
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty
import netlist as netlist_reader
import scan_chains

FLOATING = "gatesim_floating"


def fail(message):
    print(f"damage_netlist: FAIL {message}")
    sys.exit(1)


def reconnect(text, instance, pins, net):
    """Text with the named pins of one instance moved to net."""
    start = re.search(r"\n\s*\S+\s+" + re.escape(instance) + r"\s*\(", text)
    if not start:
        fail(f"instance {instance} not found in the netlist text")
    end = text.index(";", start.end())
    block = text[start.start():end]
    for pin in pins:
        block, count = re.subn(r"\." + pin + r"\s*\((?:[^()]|\{[^}]*\})*\)", f".{pin}({net})", block)
        if count != 1:
            fail(f"{instance} has no connection of pin {pin}")
    return text[:start.start()] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    damage = parser.add_mutually_exclusive_group(required=True)
    damage.add_argument("--hold-scan-enable", type=int, metavar="CHAIN",
                        help="tie SE low on the middle flop of a chain")
    damage.add_argument("--float-driver", metavar="PORT",
                        help="leave the inputs of the cell behind an output port undriven")
    arguments = parser.parse_args()

    design = netlist_reader.Netlist(arguments.netlist)
    masters = {instance.master for instance in design.instances.values()}
    cells = liberty.read_cells(arguments.liberty, masters)
    macro_directions = {}
    for path in arguments.macro_models:
        macro_directions.update(netlist_reader.verilog_directions(path))
    tracer = scan_chains.Tracer(design, cells, macro_directions)
    with open(arguments.netlist) as handle:
        text = handle.read()

    if arguments.hold_scan_enable is not None:
        flops = tracer.trace(arguments.hold_scan_enable)["flops"]
        victim = flops[len(flops) // 2]
        text = reconnect(text, victim, ["SE"], "1'b0")
        print(f"damage_netlist: SE of {victim}, flop {len(flops) // 2} of {len(flops)} on chain "
              f"{arguments.hold_scan_enable}, tied low")
    else:
        kind, victim, _, _ = tracer.backward(arguments.float_driver)
        if kind != "cell":
            fail(f"{arguments.float_driver} is not driven by a cell")
        instance = design.instances[victim]
        pins = [pin for pin in cells[instance.master].inputs() if pin != "CLK" and pin in instance.pins]
        if not pins:
            fail(f"{victim} has no input to leave undriven")
        text = reconnect(text, victim, pins, FLOATING)
        text = re.sub(r"\n wire ", f"\n wire {FLOATING};\n wire ", text, count=1)
        print(f"damage_netlist: inputs {', '.join(pins)} of {victim} ({instance.master}) "
              f"behind {arguments.float_driver} left undriven")

    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
