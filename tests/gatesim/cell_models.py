#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py   Simulation models for the cells of a netlist
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader

CLOCK_GATE_MODEL = "ember_gatesim_clock_gate"
CLOCK_GATE_PINS  = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}


def fail(message):
    print(f"cell_models: FAIL {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def clock_gate_cells(liberty_files):
    """Cells that Liberty marks as positive-edge precontrol clock gates."""
    found = {}
    for path in liberty_files:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", body)
            if kind:
                found[name] = kind.group(1)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--clock-gate-model", required=True)
    parser.add_argument("--out-liberty", required=True)
    parser.add_argument("--out-extra", required=True)
    parser.add_argument("--num-queues", type=int, required=True)
    arguments = parser.parse_args()

    for path in arguments.liberty + arguments.macro_models + [arguments.clock_gate_model, arguments.netlist]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # Functional models of every cell that Liberty gives a function
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in arguments.liberty)
    script += f"write_verilog -noattr {arguments.out_liberty}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail("yosys could not read the Liberty files")

    directions = netlist_reader.verilog_directions(arguments.out_liberty)
    for path in arguments.macro_models:
        directions.update(netlist_reader.verilog_directions(path))
    gate_model = netlist_reader.verilog_directions(arguments.clock_gate_model)
    if gate_model.get(CLOCK_GATE_MODEL) != CLOCK_GATE_PINS:
        fail(f"{arguments.clock_gate_model} does not define {CLOCK_GATE_MODEL} with pins {sorted(CLOCK_GATE_PINS)}")

    try:
        design = netlist_reader.Netlist(arguments.netlist)
    except netlist_reader.NetlistError as error:
        fail(error)
    queue_bits = (arguments.num_queues - 1).bit_length()
    width = design.widths.get("mf_db_queue", (0, 0))
    if abs(width[0] - width[1]) + 1 != queue_bits:
        fail(f"mf_db_queue is {abs(width[0] - width[1]) + 1} bits wide, {queue_bits} at NUM_QUEUES {arguments.num_queues}")

    masters = {}
    for instance in design.instances.values():
        masters.setdefault(instance.master, []).append(instance)

    # Clock gates and physical-only cells, which Liberty gives no function
    gates = clock_gate_cells(arguments.liberty)
    extra = []
    counts = {"liberty": 0, "macro": 0, "clock gate": 0, "physical": 0}
    for master in sorted(masters):
        instances = masters[master]
        if master in directions:
            kind = "macro" if any(master == os.path.splitext(os.path.basename(path))[0]
                                  for path in arguments.macro_models) else "liberty"
            counts[kind] += 1
            continue
        if master in gates:
            if gates[master] != "latch_posedge_precontrol":
                fail(f"{master} is a {gates[master]} clock gate, the model is latch_posedge_precontrol")
            pins = set().union(*(instance.pins for instance in instances))
            if not pins <= set(CLOCK_GATE_PINS):
                fail(f"{master} is used with pins {sorted(pins)}, the model has {sorted(CLOCK_GATE_PINS)}")
            extra.append(f"module {master} (\n"
                         f"  input  CLK,\n  input  ENA,\n  input  SE,\n  output GCLK\n);\n\n"
                         f"  {CLOCK_GATE_MODEL} gate (\n"
                         f"    .CLK  (CLK),\n    .ENA  (ENA),\n    .SE   (SE),\n    .GCLK (GCLK)\n  );\n\n"
                         f"endmodule\n")
            counts["clock gate"] += 1
            continue
        connected = [instance.name for instance in instances if instance.pins]
        if connected:
            fail(f"no model for {master}, used with connections by {connected[0]} and {len(connected) - 1} more")
        extra.append(f"module {master};\nendmodule\n")
        counts["physical"] += 1

    with open(arguments.out_extra, "w") as handle:
        handle.write("// Generated by tests/gatesim/cell_models.py from the netlist and Liberty\n\n")
        handle.write("\n".join(extra))

    summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    print(f"cell_models: {len(masters)} masters in {arguments.netlist}: {summary}")


if __name__ == "__main__":
    main()
