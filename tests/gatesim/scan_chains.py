#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py   Scan chain tracing from a netlist
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty
import netlist as netlist_reader

# Scan inputs change a quarter cycle after the rising edge
DRIVE_PHASE = 0.25


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, design, cells, macro_directions):
        self.design = design
        self.cells = cells
        self.polarity = {}
        self.scan = {}
        directions = dict(macro_directions)
        for name, cell in cells.items():
            directions[name] = cell.directions
            self.polarity[name] = liberty.pass_polarity(cell)
            if cell.state and {"SI", "SE"} <= set(cell.inputs()):
                self.scan[name] = self.scan_behaviour(cell)
        for instance in design.instances.values():
            if instance.master not in directions and not instance.pins:
                directions[instance.master] = {}
        design.connect(directions)

    # ========================================================================
    # Cell behaviour from Liberty
    # ========================================================================

    def scan_behaviour(self, cell):
        """Output pin, SI-to-output inversion and clock edge of a scan flop."""
        state, inverse = cell.state
        outputs = [pin for pin in cell.outputs() if pin in cell.functions]
        if len(outputs) != 1:
            raise ChainError(f"{cell.name}: expected one output function, found {outputs}")
        output = outputs[0]
        others = [pin for pin in cell.inputs() if pin not in ("D", "SE", "SI", "CLK")]
        if others:
            raise ChainError(f"{cell.name}: scan flop with inputs {others} that the tracer cannot hold")
        inversions = set()
        for data in (0, 1):
            for shift_in in (0, 1):
                following = liberty.evaluate(cell.next_state, {"D": data, "SE": 1, "SI": shift_in})
                value = liberty.evaluate(cell.functions[output], {state: following, inverse: 1 - following})
                inversions.add(value ^ shift_in)
        if len(inversions) != 1:
            raise ChainError(f"{cell.name}: with SE high, {output} does not follow SI")
        rising = liberty.evaluate(cell.clocked_on, {"CLK": 1})
        return output, inversions.pop(), rising

    # ========================================================================
    # Net walks through buffers and inverters
    # ========================================================================

    def output_net(self, name):
        instance = self.design.instances[name]
        return self.design.net_of(name, self.cells[instance.master].outputs()[0])

    def forward(self, start):
        """SI pins and ports reached from a net through buffers and inverters."""
        found = []
        queue = deque([(start, 0, 0)])
        seen = {start}
        while queue:
            net, parity, stages = queue.popleft()
            for owner, where in self.design.loads.get(net, []):
                if owner == "port":
                    found.append(("port", where, parity, stages))
                    continue
                if owner == "assign":
                    targets = [(where, 0)]
                else:
                    instance = self.design.instances[owner]
                    pin = where[0]
                    if instance.master in self.scan and pin == "SI":
                        found.append(("flop", owner, parity, stages))
                        continue
                    polarity = self.polarity.get(instance.master)
                    if polarity is None:
                        continue
                    targets = [(self.output_net(owner), polarity)]
                for target, polarity in targets:
                    if target is not None and target not in seen:
                        seen.add(target)
                        queue.append((target, parity ^ polarity, stages + polarity))
        return found

    def backward(self, net):
        """First driver behind buffers and inverters, with the inversion between."""
        parity = 0
        stages = 0
        for _ in range(10000):
            drivers = self.design.drivers.get(net, [])
            if len(drivers) != 1:
                raise ChainError(f"net {net} has {len(drivers)} drivers")
            owner, where = drivers[0]
            if owner == "port":
                return ("port", where, parity, stages)
            if owner == "assign":
                net = where
                continue
            instance = self.design.instances[owner]
            polarity = self.polarity.get(instance.master)
            if polarity is None:
                return ("cell", owner, parity, stages)
            input_pin = self.cells[instance.master].inputs()[0]
            parity ^= polarity
            stages += polarity
            net = instance.pins[input_pin][0]
        raise ChainError(f"no driver found behind {net}")

    def clock_source(self, name):
        """Clock port and capture edge of a flop, through buffers and clock gates."""
        rising = self.scan[self.design.instances[name].master][2]
        net = self.design.net_of(name, "CLK")
        for _ in range(64):
            if net is None:
                raise ChainError(f"{name}: clock pin not connected")
            kind, owner, parity, _ = self.backward(net)
            rising ^= parity
            if kind == "port":
                return owner, rising
            cell = self.cells.get(self.design.instances[owner].master)
            if cell is None or cell.clock_gate is None:
                raise ChainError(f"{name}: clock comes from {owner}, neither a port nor a clock gate")
            net = self.design.net_of(owner, "CLK")
        raise ChainError(f"{name}: clock path too deep")

    # ========================================================================
    # Chains
    # ========================================================================

    def trace(self, bit):
        source = f"scan_in[{bit}]"
        sink = f"scan_out[{bit}]"
        flops = []
        inversions = 0
        parity = 0
        net = source
        visited = set()
        while True:
            reached = [entry for entry in self.forward(net) if entry[0] == "flop"]
            if len(reached) > 1:
                raise ChainError(f"chain {bit}: {net} feeds {len(reached)} SI pins")
            if not reached:
                break
            _, name, path_parity, path_inversions = reached[0]
            if name in visited:
                raise ChainError(f"chain {bit}: loops back to {name}")
            visited.add(name)
            output, flop_inversion, _ = self.scan[self.design.instances[name].master]
            parity ^= path_parity ^ flop_inversion
            inversions += path_inversions + flop_inversion
            flops.append(name)
            net = self.design.net_of(name, output)
            if net is None:
                raise ChainError(f"chain {bit}: {name} has no {output} net")
        if not flops:
            raise ChainError(f"chain {bit}: {source} reaches no scan flop")

        # Tail: the gate in front of scan_out passes the last flop while scan_en is high
        kind, owner, out_parity, out_inversions = self.backward(sink)
        if kind == "port":
            raise ChainError(f"chain {bit}: {sink} is driven from port {owner}")
        if owner == flops[-1]:
            gate_parity = 0
        else:
            gate_parity = self.gate_polarity(bit, owner, flops[-1])
            inversions += gate_parity
        parity ^= out_parity ^ gate_parity
        inversions += out_inversions

        edges = []
        domains = set()
        for name in flops:
            port, rising = self.clock_source(name)
            domains.add(port)
            edges.append(rising)
        return {
            "bit": bit,
            "flops": flops,
            "length": len(flops),
            "cycles": shift_cycles(edges),
            "domains": sorted(domains),
            "falling": edges.count(0),
            "inversions": inversions,
            "invert": parity,
        }

    def gate_polarity(self, bit, gate, tail):
        instance = self.design.instances[gate]
        cell = self.cells.get(instance.master)
        if cell is None or len(cell.outputs()) != 1:
            raise ChainError(f"chain {bit}: scan_out driven by {gate} ({instance.master}), not a logic gate")
        values = {}
        tail_pin = None
        tail_parity = 0
        for pin in cell.inputs():
            kind, owner, parity, _ = self.backward(instance.pins[pin][0])
            if kind == "port" and owner == "scan_en":
                values[pin] = 1 ^ parity
            elif kind == "cell" and owner == tail:
                tail_pin = pin
                tail_parity = parity
            else:
                raise ChainError(f"chain {bit}: {gate}.{pin} comes from {owner}, not from {tail} or scan_en")
        if tail_pin is None:
            raise ChainError(f"chain {bit}: {gate} does not read the last flop {tail}")
        table = []
        for value in (0, 1):
            values[tail_pin] = value
            table.append(liberty.evaluate(cell.functions[cell.outputs()[0]], values))
        if table not in ([0, 1], [1, 0]):
            raise ChainError(f"chain {bit}: {gate} does not pass the last flop while scan_en is high")
        return table[0] ^ tail_parity


