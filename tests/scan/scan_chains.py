#!/usr/bin/env python3
# =====================================================================
# scan_chains.py : scan chains traced through a level's netlist
# =====================================================================
import argparse
import os
import re
import sys

import liberty
import netlist


class TraceError(Exception):
    pass


class Chain:
    def __init__(self, output):
        self.output     = output
        self.input      = None
        self.flops      = []
        self.length     = 0
        self.inversions = 0
        self.clocks     = set()


class Level:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells  = cells
        self.blocks = blocks
        self.inputs = set()
        for port in module.ports:
            if module.direction.get(port) == "input":
                self.inputs.update(module.port_bits(port))
        self.assigned = dict(module.assigns)
        self.driver = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, net in enumerate(bits):
                    output = self.output_pin(instance, pin, position)
                    if output is not None:
                        self.driver[net] = (instance, output)
        self.clock_of = {}
        self.chains = {}

    def output_pin(self, instance, pin, position):
        if instance.cell in self.cells:
            return pin if pin in self.cells[instance.cell].outputs else None
        if instance.cell in self.blocks:
            block = self.blocks[instance.cell].module
            if block.direction.get(pin) == "output":
                return block.port_bits(pin)[position]
        return None

    def scan_flop(self, cell):
        return cell is not None and cell.kind() == "ff" and {"SI", "SE"} <= set(cell.inputs)

    def flop_inverts(self, instance, pin):
        """The stage's polarity from SI to the output in shift mode, from the cell's function."""
        cell = self.cells[instance.cell]
        state = cell.state["names"][0]
        results = set()
        for data in (False, True):
            outputs = []
            for scan_input in (False, True):
                values = {name: False for name in cell.inputs}
                values.update({"SE": True, "SI": scan_input, "D": data})
                following = liberty.evaluate(cell.state["next_state"], values)
                outputs.append(liberty.evaluate(cell.outputs[pin], {state: following}))
            results.add(tuple(outputs))
        if results == {(False, True)}:
            return False
        if results == {(True, False)}:
            return True
        raise TraceError(f"{instance.name} ({instance.cell}) does not pass SI to {pin} in shift mode")

    def single_input(self, instance, pin):
        """None for a cell that is no buffer or inverter, else whether it inverts."""
        cell = self.cells.get(instance.cell)
        if cell is None or cell.kind() != "logic" or len(cell.inputs) != 1:
            return None
        name = cell.inputs[0]
        low = liberty.evaluate(cell.outputs[pin], {name: False})
        high = liberty.evaluate(cell.outputs[pin], {name: True})
        if low == high:
            return None
        return low

    def clock(self, net):
        """The input port that clocks a net, through buffers, inverters and clock gates."""
        if net in self.clock_of:
            return self.clock_of[net]
        start = net
        inverted = False
        seen = set()
        while True:
            if net in self.inputs:
                result = (net, inverted)
                break
            if net in seen or net not in self.driver and net not in self.assigned:
                result = (f"no port ({net})", inverted)
                break
            seen.add(net)
            if net in self.assigned:
                net = self.assigned[net]
                continue
            instance, pin = self.driver[net]
            cell = self.cells.get(instance.cell)
            polarity = self.single_input(instance, pin)
            if polarity is not None:
                inverted ^= polarity
                net = instance.pins[cell.inputs[0]][0]
            elif cell is not None and cell.kind() == "statetable" and "CLK" in instance.pins:
                net = instance.pins["CLK"][0]
            else:
                result = (f"no port ({instance.cell} {instance.name})", inverted)
                break
        self.clock_of[start] = result
        return result

    def block_net(self, instance, port_bit):
        """The net that a block instance connects to one bit of its port."""
        port = re.sub(r"\[\d+\]$", "", port_bit)
        bits = self.blocks[instance.cell].module.port_bits(port)
        return instance.pins[port][bits.index(port_bit)]

    def trace(self, output):
        chain = Chain(output)
        net = output
        seen = set()
        while net not in self.inputs:
            if net in seen:
                raise TraceError(f"{output}: the path from {net} closes on itself")
            seen.add(net)
            if net in self.assigned:
                net = self.assigned[net]
                continue
            if net not in self.driver:
                raise TraceError(f"{output}: net {net} after {len(chain.flops)} flops has no driver")
            instance, pin = self.driver[net]
            cell = self.cells.get(instance.cell)
            if instance.cell in self.blocks:
                inner = self.blocks[instance.cell].chains.get(pin)
                if inner is None:
                    raise TraceError(f"{output}: {instance.name} pin {pin} is no scan output of {instance.cell}")
                chain.flops += [f"{instance.name}/{name}" for name in inner.flops]
                chain.length += inner.length
                chain.inversions += inner.inversions
                for port, inverted in inner.clocks:
                    outer, outer_inverted = self.clock(self.block_net(instance, port))
                    chain.clocks.add((outer, outer_inverted ^ inverted))
                net = self.block_net(instance, inner.input)
            elif self.scan_flop(cell):
                chain.flops.append(instance.name)
                chain.length += 1
                chain.inversions += self.flop_inverts(instance, pin)
                clocked_on = cell.state["clocked_on"].strip()
                port, inverted = self.clock(instance.pins[clocked_on.lstrip("!").strip()][0])
                chain.clocks.add((port, inverted ^ clocked_on.startswith("!")))
                net = instance.pins["SI"][0]
            else:
                polarity = self.single_input(instance, pin)
                if polarity is None:
                    raise TraceError(f"{output}: net {net} after {len(chain.flops)} flops is driven by "
                                     f"{instance.cell} {instance.name}, which is no scan stage")
                chain.inversions += polarity
                net = instance.pins[cell.inputs[0]][0]
        chain.input = net
        return chain

    def trace_all(self):
        problems = []
        for port in self.module.ports:
            if port.startswith("scan_out") and self.module.direction.get(port) == "output":
                for bit in reversed(self.module.port_bits(port)):
                    try:
                        self.chains[bit] = self.trace(bit)
                    except TraceError as error:
                        problems.append(str(error))
        on_chains = {}
        starts = {}
        for chain in self.chains.values():
            if not re.match(r"^scan_in(\[\d+\])?$", chain.input):
                problems.append(f"{chain.output}: starts at the input {chain.input}, which is no scan input")
            starts.setdefault(chain.input, []).append(chain.output)
            for name in chain.flops:
                on_chains.setdefault(name, []).append(chain.output)
            if not chain.clocks:
                problems.append(f"{chain.output}: no flop between {chain.input} and the output")
            elif len(chain.clocks) != 1:
                problems.append(f"{chain.output}: flops on clocks {sorted(chain.clocks)}")
            elif next(iter(chain.clocks))[1]:
                problems.append(f"{chain.output}: flops on the falling edge of {next(iter(chain.clocks))[0]}")
        for start, outputs in starts.items():
            if len(outputs) > 1:
                problems.append(f"{start} feeds {len(outputs)} chains: {' '.join(outputs)}")
        for name, outputs in on_chains.items():
            if len(outputs) > 1:
                problems.append(f"{name} is on {len(outputs)} chains: {' '.join(outputs)}")
        orphans = [instance.name for instance in self.module.instances
                   if self.scan_flop(self.cells.get(instance.cell)) and instance.name not in on_chains]
        if orphans:
            problems.append(f"{len(orphans)} scan flops are on no chain from a scan output, first {orphans[0]}")
        return problems


