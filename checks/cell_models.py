"""Zero-delay Verilog models of the kit cells that the netlists use, from their Liberty functions."""

import argparse
import sys

from netlist import liberty_cells, read_verilog, verilog_expression


def model(cell):
    pins = cell["pins"]
    inputs = sorted(name for name, pin in pins.items() if pin.get("direction") == "input")
    outputs = sorted(name for name, pin in pins.items() if pin.get("direction") == "output")
    lines = [f"module {cell['name']} ("]
    lines.append(",\n".join([f"  input {name}" for name in inputs] + [f"  output {name}" for name in outputs]))
    lines.append(");")

    if cell["gate"]:
        # Only the latch-before-AND gate of the kit is modelled; its latch is open while the clock is low.
        if cell["gate"] != "latch_posedge_precontrol":
            raise ValueError(f"{cell['name']}: clock gate kind {cell['gate']} is not modelled")
        role = {key: name for name, pin in pins.items() for key in pin if key.startswith("clock_gate_")}
        clock, enable, test, out = (role[key] for key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                                          "clock_gate_test_pin", "clock_gate_out_pin"))
        lines.append("  reg open;")
        lines.append(f"  always @({clock} or {enable} or {test})")
        lines.append(f"    if (!{clock})")
        lines.append(f"      open = {enable} | {test};")
        lines.append(f"  assign {out} = {clock} & open;")
    elif cell["ff"]:
        flop = cell["ff"]
        state, inverse = flop["states"]
        if "clear" in flop or "preset" in flop:
            raise ValueError(f"{cell['name']}: flops with clear or preset are not modelled")
        clock = flop["clocked_on"]
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge} {clock.lstrip('!')})")
        lines.append(f"    {state} <= {verilog_expression(flop['next_state'])};")
    elif cell["latch"]:
        latch = cell["latch"]
        state, inverse = latch["states"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @*")
        lines.append(f"    if ({verilog_expression(latch['enable'])})")
        lines.append(f"      {state} = {verilog_expression(latch['data_in'])};")

    if not cell["gate"]:
        for name in outputs:
            function = pins[name].get("function")
            if function is None:
                raise ValueError(f"{cell['name']}: output {name} has no function")
            lines.append(f"  assign {name} = {verilog_expression(function)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = read_verilog(arguments.netlist)
    used = {}
    for module in modules.values():
        for instance in module.instances:
            used.setdefault(instance.master, set()).update(instance.pins)
    cells = liberty_cells(arguments.liberty)

    text = []
    missing = []
    for master in sorted(used):
        if master in modules:
            continue
        if master in cells:
            text.append(model(cells[master]))
        elif not used[master]:
            text.append(f"module {master};\nendmodule\n")
        else:
            missing.append(master)
    # Macros keep their own models, given apart from this file.
    with open(arguments.out, "w") as out:
        out.write("\n".join(text))
    print(f"cell models: {len(text)} written to {arguments.out}; without Liberty: {' '.join(missing) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
