# =====================================================================
# eco_diff.py : change list of a functional ECO, proved by SAT
# =====================================================================
"""Change list of a functional ECO on a routed base netlist.

Compares every register, macro and block input of the ECO's synthesized
netlist with the routed base's, the registers', macros' and ports'
outputs being shared inputs: first by signatures of random patterns,
then by a SAT proof of every input whose signatures agree. Where the ECO
names a change condition, rectification nets are searched first: base
nets whose loads then read a copy of an ECO net (see main). The
registers that still differ take copies of their ECO cones, reading a
base net only where it is proved equal to the ECO net that it stands
for. The list is written, as Tcl lists for the ECO stage
(flow/eco/eco.tcl), only when every register input of the changed base
netlist is proved equal to the ECO netlist's."""

import argparse
import fnmatch
import gzip
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;\s*$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


FUNCTIONS = {}
WIDTH = 16384
# A signature with fewer ones or zeros than this is not matched on its
# own (see main).
MINIMUM_SPREAD = 64
# Base nets proposed for one key
CANDIDATES = 4
# Rectification candidates re-simulated in each round
SEARCH = 40
# Search rounds, and counterexamples added after each
ROUNDS = 5
MODELS = 512
MASK = (1 << WIDTH) - 1
# Leaf values of the SAT counterexamples, which extend every signature
# past the random patterns.
COUNTEREXAMPLES = []


def add_counterexamples(models):
    global MASK
    COUNTEREXAMPLES.extend(models)
    MASK = (1 << (WIDTH + len(COUNTEREXAMPLES))) - 1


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
        """A leaf's patterns, in four blocks: two with each bit 1 at
        even odds, one at 1 in 16 and one at 15 in 16. The biased blocks
        reach the values that comparisons with constants decode (a
        count of 0 or 1, a field of all ones), which even odds almost
        never give on a wide register."""
        import hashlib
        import random
        seed = hashlib.sha256(("/".join(words)).encode()).digest()
        source = random.Random(seed)
        quarter = WIDTH // 4
        even = source.getrandbits(2 * quarter)
        sparse = source.getrandbits(quarter) & source.getrandbits(quarter) & \
            source.getrandbits(quarter) & source.getrandbits(quarter)
        dense = ~(source.getrandbits(quarter) & source.getrandbits(quarter) &
                  source.getrandbits(quarter) & source.getrandbits(quarter)) & ((1 << quarter) - 1)
        value = even | (sparse << (2 * quarter)) | (dense << (3 * quarter))
        for index, model in enumerate(COUNTEREXAMPLES):
            if model.get(words, False):
                value |= 1 << (WIDTH + index)
        return value

    def function(self, cell, pin):
        """A gate output's Liberty function, compiled for evaluation on
        patterns or on SAT literals"""
        key = (cell, pin)
        if key not in self.compiled:
            text = FUNCTIONS.get(key)
            if text is None:
                raise SystemExit("eco_diff: no function for %s/%s" % key)
            text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: "v[%r]" % m.group(1), text)
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = compile(text, cell, "eval")
        return self.compiled[key]

    def evaluate(self, cell, pin, values):
        if FUNCTIONS.get((cell, pin)) in ("0", "1"):
            return MASK if FUNCTIONS[(cell, pin)] == "1" else 0
        return eval(self.function(cell, pin), {}, {"v": values}) & MASK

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


class Literal:
    """A literal of the SAT encoding; the gates' Liberty functions are
    evaluated on these as on the patterns, and each operator adds its
    Tseitin clauses."""

    def __init__(self, proof, value):
        self.proof = proof
        self.value = value

    def __invert__(self):
        return Literal(self.proof, -self.value)

    def __and__(self, other):
        return Literal(self.proof, self.proof.conjunction(self.value, other.value))

    def __or__(self, other):
        return Literal(self.proof, -self.proof.conjunction(-self.value, -other.value))