def bit_index(bit):
    found = re.search(r"\[(\d+)\]$", bit)
    return int(found.group(1)) if found else 0


def write_include(level, path):
    chains = sorted(level.chains.values(), key=lambda chain: bit_index(chain.output))
    lengths = ", ".join(str(chain.length) for chain in chains)
    inverted = ", ".join(f"1'b{chain.inversions % 2}" for chain in chains)
    inputs = ", ".join(str(bit_index(chain.input)) for chain in chains)
    with open(path, "w") as handle:
        handle.write(f"// {os.path.basename(path)} : scan chains of {level.module.name}, traced from its netlist\n")
        handle.write(f"localparam int CHAINS                  = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH   [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inverted}}};\n")
        handle.write(f"localparam int CHAIN_INPUT    [CHAINS] = '{{{inputs}}};\n")


def write_report(level, path, netlist_path, problems):
    with open(path, "w") as handle:
        handle.write(f"{level.module.name} from {netlist_path}\n")
        for chain in sorted(level.chains.values(), key=lambda chain: bit_index(chain.output)):
            clocks = " ".join(port for port, _ in sorted(chain.clocks))
            handle.write(f"chain {chain.input} to {chain.output}: {chain.length} flops, "
                         f"{chain.inversions} inverting stages, output {'inverted' if chain.inversions % 2 else 'true'}, "
                         f"clock {clocks}\n")
        for problem in problems:
            handle.write(f"problem: {problem}\n")