def shift_cycles(edges):
    """Cycles from a scan_in change to its bit at scan_out, in zero delay."""
    time = DRIVE_PHASE
    for rising in edges:
        offset = 0.0 if rising else 0.5
        time = math.floor(time - offset) + 1 + offset
    return math.floor(time)


def read_flow_report(path):
    if not os.path.isfile(path):
        raise ChainError(f"flow report {path} not found")
    rows = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\d+)\s+(clk|ctrl_clk)\s+(\d+)\s+(odd|even)\s", line)
            if match:
                rows[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not rows:
        raise ChainError(f"flow report {path} has no chain table")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--flow-report", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    try:
        design = netlist_reader.Netlist(arguments.netlist)
        masters = {instance.master for instance in design.instances.values()}
        cells = liberty.read_cells(arguments.liberty, masters)
        macro_directions = {}
        for path in arguments.macro_models:
            macro_directions.update(netlist_reader.verilog_directions(path))
        tracer = Tracer(design, cells, macro_directions)
        flow_rows = read_flow_report(arguments.flow_report)

        bits = len(design.port_bits("scan_in"))
        if len(design.port_bits("scan_out")) != bits:
            raise ChainError("scan_in and scan_out differ in width")
        chains = [tracer.trace(bit) for bit in range(bits)]
    except (ChainError, netlist_reader.NetlistError, liberty.LibertyError) as error:
        print(f"scan_chains: FAIL {error}")
        sys.exit(1)

    problems = []

    # Every flop on exactly one chain
    on_chains = [name for chain in chains for name in chain["flops"]]
    sequential = [instance.name for instance in design.instances.values()
                  if instance.master in cells and cells[instance.master].state]
    if len(set(on_chains)) != len(on_chains):
        problems.append("a flop sits on two chains")
    missing = sorted(set(sequential) - set(on_chains))
    if missing:
        problems.append(f"{len(missing)} flops on no chain, first {missing[:3]}")

    # Chains as the flow stitched them
    if sorted(flow_rows) != list(range(bits)):
        problems.append(f"flow report lists chains {sorted(flow_rows)}, the netlist has {bits}")
    for chain in chains:
        expected = flow_rows.get(chain["bit"])
        if expected and (expected[1] != chain["length"] or [expected[0]] != chain["domains"]):
            problems.append(f"chain {chain['bit']}: netlist {chain['length']} flops on {','.join(chain['domains'])}, "
                            f"flow report {expected[1]} on {expected[0]}")

    lines = [f"{'bit':<5} {'clock':<9} {'flops':>6} {'falling':>8} {'cycles':>7} {'inverting':>10}  {'output':<9} first",
             f"{'-' * 5} {'-' * 9} {'-' * 6} {'-' * 8} {'-' * 7} {'-' * 10}  {'-' * 9} {'-' * 5}"]
    for chain in chains:
        lines.append(f"{chain['bit']:<5} {','.join(chain['domains']):<9} {chain['length']:>6} {chain['falling']:>8} "
                     f"{chain['cycles']:>7} {chain['inversions']:>10}  {'inverted' if chain['invert'] else 'true':<9} "
                     f"{chain['flops'][0]}")
    with open(arguments.summary, "w") as handle:
        handle.write(f"netlist      {arguments.netlist}\n")
        handle.write(f"scan flops   {len(on_chains)} on {bits} chains\n\n")
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if problems:
        for problem in problems:
            print(f"scan_chains: FAIL {problem}")
        sys.exit(1)

    # Expectations only for a netlist that traced cleanly
    with open(arguments.expect, "w") as handle:
        for chain in chains:
            word = (chain["invert"] << 31) | chain["cycles"]
            handle.write(f"{word:08x}  // chain {chain['bit']}\n")
    print(f"scan_chains: {bits} chains, {len(on_chains)} flops, expectations in {arguments.expect}")


if __name__ == "__main__":
    main()
