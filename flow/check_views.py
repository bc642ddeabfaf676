#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py   LEF, Liberty and SDC hand-off views as integrated
# ----------------------------------------------------------------------------

import argparse
import ast
import fnmatch
import math
import re
import sys

# ============================================================================
# Facts of the specification
# ============================================================================

# Edge, clock and outside delay (ps) of each interface, from the Ember-CP
# Integration Notes, section 4
INTERFACES = {
    "east":  {"patterns": ["wgd_*"],         "clock": "clk",      "outside": 720.0},
    "west":  {"patterns": ["mf_*"],          "clock": "clk",      "outside": 500.0},
    "north": {"patterns": ["l2_*", "sig_*"], "clock": "clk",      "outside": 450.0},
    "south": {"patterns": ["axi_*", "irq"],  "clock": "ctrl_clk", "outside": 1100.0},
}
CLOCK_PORTS  = ("clk", "ctrl_clk")
RESET_CLOCK  = {"rst_n": "clk", "ctrl_rst_n": "ctrl_clk"}
SCAN_PATTERN = "scan_*"
EDGES        = {"east": "east", "west": "west", "north": "north", "south": "south",
                "scan": "south", "clock": "south", "reset": "south"}

# Clocks, uncertainty and port load (ps, fF)
PERIODS           = {"func":  {"clk": 1111.0,  "ctrl_clk": 2222.0},
                     "shift": {"clk": 10000.0, "ctrl_clk": 10000.0}}
SHIFT_OUTSIDE     = 0.495
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY  = 8.0
PORT_LOAD_FF      = 5.0

CORNERS        = ("ss", "tt", "ff")
JUDGED_CORNERS = ("ss", "ff")
MODES          = ("func", "shift")

# Abstract
SUPPLIES      = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER  = "M9"
OBS_LAYERS    = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOLERANCE_UM  = 0.0005
TOLERANCE_PS  = 0.5

# An abstract may cut its OBS back around a pin so that the top can reach it.
# The die counts as closed where it lies within this distance of a pin on the
# same layer.
PIN_CLEARANCE = 1.0

# A timing exception needs a comment of at least this many words directly
# above it, or above the run of exceptions that it belongs to
EXCEPTIONS   = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
                "set_disable_timing", "set_clock_groups"}
REASON_WORDS = 4


class ViewError(Exception):
    pass


# ============================================================================
# Report
# ============================================================================

class Report:
    SHOWN = 20

    def __init__(self):
        self.lines = []
        self.failed = []

    def title(self, text):
        self.lines += ["", text, "-" * len(text)]

    def note(self, text):
        self.lines.append(text)

    def result(self, key, problems, detail):
        if not problems:
            self.lines.append(f"PASS {key} {detail}")
            return
        if key not in self.failed:
            self.failed.append(key)
        for problem in problems[:self.SHOWN]:
            self.lines.append(f"FAIL {key} {problem}")
        if len(problems) > self.SHOWN:
            self.lines.append(f"FAIL {key} and {len(problems) - self.SHOWN} more")

    def verdict(self):
        if self.failed:
            return "check_views: FAIL " + " ".join(self.failed)
        return "check_views: PASS"


# ============================================================================
# Ports of the RTL top
# ============================================================================

def evaluate(expression, names):
    text = expression.replace("$clog2", "clog2").strip()
    try:
        tree = ast.parse(text, mode="eval")
    except SyntaxError:
        raise ViewError(f"unparsed expression '{expression}'")

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id not in names:
                raise ViewError(f"unknown name {node.id} in '{expression}'")
            return names[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        if isinstance(node, ast.BinOp):
            left, right = walk(node.left), walk(node.right)
            operations = {ast.Add: lambda: left + right, ast.Sub: lambda: left - right,
                          ast.Mult: lambda: left * right, ast.Div: lambda: left // right,
                          ast.FloorDiv: lambda: left // right}
            if type(node.op) in operations:
                return operations[type(node.op)]()
        if isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id == "clog2" \
                and len(node.args) == 1:
            value = walk(node.args[0])
            return max(0, math.ceil(math.log2(value))) if value > 0 else 0
        raise ViewError(f"unparsed expression '{expression}'")

    return walk(tree)


def split_top(text, separator=","):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ViewError("unbalanced parentheses")


def read_ports(path, num_queues):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+(\w+)", text)
    if not match:
        raise ViewError(f"{path}: no module")
    top = match.group(1)
    position = match.end()
    header = re.match(r"\s*(import\s+[\w:*]+\s*;\s*)?", text[position:])
    position += header.end()

    names = {"NUM_QUEUES": num_queues}
    if text[position:].lstrip().startswith("#"):
        start = text.index("(", position)
        end = closing(text, start)
        for item in split_top(text[start + 1:end]):
            parameter = re.match(r"(?:parameter|localparam)\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*(.+)$", item, re.S)
            if not parameter:
                raise ViewError(f"{path}: unparsed parameter '{item}'")
            if parameter.group(1) != "NUM_QUEUES":
                names[parameter.group(1)] = evaluate(parameter.group(2), names)
        position = end + 1

    start = text.index("(", position)
    end = closing(text, start)
    ports = []
    for item in split_top(text[start + 1:end]):
        port = re.match(r"(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:signed\s+)?"
                        r"(?:\[([^\]:]+):([^\]]+)\]\s*)?(\w+)$", item.strip(), re.S)
        if not port:
            raise ViewError(f"{path}: unparsed port '{' '.join(item.split())}'")
        direction, high, low, name = port.groups()
        if high is None:
            ports.append((name, name, direction))
            continue
        high, low = evaluate(high, names), evaluate(low, names)
        step = -1 if high >= low else 1
        for bit in range(high, low + step, step):
            ports.append((f"{name}[{bit}]", name, direction))
    if not ports:
        raise ViewError(f"{path}: no ports")
    return top, ports


def group_of(base):
    if base in CLOCK_PORTS:
        return "clock"
    if base in RESET_CLOCK:
        return "reset"
    if fnmatch.fnmatchcase(base, SCAN_PATTERN):
        return "scan"
    for interface, facts in INTERFACES.items():
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in facts["patterns"]):
            return interface
    return None


def clock_of(base):
    group = group_of(base)
    if group in INTERFACES:
        return INTERFACES[group]["clock"]
    if group == "reset":
        return RESET_CLOCK[base]
    if group == "scan":
        return INTERFACES["south"]["clock"]
    return None


# ============================================================================
# Floorplan facts
# ============================================================================

def read_die(path):
    with open(path) as handle:
        text = handle.read()
    width = re.search(r"^die width\s+([\d.]+)\s+um", text, re.M)
    height = re.search(r"^die height\s+([\d.]+)\s+um", text, re.M)
    if not width or not height:
        raise ViewError(f"{path}: no 'die width' and 'die height' lines")
    return float(width.group(1)), float(height.group(1))


def read_pin_layers(path):
    with open(path) as handle:
        text = handle.read()
    layers = {}
    for name in ("pin_layer_ew", "pin_layer_ns"):
        match = re.search(rf"^set\s+{name}\s+(\S+)\s*$", text, re.M)
        if not match:
            raise ViewError(f"{path}: no 'set {name}'")
        layers[name] = match.group(1)
    return {"west": layers["pin_layer_ew"], "east": layers["pin_layer_ew"],
            "north": layers["pin_layer_ns"], "south": layers["pin_layer_ns"]}


def read_east_order(path):
    order = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                order.append(line)
    return order


# ============================================================================
# Netlist: tied outputs and unloaded inputs
# ============================================================================

TIE_CELL = re.compile(r"^TIE(HI|LO)")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-F]+$")
# Cells with one input A and one output Y that pass a constant on
TIE_FOLLOWER = re.compile(r"^(BUF|HB\dx|INV)")
MAX_TIE_DEPTH = 4


