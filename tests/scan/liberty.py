# =====================================================================
# liberty.py : cell pins and functions read from Liberty files
# =====================================================================
import gzip
import re

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE  = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
BRACE      = re.compile(r'[{}]')


class Cell:
    def __init__(self, name):
        self.name       = name
        self.inputs     = []
        self.outputs    = {}
        self.state      = None
        self.statetable = False

    def kind(self):
        if self.statetable:
            return "statetable"
        if self.state is None:
            return "logic"
        return self.state["group"]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            read_file(handle, cells)
    return cells


def read_file(handle, cells):
    stack = []
    cell  = None
    pin   = None
    for line in handle:
        opened = GROUP_OPEN.match(line)
        if opened:
            group, argument = opened.groups()
            argument = argument.replace('"', "")
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = Cell(argument.strip())
                cells[cell.name] = cell
            elif group == "pin" and cell is not None and len(stack) == 3:
                pin = {"name": argument.strip(), "direction": None, "function": None}
            elif group in ("ff", "latch") and cell is not None and len(stack) == 3:
                names = [word.strip() for word in argument.split(",")]
                cell.state = {"group": group, "names": names}
            elif group == "statetable" and cell is not None:
                cell.statetable = True
            line = line[opened.end():]
        attribute = ATTRIBUTE.match(line)
        if attribute and cell is not None:
            key, value = attribute.groups()
            if pin is not None and len(stack) == 3 and stack[-1] == "pin":
                if key in ("direction", "function"):
                    pin[key] = value.strip()
            elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                cell.state[key] = value.strip()
        for brace in BRACE.finditer(line):
            character = brace.group()
            if character == "{" and not opened:
                stack.append("")
            elif character == "}":
                closed = stack.pop() if stack else ""
                if closed == "pin" and pin is not None:
                    if pin["direction"] == "input":
                        cell.inputs.append(pin["name"])
                    elif pin["direction"] == "output":
                        cell.outputs[pin["name"]] = pin["function"]
                    pin = None
                elif closed == "cell":
                    cell = None
            opened = None


COMPILED = {}


def evaluate(function, values):
    if "^" in function:
        raise ValueError(f"function {function}: '^' is not read")
    if function not in COMPILED:
        text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
        COMPILED[function] = compile(text.strip(), function, "eval")
    return bool(eval(COMPILED[function], {}, dict(values)))


def verilog_expression(function):
    if function.strip() in ("0", "1"):
        return "1'b" + function.strip()
    return function.replace("!", "~").replace("*", "&").replace("+", "|")
