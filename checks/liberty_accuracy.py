"""Tile Liberty view against the tile's own timing: every arc within a share of the clock period."""

import argparse
import bisect
import os
import re
import sys

# Operating point of the comparison: ports switch in zero time and outputs drive the SDC's 5 fF.
# An output's tables count the whole net, and the timer adds the pin's own capacitance (the tile's
# wire behind the pin) to the load, so the view is read at that capacitance plus 5 fF.
POINT = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}
LOAD_FF = 5.0
TABLES = {"rise": ("rise_constraint", "cell_rise"), "fall": ("fall_constraint", "cell_fall")}


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    k = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[k]) / (axis[k + 1] - axis[k])
    return values[k] + share * (values[k + 1] - values[k])


def evaluate(table, templates, pin_capacitance):
    if table["template"] == "scalar":
        return table["values"][0][0]
    variables, indices = templates[table["template"]]
    indices = table.get("indices") or indices
    values = table["values"]
    point = dict(POINT, total_output_net_capacitance=pin_capacitance + LOAD_FF)
    if len(variables) == 1:
        return interpolate(indices[0], values[0] if len(values) == 1 else [row[0] for row in values],
                           point[variables[0]])
    rows = [interpolate(indices[1], row, point[variables[1]]) for row in values]
    return interpolate(indices[0], rows, point[variables[0]])


def read_view(path):
    """Late arcs of the view: (pin, timing type, edge) to the table value at the comparison point."""
    text = open(path).read().replace("\\\n", " ")
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indices = [numbers(index) for index in re.findall(r"index_\d\s*\(\"([^\"]*)\"\)", body)]
        templates[match.group(1)] = (variables, indices)

    arcs = {}
    capacitance = {}
    pin = None
    timing = None
    table = None
    depth = 0
    for line in text.split("\n"):
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin = match.group(1)
        match = re.match(r"capacitance\s*:\s*([-\d.eE+]+)", stripped)
        if match and pin is not None:
            capacitance[pin] = float(match.group(1))
        if stripped.startswith("timing()"):
            timing = {"pin": pin, "tables": {}, "depth": depth}
        elif timing is not None:
            match = re.match(r"(timing_type|sdf_cond)\s*:\s*\"?([^\";]*)", stripped)
            if match:
                timing[match.group(1)] = match.group(2)
            match = re.match(r"(\w+)\((\w+)\)\s*\{", stripped)
            if match:
                table = {"name": match.group(1), "template": match.group(2), "values": [], "indices": []}
            elif table is not None:
                match = re.match(r"index_\d\s*\(\"([^\"]*)\"\)", stripped)
                if match:
                    table["indices"].append(numbers(match.group(1)))
                if stripped.startswith("values"):
                    table["values"] = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", stripped)]
        depth += line.count("{") - line.count("}")
        if table is not None and stripped.startswith("}"):
            timing["tables"][table["name"]] = table
            table = None
        elif timing is not None and depth <= timing["depth"]:
            if "sdf_cond" not in timing and "timing_type" in timing:
                for edge, names in TABLES.items():
                    for name in names:
                        if name in timing["tables"]:
                            arcs[(timing["pin"], timing["timing_type"], edge)] = evaluate(
                                timing["tables"][name], templates, capacitance.get(timing["pin"], 0.0))
            timing = None
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--measured", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    arguments = parser.parse_args()
    label = f"qrd_tile_liberty_{arguments.corner}"
    limit = arguments.period_ps * arguments.limit_pct / 100.0

    for path in (arguments.view, arguments.measured):
        if not os.path.isfile(path):
            print(f"FAIL {label} missing {path}")
            return 1
    arcs = read_view(arguments.view)
    measured = {}
    for line in open(arguments.measured):
        pin, kind, edge, value = line.split()
        measured[(pin, kind, edge)] = float(value)
    compared = {key: value for key, value in arcs.items() if key[1] in
                ("setup_rising", "hold_rising", "rising_edge", "max_clock_tree_path", "min_clock_tree_path")}
    if not compared:
        print(f"FAIL {label} no timing arcs read from {arguments.view}")
        return 1

    worst = None
    over = []
    missing = [key for key in compared if key not in measured]
    extra = [key for key in measured if key not in compared]
    for key, value in compared.items():
        if key not in measured:
            continue
        error = value - measured[key]
        if worst is None or abs(error) > abs(worst[0]):
            worst = (error, key, value, measured[key])
        if abs(error) > limit:
            over.append(key)
    kinds = {}
    for key in over:
        kinds[key[1]] = kinds.get(key[1], 0) + 1
    for key in missing[:5]:
        print(f"{label}: {' '.join(key)} is in the view, but the tile has no such path")
    # A path that the view leaves out is reported, not failed: test_mode, for one, is held constant in
    # every mode at the top.
    for key in extra[:5]:
        print(f"{label}: note: {' '.join(key)} is timed in the tile, but the view has no such arc")
    error, key, value, figure = worst
    passed = not over and not missing
    print(f"{'PASS' if passed else 'FAIL'} {label} worst error {error:+.1f} ps at {' '.join(key)} (view {value:.1f}, "
          f"tile {figure:.1f}); {len(over)} of {len(compared)} arcs over {limit:.1f} ps"
          f"{' (' + ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())) + ')' if kinds else ''}"
          f"{f'; {len(missing)} arcs without a path' if missing else ''}"
          f"{f'; {len(extra)} paths without an arc' if extra else ''}; view {arguments.view}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
