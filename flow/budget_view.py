#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib

REFERENCE_SLEW_PS = 20.0   # clock and data slew at a bank pin in the top
REFERENCE_LOAD_FF = 10.0   # the bank's own sign-off load on its outputs


def fail(message):
    print(f"budget_view: {message}", file=sys.stderr)
    sys.exit(1)


# PORT BUDGETS
def read_budgets(path, mode):
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    budgets = []
    for entry in entries:
        if mode not in entry.get("modes", [mode]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        budgets.append((names, entry.get("input_ns"), entry.get("output_ns")))
    if not budgets:
        fail(f"no port budgets for mode {mode} in {path}")
    return budgets


# The last entry that names the bus binds, as each named entry after "*" tightens it.
def window(budgets, bus, direction):
    found = None
    for names, inputs, outputs in budgets:
        value = inputs if direction == "input" else outputs
        if value is not None and any(fnmatch.fnmatchcase(bus, name) for name in names):
            found = value
    if found is None:
        fail(f"no {direction} budget for {bus}")
    return found[0] * 1000.0, found[1] * 1000.0


# TOP CONSTRAINTS
# Where the text creates clk from the grade's $period (functional mode), the period is --period, the grade's.
def read_constraints(path, period_ps):
    with open(path) as handle:
        text = handle.read()
    period = re.search(r"^create_clock -name clk -period (\$period|[\d.]+) ", text, re.M)
    setup = re.search(r"^set_clock_uncertainty -setup ([\d.]+) \[get_clocks \{?[^\]]*\bclk\b", text, re.M)
    hold = re.search(r"^set_clock_uncertainty -hold ([\d.]+) \[get_clocks \{?[^\]]*\bclk\b", text, re.M)
    early = re.search(r"^set_timing_derate -early ([\d.]+)\s*$", text, re.M)
    late = re.search(r"^set_timing_derate -late ([\d.]+)\s*$", text, re.M)
    for name, match in (("clk period from the grade", period), ("setup uncertainty", setup), ("hold uncertainty", hold),
                        ("early derate", early), ("late derate", late)):
        if match is None:
            fail(f"no {name} in {path}")
    if period is not None and period.group(1) == "$period" and period_ps is None:
        fail(f"{path} takes the period from the grade: give --period")
    return {"period": period_ps if period.group(1) == "$period" else float(period.group(1)), "setup": float(setup.group(1)), "hold": float(hold.group(1)),
            "early": float(early.group(1)), "late": float(late.group(1))}


def read_arrival(path):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "clk":
                return float(fields[2])
    fail(f"no arrival of clk in {path}")


# LIBERTY
def block_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        body = text[match.end():block_end(text, match.start())]
        variables = re.findall(r"variable_\d\s*:\s*(\w+);", body)
        indices = [[float(value) for value in index.split(",")] for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[match.group(1)] = (variables, indices)
    return templates


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for low in range(len(axis) - 1):
        if point <= axis[low + 1] or low == len(axis) - 2:
            share = (point - axis[low]) / (axis[low + 1] - axis[low])
            return values[low] + share * (values[low + 1] - values[low])


def value_at(template, rows):
    variables, indices = template
    points = [REFERENCE_LOAD_FF if "capacitance" in variable else REFERENCE_SLEW_PS for variable in variables]
    if len(indices) == 1:
        return interpolate(indices[0], rows[0], points[0])
    column = [interpolate(indices[1], row, points[1]) for row in rows]
    return interpolate(indices[0], column, points[0])


TABLE = re.compile(r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{\s*values\(([^;]*)\);')


def move_tables(body, templates, tables, target):
    """Shifts every table of the kinds given so that it reads target at the reference point."""
    def shifted(match):
        if match.group(1) not in tables:
            return match.group(0)
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
        if match.group(2) == "scalar":
            offset = target - rows[0][0]
        else:
            if match.group(2) not in templates:
                fail(f"no template {match.group(2)}")
            offset = target - value_at(templates[match.group(2)], rows)
        lines = ['"' + ",".join(f"{value + offset:.2f}" for value in row) + '"' for row in rows]
        return f"{match.group(1)}({match.group(2)}) {{\n values(" + ",\\\n ".join(lines) + ");"
    return TABLE.sub(shifted, body)


# BUDGET VIEW
# Every pin, load and clock tree arc of the bank's own view stays, and each port arc moves so that, at the
# reference point, it takes exactly the part of the period that the budget leaves inside the bank. The max view
# holds the late clock-to-output delays and setup checks, the min view the early delays and hold checks. As in
# flat timing, the functional mode budgets the data ports and the shift mode the scan ports; the others keep
# their own arcs.
def budget_view(text, templates, budgets, constraints, arrival, mode, side):
    period, late, early = constraints["period"], constraints["late"], constraints["early"]
    moved = 0
    pieces = []
    position = 0
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        if match.start() < position:
            continue
        end = block_end(text, match.start())
        body = text[match.start():end]
        name = match.group(1)
        direction = re.search(r"direction\s*:\s*(\w+);", body).group(1)
        groups = list(re.finditer(r"timing\(\)\s*\{", body))
        kinds = [re.search(r"timing_type\s*:\s*(\w+);", body[group.start():block_end(body, group.start())]).group(1)
                 for group in groups]
        port_arcs = [kind for kind in kinds if kind in ("rising_edge", "setup_rising", "hold_rising")]
        scan = name.startswith("scan_")
        if name != "clk" and port_arcs and scan == (mode == "shift"):
            bus = re.sub(r"\[\d+\]$", "", name)
            low, high = window(budgets, bus, direction)
            if direction == "output":
                if side == "max":
                    target, tables = (arrival + period - high - constraints["setup"]) / late, ("cell_rise", "cell_fall")
                else:
                    target, tables = (arrival + constraints["hold"] - low) / early, ("cell_rise", "cell_fall")
                wanted = ("rising_edge",)
            else:
                if side == "max":
                    target, wanted = period - constraints["setup"] - arrival - high, ("setup_rising",)
                else:
                    target, wanted = arrival + low - constraints["hold"], ("hold_rising",)
                tables = ("rise_constraint", "fall_constraint")
            for group in reversed(groups):
                group_end = block_end(body, group.start())
                group_body = body[group.start():group_end]
                kind = re.search(r"timing_type\s*:\s*(\w+);", group_body).group(1)
                if kind in wanted:
                    body = body[:group.start()] + move_tables(group_body, templates, tables, target) + body[group_end:]
                    moved += 1
        pieces.append(text[position:match.start()])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), moved


def main():
    parser = argparse.ArgumentParser(description="Writes the bank's budget view for one mode, corner and side.")
    parser.add_argument("--view", required=True, help="the bank's own timing view at the corner")
    parser.add_argument("--arrival", required=True, help="the bank's mean register clock arrival at the corner")
    parser.add_argument("--budgets", required=True, help="the bank's sign-off configuration with its port budgets")
    parser.add_argument("--constraints", required=True, help="the top's constraints of the mode")
    parser.add_argument("--period", type=float, help="the grade's clk period in ps")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--side", required=True, choices=("min", "max"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.view) as handle:
        text = handle.read()
    library = re.search(r"^library \((\w+)\)", text, re.M)
    if library is None:
        fail(f"no library group in {args.view}")
    constraints = read_constraints(args.constraints, args.period)
    arrival = read_arrival(args.arrival)
    budgets = read_budgets(args.budgets, args.mode)
    text, moved = budget_view(text, read_templates(text), budgets, constraints, arrival, args.mode, args.side)
    if not moved:
        fail(f"no port arc moved in {args.view}")
    name = f"{library.group(1)}_{args.mode}_{args.side}"
    text = text.replace(f"library ({library.group(1)})", f"library ({name})", 1)
    header = (f"/* Generated by flow/budget_view.py from {library.group(1)}: the {args.side} arcs of the port "
              f"budgets of mode {args.mode} */\n")
    with open(args.output, "w") as handle:
        handle.write(header + text)
    print(f"budget_view: {name}, {moved} arcs moved, register arrival {arrival:.1f} ps, period "
          f"{constraints['period']:.0f} ps")


if __name__ == "__main__":
    main()
