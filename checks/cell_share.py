"""SLVT share of the cells and share of flops behind clock gates, per level and for the whole design."""

import argparse
import os
import sys

from netlist import liberty_cells, read_verilog

SLVT_LIMIT = 32.0
GATED_LIMIT = 95.0


def std_cells(module, cells):
    """Instances of kit cells with signal pins; taps, fillers and macros are left out."""
    return [inst for inst in module.instances
            if inst.master in cells and any(pin.get("direction") in ("input", "output")
                                            for pin in cells[inst.master]["pins"].values())]


def slvt(module, cells):
    counted = std_cells(module, cells)
    return sum(1 for inst in counted if inst.master.endswith("_SL")), len(counted)


def drivers(module, cells, modules):
    driven = {}
    for inst in module.instances:
        if inst.master in cells:
            outputs = {name for name, pin in cells[inst.master]["pins"].items() if pin.get("direction") == "output"}
        elif inst.master in modules:
            outputs = {name for name, direction in modules[inst.master].directions.items() if direction == "output"}
        else:
            continue
        for pin, bits in inst.pins.items():
            if pin in outputs:
                for bit in bits:
                    driven[bit] = (inst, pin)
    for left, right in module.assigns:
        driven[left] = ("assign", right)
    return driven


def clock_source(net, module, cells, driven):
    """What a clock net comes from: ('gate', name), ('port', name) or ('other', name)."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in module.directions:
            return ("port", net)
        source = driven.get(net)
        if source is None:
            return ("other", f"undriven net {net}")
        inst, pin = source
        if inst == "assign":
            net = pin
            continue
        cell = cells.get(inst.master)
        if cell is None:
            return ("other", inst.master)
        if cell["gate"]:
            return ("gate", inst.name)
        inputs = [name for name, entry in cell["pins"].items() if entry.get("direction") == "input"]
        function = cell["pins"][pin].get("function", "").strip("() ")
        if len(inputs) == 1 and function.lstrip("!").strip("() ") == inputs[0]:
            net = inst.pins[inputs[0]][0]
            continue
        return ("other", inst.master)
    return ("other", "loop")


def gating(module, cells, modules, flops):
    """Flops of a module, those behind a gate, and those whose clock comes from outside (by port)."""
    driven = drivers(module, cells, modules)
    total = 0
    gated = 0
    by_port = {}
    others = {}
    for inst in module.instances:
        if inst.master in flops:
            clock_pin = flops[inst.master]
            kind, name = clock_source(inst.pins[clock_pin][0], module, cells, driven)
            total += 1
            if kind == "gate":
                gated += 1
            elif kind == "port":
                by_port[name] = by_port.get(name, 0) + 1
            else:
                others[name] = others.get(name, 0) + 1
    return total, gated, by_port, others, driven


def verdict(passed, key, text):
    print(f"{'PASS' if passed else 'FAIL'} {key} {text}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=["slvt", "gating"], required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    for path in (arguments.tile, arguments.top):
        if not os.path.isfile(path):
            print(f"FAIL qrd_{arguments.check} missing netlist {path}")
            return 1
    cells = liberty_cells(arguments.liberty)
    modules = read_verilog([arguments.tile, arguments.top])
    if "qrd_tile" not in modules or "qrd_top" not in modules:
        print(f"FAIL qrd_{arguments.check} the netlists do not hold qrd_tile and qrd_top")
        return 1
    tile = modules["qrd_tile"]
    top = modules["qrd_top"]
    tiles = [inst for inst in top.instances if inst.master == "qrd_tile"]
    print(f"netlists: {arguments.tile} (qrd_tile), {arguments.top} (qrd_top, {len(tiles)} tiles)")
    failures = 0

    if arguments.check == "slvt":
        tile_slvt, tile_cells = slvt(tile, cells)
        top_slvt, top_cells = slvt(top, cells)
        all_slvt = len(tiles) * tile_slvt + top_slvt
        all_cells = len(tiles) * tile_cells + top_cells
        for key, count, total in (("qrd_tile_slvt_share", tile_slvt, tile_cells),
                                  ("qrd_top_slvt_share", top_slvt, top_cells),
                                  ("qrd_design_slvt_share", all_slvt, all_cells)):
            share = 100.0 * count / total if total else 100.0
            failures += verdict(total and share <= SLVT_LIMIT, key,
                                f"{share:.1f}% SLVT ({count} of {total} cells, limit {SLVT_LIMIT:.0f}%)")
        return 1 if failures else 0

    flops = {name: cell["ff"]["clocked_on"].lstrip("!") for name, cell in cells.items() if cell["ff"]}
    tile_total, tile_gated, tile_ports, tile_others, _ = gating(tile, cells, modules, flops)
    top_total, top_gated, top_ports, top_others, top_driven = gating(top, cells, modules, flops)

    # A tile flop on the tile's clock pin counts as gated in the whole design when the top gates that pin.
    all_total = top_total
    all_gated = top_gated
    for inst in tiles:
        kind, _ = clock_source(inst.pins["clk"][0], top, cells, top_driven)
        all_total += tile_total
        all_gated += tile_gated + (tile_ports.get("clk", 0) if kind == "gate" else 0)
        if kind != "port":
            print(f"note: {inst.name} clk comes from {kind}")

    for level, ports, others in (("qrd_tile", tile_ports, tile_others), ("qrd_top", top_ports, top_others)):
        text = ", ".join(f"{count} on port {name}" for name, count in sorted(ports.items()))
        text += "".join(f", {count} behind {name}" for name, count in sorted(others.items()))
        print(f"{level} ungated flops: {text or 'none'}")
    for key, gated, total in (("qrd_tile_gated_flops", tile_gated, tile_total),
                              ("qrd_top_gated_flops", top_gated, top_total),
                              ("qrd_design_gated_flops", all_gated, all_total)):
        share = 100.0 * gated / total if total else 0.0
        failures += verdict(total and share >= GATED_LIMIT, key,
                            f"{share:.1f}% of flops behind clock gates ({gated} of {total}, limit {GATED_LIMIT:.0f}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
