#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# register_names.py   Netlist flops renamed after their RTL registers
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("--design", type=pathlib.Path, default="design.json")
parser.add_argument("--queues", type=int, required=True)
parser.add_argument("--work", type=pathlib.Path, required=True)
arguments = parser.parse_args()


def fail(message, names=()):
    names = sorted(names)
    shown = ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
    sys.exit(f"register_names.py: {message}{': ' + shown if names else ''}")


# ============================================================================
# RTL registers
# ============================================================================

# The RTL is read again with arrays mapped one flop per word, as the RTL
# comparison names them, and folded so that a port fed by an array word at a
# fixed index becomes another name of that word
design = json.loads(arguments.design.read_text())
top = design["top"]
macros = [f"--blackboxed-module {name}" for name in design.get("macros", [])]
includes = [f"-I{path}" for path in design.get("inc", [])]
arguments.work.mkdir(parents=True, exist_ok=True)
rtl_json = arguments.work / "register_names.json"
script = arguments.work / "register_names.ys"
script.write_text("\n".join([
    f"read_slang --top {top} -G NUM_QUEUES={arguments.queues} {' '.join(macros + includes + design['files'])}",
    f"hierarchy -check -top {top}",
    "proc",
    "flatten",
    "opt_expr",
    "opt_clean",
    "memory_collect",
    "memory_map",
    "opt_expr",
    "opt_clean",
    f"write_json {rtl_json}",
]) + "\n")
# One thread, as in synthesis: opt_clean can overrun a worker thread's stack
log = arguments.work / "register_names.log"
with open(log, "w") as handle:
    status = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=handle, stderr=subprocess.STDOUT,
                            env=os.environ | {"YOSYS_MAX_THREADS": "1"}).returncode
if status != 0:
    fail(f"the RTL could not be read (Yosys exit {status}), see {log}")
module = json.loads(rtl_json.read_text())["modules"][top]
rtl_json.unlink()

# Array words
word_of = {}
arrays = {}
register_bits = set()
for name, cell in module["cells"].items():
    if not re.search(r"dff|dlatch", cell["type"], re.IGNORECASE):
        continue
    bits = cell["connections"]["Q"]
    register_bits.update(bits)
    match = re.fullmatch(r"\$memory\\(.+)\[(\d+)\]\$\d+", name)
    if not match:
        continue
    array, index = match.group(1), int(match.group(2))
    width, size = arrays.get(array, (len(bits), 0))
    if width != len(bits):
        fail(f"array {array} has words of {width} and {len(bits)} bits")
    arrays[array] = (width, max(size, index + 1))
    for position, bit in enumerate(bits):
        word_of[bit] = f"{array}[{index}][{position}]" if width > 1 else f"{array}[{index}]"

# Register names
bit_of = {}
for net, entry in module["netnames"].items():
    if entry.get("hide_name"):
        continue
    offset = entry.get("offset", 0)
    for position, bit in enumerate(entry["bits"]):
        if bit in register_bits:
            bit_of[net if len(entry["bits"]) == 1 and offset == 0 else f"{net}[{position + offset}]"] = bit

# ============================================================================
# Netlist flops
# ============================================================================

text = arguments.netlist.read_text()
instance = re.compile(r"^(\s+)(\w+)\s+(\\\S+ |[A-Za-z_][\w$]*)(\s*\()", re.MULTILINE)
flops = {}
instances = set()
for match in instance.finditer(text):
    name = match.group(3).removeprefix("\\").rstrip()
    instances.add(name)
    if re.match(r"S?DFF", match.group(2)):
        flops[name] = re.sub(r"_reg$", "", name)

# Synthesis widens an array by a power of two before mapping it, so that a
# flop's index names a group of words. The factor is the one power of two that
# holds the highest word seen in a group and keeps every group inside the array.
groups = collections.defaultdict(list)
for stem in flops.values():
    match = re.fullmatch(r"(.+)\[(\d+)\]\[(\d+)\]", stem)
    if match and match.group(1) in arrays:
        groups[match.group(1)].append((int(match.group(2)), int(match.group(3))))
factor = {}
for array, positions in groups.items():
    width, size = arrays[array]
    last_group = max(group for group, _ in positions)
    lowest = max(bit // width for _, bit in positions) + 1
    fits = [1 << power for power in range(24) if 1 << power >= lowest and last_group * (1 << power) < size]
    if last_group == 0:
        fits = fits[:1]
    if len(fits) != 1:
        fail(f"array {array} ({size} words of {width} bits) groups {lowest} or more words in {last_group + 1} flop vectors, "
             f"which allows {fits or 'no'} words each")
    factor[array] = fits[0]

# ============================================================================
# Renaming
# ============================================================================

renamed = {}
unknown = []
tool_named = []
for name, stem in flops.items():
    match = re.fullmatch(r"(.+)\[(\d+)\]\[(\d+)\]", stem)
    if match and match.group(1) in factor:
        array, group, bit = match.group(1), int(match.group(2)), int(match.group(3))
        width, size = arrays[array]
        index = group * factor[array] + bit // width
        if index >= size:
            unknown.append(name)
            continue
        target = f"{array}[{index}][{bit % width}]" if width > 1 else f"{array}[{index}]"
    elif stem in bit_of:
        target = word_of.get(bit_of[stem], stem)
    # A read-port address flop that Yosys copies out of an array gets no
    # name, and the comparison takes it as a clone of the RTL's pointer
    elif re.fullmatch(r"_\d+_", name):
        tool_named.append(name)
        continue
    else:
        unknown.append(name)
        continue
    renamed[name] = f"{target}_reg"

if unknown:
    fail(f"{len(unknown)} flops match no register of the RTL", unknown)
count = collections.Counter(renamed.values())
if clashes := [name for name, times in count.items() if times > 1]:
    fail(f"{len(clashes)} register names would be given twice", clashes)
if clashes := set(renamed.values()) & (instances - set(renamed)):
    fail(f"{len(clashes)} register names are taken by other instances", clashes)


def spelled(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name}"


def replace(match):
    name = match.group(3).removeprefix("\\").rstrip()
    if renamed.get(name, name) == name:
        return match.group(0)
    return f"{match.group(1)}{match.group(2)} {spelled(renamed[name])} ("


arguments.netlist.write_text(instance.sub(replace, text))
changed = sum(1 for name, target in renamed.items() if name != target)
kept = f": {', '.join(tool_named[:8])}" if tool_named else ""
print(f"register_names.py: {len(flops)} flops, {changed} renamed, {len(tool_named)} with tool names kept{kept}")
