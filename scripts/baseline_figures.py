#!/usr/bin/env python3
# =====================================================================
# baseline_figures.py : power, hold buffers and cells of signed-off runs
# =====================================================================
"""Reads the sign-off runs and the layouts of the slice and the top, base
and ECO revisions, and prints their power, hold-buffer, cell and flop
tables as reStructuredText, with the cells of each unit after synthesis
for the base revision. With --rst FILE the tables are also written to
FILE. Any missing file, missing figure or line that cannot be parsed
ends the run with exit code 1 and a message; nothing is skipped."""

import argparse
import collections
import hashlib
import json
import os
import re
import sys

# Release 1.1 aims at this share of each level's power_mw of release 1.0.
POWER_TARGET_SHARE = 0.6

# A flop whose output changes in fewer than this share of its clock's
# cycles is counted as rarely changing.
RARE_SHARE = 0.01

# Logic cells (buffers and inverters not counted) through which a flop's
# own output may come back to its D input for the flop to count as
# holding its value through a recirculating multiplexer.
RECIRCULATION_DEPTH = 2

# Figures of report.json that the tables need.
POWER_FIGURES = ("power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw",
                 "combinational_power_mw", "leakage_power_mw", "internal_power_mw",
                 "switching_power_mw")
CELL_FIGURES = ("synth_cells", "placed_cells", "cell_area_um2", "die_area_um2", "registers")

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

HOLD_NAME = re.compile(r"^hold\d+$")
FLOP_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP_CELL = re.compile(r"^SDFH")
CLOCK_GATE_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^(BUF|HB\d)")
INVERTER_CELL = re.compile(r"^INV")
TAP_CELL = re.compile(r"^TAPCELL")
FILLER_CELL = re.compile(r"^FILLER")
DECAP_CELL = re.compile(r"^DECAP")
MEMORY_CELL = re.compile(r"^fake")

# Classes of the endpoints that a chain of hold buffers serves.
HOLD_CLASSES = ("scan input (SI of SDFH*)", "functional data input (D of a flop)",
                "memory input pin", "slice input pin", "output port", "other", "several endpoints")
# Classes of the net at the start of a chain.
START_CLASSES = ("flop output", "input port", "memory output", "slice output", "logic")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"there is no file {path}")
    return path


