#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# step_miter.py   One-step miter of an original and a mutated unit
# ----------------------------------------------------------------------------
#
# Usage: step_miter.py PORTS.json OUT.v [--free S B] [--gated S B V]
#                      [--permute S X] [--assume OUTPUT]
#
# PORTS.json holds the port lists of the modules gold_ports and gate_ports,
# cut copies of the original and the mutated unit: every flip-flop output X
# is an input X__i (the state now) and an output X (the state after the
# clock edge). The miter drives both units from one set of inputs, so the
# two states are equal except where a relation says otherwise, and raises
# trigger when an output or a next state leaves the relation.
#
# Relations of a state X (S is a regular expression for X):
#   --free S B       bit B of the mutated state is free
#   --gated S B V    bit B of the mutated state is free while bit V is 0
#   --permute S X    the mutated state of index i is the original's of index
#                    i xor X, where S names the index with (?P<index>...)
# Bits count from the least significant bit of the port.
# --assume names an original output that must be 1 for trigger to count.

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('ports')
parser.add_argument('out')
parser.add_argument('--free', nargs=2, action='append', default=[])
parser.add_argument('--gated', nargs=3, action='append', default=[])
parser.add_argument('--permute', nargs=2, action='append', default=[])
parser.add_argument('--assume', action='append', default=[])
arguments = parser.parse_args()

modules = json.load(open(arguments.ports))['modules']
gold = modules['gold_ports']['ports']
gate = modules['gate_ports']['ports']


def escaped(name):
    return '\\' + name + ' '


def width(port):
    return len(port['bits'])


def private(name):
    return name.startswith('$')


# Port lists
failures = []
for name in sorted(set(gold) | set(gate)):
    if name in gold and name in gate:
        if gold[name]['direction'] != gate[name]['direction'] or width(gold[name]) != width(gate[name]):
            failures.append(f'port {name} differs between the units')
    elif not private(name):
        failures.append(f'port {name} is in one unit only')
if failures:
    sys.exit('step_miter.py: ' + '; '.join(failures))

states = [name for name in gold if gold[name]['direction'] == 'output' and name + '__i' in gold]

# Relations by state
relation = {}
for pattern, bit in arguments.free:
    for name in states:
        if re.fullmatch(pattern, name):
            relation[name] = ('free', int(bit))
for pattern, bit, valid in arguments.gated:
    for name in states:
        if re.fullmatch(pattern, name):
            relation[name] = ('gated', int(bit), int(valid))
for pattern, mask in arguments.permute:
    for name in states:
        match = re.fullmatch(pattern, name)
        if match:
            index = int(match.group('index')) ^ int(mask)
            partner = name[:match.start('index')] + str(index) + name[match.end('index'):]
            if partner not in states:
                sys.exit(f'step_miter.py: no state {partner} for {name}')
            relation[name] = ('permute', partner)

given = [pattern for pattern in arguments.free + arguments.gated + arguments.permute
         if not any(re.fullmatch(pattern[0], name) for name in states)]
if given:
    sys.exit(f'step_miter.py: no state matches {given[0][0]}')

inputs = [name for name in gold if gold[name]['direction'] == 'input']
outputs = [name for name in gold if gold[name]['direction'] == 'output' and name in gate]
gold_only_outputs = [name for name in gold if gold[name]['direction'] == 'output' and name not in gate]
gate_only_outputs = [name for name in gate if gate[name]['direction'] == 'output' and name not in gold]
gate_only_inputs = [name for name in gate if gate[name]['direction'] == 'input' and name not in gold]


def spliced(name, bit, replacement, size):
    parts = []
    if size - 1 > bit:
        parts.append(f'{escaped(name)}[{size - 1}:{bit + 1}]')
    parts.append(replacement)
    if bit > 0:
        parts.append(f'{escaped(name)}[{bit - 1}:0]')
    return '{' + ', '.join(parts) + '}'


# Mutated unit's state inputs
free_bits = []
gate_inputs = {}
for name in inputs:
    if name not in gate:
        continue
    kind = relation.get(name[:-3]) if name.endswith('__i') else None
    if kind is None:
        gate_inputs[name] = escaped(name)
    elif kind[0] == 'free':
        free_bits.append('free.' + name)
        gate_inputs[name] = spliced(name, kind[1], escaped('free.' + name), width(gold[name]))
    elif kind[0] == 'gated':
        free_bits.append('free.' + name)
        choice = f'({escaped(name)}[{kind[2]}] ? {escaped(name)}[{kind[1]}] : {escaped("free." + name)})'
        gate_inputs[name] = spliced(name, kind[1], choice, width(gold[name]))
    else:
        gate_inputs[name] = escaped(kind[1] + '__i')
for name in gate_only_inputs:
    free_bits.append('free.' + name)
    gate_inputs[name] = escaped('free.' + name)

# Mismatch terms
terms = []
for name in outputs:
    kind = relation.get(name)
    original = escaped('gold.' + name)
    mutated = escaped('gate.' + name)
    size = width(gold[name])
    if kind is None:
        terms.append(f'({original} != {mutated})')
    elif kind[0] == 'free':
        mask = ((1 << size) - 1) ^ (1 << kind[1])
        terms.append(f'((({original} ^ {mutated}) & {size}\'d{mask}) != 0)')
    elif kind[0] == 'gated':
        mask = ((1 << size) - 1) ^ (1 << kind[1])
        terms.append(f'((({original} ^ {mutated}) & {size}\'d{mask}) != 0)'
                     f' || ({original}[{kind[2]}] && {original}[{kind[1]}] != {mutated}[{kind[1]}])')
    else:
        terms.append(f'({escaped("gold." + kind[1])} != {mutated})')
for name in arguments.assume:
    if name not in outputs:
        sys.exit(f'step_miter.py: no output {name} to assume')

# Verilog
text = ['// Generated by tests/mutants/step_miter.py', '', 'module step_miter (']
ports = [f'  input [{width(gold[name]) - 1}:0] {escaped(name)}' for name in inputs]
ports += [f'  input {escaped(name)}' for name in free_bits]
ports += ['  output trigger']
text.append(',\n'.join(ports))
text.append(');')
for name in outputs + gold_only_outputs:
    text.append(f'  wire [{width(gold[name]) - 1}:0] {escaped("gold." + name)};')
for name in outputs + gate_only_outputs:
    text.append(f'  wire [{width(gate[name]) - 1}:0] {escaped("gate." + name)};')
instances = (('gold', {name: escaped(name) for name in inputs}, outputs + gold_only_outputs),
             ('gate', gate_inputs, outputs + gate_only_outputs))
for module, connections, results in instances:
    text.append(f'  {module} {module}_unit (')
    pins = [f'    .{escaped(name)}({signal})' for name, signal in connections.items()]
    pins += [f'    .{escaped(name)}({escaped(module + "." + name)})' for name in results]
    text.append(',\n'.join(pins))
    text.append('  );')
text.append('  wire [' + str(len(terms) - 1) + ':0] mismatch;')
for number, term in enumerate(terms):
    text.append(f'  assign mismatch[{number}] = {term};')
condition = ' && '.join(escaped('gold.' + name) for name in arguments.assume) or "1'b1"
text.append(f'  assign trigger = ({condition}) && (|mismatch);')
text.append('endmodule')
open(arguments.out, 'w').write('\n'.join(text) + '\n')

print(f'step_miter.py: {len(inputs)} inputs, {len(outputs)} outputs, {len(relation)} related states, '
      f'{len(free_bits)} free bits')
