# ----------------------------------------------------------------------------
# liberty.py   Cell pins, functions and flops from Liberty
# ----------------------------------------------------------------------------

import gzip
import re


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.clocked_on = None
        self.next_state = None
        self.clock_gate = None

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "output")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_cells(paths, wanted):
    """Cells named in wanted, from every Liberty file given."""
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for number, (start, name) in enumerate(starts):
            if name not in wanted:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start:end])
    return cells


def parse_cell(name, body):
    cell = Cell(name)
    gate = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", body)
    if gate:
        cell.clock_gate = gate.group(1)
    marks = [(match.start(), match.group(1)) for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body)]
    for number, (start, pin) in enumerate(marks):
        end = marks[number + 1][0] if number + 1 < len(marks) else len(body)
        segment = body[start:end]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", segment)
        if direction and direction.group(1) in ("input", "output"):
            cell.directions[pin] = direction.group(1)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment)
        if function:
            cell.functions[pin] = function.group(1)
    flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.DOTALL)
    if flop:
        cell.state = (flop.group(1), flop.group(2))
        clocked = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop.group(3))
        following = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3))
        if not clocked or not following:
            raise LibertyError(f"{name}: ff group without clocked_on or next_state")
        cell.clocked_on = clocked.group(1)
        cell.next_state = following.group(1)
    return cell


# ============================================================================
# Boolean functions
# ============================================================================

def evaluate(expression, values):
    """Value (0 or 1) of a Liberty function under values {name: 0 or 1}."""
    tokens = re.findall(r"\w+|[^\s\w]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def conjunction():
        value = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= unary()
        return value

    def unary():
        if peek() == "!":
            take()
            return 1 - unary()
        value = primary()
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            value = either()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in {expression!r}")
            return value
        if token in ("0", "1"):
            return int(token)
        if token is None or token not in values:
            raise LibertyError(f"unknown term {token!r} in {expression!r}")
        return values[token]

    result = either()
    if position != len(tokens):
        raise LibertyError(f"unparsed tail of {expression!r}")
    return result


def pass_polarity(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    inputs = cell.inputs()
    outputs = cell.outputs()
    if cell.state or len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.functions:
        return None
    function = cell.functions[outputs[0]]
    table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
    return {(0, 1): 0, (1, 0): 1}.get(tuple(table))