# ---------------------------------------------------------------------
# Sign-off results
# ---------------------------------------------------------------------
def read_report(folder):
    path = need_file(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no 'figures'")
    for name in POWER_FIGURES + CELL_FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: no figure {name}")
    notes = report.get("checks", {}).get("power", {}).get("notes")
    if not isinstance(notes, list):
        fail(f"{path}: no notes of the power check")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        fail(f"{path}: no 'inputs'")
    return {"path": path, "name": report.get("name", "?"), "verdict": report.get("verdict", "?"),
            "figures": figures, "power_notes": notes, "inputs": inputs}


def same_as_signed_off(report, path):
    """The file is the one that the sign-off run read, by its SHA-256."""
    need_file(path)
    wanted = None
    for name, digest in report["inputs"].items():
        if os.path.realpath(name) == os.path.realpath(path):
            wanted = digest
    if wanted is None:
        fail(f"{report['path']}: the run did not read {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != wanted:
        fail(f"{path} is not the file that {report['path']} signed off")


def read_instances(folder):
    path = need_file(os.path.join(folder, "power", "instances.tsv"))
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            fail(f"{path}:1: header is {header}, not {INSTANCE_HEADER}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power that is not a number: {line.strip()}")
            if fields[0] in table:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            table[fields[0]] = (fields[1], *values)
    if not table:
        fail(f"{path}: no instances")
    return table


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = need_file(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    trailer = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if trailer:
                continue
            match = ACTIVITY_LINE.match(line)
            if match:
                try:
                    density = float(match.group(2))
                    duty = float(match.group(3))
                except ValueError:
                    fail(f"{path}:{number}: activity that is not a number: {line}")
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
            elif line.startswith("foreach {objects setter}"):
                # The loop that applies the table ends the file.
                trailer = True
            else:
                fail(f"{path}:{number}: line not understood: {line}")
    if not trailer or not activity:
        fail(f"{path}: no activity table followed by the loop that applies it")
    return activity


def read_memory_clock_energy(folder):
    """Energy per clock edge (pJ) of each clock pin of the memories in the
    sign-off's Liberty copies, power/macro*.lib."""
    power = os.path.join(folder, "power")
    if not os.path.isdir(power):
        fail(f"there is no folder {power}")
    energy = {}
    names = sorted(name for name in os.listdir(power) if re.match(r"macro\d+\.lib$", name))
    if not names:
        fail(f"{power}: no macro*.lib")
    for name in names:
        path = os.path.join(power, name)
        with open(path) as handle:
            text = handle.read()
        cells = re.findall(r"^cell\((\w+)\)", text, re.M)
        if len(cells) != 1 or not cells[0].startswith("fake"):
            continue
        cell = cells[0]
        if not re.search(r'capacitive_load_unit\s*\(1,pf\)', text) or not re.search(r'voltage_unit : "1V"', text):
            fail(f"{path}: energy unit is not pF x V^2 (pJ)")
        for match in re.finditer(r"pin\((\w+)\)\s*\{(.*?)\n    \}", text, re.S):
            pin, body = match.groups()
            if not re.search(r"clock\s*:\s*true", body):
                continue
            rows = {}
            for kind in ("rise_power", "fall_power"):
                row = re.search(kind + r'\(\w+\)\s*\{\s*index_1\s*\([^)]*\);\s*values\s*\("([^"]+)"\)', body)
                if not row:
                    fail(f"{path}: clock pin {cell}/{pin} has no {kind} table that can be read")
                values = {float(value) for value in row.group(1).split(",")}
                if len(values) != 1:
                    fail(f"{path}: clock pin {cell}/{pin}: {kind} depends on the slew, which is not handled")
                rows[kind] = values.pop()
            energy[(cell, pin)] = (rows["rise_power"] + rows["fall_power"]) / 2
    if not energy:
        fail(f"{power}: no memory clock pin with internal power")
    return energy


# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.pins = {}


def read_lef(paths):
    masters = {}
    for path in paths:
        need_file(path)
        with open(path) as handle:
            words = re.sub(r"#.*", "", handle.read()).split()
        master = None
        pin = None
        index = 0
        while index < len(words):
            word = words[index]
            if word == "MACRO":
                master = Master(words[index + 1])
                masters[master.name] = master
                pin = None
                index += 2
                continue
            if master is not None:
                if word == "END" and words[index + 1] == master.name:
                    if master.width is None:
                        fail(f"{path}: MACRO {master.name} has no SIZE")
                    master = None
                    index += 2
                    continue
                if word == "SIZE" and pin is None:
                    try:
                        master.width = float(words[index + 1])
                        master.height = float(words[index + 3])
                    except ValueError:
                        fail(f"{path}: SIZE of {master.name} not understood")
                elif word == "PIN":
                    pin = words[index + 1]
                    master.pins[pin] = None
                elif word == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[index + 1]
                elif word == "END" and pin is not None and words[index + 1] == pin:
                    if master.pins[pin] is None:
                        fail(f"{path}: pin {master.name}/{pin} has no DIRECTION")
                    pin = None
                    index += 2
                    continue
            index += 1
    return masters


# ---------------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,{}\[\]:]")
EMPTY_INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)$")
INSTANCE_HEAD = re.compile(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.port_direction = {}    # bit name -> input/output
        self.ranges = {}            # declared bus -> (msb, lsb)
        self.cells = {}             # instance -> master
        self.pins = {}              # instance -> {pin: net}
        self.driver = {}            # net -> (instance, pin), or ("<port>", name)
        self.sinks = collections.defaultdict(list)


def bits_of(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(tokens, position, netlist, where):
    """Returns the bit nets of one connection, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while True:
            part, position = parse_expression(tokens, position, netlist, where)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
            elif tokens[position] == "}":
                return bits, position + 1
            else:
                fail(f"{where}: '{tokens[position]}' in a concatenation")
    if "'" in token:
        return [None], position + 1
    if token.startswith("\\"):
        return [token[1:]], position + 1
    if not re.match(r"[A-Za-z_]", token):
        fail(f"{where}: '{token}' is not a net")
    if tokens[position + 1] == "[":
        if tokens[position + 3] == "]":
            return [f"{token}[{tokens[position + 2]}]"], position + 4
        if tokens[position + 3] == ":" and tokens[position + 5] == "]":
            return bits_of(token, int(tokens[position + 2]), int(tokens[position + 4])), position + 6
        fail(f"{where}: select of {token} not understood")
    if token in netlist.ranges:
        return bits_of(token, *netlist.ranges[token]), position + 1
    return [token], position + 1


def read_netlist(path, masters):
    need_file(path)
    netlist = Netlist(path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statements = text.split(";")
    ended = False
    for number, statement in enumerate(statements, start=1):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            if ended or statement != "endmodule" or netlist.module is None:
                fail(f"{path}: statement {number}: more than one module, or text after endmodule")
            ended = True
            continue
        if not statement:
            continue
        if ended:
            fail(f"{path}: statement {number} after endmodule: {statement[:80]}")
        where = f"{path}: statement {number}"
        match = EMPTY_INSTANCE.match(statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            master, instance = match.groups()
            if master not in masters:
                fail(f"{where}: cell {master} is in no LEF")
            netlist.cells[instance.lstrip("\\")] = master
            continue
        if statement.startswith("module"):
            found = re.match(r"^module\s+(\w+)\s*\(", statement)
            if not found or netlist.module is not None:
                fail(f"{where}: module header not understood")
            netlist.module = found.group(1)
            continue
        match = DECLARATION.match(statement)
        if match:
            kind, msb, lsb, names = match.groups()
            for name in (part.strip() for part in names.split(",")):
                if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", name):
                    fail(f"{where}: declaration not understood: {statement[:80]}")
                name = name.lstrip("\\")
                if msb is not None:
                    netlist.ranges[name] = (int(msb), int(lsb))
                    bits = bits_of(name, int(msb), int(lsb))
                else:
                    bits = [name]
                if kind != "wire":
                    for bit in bits:
                        netlist.port_direction[bit] = kind
            continue
        match = INSTANCE_HEAD.match(statement)
        if not match or match.group(1) in ("assign", "module"):
            fail(f"{where}: not understood: {statement[:80]}")
        master, instance, body = match.groups()
        instance = instance.lstrip("\\")
        if master not in masters:
            fail(f"{where}: cell {master} is in no LEF")
        lef = masters[master]
        tokens = TOKEN.findall(body) + ["<end>"]
        position = 0
        pins = {}
        while tokens[position] != "<end>":
            if tokens[position] != "." or tokens[position + 2] != "(":
                fail(f"{where}: connection list of {instance} not understood")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                position += 1
                bits = []
            else:
                bits, position = parse_expression(tokens, position, netlist, where)
                if tokens[position] != ")":
                    fail(f"{where}: connection {instance}/{pin} not closed")
                position += 1
            if tokens[position] == ",":
                position += 1
            if not bits:
                continue
            if len(bits) == 1 and pin in lef.pins:
                names = [pin]
            else:
                indexed = []
                for lef_pin in lef.pins:
                    found = re.match(re.escape(pin) + r"\[(\d+)\]$", lef_pin)
                    if found:
                        indexed.append((int(found.group(1)), lef_pin))
                if len(indexed) != len(bits):
                    fail(f"{where}: {instance}/{pin} has {len(bits)} bits, the LEF of {master} {len(indexed)}")
                names = [lef_pin for _, lef_pin in sorted(indexed, reverse=True)]
            for name, net in zip(names, bits):
                pins[name] = net
        if instance in netlist.cells:
            fail(f"{where}: instance {instance} twice")
        netlist.cells[instance] = master
        netlist.pins[instance] = pins
    if not ended:
        fail(f"{path}: no endmodule")
    # Connectivity
    for bit, kind in netlist.port_direction.items():
        if kind == "input":
            netlist.driver[bit] = ("<port>", bit)
        elif kind == "output":
            netlist.sinks[bit].append(("<port>", bit))
    for instance, pins in netlist.pins.items():
        lef = masters[netlist.cells[instance]]
        for pin, net in pins.items():
            if net is None:
                continue
            direction = lef.pins[pin]
            if direction == "OUTPUT":
                if net in netlist.driver:
                    fail(f"{path}: net {net} has two drivers, {netlist.driver[net]} and {instance}/{pin}")
                netlist.driver[net] = (instance, pin)
            elif direction == "INPUT":
                netlist.sinks[net].append((instance, pin))
            else:
                fail(f"{path}: pin {instance}/{pin} is {direction}")
    return netlist


def output_net(netlist, instance, masters):
    lef = masters[netlist.cells[instance]]
    outputs = [net for pin, net in netlist.pins.get(instance, {}).items() if lef.pins[pin] == "OUTPUT" and net]
    return outputs


# ---------------------------------------------------------------------
# Classes of the cells of a final netlist
# ---------------------------------------------------------------------
def clock_network(netlist, masters):
    """Buffers and inverters of the clock trees, clock gates on them, and
    the root port that clocks each sink pin, traced from every input port
    that drives a clock pin of a flop, clock gate or memory."""
    tree = set()
    gates = set()
    clock_of = {}
    starts = [net for net in netlist.port_direction if netlist.port_direction[net] == "input"
              and re.match(r"^clk", net)]
    if not starts:
        fail(f"{netlist.path}: no clock input port (clk*)")
    for port in starts:
        stack = [port]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist.sinks.get(net, []):
                if instance == "<port>":
                    continue
                master = netlist.cells[instance]
                if (BUFFER_CELL.match(master) or INVERTER_CELL.match(master)) and pin == "A":
                    tree.add(instance)
                    stack.extend(output_net(netlist, instance, masters))
                elif CLOCK_GATE_CELL.match(master) and pin == "CLK":
                    gates.add(instance)
                    clock_of[(instance, pin)] = port
                    stack.extend(output_net(netlist, instance, masters))
                else:
                    clock_of[(instance, pin)] = port
    return tree, gates, clock_of


def cell_classes(netlist, masters, tree):
    classes = {}
    for instance, master in netlist.cells.items():
        if MEMORY_CELL.match(master):
            kind = "memory"
        elif master == "vsr_slice":
            kind = "slice"
        elif FILLER_CELL.match(master):
            kind = "filler"
        elif TAP_CELL.match(master):
            kind = "tap"
        elif DECAP_CELL.match(master):
            kind = "decap"
        elif FLOP_CELL.match(master):
            kind = "flop"
        elif CLOCK_GATE_CELL.match(master):
            kind = "clock gate"
        elif instance in tree:
            kind = "clock tree buffer"
        elif HOLD_NAME.match(instance):
            kind = "hold buffer"
        elif BUFFER_CELL.match(master) or INVERTER_CELL.match(master):
            kind = "other buffer or inverter"
        else:
            kind = "logic"
        classes[instance] = kind
    return classes


CLASS_ORDER = ("memory", "slice", "flop", "clock gate", "clock tree buffer", "hold buffer",
               "other buffer or inverter", "logic", "tap", "filler", "decap")


# ---------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------
def endpoint_class(netlist, instance, pin):
    """Class of a timing endpoint pin, or None for a pin of a
    combinational cell, through which the path goes on."""
    if instance == "<port>":
        return "output port"
    master = netlist.cells[instance]
    if FLOP_CELL.match(master):
        if SCAN_FLOP_CELL.match(master) and pin == "SI":
            return "scan input (SI of SDFH*)"
        if pin == "D":
            return "functional data input (D of a flop)"
        return "other"
    if MEMORY_CELL.match(master):
        return "memory input pin"
    if master == "vsr_slice":
        return "slice input pin"
    if CLOCK_GATE_CELL.match(master):
        return "other"
    return None


def cone_classes(netlist, masters, net, memo):
    """Classes of the endpoints that net reaches through combinational
    cells (hold buffers included)."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo and memo[current] is not None:
            stack.pop()
            continue
        memo[current] = None    # on the stack; a loop adds nothing
        found = set()
        pending = []
        for instance, pin in netlist.sinks.get(current, []):
            kind = endpoint_class(netlist, instance, pin)
            if kind is not None:
                found.add(kind)
                continue
            for output in output_net(netlist, instance, masters):
                if output not in memo:
                    pending.append(output)
                elif memo[output] is not None:
                    found |= memo[output]
        if pending:
            del memo[current]
            stack.extend(pending)
            continue
        memo[current] = frozenset(found)
        stack.pop()
    return memo[net]


def start_class(netlist, net):
    source = netlist.driver.get(net)
    if source is None:
        fail(f"{netlist.path}: net {net} has no driver")
    instance, pin = source
    if instance == "<port>":
        return "input port"
    master = netlist.cells[instance]
    if FLOP_CELL.match(master):
        return "flop output"
    if MEMORY_CELL.match(master):
        return "memory output"
    if master == "vsr_slice":
        return "slice output"
    return "logic"


def hold_buffers(netlist, masters):
    """Class of the endpoints that each hold buffer's path reaches, the
    chains (buffers whose input no hold buffer drives) with the class of
    the net that each starts from, and the chains whose last buffer feeds
    a logic cell rather than the endpoint pin itself."""
    holds = [name for name in netlist.cells if HOLD_NAME.match(name)]
    for name in holds:
        if not BUFFER_CELL.match(netlist.cells[name]):
            fail(f"{netlist.path}: {name} is a {netlist.cells[name]}, not a buffer")
    hold_set = set(holds)
    memo = {}
    result = {}
    heads = {}
    through_logic = set()
    for name in holds:
        nets = output_net(netlist, name, masters)
        if len(nets) != 1:
            fail(f"{netlist.path}: hold buffer {name} has {len(nets)} output nets")
        found = cone_classes(netlist, masters, nets[0], memo)
        if not found:
            fail(f"{netlist.path}: hold buffer {name} reaches no endpoint")
        result[name] = next(iter(found)) if len(found) == 1 else "several endpoints"
        input_net = netlist.pins[name].get("A")
        if input_net is None:
            fail(f"{netlist.path}: hold buffer {name} has no input")
        source = netlist.driver.get(input_net)
        if source is None or source[0] not in hold_set:
            heads[name] = start_class(netlist, input_net)
            # Walk the chain to the pins that it feeds.
            stack = [name]
            while stack:
                current = stack.pop()
                for net in output_net(netlist, current, masters):
                    for instance, pin in netlist.sinks.get(net, []):
                        if instance in hold_set:
                            stack.append(instance)
                        elif endpoint_class(netlist, instance, pin) is None:
                            through_logic.add(name)
    return result, heads, through_logic


# ---------------------------------------------------------------------
# Flops
# ---------------------------------------------------------------------
def through_buffers(netlist, net, limit=8):
    """The instance that drives net, looking through buffers and
    inverters, with the nets passed on the way."""
    passed = [net]
    for _ in range(limit):
        source = netlist.driver.get(net)
        if source is None or source[0] == "<port>":
            return source, passed
        instance, pin = source
        master = netlist.cells[instance]
        if BUFFER_CELL.match(master) or INVERTER_CELL.match(master):
            net = netlist.pins[instance].get("A")
            passed.append(net)
            continue
        return source, passed
    return None, passed


def own_output_depth(netlist, masters, data, output, limit=RECIRCULATION_DEPTH):
    """Fewest logic cells (buffers and inverters not counted) on a path
    from the flop's own output to its D net, or None beyond limit."""
    best = {data: 0}
    stack = [data]
    while stack:
        net = stack.pop()
        depth = best[net]
        if net == output:
            continue
        source = netlist.driver.get(net)
        if source is None or source[0] == "<port>":
            continue
        instance = source[0]
        master = netlist.cells[instance]
        if FLOP_CELL.match(master) or MEMORY_CELL.match(master) or master == "vsr_slice":
            continue
        step = depth if BUFFER_CELL.match(master) or INVERTER_CELL.match(master) else depth + 1
        if step > limit:
            continue
        lef = masters[master]
        for pin, net_in in netlist.pins[instance].items():
            if net_in and lef.pins[pin] == "INPUT" and best.get(net_in, limit + 1) > step:
                best[net_in] = step
                stack.append(net_in)
    return best.get(output)


def flop_figures(netlist, masters, instances, activity, clock_of, periods, path):
    flops = [name for name, master in netlist.cells.items() if FLOP_CELL.match(master)]
    figures = collections.Counter()
    by_cell = collections.Counter()
    for flop in flops:
        pins = netlist.pins[flop]
        pin_name = "QN" if pins.get("QN") else "Q"
        output = pins.get(pin_name)
        data = pins.get("D")
        if output is None or data is None:
            fail(f"{path}: flop {flop} has no D or Q/QN connection")
        if SCAN_FLOP_CELL.match(netlist.cells[flop]):
            figures["scan"] += 1
        # A recirculating multiplexer: the flop's own output comes back to
        # its D input through one logic cell (the multiplexer), or two (a
        # multiplexer behind a gate that also clears or selects).
        depth = own_output_depth(netlist, masters, data, output)
        if depth is not None:
            figures["recirculating"] += 1
            if depth <= 1:
                figures["recirculating_1"] += 1
                source, _ = through_buffers(netlist, data)
                by_cell[re.sub(r"_ASAP7.*", "", netlist.cells[source[0]])] += 1
        if flop not in instances:
            fail(f"{path}: flop {flop} is not in instances.tsv")
        power = instances[flop][4] * 1e3
        figures["power"] += power
        if depth is not None:
            figures["recirculating_power"] += power
        key = f"{flop}.{pin_name}"
        if key not in activity:
            fail(f"{path}: no activity for {key}")
        clock = clock_of.get((flop, "CLK"))
        if clock is None:
            fail(f"{path}: flop {flop} is reached by no clock port")
        if clock not in periods:
            fail(f"{path}: no period figure for clock {clock}")
        # Transitions a second times the period: the share of cycles in
        # which the output changes.
        changes = activity[key][0] * periods[clock] * 1e-9
        if changes < RARE_SHARE:
            figures["rare"] += 1
            figures["rare_power"] += power
            if depth is not None:
                figures["rare_recirculating"] += 1
    figures["flops"] = len(flops)
    return figures, by_cell


# ---------------------------------------------------------------------
# Units after synthesis
# ---------------------------------------------------------------------
def unit_of(instance):
    return instance.split(".")[0] if "." in instance else "(level's own registers)"


def unit_counts(netlist, masters):
    """Cells of each unit: instances that keep a hierarchical name belong to
    their unit; a cell without one belongs to the unit whose registers,
    clock gates or memories its whole fan-out cone reaches."""
    named = {name for name in netlist.cells if not re.match(r"^_\d+_$", name)}
    owners = {}

    def owners_of(name):
        stack = [name]
        while stack:
            current = stack[-1]
            if current in owners:
                stack.pop()
                continue
            owners[current] = None   # on the stack
            pending = []
            found = set()
            for net in output_net(netlist, current, masters):
                for instance, pin in netlist.sinks.get(net, []):
                    if instance == "<port>":
                        found.add("(output ports)")
                    elif instance in named:
                        found.add(unit_of(instance))
                    elif instance not in owners:
                        pending.append(instance)
                    elif owners[instance] is not None:
                        found |= owners[instance]
            if pending:
                del owners[current]
                stack.extend(pending)
                continue
            owners[current] = frozenset(found)
            stack.pop()
        return owners[name]

    counts = collections.defaultdict(collections.Counter)
    for name, master in netlist.cells.items():
        if master == "vsr_slice":
            continue
        if name in named:
            unit = unit_of(name)
            if MEMORY_CELL.match(master):
                counts[unit]["memories"] += 1
            elif FLOP_CELL.match(master):
                counts[unit]["flops"] += 1
            elif CLOCK_GATE_CELL.match(master):
                counts[unit]["clock gates"] += 1
            else:
                counts[unit]["logic"] += 1
            continue
        found = owners_of(name)
        if not found:
            counts["(no load)"]["logic"] += 1
        elif len(found) == 1:
            counts[next(iter(found))]["logic"] += 1
        else:
            counts["(shared by several units)"]["logic"] += 1
    return counts


# ---------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------
def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:,.2f}"


def count(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description="power, hold buffers and cells of the signed-off slice and top")
    parser.add_argument("--slice", default="build/signoff_slice", help="sign-off run of the slice")
    parser.add_argument("--slice-eco", default="build/signoff_slice_eco", help="sign-off run of the ECO slice")
    parser.add_argument("--top", default="build/signoff_top", help="sign-off run of the top")
    parser.add_argument("--top-eco", default="build/signoff_top_eco", help="sign-off run of the ECO top")
    parser.add_argument("--slice-layout", default="build/vsr_slice", help="layout folder of the slice")
    parser.add_argument("--slice-eco-layout", default="build/eco/vsr_slice", help="layout folder of the ECO slice")
    parser.add_argument("--top-layout", default="build/vsr_top", help="layout folder of the top")
    parser.add_argument("--top-eco-layout", default="build/eco/vsr_top", help="layout folder of the ECO top")
    parser.add_argument("--lef", nargs="+",
                        default=["/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"],
                        help="standard-cell LEF")
    parser.add_argument("--macro-lef-dir", default="/opt/orfs/flow/platforms/asap7/lef",
                        help="folder of the memories' LEF files (fake*.lef)")
    parser.add_argument("--rst", metavar="FILE", help="also write the tables to FILE")
    arguments = parser.parse_args()

    configurations = (
        ("slice", "base", arguments.slice, arguments.slice_layout, "vsr_slice"),
        ("slice", "ECO", arguments.slice_eco, arguments.slice_eco_layout, "vsr_slice"),
        ("top", "base", arguments.top, arguments.top_layout, "vsr_top"),
        ("top", "ECO", arguments.top_eco, arguments.top_eco_layout, "vsr_top"),
    )
    macro_lefs = sorted(os.path.join(arguments.macro_lef_dir, name) for name in os.listdir(arguments.macro_lef_dir)
                        if re.match(r"fake.*\.lef$", name)) if os.path.isdir(arguments.macro_lef_dir) else []
    if not macro_lefs:
        fail(f"no fake*.lef in {arguments.macro_lef_dir}")
    base_masters = read_lef(arguments.lef + macro_lefs)

    results = {}
    for level, revision, run, layout, design in configurations:
        key = (level, revision)
        print(f"reading {level} {revision}: {run}, {layout}", file=sys.stderr)
        report = read_report(run)
        same_as_signed_off(report, os.path.join(layout, "final", f"{design}.def"))
        same_as_signed_off(report, os.path.join(layout, "synth", f"{design}.v"))
        instances = read_instances(run)
        activity = read_activity(run)
        clock_energy = read_memory_clock_energy(run)
        masters = dict(base_masters)
        if level == "top":
            slice_layout = arguments.slice_layout if revision == "base" else arguments.slice_eco_layout
            masters.update(read_lef([os.path.join(slice_layout, "final", "vsr_slice.lef")]))
        netlist = read_netlist(os.path.join(layout, "final", f"{design}.v"), masters)
        if set(netlist.cells) != set(instances):
            fail(f"{netlist.path} and {run}/power/instances.tsv do not list the same instances")
        tree, gates, clock_of = clock_network(netlist, masters)
        classes = cell_classes(netlist, masters, tree)
        holds, heads, through_logic = hold_buffers(netlist, masters)
        figures = report["figures"]
        periods = {}
        for port in {port for port in clock_of.values()}:
            name = f"period_{port}_ns"
            if not isinstance(figures.get(name), (int, float)):
                fail(f"{report['path']}: no figure {name}")
            periods[port] = figures[name]
        flops = flop_figures(netlist, masters, instances, activity, clock_of, periods, netlist.path)
        # Memory clock pins: Liberty energy per edge times the edges of the run.
        memory_clock_mw = 0.0
        for instance, master in netlist.cells.items():
            if not MEMORY_CELL.match(master):
                continue
            pins = [pin for (cell, pin) in clock_energy if cell == master]
            if not pins:
                fail(f"{run}/power: no Liberty clock energy for {master}")
            for pin in pins:
                key_pin = f"{instance}.{pin}"
                if key_pin not in activity:
                    fail(f"{run}/activity: no activity for {key_pin}")
                memory_clock_mw += clock_energy[(master, pin)] * 1e-12 * activity[key_pin][0] * 1e3
        results[key] = {
            "report": report, "instances": instances, "netlist": netlist, "classes": classes,
            "holds": holds, "heads": heads, "through_logic": through_logic, "flops": flops, "masters": masters,
            "memory_clock_mw": memory_clock_mw, "tree": tree, "gates": gates,
        }

    # Synthesized netlists of the base revision, by unit.
    units = {}
    for level, layout, design in (("slice", arguments.slice_layout, "vsr_slice"),
                                  ("top", arguments.top_layout, "vsr_top")):
        masters = results[(level, "base")]["masters"]
        netlist = read_netlist(os.path.join(layout, "synth", f"{design}.v"), masters)
        units[level] = (unit_counts(netlist, masters), netlist)

    order = (("slice", "base"), ("slice", "ECO"), ("top", "base"), ("top", "ECO"))
    column_names = ["slice", "slice ECO", "top", "top ECO"]
    out = []

    # a. Power
    rows = []
    derived = {}
    for key in order:
        result = results[key]
        figures = result["report"]["figures"]
        instances = result["instances"]
        liberty_memory = sum(row[4] for row in instances.values() if MEMORY_CELL.match(row[0])) * 1e3
        slices = [name for name, row in instances.items() if row[0] == "vsr_slice"]
        slice_mw = 0.0
        if slices:
            slice_key = ("slice", key[1])
            slice_mw = results[slice_key]["report"]["figures"]["power_mw"]
            notes = [note for note in result["report"]["power_notes"] if "vsr_slice counts with" in note]
            if len(notes) != 1:
                fail(f"{result['report']['path']}: the power notes do not say how the slices are counted")
            stated = float(re.search(r"with the ([0-9.]+) mW", notes[0]).group(1))
            if abs(stated - slice_mw) > 0.006:
                fail(f"{result['report']['path']}: counts each slice with {stated} mW, "
                     f"its sign-off run gives {slice_mw:.3f} mW")
        cells_total = sum(row[4] for row in instances.values()) * 1e3
        fixed = figures["macro_power_mw"] - liberty_memory - len(slices) * slice_mw
        own_cells = figures["sequential_power_mw"] + figures["clock_power_mw"] + figures["combinational_power_mw"]
        groups = own_cells + figures["macro_power_mw"]
        derived[key] = {
            "liberty_memory": liberty_memory, "fixed": fixed, "slices": len(slices) * slice_mw,
            "n_slices": len(slices), "own_cells": own_cells, "groups": groups, "cells_total": cells_total,
            "own": figures["power_mw"] - len(slices) * slice_mw,
            "leak_tsv": sum(row[3] for row in instances.values()) * 1e3,
        }
        if abs(groups - figures["power_mw"]) > 0.01:
            fail(f"{result['report']['path']}: macro, sequential, clock and combinational power add up to "
                 f"{groups:.3f} mW, not power_mw {figures['power_mw']:.3f} mW")
        if abs(cells_total - liberty_memory - own_cells) > 0.01:
            fail(f"{result['report']['path']}: instances.tsv gives {cells_total - liberty_memory:.3f} mW of cells, "
                 f"the report {own_cells:.3f} mW")
        if fixed < -0.01:
            fail(f"{result['report']['path']}: macro_power_mw is below the memories' and slices' power")

    def power_row(label, pick):
        return [label] + [pick(results[key]["report"]["figures"], derived[key]) for key in order]
    rows.append(power_row("Total (power_mw)", lambda f, d: mw(f["power_mw"])))
    rows.append(power_row("Macro (macro_power_mw)", lambda f, d: mw(f["macro_power_mw"])))
    rows.append(power_row("macro: memories, Liberty", lambda f, d: mw(d["liberty_memory"])))
    rows.append(power_row("macro: memories, power.macro_mw", lambda f, d: mw(d["fixed"])))
    rows.append(power_row("macro: slices, each its own run",
                          lambda f, d: mw(d["slices"]) if d["n_slices"] else "none"))
    rows.append(power_row("Sequential", lambda f, d: mw(f["sequential_power_mw"])))
    rows.append(power_row("Clock", lambda f, d: mw(f["clock_power_mw"])))
    rows.append(power_row("Combinational", lambda f, d: mw(f["combinational_power_mw"])))
    rows.append(power_row("Leakage (within the above)", lambda f, d: mw(f["leakage_power_mw"])))
    rows.append(power_row("Level's own part", lambda f, d: mw(d["own"])))
    rows.append(power_row("Release 1.1 target (0.6 x total)",
                          lambda f, d: mw(POWER_TARGET_SHARE * f["power_mw"])))
    out.append(("Power of the sign-off workload (mW, TT)", rst_table(["Figure"] + column_names, rows)))

    # Power by cell class, from instances.tsv and the netlist.
    rows = []
    sums = {}
    for key in order:
        result = results[key]
        sums[key] = collections.Counter()
        for name, kind in result["classes"].items():
            sums[key][kind] += result["instances"][name][4] * 1e3
    for kind in CLASS_ORDER:
        if kind in ("slice", "tap", "filler", "decap"):
            continue
        label = {"memory": "memories (Liberty)", "flop": "flops", "logic": "logic cells",
                 "other buffer or inverter": "other buffers and inverters"}.get(kind, kind + "s")
        rows.append([label] + [mw(sums[key][kind]) for key in order])
        if kind == "memory":
            rows.append(["of it, memory clock pins"] + [mw(results[key]["memory_clock_mw"]) for key in order])
    rows.append(["memories, power.macro_mw"] + [mw(derived[key]["fixed"]) for key in order])
    rows.append(["Level's own part"] + [mw(sum(sums[key].values()) + derived[key]["fixed"]) for key in order])
    out.append(("Power of the level's own instances by cell class (mW, TT)",
                rst_table(["Cell class"] + column_names, rows)))

    # b. Hold buffers
    rows = []
    for key in order:
        result = results[key]
        buffers = collections.Counter(result["holds"].values())
        area = collections.Counter()
        power = collections.Counter()
        chains = collections.Counter()
        for name, kind in result["holds"].items():
            master = result["masters"][result["netlist"].cells[name]]
            area[kind] += master.width * master.height
            power[kind] += result["instances"][name][4] * 1e3
        logic = collections.Counter()
        for name in result["heads"]:
            chains[result["holds"][name]] += 1
            if name in result["through_logic"]:
                logic[result["holds"][name]] += 1
        label = f"{key[0]}{' ECO' if key[1] == 'ECO' else ''}"
        for kind in HOLD_CLASSES:
            if buffers[kind] or kind in HOLD_CLASSES[:2]:
                rows.append([label, kind, count(chains[kind]), count(logic[kind]), count(buffers[kind]),
                             f"{area[kind]:,.1f}", f"{power[kind]:,.3f}"])
                label = ""
        rows.append(["", "all hold buffers", count(sum(chains.values())), count(sum(logic.values())),
                     count(sum(buffers.values())),
                     f"{sum(area.values()):,.1f}", f"{sum(power.values()):,.3f}"])
    out.append(("Hold buffers by the endpoints that their path reaches",
                rst_table(["Level", "Endpoint", "Chains", "Through logic", "Buffers", "Area um2", "Power mW"],
                          rows)))
    rows = []
    for key in order:
        label = column_names[order.index(key)]
        starts = collections.Counter((results[key]["holds"][name], start)
                                     for name, start in results[key]["heads"].items())
        for kind in HOLD_CLASSES:
            if any(starts[(kind, start)] for start in START_CLASSES):
                rows.append([label, kind] + [count(starts[(kind, start)]) for start in START_CLASSES])
                label = ""
    out.append(("Chains of hold buffers by endpoint and by the net they start from",
                rst_table(["Level", "Endpoint"] + list(START_CLASSES), rows)))

    # c. Cells and cell area
    rows = []
    kinds = {key: collections.Counter(results[key]["classes"].values()) for key in order}
    areas = {}
    for key in order:
        areas[key] = collections.Counter()
        result = results[key]
        for name, kind in result["classes"].items():
            master = result["masters"][result["netlist"].cells[name]]
            areas[key][kind] += master.width * master.height
    def figure(name):
        return [results[key]["report"]["figures"][name] for key in order]
    rows.append(["Synthesis cells (synth_cells)"] + [count(int(value)) for value in figure("synth_cells")])
    rows.append(["Placed cells (placed_cells)"] + [count(int(value)) for value in figure("placed_cells")])
    rows.append(["Cell area (cell_area_um2)"] + [f"{value:,.1f}" for value in figure("cell_area_um2")])
    rows.append(["Die area (die_area_um2)"] + [f"{value:,.1f}" for value in figure("die_area_um2")])
    for kind in ("flop", "clock gate", "clock tree buffer", "hold buffer", "other buffer or inverter", "logic",
                 "tap", "filler", "decap", "memory", "slice"):
        label = {"flop": "flops", "memory": "memories", "slice": "slices", "logic": "logic cells",
                 "filler": "filler cells", "tap": "tap cells", "decap": "decap cells",
                 "other buffer or inverter": "other buffers and inverters"}.get(kind, kind + "s")
        rows.append([label] + [count(kinds[k][kind]) for k in order])
    for kind in ("flop", "clock gate", "clock tree buffer", "hold buffer", "other buffer or inverter", "logic"):
        label = {"flop": "flops", "logic": "logic cells",
                 "other buffer or inverter": "other buffers and inverters"}.get(kind, kind + "s")
        rows.append([f"area of {label}, um2"] + [f"{areas[k][kind]:,.1f}" for k in order])
    out.append(("Cells and cell area of the final netlists", rst_table(["Figure"] + column_names, rows)))

    # d. Units after synthesis
    for level in ("slice", "top"):
        counts, netlist = units[level]
        rows = []
        total = sum(sum(counter.values()) for counter in counts.values())
        standard = sum(sum(counter[k] for k in ("flops", "clock gates", "logic")) for counter in counts.values())
        for unit, counter in sorted(counts.items(), key=lambda item: -sum(item[1].values())):
            cells = counter["flops"] + counter["clock gates"] + counter["logic"]
            rows.append([unit, count(counter["flops"]), count(counter["clock gates"]), count(counter["logic"]),
                         count(cells), f"{100.0 * cells / standard:.1f}%", count(counter["memories"])])
        rows.append(["all", count(sum(c["flops"] for c in counts.values())),
                     count(sum(c["clock gates"] for c in counts.values())),
                     count(sum(c["logic"] for c in counts.values())), count(standard), "100.0%",
                     count(sum(c["memories"] for c in counts.values()))])
        synth = int(results[(level, "base")]["report"]["figures"]["synth_cells"])
        if standard != synth:
            fail(f"{netlist.path}: {standard} standard cells, the sign-off's synth_cells is {synth}")
        out.append((f"Cells of the {level} after synthesis, by unit",
                    rst_table(["Unit", "Flops", "Clock gates", "Logic", "Cells", "Share", "Memories"], rows)))

    # e. Flops
    rows = []
    for key in order:
        flops, by_cell = results[key]["flops"]
        rows.append([column_names[order.index(key)], count(flops["flops"]), count(flops["scan"]),
                     count(flops["recirculating_1"]), count(flops["recirculating"]),
                     mw(flops["power"]), mw(flops["recirculating_power"]), count(flops["rare"]),
                     count(flops["rare_recirculating"]), mw(flops["rare_power"])])
    out.append(("Flops that hold their value through a recirculating multiplexer, and flops that rarely change",
                rst_table(["Level", "Flops", "Scan flops", "Recirc., 1 cell", "Recirc., 1 or 2 cells",
                           "Flop power mW", "Recirc. power mW", "Change in < 1% of cycles",
                           "of them recirc.", "Their power mW"], rows)))
    rows = []
    cells = collections.Counter()
    for key in order:
        cells.update(results[key]["flops"][1])
    for cell, _ in cells.most_common(6):
        rows.append([cell] + [count(results[key]["flops"][1][cell]) for key in order])
    rows.append(["all"] + [count(sum(results[key]["flops"][1].values())) for key in order])
    out.append(("Multiplexer cells of the flops whose own output reaches D through one cell",
                rst_table(["Cell on D"] + column_names, rows)))

    text = []
    for title, table in out:
        text.append(f"{title}\n\n{table}\n")
    body = "\n".join(text)
    print(body)
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write(".. Generated by scripts/baseline_figures.py; do not edit.\n\n" + body)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"baseline_figures: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
