# =====================================================================
# eco_diff.py : changed register cones between two synthesized netlists
# =====================================================================
"""Finds the registers whose next state differs between the base's and
the ECO's synthesized netlists, by structural keys from registers, ports
and tie cells, and writes the ECO's new gates, new registers and rewired
register pins as Tcl lists for the ECO stage. A net of the ECO netlist
whose key the base netlist also has is taken from the base's driver, so
only logic that the change needs is new."""

import argparse
import fnmatch
import gzip
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;\s*$")
DRIVE = re.compile(r"(x\d+(p\d+)?|xp\d+)_ASAP7_75t_[LRS]$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


FUNCTIONS = {}
WIDTH = 16384
MASK = (1 << WIDTH) - 1


def read_liberty(paths):
    """Cell name -> (pin directions, sequential)"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            start = match.end()
            end = text.find("\n  cell", start)
            end = len(text) if end < 0 else end
            body = text[start:end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", body, re.S):
                pins[pin.group(1)] = pin.group(3)
                tail = body[pin.end():pin.end() + 4000]
                function = re.match(r"[^{}]*?\bfunction\s*:\s*\"([^\"]*)\"", tail, re.S)
                if pin.group(3) == "output" and function:
                    FUNCTIONS[(match.group(1), pin.group(1))] = function.group(1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", body, re.S):
                pins[bus.group(1)] = bus.group(3)
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|memory|statetable)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            cells[match.group(1)] = (pins, sequential)
    return cells


class Netlist:
    def __init__(self, path, cells):
        self.insts = {}      # name -> (cell, {pin: net})
        self.driver = {}     # net -> (inst, pin) or ("", port)
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                for name, width in self.port_names(words[1]):
                    (self.inputs if words[0] == "input" else self.outputs).add(name)
                continue
            if words[0] == "wire":
                continue
            if words[0] == "assign":
                match = ASSIGN.match(statement + ";")
                self.alias[clean(match.group(1))] = clean(match.group(2))
                continue
            match = STATEMENT.match(statement + ";")
            if not match:
                raise SystemExit("eco_diff: cannot read: %s" % statement[:120])
            cell, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            # Physical cells of a routed netlist (taps, fill) have no
            # Liberty view and no logic.
            if cell not in cells:
                if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                    continue
                raise SystemExit("eco_diff: no Liberty view of %s (%s)" % (cell, name))
            connections = {}
            for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", pins):
                if net.startswith("{"):
                    parts = [clean(part) for part in net.strip("{} ").split(",")]
                    for index, part in enumerate(reversed(parts)):
                        connections["%s[%d]" % (pin, index)] = part
                else:
                    connections[pin] = clean(net)
            self.insts[name] = (cell, connections)
        for name in self.inputs:
            self.driver[name] = ("", name)
        for name, (cell, connections) in self.insts.items():
            pins = cells[cell][0]
            for pin, net in connections.items():
                if direction(pins, pin) == "output" and net:
                    self.driver[net] = (name, pin)

    @staticmethod
    def port_names(text):
        text = text.strip()
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
        names = []
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            for base in match.group(3).split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    names.append(("%s[%d]" % (base.strip(), bit), 1))
        else:
            for base in text.split(","):
                names.append((base.strip(), 1))
        return names

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


def direction(pins, pin):
    return pins.get(pin, pins.get(pin.split("[")[0]))


def function_of(cell):
    return DRIVE.sub("", cell)


class Keys:
    """Functional signature of every net: WIDTH random patterns on the
    leaves (register and macro outputs by name, ports by name, ties),
    simulated through the gates' Liberty functions. Equal signatures
    stand for equal functions; the equivalence check proves the result."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.memo = {}
        self.compiled = {}

    @staticmethod
    def leaf(*words):
        import hashlib
        import random
        seed = hashlib.sha256(("/".join(words)).encode()).digest()
        return random.Random(seed).getrandbits(WIDTH)

    def evaluate(self, cell, pin, values):
        key = (cell, pin)
        if key not in self.compiled:
            text = FUNCTIONS.get(key)
            if text is None:
                raise SystemExit("eco_diff: no function for %s/%s" % key)
            text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: "v[%r]" % m.group(1), text)
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = compile(text, cell, "eval")
        if FUNCTIONS[key] in ("0", "1"):
            return MASK if FUNCTIONS[key] == "1" else 0
        return eval(self.compiled[key], {}, {"v": values}) & MASK

    def key(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = self.leaf("undriven", current)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "":
                self.memo[current] = self.leaf("port", pin)
                stack.pop()
                continue
            cell, connections = self.netlist.insts[inst]
            pins, sequential = self.cells[cell]
            if sequential or (cell, pin) not in FUNCTIONS:
                self.memo[current] = self.leaf("reg", inst, pin)
                stack.pop()
                continue
            inputs = [p for p in connections if direction(pins, p) == "input"]
            missing = [self.netlist.resolve(connections[p]) for p in inputs
                       if self.netlist.resolve(connections[p]) not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.memo[self.netlist.resolve(connections[p])] for p in inputs}
            self.memo[current] = self.evaluate(cell, pin, values)
            stack.pop()
        return self.memo[net]


def tcl_list(items):
    out = []
    for item in items:
        if isinstance(item, (list, tuple)):
            out.append("{" + tcl_list(item) + "}")
        else:
            text = str(item)
            out.append("{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) or text == "" else text)
    return " ".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base revision's synthesized or routed netlist")
    parser.add_argument("--spares", default=r"^spare_(inv|nand2|nor2|and2|or2|aoi22|oai22|xor2|flop|tie)_\d+$",
                        help="names of the base's spare cells, which are neither removed registers nor drivers")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that the layout drives (scan chains), not compared")
    parser.add_argument("--eco", required=True, help="ECO revision's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the change")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    spare = re.compile(args.spares)

    def is_spare(name):
        return bool(spare.match(name))

    base = Netlist(args.base, cells)
    eco = Netlist(args.eco, cells)
    base_keys = Keys(base, cells)
    eco_keys = Keys(eco, cells)

    # Nets of the base by key, each with its driver. A port is taken
    # first, then a gate, then a buffer or inverter pair, so that new
    # logic taps a net ahead of repair and hold buffers. Spare cells,
    # whose outputs are constant, never serve, nor do the clock tree's
    # nets.
    def rank(inst):
        if inst == "":
            return 0
        cell = base.insts[inst][0]
        if cell.startswith(("BUF", "HB")):
            return 2
        return 1

    base_by_key = {}
    for net, (inst, pin) in sorted(base.driver.items()):
        if inst != "" and (is_spare(inst) or net.startswith("clknet_")):
            continue
        key = base_keys.key(net)
        if key not in base_by_key or rank(inst) < rank(base_by_key[key][0]):
            base_by_key[key] = (inst, pin, net)

    def is_register(netlist, name):
        cell = netlist.insts[name][0]
        pins, sequential = cells[cell]
        return sequential or not pins

    # Registers whose inputs differ, new registers, removed registers.
    # Only the pins that the ECO's register has are compared: the scan
    # pins of the routed base's flops stay as they are.
    changed = []
    new_registers = []
    for name, (cell, connections) in sorted(eco.insts.items()):
        if not is_register(eco, name):
            continue
        pins = cells[cell][0]
        if name not in base.insts:
            new_registers.append(name)
            continue
        base_connections = base.insts[name][1]
        for pin in sorted(p for p in connections if direction(pins, p) == "input"):
            if pin not in base_connections:
                changed.append((name, pin))
            elif eco_keys.key(connections[pin]) != base_keys.key(base_connections[pin]):
                changed.append((name, pin))
    removed = sorted(n for n in base.insts if is_register(base, n) and n not in eco.insts and not is_spare(n))
    ports_changed = sorted(p for p in eco.outputs
                           if not any(fnmatch.fnmatchcase(p, pattern) for pattern in args.inserted)
                           and eco_keys.key(p) != base_keys.key(p))

    # Copy cones back to nets that the base has
    new_gates = {}
    refs = {}

    def ref(net):
        net = eco.resolve(net)
        if net in refs:
            return refs[net]
        key = eco_keys.key(net)
        found = base_by_key.get(key)
        if found is not None:
            inst, pin, base_net = found
            refs[net] = ["port", pin] if inst == "" else ["pin", inst, pin]
            return refs[net]
        inst, pin = eco.driver[net]
        if inst == "":
            refs[net] = ["port", pin]
            return refs[net]
        if is_register(eco, inst):
            refs[net] = ["pin", inst, pin]
            return refs[net]
        refs[net] = ["new", net]
        cell, connections = eco.insts[inst]
        pins = cells[cell][0]
        entry = []
        for p in sorted(connections):
            if direction(pins, p) == "input":
                entry.append([p, ref(connections[p])])
            elif direction(pins, p) == "output":
                entry.append([p, ["new", eco.resolve(connections[p])]])
        new_gates[inst] = (cell, entry)
        return refs[net]

    sys.setrecursionlimit(100000)

    # Loads of each base net
    base_loads = {}
    for inst, (cell, connections) in base.insts.items():
        pins = cells[cell][0]
        for p, net in connections.items():
            if direction(pins, p) == "input":
                net = base.resolve(net)
                base_loads[net] = base_loads.get(net, 0) + 1
    for port in base.outputs:
        base_loads[base.resolve(port)] = base_loads.get(base.resolve(port), 0) + 1

    def input_pins(netlist, inst):
        cell, connections = netlist.insts[inst]
        pins = cells[cell][0]
        return sorted(p for p in connections if direction(pins, p) == "input")

    # A changed register input is patched in the base's own gate where
    # that gate drives nothing else and has the ECO gate's function and
    # pins: its inputs that differ are rewired, recursively, and buffers
    # of the base (hold and repair buffers) are passed through and kept.
    # Each patched gate's output leaves the key table, since it carries
    # another function afterwards.
    def plan_patch(base_net, eco_net, plan, depth=0):
        base_net = base.resolve(base_net)
        eco_net = eco.resolve(eco_net)
        if eco_keys.key(eco_net) == base_keys.key(base_net):
            return True
        if depth > 8 or base_loads.get(base_net, 0) != 1:
            return False
        base_driver = base.driver.get(base_net)
        eco_driver = eco.driver.get(eco_net)
        if not base_driver or not eco_driver or base_driver[0] == "" or eco_driver[0] == "":
            return False
        base_inst, base_pin = base_driver
        eco_inst, eco_pin = eco_driver
        if is_spare(base_inst) or is_register(base, base_inst) or is_register(eco, eco_inst):
            return False
        base_cell = base.insts[base_inst][0]
        eco_cell = eco.insts[eco_inst][0]
        if base_cell.startswith("BUF") and not eco_cell.startswith("BUF"):
            buffer_input = base.insts[base_inst][1].get("A")
            if buffer_input is None:
                return False
            mark = len(plan)
            if plan_patch(buffer_input, eco_net, plan, depth + 1):
                plan.append(("through", base_inst, base_net))
                return True
            del plan[mark:]
            return False
        if function_of(base_cell) != function_of(eco_cell) or base_pin != eco_pin \
                or input_pins(base, base_inst) != input_pins(eco, eco_inst):
            return False
        plan.append(("gate", base_inst, base_net, eco_net))
        for p in input_pins(eco, eco_inst):
            base_input = base.insts[base_inst][1][p]
            eco_input = eco.insts[eco_inst][1][p]
            mark = len(plan)
            if not plan_patch(base_input, eco_input, plan, depth + 1):
                del plan[mark:]
                plan.append(("pin", base_inst, p, eco_input))
        return True

    plans = {}
    patched_keys = set()
    for name, pin in changed:
        plan = []
        base_net = base.insts[name][1].get(pin)
        if base_net is not None and plan_patch(base_net, eco.insts[name][1][pin], plan):
            plans[(name, pin)] = plan
            for step in plan:
                if step[0] in ("gate", "through"):
                    patched_keys.add(base_keys.key(step[2]))
    for key in patched_keys:
        base_by_key.pop(key, None)

    rewire = []
    repin = []
    patched_gates = 0
    for name, pin in changed:
        plan = plans.get((name, pin))
        if plan is None:
            rewire.append([name, pin, ref(eco.insts[name][1][pin])])
            continue
        for step in plan:
            if step[0] == "gate":
                patched_gates += 1
                refs.setdefault(eco.resolve(step[3]), ["pin", step[1], base.driver[base.resolve(step[2])][1]])
        for step in plan:
            if step[0] == "pin":
                repin.append([step[1], step[2], ref(step[3])])
    flops = []
    for name in new_registers:
        cell, connections = eco.insts[name]
        pins = cells[cell][0]
        entry = []
        for p in sorted(connections):
            if direction(pins, p) == "input":
                entry.append([p, ref(connections[p])])
            elif direction(pins, p) == "output":
                entry.append([p, ["new", eco.resolve(connections[p])]])
        flops.append([name, cell, entry])
    if ports_changed:
        raise SystemExit("eco_diff: output ports change, which this stage does not handle: %s" % " ".join(ports_changed))
    if removed:
        raise SystemExit("eco_diff: registers removed, which this stage does not handle: %s" % " ".join(removed[:10]))

    with open(args.out, "w") as handle:
        handle.write("# generated by flow/eco/eco_diff.py from %s and %s\n" % (args.base, args.eco))
        handle.write("set eco_gates {%s}\n" % tcl_list([[n, c, e] for n, (c, e) in sorted(new_gates.items())]))
        handle.write("set eco_flops {%s}\n" % tcl_list(flops))
        handle.write("set eco_rewire {%s}\n" % tcl_list(rewire + repin))
    with open(args.report, "w") as handle:
        handle.write("registers changed   %d\n" % len({n for n, _ in changed}))
        for name, pin in changed:
            handle.write("  changed %s/%s\n" % (name, pin))
        handle.write("registers patched   %d\n" % len(plans))
        handle.write("base gates patched  %d\n" % patched_gates)
        handle.write("gate pins rewired   %d\n" % len(repin))
        handle.write("registers new       %d\n" % len(new_registers))
        for name in new_registers:
            handle.write("  new %s\n" % name)
        handle.write("gates new           %d\n" % len(new_gates))
        kinds = {}
        for cell, _ in new_gates.values():
            kinds[cell] = kinds.get(cell, 0) + 1
        for cell in sorted(kinds):
            handle.write("  %-28s %d\n" % (cell, kinds[cell]))
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
