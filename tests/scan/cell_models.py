#!/usr/bin/env python3
# =====================================================================
# cell_models.py : simulation models of the kit's cells
# =====================================================================
import argparse
import re
import sys

import liberty


def ports(cell):
    words = [f"    output logic {name}" for name in cell.outputs]
    words += [f"    input  logic {name}" for name in cell.inputs]
    return ",\n".join(words)


def logic_model(cell):
    lines = [f"module {cell.name} (", ports(cell), ");"]
    for name, function in cell.outputs.items():
        lines.append(f"    assign {name} = {liberty.verilog_expression(function)};")
    return lines


def state_model(cell):
    state = cell.state
    variable, complement = state["names"]
    lines = [f"module {cell.name} (", ports(cell), ");"]
    lines.append(f"    logic {variable};")
    lines.append(f"    logic {complement};")
    if state["group"] == "ff":
        clock = state["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"    always_ff @({edge} {clock.lstrip('!').strip()}) begin")
        lines.append(f"        {variable} <= {liberty.verilog_expression(state['next_state'])};")
        lines.append("    end")
    else:
        lines.append("    always_latch begin")
        lines.append(f"        if ({liberty.verilog_expression(state['enable'])}) begin")
        lines.append(f"            {variable} = {liberty.verilog_expression(state['data_in'])};")
        lines.append("        end")
        lines.append("    end")
    lines.append(f"    assign {complement} = ~{variable};")
    for name, function in cell.outputs.items():
        lines.append(f"    assign {name} = {liberty.verilog_expression(function)};")
    return lines


def empty_cells(path, suffix):
    names = []
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*module\s+(\w+)_ASAP7_75t_R\s*;", line)
            if found:
                names.append(f"{found.group(1)}_ASAP7_75t_{suffix}")
    return names


def main():
    parser = argparse.ArgumentParser(description="writes SystemVerilog models of the cells from their Liberty functions")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--empty", required=True, help="the kit's list of cells without pins (empty.v)")
    parser.add_argument("--suffix", default="L", help="threshold suffix of the cell names")
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere")
    parser.add_argument("--out", required=True, help="models file to write")
    arguments = parser.parse_args()

    cells = liberty.read_cells(arguments.liberty)
    modules = []
    left_out = []
    for name in sorted(cells):
        cell = cells[name]
        if name in arguments.skip:
            continue
        # Cells with a state table (clock gates) or an asynchronous
        # clear or preset have no model here.
        if cell.kind() == "statetable" or (cell.state and ("clear" in cell.state or "preset" in cell.state)):
            left_out.append(name)
            continue
        if cell.kind() == "logic":
            modules.append(logic_model(cell) + ["endmodule"])
        else:
            modules.append(state_model(cell) + ["endmodule"])
    for name in empty_cells(arguments.empty, arguments.suffix):
        if name not in cells:
            modules.append([f"module {name};", "endmodule"])

    with open(arguments.out, "w") as handle:
        handle.write("// " + "=" * 69 + "\n")
        handle.write(f"// {arguments.out.split('/')[-1]} : cell models written from Liberty functions\n")
        handle.write("// " + "=" * 69 + "\n")
        for lines in modules:
            handle.write("\n".join(lines) + "\n\n")
    print(f"{len(modules)} cell models written to {arguments.out}; without a model: {' '.join(left_out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