def damage(path, chains, kind, chain_output, out):
    """Writes a copy of the netlist with one fault on the named chain:
    enable ties a flop's SE low, swap exchanges two flops' SI nets."""
    chain = chains[chain_output]
    middle = len(chain.flops) // 2
    with open(path) as handle:
        text = handle.read()
    if kind == "enable":
        names = [chain.flops[middle]]
        pin = "SE"
    else:
        names = [chain.flops[middle], chain.flops[middle + 2]]
        pin = "SI"
    spans = []
    for name in names:
        start = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text).start()
        end = text.index(";", start)
        connection = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
        spans.append((start + connection.start(1), start + connection.end(1)))
    if kind == "enable":
        replacements = ["1'b0"]
    else:
        replacements = [text[spans[1][0]:spans[1][1]], text[spans[0][0]:spans[0][1]]]
    for (start, end), replacement in sorted(zip(spans, replacements), reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(out, "w") as handle:
        handle.write(text)
    print(f"{out}: {kind} fault on the chain to {chain_output} at {' and '.join(names)}")


def main():
    parser = argparse.ArgumentParser(description="traces each scan chain of a netlist from its scan output back to its input")
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block that the level instantiates")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--include", help="SystemVerilog include with each chain's length, polarity and input")
    parser.add_argument("--report", help="listing of the chains")
    parser.add_argument("--damage", action="append", default=[], metavar="KIND:COPY",
                        help="instead of the include, write a copy with one fault, KIND enable or swap")
    parser.add_argument("--damage-chain", default="scan_out[3]", help="scan output of the chain to damage")
    arguments = parser.parse_args()

    cells = liberty.read_cells(arguments.liberty)
    blocks = {}
    for path in arguments.block:
        for name, module in netlist.read(path).items():
            block = Level(module, cells, blocks)
            problems = block.trace_all()
            for problem in problems:
                print(f"{name}: {problem}")
            if problems:
                return 1
            blocks[name] = block
    modules = netlist.read(arguments.netlist)
    if len(modules) != 1:
        print(f"{arguments.netlist}: {len(modules)} modules, one expected")
        return 1
    level = Level(next(iter(modules.values())), cells, blocks)
    problems = level.trace_all()

    if arguments.damage:
        for request in arguments.damage:
            kind, copy = request.split(":", 1)
            damage(arguments.netlist, level.chains, kind, arguments.damage_chain, copy)
        return 0
    if arguments.report:
        write_report(level, arguments.report, arguments.netlist, problems)
    flops = sum(chain.length for chain in level.chains.values())
    print(f"{level.module.name} from {arguments.netlist}: {len(level.chains)} chains, {flops} scan flops")
    for chain in sorted(level.chains.values(), key=lambda chain: bit_index(chain.output)):
        print(f"{chain.input:>12s} to {chain.output:<12s} {chain.length:5d} flops, "
              f"{chain.inversions:5d} inverting stages, clock {' '.join(port for port, _ in chain.clocks)}")
    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        return 1
    if arguments.include:
        write_include(level, arguments.include)
    return 0


if __name__ == "__main__":
    sys.exit(main())
