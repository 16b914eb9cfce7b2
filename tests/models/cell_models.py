#!/usr/bin/env python3
# ============================================================================
# cell_models.py : zero-delay cell models from Liberty functions
# ============================================================================

import argparse
import fnmatch
import gzip
import re
import sys

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


# ----------------------------------------------------------------------------
# Netlist cells
# ----------------------------------------------------------------------------

def used_cells(netlists):
    cells = set()
    for path in netlists:
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if match and CELL_SUFFIX.search(match.group(1)):
                    cells.add(match.group(1))
    return cells


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(path, wanted, cells):
    stack = []
    with open_text(path) as liberty:
        for line in liberty:
            header = GROUP.match(line)
            if header:
                kind, argument = header.group(1), header.group(2).strip().strip('"')
                entry = None
                if kind == "cell" and len(stack) == 1 and argument in wanted:
                    entry = cells[argument] = {"pins": {}, "ff": None, "latch": None, "icg": None}
                elif len(stack) == 2 and isinstance(stack[1], dict):
                    cell = stack[1]
                    if kind == "pin":
                        entry = cell["pins"].setdefault(argument, {})
                    elif kind in ("ff", "latch"):
                        entry = cell[kind] = {"vars": [v.strip() for v in argument.split(",")]}
                stack.append(entry)
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack and isinstance(stack[-1], dict):
                    target = stack[-1]
                    if len(stack) == 2:
                        if attribute.group(1) == "clock_gating_integrated_cell":
                            target["icg"] = attribute.group(2).strip()
                    else:
                        target[attribute.group(1)] = attribute.group(2).strip()
            closed = line.count("}") - (line.count("{") - (1 if header else 0))
            for _ in range(closed):
                stack.pop()


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------

def expression(function, rename):
    text = function.replace("*", " & ").replace("+", " | ").replace("!", "~")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: rename.get(m.group(1), m.group(1)), text)
    text = re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", text))
    return " ".join(text.split())


def model(name, cell):
    pins = cell["pins"]
    inputs = sorted(p for p, a in pins.items() if a.get("direction") == "input")
    outputs = sorted(p for p, a in pins.items() if a.get("direction") == "output")
    if not outputs and not inputs:
        return f"module {name};\nendmodule\n"
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    for pin in outputs:
        lines.append(f"  output {pin};")
    for pin in inputs:
        lines.append(f"  input {pin};")

    rename = {}
    if cell["icg"]:
        # Latch open while CLK is low, gate ANDed with CLK
        if cell["icg"] != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            raise SystemExit(f"cell_models: clock gate {name} ({cell['icg']}) is not supported")
        lines += ["  reg state;",
                  "  always @(CLK or ENA or SE)",
                  "    if (CLK === 1'b0) state = ENA | SE;",
                  "    else if (CLK !== 1'b1 && state !== (ENA | SE)) state = 1'bx;",
                  "  assign GCLK = CLK & state;",
                  "endmodule", ""]
        return "\n".join(lines)

    if cell["ff"]:
        ff = cell["ff"]
        if set(ff) - {"vars", "clocked_on", "next_state", "power_down_function"}:
            raise SystemExit(f"cell_models: flop {name} has set or clear pins, not supported")
        rename = {ff["vars"][0]: "state", ff["vars"][1]: "(~state)"}
        clock = ff["clocked_on"].replace(" ", "")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines += ["  reg state;",
                  f"  always @({edge} {clock.lstrip('!')})",
                  f"    state <= {expression(ff['next_state'], {})};",
                  "  always @(cell_hooks::scramble)",
                  "    if (!cell_hooks::kept($sformatf(\"%m\"))) begin",
                  "      state = 1'bx;",
                  "      cell_hooks::scrambled++;",
                  "    end"]
    elif cell["latch"]:
        latch = cell["latch"]
        if set(latch) - {"vars", "data_in", "enable", "power_down_function"}:
            raise SystemExit(f"cell_models: latch {name} has set or clear pins, not supported")
        rename = {latch["vars"][0]: "state", latch["vars"][1]: "(~state)"}
        enable = expression(latch["enable"], {})
        data = expression(latch["data_in"], {})
        lines += ["  reg state;",
                  "  wire open = " + enable + ";",
                  f"  always @(open or {' or '.join(inputs)})",
                  f"    if (open === 1'b1) state = {data};",
                  f"    else if (open !== 1'b0 && state !== ({data})) state = 1'bx;"]

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise SystemExit(f"cell_models: output {name}.{pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, rename)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--netlist", action="append", default=[], required=True)
    parser.add_argument("--physical", action="append", default=[],
                        help="glob of cells with no pins and no Liberty entry")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    wanted = used_cells(args.netlist)
    physical = {c for c in wanted if any(fnmatch.fnmatchcase(c, p) for p in args.physical)}
    wanted -= physical
    cells = {}
    for path in args.lib:
        read_liberty(path, wanted, cells)
    missing = sorted(wanted - set(cells))
    if missing:
        print("cell_models: no Liberty cell for " + ", ".join(missing), file=sys.stderr)
        return 1

    with open(args.output, "w") as out:
        out.write("// Generated by tests/models/cell_models.py from the slow-corner Liberty.\n")
        out.write("// Do not edit. Zero delay, four-state, no timing checks. Needs cell_hooks.sv.\n\n")
        out.write("`timescale 1ns/1ps\n\n")
        for name in sorted(physical):
            out.write(f"module {name};\nendmodule\n\n")
        for name in sorted(cells):
            out.write(model(name, cells[name]) + "\n")
    print(f"cell_models: {len(cells)} cells from {len(args.lib)} libraries, {len(physical)} physical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
