#!/usr/bin/env python3
# ============================================================================
# compare_views.py : top's timing view against the flat model, by port group
# ============================================================================

import argparse
import bisect
import re
import sys

SLEW_PS = 20.0
LOAD_FF = 5.0

GROUPS = [
    ("tap data, lane L", r"tap(\d)_[cs]_t(data|keep|user|last|valid)"),
    ("out*_tready", r"out\d_tready"),
    ("out data, lane L", r"out(\d)_t(data|keep|user|last|valid|id)"),
    ("reg inputs", r"reg_(req|we|addr|wdata)"),
    ("reg outputs", r"reg_(ack|rdata)"),
    ("rst", r"rst"),
    ("scan_in", r"scan_in"),
    ("scan_out", r"scan_out"),
    ("clk_div4_w", r"clk_div4_w"),
    ("clk_div4_n", r"clk_div4_n"),
]


def group_of(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    for name, pattern in GROUPS:
        match = re.fullmatch(pattern, base)
        if match:
            return name.replace("L", match.group(1)) if "lane L" in name else name
    return None


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

def parse_groups(text):
    """Nested (name, argument, attributes, children) groups of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;|(\}))',
                       re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError("unparsed Liberty text near: %r" % text[position:position + 80])
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6)
        else:
            stack.pop()
    if len(stack) != 1:
        raise ValueError("unbalanced braces in Liberty text")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    weight = (point - low) / (high - low)
    return values[index] + weight * (values[index + 1] - values[index])


def table_value(group, templates):
    attributes = group[2]
    data = numbers(attributes.get("values", ""))
    if not data:
        raise ValueError("table without values: %s" % group[0])
    if group[1] == "scalar":
        return data[0]
    template = templates[group[1]]
    variables = [template.get("variable_%d" % n) for n in (1, 2) if "variable_%d" % n in template]
    axes = [numbers(attributes.get("index_%d" % n, template.get("index_%d" % n, "")))
            for n in range(1, len(variables) + 1)]
    points = [LOAD_FF if variable == "total_output_net_capacitance" else SLEW_PS for variable in variables]
    if len(axes) == 1:
        return interpolate(axes[0], data, points[0])
    rows = [data[row * len(axes[1]):(row + 1) * len(axes[1])] for row in range(len(axes[0]))]
    column = [interpolate(axes[1], row, points[1]) for row in rows]
    return interpolate(axes[0], column, points[0])


def read_view(path):
    """{pin: {kind: value}}, kind one of setup, hold, late, early."""
    with open(path) as file:
        root = parse_groups(file.read())
    library = root[3][0]
    templates = {group[1]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == "bcm_top"]
    if not cells:
        raise ValueError("%s: no cell bcm_top" % path)
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(child for child in group[3] if child[0] == "pin")
    result = {}
    for pin in pins:
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = {"setup_rising": "setup", "hold_rising": "hold"}.get(timing[2].get("timing_type"))
            if kind is None and timing[2].get("timing_type") == "rising_edge":
                kind = "early" if "sdf_cond" in timing[2] else "late"
            if kind is None or timing[2].get("related_pin") != "clk_root":
                continue
            names = {"setup": ("rise_constraint", "fall_constraint"),
                     "hold": ("rise_constraint", "fall_constraint"),
                     "late": ("cell_rise", "cell_fall"),
                     "early": ("cell_rise", "cell_fall")}[kind]
            values = [table_value(table, templates) for table in timing[3] if table[0] in names]
            if not values:
                raise ValueError("%s: %s arc of %s has no table" % (path, kind, pin[1]))
            value = min(values) if kind == "early" else max(values)
            entry = result.setdefault(pin[1], {})
            entry[kind] = min(entry[kind], value) if kind == "early" and kind in entry \
                else max(entry.get(kind, value), value)
    return result


def read_forwarded(path):
    with open(path) as file:
        return {line.split()[0]: float(line.split()[1]) for line in file if line.strip()}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True,
                        help="CORNER:VIEW_LIB:FLAT_LIB:FLAT_FORWARDED")
    arguments = parser.parse_args()

    print("Top's timing view against the flat model of the same layout, clk_root arcs,")
    print("evaluated at %.0f ps slew and %.0f fF load. Worst over each group; the" % (SLEW_PS, LOAD_FF))
    print("difference is view minus flat (positive: the view is pessimistic for setup")
    print("and late clock-to-output, optimistic for early clock-to-output).")
    print()
    header = "%-20s %-6s %-3s %7s %10s %10s %9s %19s" % (
        "group", "check", "cor", "ports", "view (ps)", "flat (ps)", "diff", "per-port diff range")
    print(header)
    print("-" * len(header))
    failures = 0
    for spec in arguments.corner:
        corner, view_path, flat_path, forwarded_path = spec.split(":")
        view = read_view(view_path)
        flat = read_view(flat_path)
        for port, arrival in read_forwarded(forwarded_path).items():
            flat.setdefault(port, {})["late"] = arrival
        groups = {}
        for pin in sorted(set(view) | set(flat)):
            name = group_of(pin)
            if name is None:
                print("no group for port %s" % pin, file=sys.stderr)
                failures += 1
                continue
            groups.setdefault(name, []).append(pin)
        for name in sorted(groups):
            for kind in ("setup", "hold", "late", "early"):
                pairs = [(view.get(pin, {}).get(kind), flat.get(pin, {}).get(kind)) for pin in groups[name]]
                pairs = [pair for pair in pairs if pair != (None, None)]
                if not pairs:
                    continue
                missing = [pair for pair in pairs if None in pair]
                worst = min if kind == "early" else max
                view_values = [pair[0] for pair in pairs if pair[0] is not None]
                flat_values = [pair[1] for pair in pairs if pair[1] is not None]
                view_text = "%.1f" % worst(view_values) if view_values else "none"
                flat_text = "%.1f" % worst(flat_values) if flat_values else "none"
                if view_values and flat_values:
                    difference = "%+.1f" % (worst(view_values) - worst(flat_values))
                else:
                    difference = "-"
                per_port = [pair[0] - pair[1] for pair in pairs if None not in pair]
                spread = "%+.1f .. %+.1f" % (min(per_port), max(per_port)) if per_port else "-"
                if missing:
                    spread += " (%d unpaired)" % len(missing)
                    failures += 1
                print("%-20s %-6s %-3s %7d %10s %10s %9s %19s" % (
                    name, {"late": "c2q max", "early": "c2q min"}.get(kind, kind), corner, len(pairs),
                    view_text, flat_text, difference, spread))
    if failures:
        print("FAIL %d groups or ports without an arc on one side" % failures)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
