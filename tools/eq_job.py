#!/usr/bin/env python3
# ============================================================================
# eq_job.py : eqcheck job and scan-free netlist copy for one level
# ============================================================================
"""Write the eqcheck job for a level and a copy of its netlist without the
scan outputs.

usage: eq_job.py LEVEL NETLIST WORKDIR [--lib FILE]... [--hints DIR]...
                 [--ignore CELL]... [--wall SECONDS]

WORKDIR is the level's real build folder; the reference (eq/ref.v) and the
copy (eq/net.v) lie one folder below it, as eqcheck requires.
"""

import argparse
import pathlib
import re
import sys

# Every clock input of each level, and the scan ports that the layout rewires.
CLOCKS = {
    "bcm_lane": ["clk_root", "clk_div4_i"],
    "bcm_top": ["clk_root", "scan_clk"],
}
SCAN_OUTPUTS = ["scan_out"]


def strip_outputs(text, top, names):
    """Turn the named output ports of module top into plain wires."""
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"eq_job: module {top} not found in the netlist")
    ports = [p.strip() for p in header.group(1).split(",")]
    missing = [n for n in names if n not in ports]
    if missing:
        raise SystemExit(f"eq_job: {top} has no port {', '.join(missing)}")
    kept = ", ".join(p for p in ports if p not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    body_start = header.start(1) + len(kept)
    end = text.index("endmodule", body_start)
    body = text[body_start:end]
    for name in names:
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"wire\1" + name + ";", body, count=1)
        if count != 1:
            raise SystemExit(f"eq_job: no output declaration of {name} in {top}")
    return text[:body_start] + body + text[end:]


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(CLOCKS))
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("workdir", type=pathlib.Path)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--ignore", action="append", default=[])
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    workdir = args.workdir.resolve()
    if workdir != args.workdir.absolute():
        sys.exit(f"eq_job: {args.workdir} passes a symbolic link; give its real path")
    eq_dir = workdir / "eq"
    eq_dir.mkdir(parents=True, exist_ok=True)

    text = args.netlist.read_text()
    (eq_dir / "net.v").write_text(strip_outputs(text, args.level, SCAN_OUTPUTS))

    hints = []
    for hint in args.hints:
        path = pathlib.Path(hint).resolve()
        try:
            hints.append(str(path.relative_to(workdir)))
        except ValueError:
            sys.exit(f"eq_job: hints {hint} must lie below {workdir}")

    lines = [
        "input_paths:",
        "  - ['eq/ref.v', 'eq/ref.v.boxes']",
        "  - ['eq/net.v', 'eq/ref.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        f"liberty_files: {yaml_list(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(CLOCKS[args.level])}",
        "control_rule: off",
        "constants: {scan_en: 0}",
    ]
    if hints:
        lines.append(f"hints: {yaml_list(hints)}")
    if args.ignore:
        lines.append(f"ignored_cells: {yaml_list(args.ignore)}")
    lines += [
        "report_json: 'eq/report.json'",
        "log_file: 'eq/eqcheck.log'",
        "threads: 4",
        f"budget_wall_s: {args.wall}",
    ]
    (eq_dir / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