class Proof:
    """Exact comparison of nets of the two netlists by SAT, with the
    leaves (registers' outputs, macros' outputs, ports) shared by name.
    A comparison that the conflict budget leaves undecided counts as
    different, which only makes the change larger, never wrong."""

    def __init__(self, budget):
        from pysat.solvers import Solver
        self.solver = Solver(name="cadical153")
        self.budget = budget
        self.count = 1
        self.true = self.fresh()
        self.solver.add_clause([self.true])
        self.leaves = {}
        self.memo = {}
        self.gates = {}
        self.undecided = 0
        self.calls = 0
        self.model = None

    def fresh(self):
        self.count += 1
        return self.count

    def conjunction(self, a, b):
        if a == b:
            return a
        if a == -b:
            return -self.true
        key = (min(a, b), max(a, b))
        if key in self.gates:
            return self.gates[key]
        out = self.fresh()
        self.solver.add_clause([-out, a])
        self.solver.add_clause([-out, b])
        self.solver.add_clause([out, -a, -b])
        self.gates[key] = out
        return out

    def leaf(self, *words):
        if words not in self.leaves:
            self.leaves[words] = self.fresh()
        return self.leaves[words]

    def literal(self, keys, net):
        """The literal of a net of the netlist that KEYS simulates"""
        netlist = keys.netlist
        memo = self.memo.setdefault(id(netlist), {})
        net = netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                memo[current] = self.leaf("undriven", current)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "":
                memo[current] = self.leaf("port", pin)
                stack.pop()
                continue
            cell, connections = netlist.insts[inst]
            pins, sequential = keys.cells[cell]
            if sequential or (cell, pin) not in FUNCTIONS:
                memo[current] = self.leaf("reg", inst, pin)
                stack.pop()
                continue
            inputs = [p for p in connections if direction(pins, p) == "input"]
            missing = [netlist.resolve(connections[p]) for p in inputs
                       if netlist.resolve(connections[p]) not in memo]
            if missing:
                stack.extend(missing)
                continue
            text = FUNCTIONS[(cell, pin)]
            if text in ("0", "1"):
                memo[current] = self.true if text == "1" else -self.true
            else:
                values = {p: Literal(self, memo[netlist.resolve(connections[p])]) for p in inputs}
                memo[current] = eval(keys.function(cell, pin), {}, {"v": values}).value
            stack.pop()
        return memo[net]

    def equal(self, keys_a, net_a, keys_b, net_b):
        """True where the two nets are proved equal"""
        a = self.literal(keys_a, net_a)
        b = self.literal(keys_b, net_b)
        if a == b:
            return True
        self.calls += 1
        # a != b is satisfiable under one of two assumptions
        for assumption in ([a, -b], [-a, b]):
            self.solver.conf_budget(self.budget)
            result = self.solver.solve_limited(assumptions=assumption)
            if result is None:
                self.undecided += 1
                return False
            if result:
                model = set(v for v in self.solver.get_model() if v > 0)
                self.model = {words: var in model for words, var in self.leaves.items()}
                return False
        # A proved equality is kept as clauses, so that later comparisons
        # through the same nets need not prove it again.
        self.solver.add_clause([-a, b])
        self.solver.add_clause([a, -b])
        return True