def net_terms(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [term for part in split_top(expression[1:-1]) for term in net_terms(part)]
    return [re.sub(r"\s+\[", "[", expression)] if expression else []


def read_netlist(path, top, ports):
    """Output ports driven only by tie cells or constants, and input ports with no load."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {top}")
    connections = {}
    assigned = {}
    instances = {}
    read = set()
    for statement in match.group(1).split(";")[1:]:
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if statement.startswith("assign "):
            sides = statement[len("assign "):].split("=", 1)
            if len(sides) != 2:
                raise ViewError(f"{path}: unparsed assign '{statement[:80]}'")
            for left, right in zip(net_terms(sides[0]), net_terms(sides[1])):
                assigned.setdefault(left, []).append(right)
                read.add(right)
            continue
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\((.*)\)$", statement)
        if not instance:
            raise ViewError(f"{path}: unparsed statement '{statement[:80]}'")
        cell, label = instance.group(1), instance.group(2)
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
            for term in net_terms(expression):
                connections.setdefault(term, []).append((cell, label, pin))
                instances.setdefault(label, {}).setdefault(pin, []).append(term)

    def constant(net, depth):
        # Driven only by tie cells and constants, also through buffers and
        # inverters (the ECO buffers a tied output from its tie cell); any
        # other cell on the net leaves it undecided, which is not tied
        if depth > MAX_TIE_DEPTH:
            return False
        terms = connections.get(net, [])
        sources = assigned.get(net, [])
        if not (terms or sources) or not all(CONSTANT.match(source) for source in sources):
            return False
        driven = bool(sources)
        for cell, label, pin in terms:
            if TIE_CELL.match(cell):
                driven = True
            elif TIE_FOLLOWER.match(cell) and pin == "A":
                continue
            elif TIE_FOLLOWER.match(cell) and pin == "Y":
                inputs = instances[label].get("A", [])
                if len(inputs) != 1 or not constant(inputs[0], depth + 1):
                    return False
                driven = True
            else:
                return False
        return driven

    tied, unloaded = set(), set()
    for name, _, direction in ports:
        if direction == "output":
            if constant(name, 0):
                tied.add(name)
        elif direction == "input" and name not in connections and name not in read:
            unloaded.add(name)
    return tied, unloaded


# ============================================================================
# LEF reader
# ============================================================================

def lef_tokens(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        for match in re.finditer(r'"[^"]*"|[^\s"]+', line):
            word = match.group(0)
            if word.startswith("#"):
                break
            if word.endswith(";") and word != ";":
                tokens += [(word[:-1], number), (";", number)]
            else:
                tokens.append((word, number))
    return tokens


class LefReader:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens = lef_tokens(handle.read())
        self.path = path
        self.index = 0
        self.busbit = "[]"
        self.macros = []

    def peek(self):
        if self.index >= len(self.tokens):
            raise ViewError(f"{self.path}: unexpected end of file")
        return self.tokens[self.index][0]

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][1]

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take()
        return words

    def skip_to_end(self, name):
        while True:
            word = self.take()
            if word == "END" and self.peek() == name:
                self.take()
                return

    def read(self):
        while self.index < len(self.tokens):
            word = self.take()
            if word == "END" and self.peek() == "LIBRARY":
                self.take()
                break
            if word in ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "MANUFACTURINGGRID",
                        "CLEARANCEMEASURE", "USEMINSPACING", "NOWIREEXTENSIONATPIN"):
                self.statement()
            elif word == "BUSBITCHARS":
                words = self.statement()
                self.busbit = words[0].strip('"') if words else ""
                if self.busbit not in ("[]", "<>", "()"):
                    raise ViewError(f"{self.path}: unsupported BUSBITCHARS {self.busbit}")
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                self.skip_to_end(word)
            elif word == "SITE":
                self.skip_to_end(self.take())
            elif word == "MACRO":
                self.macros.append(self.macro(self.take()))
            else:
                raise ViewError(f"{self.path}:{self.line()}: unparsed statement '{word}'")
        if self.index < len(self.tokens):
            raise ViewError(f"{self.path}:{self.line()}: text after END LIBRARY")
        return self

    def pin_name(self, name):
        if self.busbit == "[]":
            return name
        opening, closing_char = self.busbit
        return re.sub(re.escape(opening) + r"(\d+)" + re.escape(closing_char) + "$", r"[\1]", name)

    def macro(self, name):
        macro = {"name": name, "class": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obs": [],
                 "line": self.line()}
        while True:
            word = self.take()
            if word == "END":
                if self.take() != name:
                    raise ViewError(f"{self.path}:{self.line()}: END does not close MACRO {name}")
                return macro
            if word == "CLASS":
                macro["class"] = self.statement()
            elif word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    raise ViewError(f"{self.path}:{self.line()}: unparsed SIZE")
                macro["size"] = (float(words[0]), float(words[2]))
            elif word == "ORIGIN":
                words = self.statement()
                macro["origin"] = (float(words[0]), float(words[1]))
            elif word in ("FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"):
                self.statement()
            elif word == "PIN":
                pin_name = self.take()
                pin = self.pin(pin_name)
                macro["pins"][self.pin_name(pin_name)] = pin
            elif word == "OBS":
                macro["obs"] = self.geometry()
            else:
                raise ViewError(f"{self.path}:{self.line()}: unparsed MACRO statement '{word}'")

    def pin(self, name):
        pin = {"direction": None, "use": None, "shapes": [], "line": self.line()}
        while True:
            word = self.take()
            if word == "END":
                if self.take() != name:
                    raise ViewError(f"{self.path}:{self.line()}: END does not close PIN {name}")
                return pin
            if word == "DIRECTION":
                pin["direction"] = " ".join(self.statement())
            elif word == "USE":
                pin["use"] = " ".join(self.statement())
            elif word == "PORT":
                pin["shapes"] += self.geometry()
            elif word in ("SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                          "GROUNDSENSITIVITY", "PROPERTY") or word.startswith("ANTENNA"):
                self.statement()
            else:
                raise ViewError(f"{self.path}:{self.line()}: unparsed PIN statement '{word}'")

    def geometry(self):
        shapes = []
        layer = None
        while True:
            word = self.take()
            if word == "END":
                return shapes
            words = self.statement()
            if word == "LAYER":
                layer = words[0]
            elif word in ("CLASS", "WIDTH"):
                continue
            elif word == "RECT":
                if words and words[0] == "MASK":
                    words = words[2:]
                if len(words) != 4:
                    raise ViewError(f"{self.path}:{self.line()}: unparsed RECT")
                x1, y1, x2, y2 = (float(value) for value in words)
                shapes.append(("rect", layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif word == "POLYGON":
                if words and words[0] == "MASK":
                    words = words[2:]
                values = [float(value) for value in words]
                points = list(zip(values[0::2], values[1::2]))
                shapes.append(("polygon", layer, points))
            elif word == "VIA":
                shapes.append(("via", layer, words))
            else:
                raise ViewError(f"{self.path}:{self.line()}: unparsed geometry '{word}'")


def pin_boxes(pin):
    boxes = []
    for kind, layer, data in pin["shapes"]:
        if kind == "rect":
            boxes.append((layer, data))
        elif kind == "polygon":
            xs = [point[0] for point in data]
            ys = [point[1] for point in data]
            boxes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        else:
            boxes.append(("VIA " + " ".join(data[:1]), None))
    return boxes


def uncovered_point(width, height, rects):
    """A point of the die that no rectangle covers, or None."""
    clipped = []
    for x1, y1, x2, y2 in rects:
        x1, y1, x2, y2 = max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height)
        if x2 > x1 and y2 > y1:
            clipped.append((x1, y1, x2, y2))
    events = sorted(set([0.0, width] + [r[0] for r in clipped] + [r[2] for r in clipped]))
    starts = sorted(clipped, key=lambda r: r[0])
    active = []
    next_start = 0
    for left, right in zip(events, events[1:]):
        if right - left <= TOLERANCE_UM:
            continue
        middle = (left + right) / 2
        while next_start < len(starts) and starts[next_start][0] <= middle:
            active.append(starts[next_start])
            next_start += 1
        active = [r for r in active if r[2] >= middle]
        reach = 0.0
        for y1, y2 in sorted((r[1], r[3]) for r in active):
            if y1 > reach + TOLERANCE_UM:
                break
            reach = max(reach, y2)
        if reach < height - TOLERANCE_UM:
            return middle, reach
    return None


# ============================================================================
# LEF checks
# ============================================================================

def check_lef(report, path, top, ports, die, pin_layers, east_order):
    report.title(f"LEF  {path}")
    try:
        lef = LefReader(path).read()
    except (ViewError, ValueError, IndexError) as error:
        report.result("lef_parse", [str(error)], "")
        return
    report.result("lef_parse", [], f"{len(lef.macros)} macro(s)")

    problems = []
    if len(lef.macros) != 1:
        problems.append(f"{len(lef.macros)} macros, expected one")
    named = [macro for macro in lef.macros if macro["name"] == top]
    if not named:
        problems.append(f"no MACRO {top}")
        report.result("lef_macro", problems, "")
        return
    macro = named[0]
    if macro["class"] != ["BLOCK"]:
        problems.append(f"CLASS {' '.join(macro['class'] or ['missing'])}, expected BLOCK")
    report.result("lef_macro", problems, f"MACRO {top} CLASS BLOCK")

    problems = []
    if macro["size"] is None:
        problems.append("no SIZE")
    elif abs(macro["size"][0] - die[0]) > TOLERANCE_UM or abs(macro["size"][1] - die[1]) > TOLERANCE_UM:
        problems.append(f"SIZE {macro['size'][0]} BY {macro['size'][1]}, floorplan die {die[0]} x {die[1]}")
    if macro["origin"] != (0.0, 0.0):
        problems.append(f"ORIGIN {macro['origin'][0]} {macro['origin'][1]}, expected 0 0")
    report.result("lef_size", problems, f"SIZE {die[0]} BY {die[1]} um")
    width, height = die

    pins = macro["pins"]
    port_names = {name for name, _, _ in ports}
    missing = [name for name, _, _ in ports if name not in pins]
    extra = sorted(name for name in pins if name not in port_names and name not in SUPPLIES)
    report.result("lef_pins", [f"no PIN for port {name}" for name in missing] +
                  [f"PIN {name} is no port of {top}" for name in extra],
                  f"{len(port_names)} signal pins and {len(SUPPLIES)} supply pins")

    problems = []
    for name, _, direction in ports:
        if name in pins:
            found = (pins[name]["direction"] or "missing").lower()
            if found != direction:
                problems.append(f"{name} DIRECTION {found.upper()}, the RTL has {direction}")
    report.result("lef_direction", problems, "every signal pin as in the RTL")

    side_problems, layer_problems = [], []
    centres = {}
    for name, base, _ in ports:
        if name not in pins:
            continue
        group = group_of(base)
        if group is None:
            side_problems.append(f"{name} belongs to no interface")
            continue
        edge = EDGES[group]
        layer = pin_layers[edge]
        boxes = pin_boxes(pins[name])
        if not boxes:
            layer_problems.append(f"{name} has no shape")
            continue
        wrong = sorted({box_layer for box_layer, _ in boxes if box_layer != layer})
        if wrong:
            layer_problems.append(f"{name} on {' '.join(wrong)}, the floorplan puts {edge} pins on {layer}")
        rects = [box for box_layer, box in boxes if box is not None]
        touches = {
            "west":  any(box[0] <= TOLERANCE_UM for box in rects),
            "east":  any(box[2] >= width - TOLERANCE_UM for box in rects),
            "south": any(box[1] <= TOLERANCE_UM for box in rects),
            "north": any(box[3] >= height - TOLERANCE_UM for box in rects),
        }
        outside = [box for box in rects if box[0] < -TOLERANCE_UM or box[1] < -TOLERANCE_UM
                   or box[2] > width + TOLERANCE_UM or box[3] > height + TOLERANCE_UM]
        if outside:
            side_problems.append(f"{name} has a shape outside the die")
        if not touches[edge]:
            at = [side for side, touching in touches.items() if touching]
            side_problems.append(f"{name} is not on the {edge} edge (touches: {' '.join(at) or 'no edge'})")
        if edge == "east" and rects:
            centres[name] = sum((box[1] + box[3]) / 2 for box in rects) / len(rects)
    report.result("lef_side", side_problems, "every signal pin on its interface's edge")
    report.result("lef_layer", layer_problems,
                  "pins on " + ", ".join(f"{edge} {layer}" for edge, layer in pin_layers.items()))

    problems = []
    east_ports = [name for name, base, _ in ports if group_of(base) == "east"]
    if sorted(east_order) != sorted(east_ports):
        problems.append("the order file does not list exactly the east ports of the RTL")
    elif set(centres) != set(east_ports):
        problems.append("east pins without a usable shape; order not judged")
    else:
        found = sorted(east_ports, key=lambda name: centres[name])
        ties = [(a, b) for a, b in zip(found, found[1:]) if abs(centres[a] - centres[b]) <= TOLERANCE_UM]
        for a, b in ties:
            problems.append(f"{a} and {b} share y {centres[a]:.3f}")
        for index, (want, got) in enumerate(zip(east_order, found)):
            if want != got:
                problems.append(f"position {index} from the south: {got} at y {centres[got]:.3f}, "
                                f"the frozen order has {want}")
    report.result("lef_east_order", problems, f"{len(east_order)} east pins in the frozen order, south to north")

    problems = []
    for name, use in SUPPLIES.items():
        if name not in pins:
            problems.append(f"no supply PIN {name}")
            continue
        if (pins[name]["use"] or "missing") != use:
            problems.append(f"{name} USE {pins[name]['use'] or 'missing'}, expected {use}")
        boxes = pin_boxes(pins[name])
        if not boxes:
            problems.append(f"{name} has no shape")
        wrong = sorted({box_layer for box_layer, _ in boxes if box_layer != SUPPLY_LAYER})
        if wrong:
            problems.append(f"{name} has shapes on {' '.join(wrong)}, supply pins are on {SUPPLY_LAYER} only")
    for name, pin in sorted(pins.items()):
        if name not in SUPPLIES and pin["use"] in ("POWER", "GROUND"):
            problems.append(f"{name} USE {pin['use']} is no supply pin of the block")
    report.result("lef_supply", problems, f"VDD POWER and VSS GROUND on {SUPPLY_LAYER} only")

    problems = []
    obs_rects = {}
    for kind, layer, data in macro["obs"]:
        if kind == "rect":
            obs_rects.setdefault(layer, []).append(data)
        elif kind == "polygon" and len(data) in (4, 5) and len({p[0] for p in data}) == 2 \
                and len({p[1] for p in data}) == 2:
            xs = [p[0] for p in data]
            ys = [p[1] for p in data]
            obs_rects.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
        else:
            problems.append(f"OBS {kind} on {layer} is not read by this check")
    for layer in OBS_LAYERS:
        rects = list(obs_rects.get(layer, []))
        if not rects:
            problems.append(f"no OBS on {layer}")
            continue
        for name in pins:
            for box_layer, box in pin_boxes(pins[name]):
                if box_layer == layer and box is not None:
                    rects.append((box[0] - PIN_CLEARANCE, box[1] - PIN_CLEARANCE,
                                  box[2] + PIN_CLEARANCE, box[3] + PIN_CLEARANCE))
        point = uncovered_point(width, height, rects)
        if point:
            problems.append(f"OBS on {layer} leaves the die open at x {point[0]:.3f}, y {point[1]:.3f}")
    report.result("lef_obs", problems,
                  f"OBS closes {OBS_LAYERS[0]} to {OBS_LAYERS[-1]} over the die, "
                  f"except within {PIN_CLEARANCE} um of a pin on the layer")


# ============================================================================
# Liberty reader
# ============================================================================

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def attribute(self, name):
        return self.attributes.get(name)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'(?P<space>[ \t\r]+)|(?P<newline>\n)|(?P<comment>/\*.*?\*/)|(?P<join>\\[ \t]*\n)'
                           r'|(?P<string>"(?:[^"\\]|\\.)*")|(?P<punct>[(){}:;,])|(?P<word>[^\s(){}:;,"]+)', re.S)


def liberty_tokens(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}:{line}: unreadable text '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group(0)
        if kind == "newline":
            tokens.append(("newline", "\n", line))
        elif kind in ("string", "punct", "word"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class LibertyReader:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens = liberty_tokens(handle.read(), path)
        self.path = path
        self.index = 0

    def skip_newlines(self):
        while self.index < len(self.tokens) and self.tokens[self.index][0] == "newline":
            self.index += 1

    def peek(self):
        if self.index >= len(self.tokens):
            raise ViewError(f"{self.path}: unexpected end of file")
        return self.tokens[self.index]

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise ViewError(f"{self.path}:{line}: {message}")

    def read(self):
        self.skip_newlines()
        groups = []
        while self.index < len(self.tokens):
            kind, value, line = self.take()
            if kind != "word":
                self.fail(f"unexpected '{value}'")
            self.skip_newlines()
            if self.peek()[1] != "(":
                self.fail(f"unexpected '{value}' at the top level")
            group = self.statement(value, line, None)
            if group is None:
                self.fail(f"'{value}' at the top level is no group")
            groups.append(group)
            self.skip_newlines()
        return groups

    def arguments(self):
        self.take()
        args = []
        current = ""
        while True:
            kind, value, _ = self.take()
            if kind == "newline":
                continue
            if value == ")":
                if current:
                    args.append(current)
                return args
            if value == ",":
                args.append(current)
                current = ""
            elif kind == "string":
                current += value[1:-1]
            elif kind == "word" or value == ":":
                current += value
            else:
                self.fail(f"unexpected '{value}' in arguments")

    def end_statement(self):
        if self.index < len(self.tokens) and self.tokens[self.index][1] == ";":
            self.index += 1
        elif self.index < len(self.tokens) and self.tokens[self.index][0] not in ("newline",) \
                and self.tokens[self.index][1] != "}":
            self.fail(f"expected ';' before '{self.tokens[self.index][1]}'")

    def statement(self, name, line, parent):
        kind, value, _ = self.peek()
        if value == ":":
            self.take()
            words = []
            while self.index < len(self.tokens) and self.tokens[self.index][1] not in (";", "}") \
                    and self.tokens[self.index][0] != "newline":
                token = self.take()
                if token[1] in ("(", ")", "{", ","):
                    self.fail(f"unexpected '{token[1]}' in attribute {name}")
                words.append(token[1][1:-1] if token[0] == "string" else token[1])
            if not words:
                self.fail(f"attribute {name} has no value")
            self.end_statement()
            parent.attributes[name] = " ".join(words)
            return None
        if value != "(":
            self.fail(f"unparsed statement '{name}'")
        args = self.arguments()
        save = self.index
        self.skip_newlines()
        if self.index < len(self.tokens) and self.tokens[self.index][1] == "{":
            self.take()
            group = Group(name, args, line)
            while True:
                self.skip_newlines()
                kind, value, line = self.take()
                if value == "}":
                    break
                if kind != "word":
                    self.fail(f"unexpected '{value}' in group {name}")
                self.skip_newlines()
                self.statement(value, line, group)
            if self.index < len(self.tokens) and self.tokens[self.index][1] == ";":
                self.index += 1
            if parent is not None:
                parent.groups.append(group)
            return group
        self.index = save
        if parent is None:
            self.fail(f"complex attribute '{name}' at the top level")
        self.end_statement()
        parent.complex.append((name, args))
        return None


TIME_SCALE = {"ps": 1.0, "ns": 1000.0, "us": 1.0e6}
CAP_SCALE  = {"ff": 1.0, "pf": 1000.0}
LOAD_VARIABLES = {"total_output_net_capacitance"}
SLEW_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}


def library_units(library):
    unit = library.attribute("time_unit")
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(ps|ns|us)", unit or "")
    if not match:
        raise ViewError(f"time_unit '{unit}' is not read")
    time_ps = float(match.group(1)) * TIME_SCALE[match.group(2)]
    cap_ff = None
    for name, args in library.complex:
        if name == "capacitive_load_unit" and len(args) == 2 and args[1].strip().lower() in CAP_SCALE:
            cap_ff = float(args[0]) * CAP_SCALE[args[1].strip().lower()]
    return time_ps, cap_ff


def table_of(group, templates):
    template = group.args[0] if group.args else "scalar"
    indexes = {}
    values = None
    for name, args in group.complex:
        if re.fullmatch(r"index_[123]", name):
            indexes[int(name[-1])] = [float(item) for arg in args for item in arg.replace(",", " ").split()]
        elif name == "values":
            values = [[float(item) for item in arg.replace(",", " ").split()] for arg in args]
    if values is None:
        raise ViewError(f"table {group.kind} has no values")
    if template == "scalar":
        variables = []
    elif template in templates:
        variables, template_indexes = templates[template]
        for axis, index in template_indexes.items():
            indexes.setdefault(axis, index)
    else:
        raise ViewError(f"table {group.kind} uses unknown template {template}")
    if len(variables) > 2:
        raise ViewError(f"table {group.kind} has {len(variables)} axes")
    for axis, variable in enumerate(variables, 1):
        if variable not in LOAD_VARIABLES | SLEW_VARIABLES:
            raise ViewError(f"table {group.kind} has an unread axis {variable}")
        if axis not in indexes:
            raise ViewError(f"table {group.kind} has no index_{axis}")
    shape = [len(indexes[axis]) for axis in range(1, len(variables) + 1)]
    rows = values if len(variables) == 2 else [[item for row in values for item in row]]
    if len(variables) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows)):
        raise ViewError(f"table {group.kind} values do not match its indexes")
    if len(variables) == 1 and len(rows[0]) != shape[0]:
        raise ViewError(f"table {group.kind} values do not match its index")
    if not variables and len(rows[0]) != 1:
        raise ViewError(f"table {group.kind} is scalar with {len(rows[0])} values")
    return {"variables": variables, "indexes": [indexes[axis] for axis in range(1, len(variables) + 1)],
            "rows": rows}


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    for lower in range(len(index) - 1):
        if point <= index[lower + 1] or lower == len(index) - 2:
            x1, x2 = index[lower], index[lower + 1]
            return values[lower] + (values[lower + 1] - values[lower]) * (point - x1) / (x2 - x1)
    return values[-1]


def table_extreme(table, pick, load):
    """Worst value (pick is max or min) over slew axes, at the port load."""
    variables, indexes, rows = table["variables"], table["indexes"], table["rows"]
    if not variables:
        return rows[0][0]
    if len(variables) == 1:
        if variables[0] in LOAD_VARIABLES:
            return interpolate(indexes[0], rows[0], load)
        return pick(rows[0])
    if variables[0] in LOAD_VARIABLES:
        return pick(interpolate(indexes[0], [row[column] for row in rows], load) for column in range(len(rows[0])))
    if variables[1] in LOAD_VARIABLES:
        return pick(interpolate(indexes[1], row, load) for row in rows)
    return pick(item for row in rows for item in row)


# ============================================================================
# Liberty checks
# ============================================================================

INPUT_TYPES  = {"setup_rising", "hold_rising"}
OUTPUT_TYPES = {"rising_edge", "combinational"}
CLOCK_TYPES  = {"min_clock_tree_path", "max_clock_tree_path"}
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")


def liberty_pins(cell):
    """Pin name to (direction, clock flag, timing groups), bus members included."""
    pins = {}
    problems = []
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                pins[name] = (group.attribute("direction"), group.attribute("clock"), group.children("timing"))
        elif group.kind == "bus":
            members = group.children("pin")
            if not members:
                problems.append(f"bus {group.args[0] if group.args else '?'} has no pin groups")
            for member in members:
                for name in member.args:
                    if "[" not in name:
                        problems.append(f"bus member pin {name} has no bit index")
                    direction = member.attribute("direction") or group.attribute("direction")
                    clock = member.attribute("clock") or group.attribute("clock")
                    pins[name] = (direction, clock, member.children("timing") + group.children("timing"))
        elif group.kind == "bundle":
            problems.append(f"bundle {group.args} is not read by this check")
    return pins, problems


def check_liberty(report, corner, path, top, ports, margins, tied, unloaded):
    report.title(f"Liberty {corner}  {path}")
    try:
        groups = LibertyReader(path).read()
        if len(groups) != 1 or groups[0].kind != "library":
            raise ViewError(f"{len(groups)} top-level groups, expected one library")
        library = groups[0]
        time_ps, cap_ff = library_units(library)
        templates = {}
        for template in library.children("lu_table_template"):
            variables = [template.attribute(f"variable_{axis}") for axis in (1, 2, 3)]
            variables = [variable for variable in variables if variable]
            indexes = {}
            for name, args in template.complex:
                if re.fullmatch(r"index_[123]", name):
                    indexes[int(name[-1])] = [float(item) for arg in args for item in arg.replace(",", " ").split()]
            templates[template.args[0]] = (variables, indexes)
    except (ViewError, ValueError, IndexError) as error:
        report.result(f"lib_parse_{corner}", [str(error)], "")
        return
    report.result(f"lib_parse_{corner}", [], f"time_unit {library.attribute('time_unit')}")

    cells = library.children("cell")
    named = [cell for cell in cells if cell.args == [top]]
    problems = [] if len(cells) == 1 else [f"{len(cells)} cells, expected one"]
    if not named:
        report.result(f"lib_cell_{corner}", problems + [f"no cell {top}"], "")
        return
    report.result(f"lib_cell_{corner}", problems, f"cell {top}")
    cell = named[0]

    pins, problems = liberty_pins(cell)
    port_names = {name for name, _, _ in ports}
    problems += [f"no pin group for port {name}" for name, _, _ in ports if name not in pins]
    problems += [f"pin {name} is no port of {top}" for name in sorted(pins)
                 if name not in port_names and name not in SUPPLIES]

    # A supply may come as a pin group of its own, which must carry no arc
    supplies = sorted(name for name in pins if name in SUPPLIES)
    problems += [f"supply pin {name} has timing arcs" for name in supplies if pins[name][2]]
    report.result(f"lib_pins_{corner}", problems, f"{len(port_names)} pins"
                  + (f", and supply pins {' '.join(supplies)} without arcs" if supplies else ""))

    problems = [f"{name} direction {pins[name][0]}, the RTL has {direction}"
                for name, _, direction in ports if name in pins and pins[name][0] != direction]
    report.result(f"lib_direction_{corner}", problems, "every pin as in the RTL")

    problems = []
    for name, _, _ in ports:
        if name not in pins:
            continue
        flagged = pins[name][1] == "true"
        if name in CLOCK_PORTS and not flagged:
            problems.append(f"{name} is not a clock pin")
        if name not in CLOCK_PORTS and flagged:
            problems.append(f"{name} is a clock pin")
    report.result(f"lib_clock_{corner}", problems, " and ".join(CLOCK_PORTS) + " are the clock pins")

    # Arcs by pin, each with its worst values
    arc_problems = []
    insertion = {}
    arcs = {}

    def read_arc(name, timing):
        related = (timing.attribute("related_pin") or "").split()
        kind = timing.attribute("timing_type") or "combinational"
        tables = {}
        for group in timing.groups:
            if group.kind in DELAY_TABLES + CHECK_TABLES:
                tables[group.kind] = table_of(group, templates)
        return related, kind, tables

    load = PORT_LOAD_FF / cap_ff if cap_ff else None
    for name in CLOCK_PORTS:
        if name not in pins:
            continue
        found = {}
        for timing in pins[name][2]:
            try:
                related, kind, tables = read_arc(name, timing)
            except ViewError as error:
                arc_problems.append(f"{name}: {error}")
                continue
            # A clock-tree arc sits on the clock pin and has no related pin,
            # as write_timing_model writes it; one naming the pin itself says
            # the same. Any other related pin is a fault.
            if kind not in CLOCK_TYPES or related not in ([], [name]):
                arc_problems.append(f"{name} has a {kind} arc from {' '.join(related) or 'no pin'}")
                continue
            if "cell_rise" not in tables:
                arc_problems.append(f"{name} {kind} has no cell_rise")
                continue
            pick = max if kind == "max_clock_tree_path" else min
            found[kind] = table_extreme(tables["cell_rise"], pick, load) * time_ps
        if set(found) == CLOCK_TYPES:
            insertion[name] = found
    insertion_problems = [f"{name} has no min_clock_tree_path and max_clock_tree_path cell_rise"
                          for name in CLOCK_PORTS if name not in insertion]
    report.result(f"lib_insertion_{corner}", insertion_problems,
                  ", ".join(f"{name} {values['min_clock_tree_path']:.1f} to {values['max_clock_tree_path']:.1f} ps"
                            for name, values in insertion.items()))

    for name, base, direction in ports:
        if name not in pins or name in CLOCK_PORTS:
            continue
        group = group_of(base)
        clock = clock_of(base)
        kinds = set()
        for timing in pins[name][2]:
            try:
                related, kind, tables = read_arc(name, timing)
            except ViewError as error:
                arc_problems.append(f"{name}: {error}")
                continue
            allowed = INPUT_TYPES if direction == "input" else OUTPUT_TYPES
            if kind not in allowed:
                arc_problems.append(f"{name} has a {kind} arc, expected {' or '.join(sorted(allowed))}")
                continue
            if len(related) != 1:
                arc_problems.append(f"{name} {kind} arc relates to '{' '.join(related)}', expected one pin")
                continue
            source = related[0]
            if kind == "combinational":
                source_base = re.sub(r"\[\d+\]$", "", source)
                if source not in port_names or source in CLOCK_PORTS or clock_of(source_base) != clock:
                    arc_problems.append(f"{name} combinational arc from {source}, which is no data input on {clock}")
                    continue
            elif source != clock and not (group == "scan" and source in CLOCK_PORTS):
                arc_problems.append(f"{name} {kind} arc relates to {source}, the constraints give it {clock}")
                continue
            needed = CHECK_TABLES if kind in INPUT_TYPES else DELAY_TABLES
            present = [tables[table] for table in needed if table in tables]
            if not present:
                arc_problems.append(f"{name} {kind} arc has no {' or '.join(needed)} table")
                continue
            if load is None and any(set(table["variables"]) & LOAD_VARIABLES for table in present):
                arc_problems.append(f"{name} {kind} table has a load axis but the library has no capacitive_load_unit")
                continue
            kinds.add(kind)
            worst = max(table_extreme(table, max, load) for table in present) * time_ps
            least = min(table_extreme(table, min, load) for table in present) * time_ps
            arcs.setdefault(name, []).append((kind, source, worst, least))
        required = set()
        if name in tied or name in unloaded:
            required = set()
        elif group in INTERFACES:
            required = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
        elif group == "reset":
            required = {"setup_rising"}
        for kind in sorted(required - kinds):
            arc_problems.append(f"{name} has no {kind} arc on {clock}")
    report.result(f"lib_arcs_{corner}", arc_problems,
                  "setup and hold on inputs, rising_edge on outputs, each on its interface's clock")
    if tied or unloaded:
        report.note(f"note: no arc required of {len(tied)} outputs that the netlist ties to a constant and "
                    f"{len(unloaded)} inputs that it leaves unloaded")

    # Margins against the port budgets
    for name, base, direction in ports:
        group = group_of(base)
        if name not in arcs or group not in list(INTERFACES) + ["reset"]:
            continue
        clock = clock_of(base)
        period = PERIODS["func"][clock]
        if clock not in insertion:
            margins.setdefault((group, corner), {}).setdefault("unjudged", f"no insertion delay of {clock}")
            continue
        latency = (insertion[clock]["min_clock_tree_path"] + insertion[clock]["max_clock_tree_path"]) / 2
        outside = INTERFACES[group]["outside"] if group in INTERFACES else 0.0
        for kind, source, worst, least in arcs[name]:
            if group == "reset":
                entries = [("input setup", period - (worst + latency))] if kind == "setup_rising" else []
            elif kind == "setup_rising":
                entries = [("input setup", period - outside - SETUP_UNCERTAINTY - (worst + latency))]
            elif kind == "hold_rising":
                entries = [("input hold", latency + 0.0 - HOLD_UNCERTAINTY - worst)]
            elif kind == "rising_edge":
                entries = [("output setup", period - outside - SETUP_UNCERTAINTY - (worst - latency)),
                           ("output hold", (least - latency) + 0.0 - HOLD_UNCERTAINTY)]
            else:
                source_group = group_of(re.sub(r"\[\d+\]$", "", source))
                inside = period - outside - INTERFACES.get(source_group, {"outside": 0.0})["outside"]
                entries = [("output setup", inside - SETUP_UNCERTAINTY - worst),
                           ("output hold", least - HOLD_UNCERTAINTY)]
            for check, margin in entries:
                slot = margins.setdefault((group, corner), {})
                if check not in slot or margin < slot[check][0]:
                    slot[check] = (margin, name if kind != "combinational" else f"{source}->{name}")


def report_margins(report, margins):
    report.title("Port budgets from the Liberty arcs (ps, worst port)")
    report.note("Inside time is the arc value referred to the mean clock arrival, the midpoint of the")
    report.note("model's min and max clock tree paths. Margin is the period, less the outside delay,")
    report.note(f"the uncertainty ({SETUP_UNCERTAINTY:g} setup, {HOLD_UNCERTAINTY:g} hold) and the inside time.")
    report.note("Resets are held to one period of their clock, as their maximum delay.")
    checks = ("input setup", "input hold", "output setup", "output hold")
    report.note("")
    report.note(f"{'interface':<10} {'corner':<7}" + "".join(f"{check:>34}" for check in checks))
    for group in list(INTERFACES) + ["reset"]:
        for corner in CORNERS:
            slot = margins.get((group, corner), {})
            cells = []
            for check in checks:
                if check in slot:
                    cells.append(f"{slot[check][0]:9.1f} {slot[check][1][:24]:>24}")
                else:
                    cells.append(f"{'-':>9} {'':>24}")
            report.note(f"{group:<10} {corner:<7}" + "".join(f"{cell:>34}" for cell in cells))
    report.note("")
    for corner in JUDGED_CORNERS:
        for group in list(INTERFACES) + ["reset"]:
            slot = margins.get((group, corner))
            problems = []
            if slot is None:
                problems.append("no arcs were read")
            else:
                if "unjudged" in slot:
                    problems.append(f"not judged: {slot['unjudged']}")
                for check, value in sorted(slot.items()):
                    if check != "unjudged" and value[0] < 0:
                        problems.append(f"{check} margin {value[0]:.1f} ps at {value[1]}")
            worst = min((value[0] for key, value in (slot or {}).items() if key != "unjudged"), default=None)
            detail = f"worst margin {worst:.1f} ps" if worst is not None else ""
            report.result(f"lib_budget_{group}_{corner}", problems, detail)
    report.note(f"The typical corner (tt) is listed and not judged; budgets are judged at {' and '.join(JUDGED_CORNERS)}.")
    report.note("Scan ports are not judged: the models are written from the functional constraints,")
    report.note("which hold scan_en at 0, bound scan_in by a maximum delay and leave scan_out at 0.")


# ============================================================================
# SDC reader
# ============================================================================

ALLOWED_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_propagated_clock", "set_clock_transition", "set_input_delay", "set_output_delay", "set_load",
    "set_driving_cell", "set_input_transition", "set_case_analysis", "set_timing_derate", "set_units",
    "current_design", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_fanout_load",
    "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode", "set_max_area",
    "set_clock_sense", "set_sense", "set_ideal_network", "set_ideal_latency", "set_ideal_transition",
    "set_clock_gating_check", "set_max_time_borrow", "set_logic_zero", "set_logic_one", "set_logic_dc",
    "set_port_fanout_number", "set_resistance", "group_path", "set_min_pulse_width", "set_data_check",
} | EXCEPTIONS
PORT_OBJECTS     = {"get_ports", "get_clocks", "all_clocks", "all_inputs", "all_outputs",
                    "get_lib_cells", "get_lib_pins"}
INTERNAL_OBJECTS = {"get_pins", "get_cells", "get_nets", "all_registers", "all_fanin", "all_fanout"}
RULED = re.compile(r"^#[\s#=\-*]*$")


def tcl_words(text, path, line):
    """Words of one command; a bracketed word becomes a nested list."""
    words = []
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
            continue
        if char == "{":
            depth, end = 0, position
            while end < len(text):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            if end >= len(text):
                raise ViewError(f"{path}:{line}: unbalanced braces")
            words.append(("braced", text[position + 1:end]))
            position = end + 1
        elif char == "[":
            depth, end = 0, position
            while end < len(text):
                if text[end] == "[" and (end == 0 or text[end - 1] != "\\"):
                    depth += 1
                elif text[end] == "]" and text[end - 1] != "\\":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            if end >= len(text):
                raise ViewError(f"{path}:{line}: unbalanced brackets")
            words.append(("command", tcl_words(text[position + 1:end], path, line)))
            position = end + 1
        elif char == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise ViewError(f"{path}:{line}: unbalanced quotes")
            if "$" in text[position:end] or "[" in text[position:end]:
                raise ViewError(f"{path}:{line}: substitution in a quoted word is not read")
            words.append(("word", text[position + 1:end]))
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                if text[end] == "[" and (end == 0 or text[end - 1] != "\\"):
                    raise ViewError(f"{path}:{line}: command substitution inside a word is not read")
                end += 1
            word = text[position:end]
            if "$" in word:
                raise ViewError(f"{path}:{line}: variable {word} is not read")
            words.append(("word", word))
            position = end
    return words


def read_sdc(path):
    """Commands as (line, words, reason text)."""
    with open(path) as handle:
        raw = handle.read().split("\n")
    commands = []
    previous = None
    comment = []
    number = 0
    while number < len(raw):
        line = raw[number]
        start = number + 1
        number += 1
        while line.rstrip().endswith("\\") and number < len(raw):
            line = line.rstrip()[:-1] + " " + raw[number]
            number += 1
        stripped = line.strip()
        if not stripped:
            previous = None
            comment = []
            continue
        if stripped.startswith("#"):
            if not RULED.match(stripped):
                comment.append(stripped.lstrip("#").strip())
            previous = "comment"
            continue
        if ";" in stripped.replace("\\;", ""):
            raise ViewError(f"{path}:{start}: several commands on one line are not read")
        words = tcl_words(stripped, path, start)
        if not words or words[0][0] != "word":
            raise ViewError(f"{path}:{start}: unparsed line")
        name = words[0][1]
        if name not in ALLOWED_COMMANDS:
            raise ViewError(f"{path}:{start}: command {name} is not read by this check")
        if previous == "comment":
            reason = " ".join(comment)
        elif isinstance(previous, tuple) and previous[0] in EXCEPTIONS and name in EXCEPTIONS:
            reason = previous[1]
        else:
            reason = ""
        commands.append((start, words, reason))
        previous = (name, reason)
        comment = []
    return commands


def option_values(words, flags, valued):
    """Flags present, option values and the remaining arguments."""
    present, options, rest = set(), {}, []
    index = 1
    while index < len(words):
        kind, value = words[index]
        if kind == "word" and value in flags:
            present.add(value)
        elif kind == "word" and value in valued:
            if index + 1 >= len(words):
                raise ViewError(f"option {value} has no value")
            options[value] = words[index + 1]
            index += 1
        elif kind == "word" and value.startswith("-") and not re.fullmatch(r"-?[\d.]+(e-?\d+)?", value):
            raise ViewError(f"option {value} of {words[0][1]} is not read")
        else:
            rest.append(words[index])
        index += 1
    return present, options, rest


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


class SdcMode:
    def __init__(self, ports):
        self.ports = ports
        self.bit_names = [name for name, _, _ in ports]
        self.bases = {}
        for name, base, _ in ports:
            self.bases.setdefault(base, []).append(name)
        self.time_ps = 1.0
        self.cap_ff = 1.0
        self.clocks = {}
        self.uncertainty = {}
        self.delays = {}
        self.loads = {}
        self.references = []
        self.problems = {"sdc_objects": [], "sdc_parse": []}

    def match_ports(self, pattern):
        pattern = unescape(pattern)
        if any(char in pattern for char in "*?"):
            glob = pattern.replace("[", "[[]")
            return [name for name in self.bit_names if fnmatch.fnmatchcase(name, glob)] + \
                [bit for base in self.bases if fnmatch.fnmatchcase(base, glob) for bit in self.bases[base]]
        if pattern in self.bases:
            return list(self.bases[pattern])
        if pattern in self.bit_names:
            return [pattern]
        return []

    def objects(self, word, command, line, allow_reference=False):
        """Ports or clocks that a word names."""
        kind, value = word
        if kind != "command":
            names = value.split()
            return {"clocks": [item for item in names if item in self.clocks],
                    "ports": [port for item in names for port in self.match_ports(item)]}
        if not value or value[0][0] != "word":
            raise ViewError(f"line {line}: unparsed object query")
        function = value[0][1]
        if function == "list":
            merged = {}
            for item in value[1:]:
                for key, names in self.objects(item, command, line, allow_reference).items():
                    merged.setdefault(key, []).extend(names)
            return merged
        if function in INTERNAL_OBJECTS:
            names = " ".join(item[1] for item in value[1:] if item[0] != "command")
            if allow_reference and function == "get_pins":
                self.references.append(names)
                return {"pins": names.split()}
            self.problems["sdc_objects"].append(f"line {line}: {command} names internal objects [{function} {names}]")
            return {}
        if function not in PORT_OBJECTS:
            raise ViewError(f"line {line}: object query {function} is not read")
        if function == "all_clocks":
            return {"clocks": list(self.clocks)}
        if function in ("all_inputs", "all_outputs"):
            direction = "input" if function == "all_inputs" else "output"
            return {"ports": [name for name, _, port_direction in self.ports if port_direction == direction]}
        flags, options, rest = option_values(value, {"-quiet"}, set())
        patterns = [pattern for item in rest for pattern in item[1].split()]
        if function == "get_ports":
            found = []
            for pattern in patterns:
                matched = self.match_ports(pattern)
                if not matched:
                    self.problems["sdc_objects"].append(f"line {line}: get_ports {pattern} matches no port")
                found += matched
            return {"ports": found}
        if function == "get_clocks":
            for pattern in patterns:
                if not any(fnmatch.fnmatchcase(clock, pattern) for clock in self.clocks):
                    self.problems["sdc_objects"].append(f"line {line}: get_clocks {pattern} matches no clock")
            return {"clocks": [clock for clock in self.clocks if any(fnmatch.fnmatchcase(clock, p) for p in patterns)]}
        return {"library": patterns}

    def number(self, word, line):
        try:
            return float(word[1])
        except (ValueError, TypeError):
            raise ViewError(f"line {line}: '{word[1]}' is no number")


def time_scale(text):
    match = re.fullmatch(r"(\d*\.?\d*)?\s*(ps|ns|us)", text.strip().lower())
    if not match:
        raise ViewError(f"unit '{text}' is not read")
    return (float(match.group(1)) if match.group(1) else 1.0) * TIME_SCALE[match.group(2)]


def interpret_sdc(path, ports):
    mode = SdcMode(ports)
    commands = read_sdc(path)
    exceptions = []
    for line, words, reason in commands:
        name = words[0][1]
        scan = [word for word in words[1:] if word[0] == "command"]
        if name == "set_units":
            flags, options, rest = option_values(words, set(), {"-time", "-capacitance", "-resistance",
                                                                "-voltage", "-current", "-power", "-distance"})
            if "-time" in options:
                mode.time_ps = time_scale(options["-time"][1])
            if "-capacitance" in options:
                unit = options["-capacitance"][1].strip().lower()
                match = re.fullmatch(r"(\d*\.?\d*)?(ff|pf)", unit)
                if not match:
                    raise ViewError(f"line {line}: capacitance unit {unit} is not read")
                mode.cap_ff = (float(match.group(1)) if match.group(1) else 1.0) * CAP_SCALE[match.group(2)]
        elif name == "create_clock":
            flags, options, rest = option_values(words, {"-add"}, {"-name", "-period", "-waveform", "-comment"})
            if "-period" not in options or "-name" not in options or len(rest) != 1:
                raise ViewError(f"line {line}: create_clock without -name, -period and one source")
            source = mode.objects(rest[0], name, line)
            mode.clocks[options["-name"][1]] = {"period": mode.number(options["-period"], line) * mode.time_ps,
                                                "source": source.get("ports", [])}
        elif name == "set_clock_uncertainty":
            flags, options, rest = option_values(words, {"-setup", "-hold"}, set())
            if len(rest) != 2:
                raise ViewError(f"line {line}: set_clock_uncertainty form is not read")
            value = mode.number(rest[0], line) * mode.time_ps
            for clock in mode.objects(rest[1], name, line).get("clocks", []):
                for side in ("-setup", "-hold"):
                    if side in flags or not flags:
                        mode.uncertainty[(clock, side[1:])] = value
        elif name in ("set_input_delay", "set_output_delay"):
            flags, options, rest = option_values(
                words, {"-max", "-min", "-rise", "-fall", "-add_delay", "-clock_fall",
                        "-network_latency_included", "-source_latency_included"},
                {"-clock", "-reference_pin"})
            if len(rest) != 2:
                raise ViewError(f"line {line}: {name} form is not read")
            if "-reference_pin" in options:
                mode.objects(options["-reference_pin"], name, line, allow_reference=True)
            clocks = mode.objects(options["-clock"], name, line).get("clocks", []) if "-clock" in options else []
            clock = clocks[0] if len(clocks) == 1 else None
            unusual = sorted(flags & {"-clock_fall", "-network_latency_included", "-source_latency_included"})
            value = mode.number(rest[0], line) * mode.time_ps
            sides = [side for side in ("max", "min") if f"-{side}" in flags] or ["max", "min"]
            for port in mode.objects(rest[1], name, line).get("ports", []):
                entry = mode.delays.setdefault((name, port), [])
                for side in sides:
                    entry.append((clock, side, value, unusual))
        elif name == "set_load":
            flags, options, rest = option_values(words, {"-pin_load", "-wire_load", "-subtract_pin_load",
                                                         "-max", "-min", "-rise", "-fall"}, set())
            if len(rest) != 2:
                raise ViewError(f"line {line}: set_load form is not read")
            value = mode.number(rest[0], line) * mode.cap_ff
            for port in mode.objects(rest[1], name, line).get("ports", []):
                mode.loads[port] = value
        else:
            for word in scan:
                mode.objects(word, name, line)
        if name in EXCEPTIONS:
            exceptions.append((line, name, reason))
    return mode, exceptions


# ============================================================================
# SDC checks
# ============================================================================

def expected_delays(mode_name, name, base):
    """(clock, max, min) that the specification gives a port, or None."""
    group = group_of(base)
    if group == "clock":
        return None
    if group == "reset":
        return RESET_CLOCK[base], 0.0, 0.0
    clock = clock_of(base)
    if mode_name == "shift":
        return clock, SHIFT_OUTSIDE * PERIODS["shift"][clock], 0.0
    outside = INTERFACES[group]["outside"] if group in INTERFACES else INTERFACES["south"]["outside"]
    return clock, outside, 0.0


def check_sdc(report, mode_name, path, ports):
    report.title(f"SDC {mode_name}  {path}")
    try:
        mode, exceptions = interpret_sdc(path, ports)
    except (ViewError, OSError) as error:
        report.result(f"sdc_parse_{mode_name}", [str(error)], "")
        return
    report.result(f"sdc_parse_{mode_name}", [], f"time unit {mode.time_ps:g} ps, capacitance unit {mode.cap_ff:g} fF")

    report.result(f"sdc_objects_{mode_name}", mode.problems["sdc_objects"], "ports and clocks only")
    if mode.references:
        report.note(f"note: {len(mode.references)} port delays name a reference pin, the register nearest the")
        report.note(f"mean clock arrival, which is internal: {' '.join(sorted(set(mode.references))[:4])}")

    problems = []
    for clock, period in PERIODS[mode_name].items():
        if clock not in mode.clocks:
            problems.append(f"no clock {clock}")
            continue
        if mode.clocks[clock]["source"] != [clock]:
            problems.append(f"clock {clock} is created on {' '.join(mode.clocks[clock]['source']) or 'no port'}")
        if abs(mode.clocks[clock]["period"] - period) > TOLERANCE_PS:
            problems.append(f"clock {clock} period {mode.clocks[clock]['period']:g} ps, the specification's {period:g} ps")
        for side, value in (("setup", SETUP_UNCERTAINTY), ("hold", HOLD_UNCERTAINTY)):
            found = mode.uncertainty.get((clock, side))
            if found is None or abs(found - value) > TOLERANCE_PS:
                problems.append(f"clock {clock} {side} uncertainty {found if found is not None else 'missing'}, "
                                f"the specification's {value:g} ps")
    extra = sorted(set(mode.clocks) - set(PERIODS[mode_name]))
    problems += [f"clock {clock} is not in the specification" for clock in extra]
    report.result(f"sdc_clocks_{mode_name}", problems,
                  ", ".join(f"{clock} {period:g} ps" for clock, period in PERIODS[mode_name].items()))

    problems = []
    for name, base, direction in ports:
        want = expected_delays(mode_name, name, base)
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        entries = mode.delays.get((command, name), [])
        if want is None:
            if entries:
                problems.append(f"clock port {name} has a {command}")
            continue
        clock, high, low = want
        if not entries:
            problems.append(f"{name} has no {command}")
            continue
        for found_clock, side, value, unusual in entries:
            if found_clock != clock:
                problems.append(f"{name} {command} on {found_clock or 'no clock'}, the specification gives {clock}")
            if unusual:
                problems.append(f"{name} {command} with {' '.join(unusual)}")
            target = high if side == "max" else low
            if abs(value - target) > TOLERANCE_PS:
                problems.append(f"{name} {command} -{side} {value:g} ps, the specification's {target:g} ps")
        for side in ("max", "min"):
            if not any(entry[1] == side for entry in entries):
                problems.append(f"{name} has no {command} -{side}")
    report.result(f"sdc_port_delays_{mode_name}", problems, "every data port on its clock with the outside delay")

    problems = []
    for name, _, _ in ports:
        if name not in mode.loads:
            problems.append(f"{name} has no set_load")
        elif abs(mode.loads[name] - PORT_LOAD_FF) > 0.001:
            problems.append(f"{name} load {mode.loads[name]:g} fF, the specification's {PORT_LOAD_FF:g} fF")
    report.result(f"sdc_loads_{mode_name}", problems, f"{PORT_LOAD_FF:g} fF on every port")

    problems = [f"line {line}: {name} without a written reason above it"
                for line, name, reason in exceptions if len(reason.split()) < REASON_WORDS]
    report.result(f"sdc_reasons_{mode_name}", problems, f"{len(exceptions)} timing exceptions, each with a reason")


# ============================================================================
# Main
# ============================================================================

def pairs(items, names, flag):
    found = {}
    for item in items:
        if "=" not in item:
            raise ViewError(f"{flag} {item}: expected NAME=PATH")
        key, path = item.split("=", 1)
        found[key] = path
    if sorted(found) != sorted(names):
        raise ViewError(f"{flag} must give exactly {' '.join(names)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--num-queues", type=int, required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan report with the die size")
    parser.add_argument("--settings", required=True, help="flow settings with the pin layers")
    parser.add_argument("--east-order", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist, for tied outputs and unloaded inputs")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=PATH for ss, tt and ff")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=PATH for func and shift")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = Report()
    report.note(f"check_views  {args.rtl} at NUM_QUEUES {args.num_queues}")
    try:
        libraries = pairs(args.liberty, CORNERS, "--liberty")
        constraints = pairs(args.sdc, MODES, "--sdc")
        top, ports = read_ports(args.rtl, args.num_queues)
        die = read_die(args.floorplan)
        pin_layers = read_pin_layers(args.settings)
        east_order = read_east_order(args.east_order)
        unplaced = [base for _, base, _ in ports if group_of(base) is None]
        if unplaced:
            raise ViewError(f"ports of no interface: {' '.join(sorted(set(unplaced)))}")
        tied, unloaded = read_netlist(args.netlist, top, ports)
    except (ViewError, OSError) as error:
        report.result("inputs", [str(error)], "")
        top = None
    except Exception as error:
        report.result("inputs", [f"check stopped: {type(error).__name__}: {error}"], "")
        top = None
    if top is not None:
        report.result("inputs", [], f"{top}: {len(ports)} ports, die {die[0]} x {die[1]} um")
        counts = {}
        for _, base, _ in ports:
            counts[EDGES[group_of(base)]] = counts.get(EDGES[group_of(base)], 0) + 1
        report.note("pins by edge: " + ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in ("west", "north", "east", "south")))
        report.note(f"tied outputs in the netlist: {' '.join(sorted(tied)) or 'none'}")
        report.note(f"unloaded inputs in the netlist: {' '.join(sorted(unloaded)) or 'none'}")

        def guarded(key, function, *arguments):
            try:
                function(report, *arguments)
            except OSError as error:
                report.result(key, [str(error)], "")
            except Exception as error:
                report.result(key, [f"check stopped: {type(error).__name__}: {error}"], "")

        guarded("lef_parse", check_lef, args.lef, top, ports, die, pin_layers, east_order)
        margins = {}
        for corner in CORNERS:
            guarded(f"lib_parse_{corner}", check_liberty, corner, libraries[corner], top, ports, margins,
                    tied, unloaded)
        guarded("lib_budget", report_margins, margins)
        for mode in MODES:
            guarded(f"sdc_parse_{mode}", check_sdc, mode, constraints[mode], ports)

    report.note("")
    report.note(report.verdict())
    text = "\n".join(report.lines) + "\n"
    try:
        with open(args.report, "w") as handle:
            handle.write(text)
    except OSError as error:
        print(f"check_views: cannot write {args.report}: {error}")
        print("check_views: FAIL report")
        sys.exit(1)
    for line in report.lines:
        if line.startswith("FAIL") or line.startswith("check_views"):
            print(line)
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