def tcl_list(items):
    out = []
    for item in items:
        if isinstance(item, (list, tuple)):
            out.append("{" + tcl_list(item) + "}")
        else:
            text = str(item)
            out.append("{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) or text == "" else text)
    return " ".join(out)


# =====================================================================
# Change condition
# =====================================================================
# The ECO's change condition is an expression with ~, &, | and
# parentheses over register names (u_unit.name or u_unit.name[bit]):
# the states in which the ECO's logic may differ from the base's. It
# only guides the search for rectification nets (see main); where it
# is wrong, fewer nets are found and more cones are copied, and the
# result is proved either way.

TOKEN = re.compile(r"\s*(?:([~&|()])|([A-Za-z_][A-Za-z0-9_.]*(?:\[\d+\])?))")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise SystemExit("eco_diff: cannot read expression at: %s" % text[position:])
        tokens.append(match.group(1) or match.group(2))
        position = match.end()
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def primary():
        token = take()
        if token == "~":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise SystemExit("eco_diff: unbalanced parentheses in %s" % text)
            return node
        if token is None or token in "&|)":
            raise SystemExit("eco_diff: operand missing in %s" % text)
        return ("var", token)

    def conjunction():
        terms = [primary()]
        while peek() == "&":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() == "|":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    node = disjunction()
    if peek() is not None:
        raise SystemExit("eco_diff: unexpected %s in %s" % (peek(), text))
    return node


def read_condition(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                lines.append(line)
    return " ".join(lines)


def register_index(netlist):
    """Register names (without the synthesis suffix) -> instance"""
    registers = {}
    for name, (cell, connections) in netlist.insts.items():
        if "QN" in connections and "D" in connections:
            registers[name.split("$", 1)[0]] = name
    return registers


def condition_signature(node, netlist, keys):
    registers = register_index(netlist)
    kind = node[0]
    if kind == "var":
        if node[1] not in registers:
            raise SystemExit("eco_diff: no register %s in the base netlist" % node[1])
        return ~keys.key(netlist.insts[registers[node[1]]][1]["QN"]) & MASK
    if kind == "not":
        return ~condition_signature(node[1], netlist, keys) & MASK
    values = [condition_signature(term, netlist, keys) for term in node[1]]
    result = values[0]
    for value in values[1:]:
        result = (result & value) if kind == "and" else (result | value)
    return result


def popcount(value):
    return bin(value).count("1")


# =====================================================================
# Graph of the base netlist
# =====================================================================
class Graph:
    """Loads and a topological order of the base's gates, for the
    re-simulation of a net's fan-out under a changed value."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}        # net -> [(inst, pin)]
        self.outputs = {}      # inst -> [(pin, net)]
        self.inputs = {}       # inst -> [(pin, net)]
        self.combinational = set()
        for name, (cell, connections) in netlist.insts.items():
            pins, sequential = cells[cell]
            outs = []
            ins = []
            for pin, net in connections.items():
                net = netlist.resolve(net)
                if direction(pins, pin) == "input":
                    ins.append((pin, net))
                    self.loads.setdefault(net, []).append((name, pin))
                elif direction(pins, pin) == "output":
                    outs.append((pin, net))
            self.outputs[name] = outs
            self.inputs[name] = ins
            if not sequential and all((cell, pin) in FUNCTIONS for pin, _ in outs) and outs:
                self.combinational.add(name)
        # Topological order of the combinational gates
        self.order = {}
        pending = {}
        ready = []
        for name in self.combinational:
            count = 0
            for pin, net in self.inputs[name]:
                driver = netlist.driver.get(net)
                if driver and driver[0] in self.combinational:
                    count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        index = 0
        while ready:
            name = ready.pop()
            self.order[name] = index
            index += 1
            for pin, net in self.outputs[name]:
                for load, _ in self.loads.get(net, []):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(self.order) != len(self.combinational):
            raise SystemExit("eco_diff: the base netlist has a combinational loop")

    def fanout_gates(self, net):
        """Combinational gates in the fan-out of a net, in order"""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for load, _ in self.loads.get(current, []):
                if load in self.combinational and load not in seen:
                    seen.add(load)
                    for pin, out in self.outputs[load]:
                        stack.append(out)
        return sorted(seen, key=self.order.get)

    def fanout_registers(self, net):
        """Sequential pins reached from a net through combinational gates"""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in self.loads.get(current, []):
                if load in self.combinational:
                    for _, out in self.outputs[load]:
                        stack.append(out)
                else:
                    found.add((load, pin))
        return found

    def fanin_nets(self, net, limit=100000):
        """Nets in the combinational fan-in of a net"""
        seen = set()
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver and driver[0] in self.combinational:
                for pin, inp in self.inputs[driver[0]]:
                    stack.append(inp)
        return seen


def progress(text):
    import time
    sys.stderr.write("eco_diff %7.1f s: %s\n" % (time.process_time(), text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base revision's synthesized or routed netlist")
    parser.add_argument("--spares", default=r"^spare_(inv|nand2|nor2|and2|or2|aoi22|oai22|xor2|flop|tie)_\d+$",
                        help="names of the base's spare cells, which are neither removed registers nor drivers")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that the layout drives (scan chains), not compared")
    parser.add_argument("--eco", required=True, help="ECO revision's synthesized netlist")
    parser.add_argument("--condition", help="file with the ECO's change condition")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--budget", type=int, default=20000,
                        help="SAT conflicts for one comparison; an undecided one counts as a difference")
    parser.add_argument("--out", required=True, help="Tcl file of the change")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)

    eco = Netlist(args.eco, cells)
    proof = Proof(args.budget)
    sys.setrecursionlimit(100000)
    # Rounds: the search for rectification nets runs on signatures; the
    # register inputs that SAT still finds different give counterexamples,
    # which join the patterns of the next round.
    # Each round keeps the rectification nets of the rounds before it.
    substitutions = []
    for attempt in range(ROUNDS if args.condition else 0):
        before = len(substitutions)
        left, models, substitutions = build(args, cells, eco, Keys(eco, cells), proof, False, substitutions, True)
        progress("round %d: %d rectification nets, %d register inputs differ"
                 % (attempt + 1, len(substitutions), left))
        if left == 0 or not models or (attempt > 0 and len(substitutions) == before):
            break
        add_counterexamples(models)
    build(args, cells, eco, Keys(eco, cells), proof, True, substitutions, False)


def build(args, cells, eco, eco_keys, proof, finish, prior, search):
    spare = re.compile(args.spares)

    def is_spare(name):
        return bool(spare.match(name))

    def is_register(netlist, name):
        """Registers, macros and blocks: cells whose outputs are no
        function of their inputs in the same cycle, and whose inputs are
        compared"""
        cell = netlist.insts[name][0]
        pins, sequential = cells[cell]
        outputs = [p for p in pins if pins[p] == "output"]
        return sequential or not pins or any((cell, p) not in FUNCTIONS for p in outputs)

    base = Netlist(args.base, cells)
    base_keys = Keys(base, cells)
    proof.memo = {id(eco): proof.memo.get(id(eco), {})}
    progress("netlists read")

    def compared_pins():
        """(register, pin) of every compared register input of the ECO"""
        pairs = []
        for name, (cell, connections) in sorted(eco.insts.items()):
            if not is_register(eco, name) or name not in base.insts:
                continue
            pins = cells[cell][0]
            for pin in sorted(p for p in connections if direction(pins, p) == "input"):
                pairs.append((name, pin))
        return pairs

    def differs(name, pin, exact):
        base_connections = base.insts[name][1]
        if pin not in base_connections:
            return True
        eco_net = eco.insts[name][1][pin]
        if eco_keys.key(eco_net) != base_keys.key(base_connections[pin]):
            return True
        return exact and not proof.equal(eco_keys, eco_net, base_keys, base_connections[pin])

    # -----------------------------------------------------------------
    # Nets brought from the ECO netlist into the base netlist object.
    # An ECO net whose function a base net has (by key, then proved) is
    # read from that base net; any other takes a copy of its gate. The
    # copies are the stage's new gates, named eco:<ECO net> here.
    # -----------------------------------------------------------------
    new_gates = {}         # base-object instance -> (cell, entry)
    imported = {}          # ECO net -> base-object net
    reused = [0]
    base_by_key = {}

    def rank(inst):
        if inst == "":
            return 0
        cell = base.insts[inst][0]
        if cell.startswith(("BUF", "HB")):
            return 2
        return 1

    def index_base():
        base_by_key.clear()
        for net, (inst, pin) in sorted(base.driver.items()):
            if inst != "" and (is_spare(inst) or net.startswith("clknet_")):
                continue
            key = base_keys.key(net)
            ones = popcount(key)
            constant = inst != "" and FUNCTIONS.get((base.insts[inst][0], pin)) in ("0", "1")
            if not constant and not MINIMUM_SPREAD <= ones <= WIDTH - MINIMUM_SPREAD:
                continue
            base_by_key.setdefault(key, []).append((rank(inst), net, inst, pin))
        for key in base_by_key:
            base_by_key[key] = [net for _, net, _, _ in sorted(base_by_key[key])[:CANDIDATES]]

    def base_ref(net):
        if net.startswith("eco:"):
            return ["new", net]
        inst, pin = base.driver[net]
        if inst == "":
            return ["port", pin]
        return ["pin", inst, pin]

    def import_net(net, forbidden):
        """Base-object net with the function of an ECO net"""
        net = eco.resolve(net)
        if net in imported:
            return imported[net]
        for candidate in base_by_key.get(eco_keys.key(net), []):
            if candidate in forbidden:
                continue
            if proof.equal(eco_keys, net, base_keys, candidate):
                imported[net] = candidate
                reused[0] += 1
                return candidate
        inst, pin = eco.driver.get(net, (None, None))
        if inst is None:
            raise SystemExit("eco_diff: ECO net %s has no driver" % net)
        if inst == "":
            imported[net] = base.resolve(pin)
            return imported[net]
        if is_register(eco, inst):
            if inst not in base.insts:
                raise SystemExit("eco_diff: ECO register %s is not in the base" % inst)
            imported[net] = base.resolve(base.insts[inst][1][pin])
            return imported[net]
        name = "eco:" + net
        imported[net] = name
        cell, connections = eco.insts[inst]
        pins = cells[cell][0]
        mapped = {}
        entry = []
        for p in sorted(connections):
            if direction(pins, p) == "input":
                source = import_net(connections[p], forbidden)
                mapped[p] = source
                entry.append([p, base_ref(source)])
            elif direction(pins, p) == "output":
                out = "eco:" + eco.resolve(connections[p])
                mapped[p] = out
                entry.append([p, ["new", out]])
                base.driver[out] = ("eco:" + inst, p)
        base.insts["eco:" + inst] = (cell, mapped)
        new_gates["eco:" + inst] = (cell, entry)
        return name

    rewire = []

    def connect(inst, pin, net):
        base.insts[inst][1][pin] = net
        rewire.append([inst, pin, base_ref(net)])

    def refresh():
        """New keys and literals after the base object changed"""
        nonlocal base_keys
        base_keys = Keys(base, cells)
        proof.memo.pop(id(base), None)
        index_base()

    index_base()

    # -----------------------------------------------------------------
    # Rectification nets. With a change condition, a base net N in the
    # fan-in of the changed registers whose key agrees, outside the
    # condition, with the key of an ECO net M, and differs inside it,
    # is a candidate: every load of N may read a copy of M instead.
    # Candidates are taken one at a time, the one whose fan-out
    # registers gain most (by re-simulation), while one gains.
    # -----------------------------------------------------------------
    def substitute(chosen):
        """The chosen nets' loads read copies of their ECO nets. A copy
        reads no base net in the fan-out of a substituted net, which
        would close a loop."""
        graph = Graph(base, cells)
        forbidden = set()
        for net, match in chosen:
            forbidden |= {out for gate in graph.fanout_gates(net) for _, out in graph.outputs[gate]}
            forbidden.add(net)
        for net, match in chosen:
            # Scan inputs keep the base's nets: the chains are not part
            # of the function.
            loads = [(inst, pin) for inst, pin in graph.loads.get(net, []) if pin not in ("SI", "SE")]
            source = import_net(match, forbidden)
            for inst, pin in loads:
                connect(inst, pin, source)
        refresh()

    substitutions = list(prior)
    if prior:
        substitute(prior)
    if search:
        condition = condition_signature(parse_expression(read_condition(args.condition)), base, base_keys)
        outside = ~condition & MASK
        compared = compared_pins()
        compared_set = set(compared)
        changed_now = {pair for pair in compared if differs(*pair, exact=False)}
        progress("%d register inputs differ by key" % len(changed_now))
        graph = Graph(base, cells)
        by_outside = {}
        for net, (inst, pin) in eco.driver.items():
            if inst == "" or is_register(eco, inst) or (eco.insts[inst][0], pin) not in FUNCTIONS:
                continue
            key = eco_keys.key(net)
            if key & condition and MINIMUM_SPREAD <= popcount(key) <= WIDTH - MINIMUM_SPREAD:
                by_outside.setdefault(key & outside, []).append(net)
        signatures = {}

        def signature(net):
            return signatures[net] if net in signatures else base_keys.key(net)

        def resimulate(net, value):
            """Keys of the fan-out of a net under a new value"""
            trial = {net: value}
            for gate in graph.fanout_gates(net):
                cell, connections = base.insts[gate]
                values = {}
                for pin, inp in graph.inputs[gate]:
                    values[pin] = trial[inp] if inp in trial else signature(inp)
                for pin, out in graph.outputs[gate]:
                    trial[out] = base_keys.evaluate(cell, pin, values)
            return trial

        used = {net for net, _ in prior}
        found = []
        while changed_now:
            region = set()
            for name, pin in changed_now:
                region |= graph.fanin_nets(base.resolve(base.insts[name][1][pin]))
            scored = []
            for net in region:
                driver = base.driver.get(net)
                if not driver or driver[0] not in graph.combinational or net in used:
                    continue
                key = signature(net)
                matches = [m for m in by_outside.get(key & outside, []) if eco_keys.key(m) != key]
                if not matches:
                    continue
                reach = graph.fanout_registers(net)
                score = len(reach & changed_now)
                if score:
                    scored.append((-score, net, matches[0], reach))
            scored.sort()
            progress("%d candidates for %d register inputs" % (len(scored), len(changed_now)))
            best = None
            for _, net, match, reach in scored[:SEARCH]:
                trial = resimulate(net, eco_keys.key(match))
                gain = 0
                for name, pin in reach:
                    if (name, pin) not in compared_set:
                        continue
                    eco_key = eco_keys.key(eco.insts[name][1][pin])
                    source = base.resolve(base.insts[name][1][pin])
                    value = trial.get(source, signature(source))
                    now = (name, pin) in changed_now
                    after = value != eco_key
                    gain += int(now and not after) - int(after and not now)
                if gain > 0 and (best is None or gain > best[0]):
                    best = (gain, net, match, trial)
            if best is None:
                break
            gain, net, match, trial = best
            signatures.update(trial)
            used.add(net)
            found.append((net, match))
            progress("base net %s reads ECO net %s: %d register inputs right" % (net, match, gain))
            changed_now = {pair for pair in compared
                           if pair[1] in base.insts[pair[0]][1]
                           and signature(base.resolve(base.insts[pair[0]][1][pair[1]]))
                           != eco_keys.key(eco.insts[pair[0]][1][pair[1]])}

        substitute(found)
        substitutions += found
        progress("%d rectification nets" % len(substitutions))

    # -----------------------------------------------------------------
    # Registers whose next state still differs, by key and then by SAT,
    # take copied cones on their pins.
    # -----------------------------------------------------------------
    changed = []
    models = []
    for pair in compared_pins():
        proof.model = None
        if differs(*pair, exact=True):
            changed.append(pair)
            if proof.model is not None:
                models.append(proof.model)
                proof.model = None
    progress("%d register inputs differ, proved" % len(changed))
    if not finish:
        return len(changed), models[:MODELS], substitutions
    new_registers = sorted(name for name in eco.insts if is_register(eco, name) and name not in base.insts)
    removed = sorted(n for n in base.insts if not n.startswith("eco:") and is_register(base, n)
                     and n not in eco.insts and not is_spare(n))
    ports_changed = sorted(p for p in eco.outputs
                           if not any(fnmatch.fnmatchcase(p, pattern) for pattern in args.inserted)
                           and (eco_keys.key(p) != base_keys.key(p)
                                or not proof.equal(eco_keys, p, base_keys, p)))
    if ports_changed:
        raise SystemExit("eco_diff: output ports change, which this stage does not handle: %s" % " ".join(ports_changed))
    if removed:
        raise SystemExit("eco_diff: registers removed, which this stage does not handle: %s" % " ".join(removed[:10]))

    # New registers first, so that cones may read them
    flops = []
    for name in new_registers:
        cell, connections = eco.insts[name]
        pins = cells[cell][0]
        mapped = {}
        for p in connections:
            if direction(pins, p) == "output":
                out = eco.resolve(connections[p])
                imported[out] = "eco:" + out
                base.driver["eco:" + out] = (name, p)
                mapped[p] = "eco:" + out
        base.insts[name] = (cell, mapped)
    for name in new_registers:
        cell, connections = eco.insts[name]
        pins = cells[cell][0]
        entry = []
        for p in sorted(connections):
            if direction(pins, p) == "input":
                source = import_net(connections[p], set())
                base.insts[name][1][p] = source
                entry.append([p, base_ref(source)])
            elif direction(pins, p) == "output":
                entry.append([p, ["new", "eco:" + eco.resolve(connections[p])]])
        flops.append([name, cell, entry])
    for name, pin in changed:
        connect(name, pin, import_net(eco.insts[name][1][pin], set()))

    # The result, proved: every register input of the base object with
    # the change equals the ECO's.
    refresh()
    left = [pair for pair in compared_pins() if differs(*pair, exact=True)]
    if left:
        raise SystemExit("eco_diff: registers still differ after the change: %s"
                         % " ".join("%s/%s" % pair for pair in left[:10]))

    def tcl_name(name):
        return name[4:] if name.startswith("eco:") else name

    def tcl_ref(ref):
        return [ref[0], tcl_name(ref[1])] + ref[2:] if ref[0] == "new" else ref

    gates = [[tcl_name(n), c, [[p, tcl_ref(r)] for p, r in e]] for n, (c, e) in sorted(new_gates.items())]
    flops = [[n, c, [[p, tcl_ref(r)] for p, r in e]] for n, c, e in flops]
    rewires = [[i, p, tcl_ref(r)] for i, p, r in rewire]
    with open(args.out, "w") as handle:
        handle.write("# generated by flow/eco/eco_diff.py from %s and %s\n" % (args.base, args.eco))
        handle.write("set eco_gates {%s}\n" % tcl_list(gates))
        handle.write("set eco_flops {%s}\n" % tcl_list(flops))
        handle.write("set eco_rewire {%s}\n" % tcl_list(rewires))
    with open(args.report, "w") as handle:
        handle.write("rectification nets  %d\n" % len(substitutions))
        for net, match in substitutions:
            handle.write("  base net %s reads ECO net %s\n" % (net, match))
        handle.write("registers changed   %d\n" % len({n for n, _ in changed}))
        for name, pin in changed:
            handle.write("  changed %s/%s\n" % (name, pin))
        handle.write("registers new       %d\n" % len(new_registers))
        for name in new_registers:
            handle.write("  new %s\n" % name)
        handle.write("pins rewired        %d\n" % len(rewires))
        handle.write("base nets read      %d\n" % reused[0])
        handle.write("SAT comparisons     %d (%d undecided at %d conflicts, counted as different)\n"
                     % (proof.calls, proof.undecided, args.budget))
        handle.write("result              every register input proved equal to the ECO netlist's\n")
        handle.write("gates new           %d\n" % len(new_gates))
        kinds = {}
        for cell, _ in new_gates.values():
            kinds[cell] = kinds.get(cell, 0) + 1
        for cell in sorted(kinds):
            handle.write("  %-28s %d\n" % (cell, kinds[cell]))
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
