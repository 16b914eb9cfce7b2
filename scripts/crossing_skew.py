#!/usr/bin/env python3
# ============================================================================
# crossing_skew.py : crossing skew per flop pair, by crossing
# ============================================================================

import argparse
import re
import sys

HEADER = ["launch_clock", "capture_clock", "launch", "capture", "launch_ps", "capture_ps",
          "skew_ps", "corner", "capture_pins"]
BASE_CLOCK = re.compile(r"^(clk_root|clk_div2|clk_div4)(_lane[0-3]|_w|_n)?$")
TRAILER = re.compile(r"^# end of pairs: (\d+)$")
DATA_PINS = {"D", "SI"}


class Unparsed(Exception):
    pass


def split_register(pin):
    """Level, unit and bus of a register clock pin in the flat netlist."""
    if not pin.endswith("/CLK"):
        raise Unparsed(f"not a register clock pin: {pin}")
    name = pin[: -len("/CLK")]
    level, _, local = name.rpartition("/")
    if level and not re.fullmatch(r"u_lane[0-3]", level):
        raise Unparsed(f"unknown level {level} in {pin}")
    level = level or "top"
    parts = local.split(".")
    units = [index for index, part in enumerate(parts[:-1]) if part.startswith("u_")]
    unit = ".".join(parts[: units[-1] + 1]) if units else ""
    register = ".".join(parts[units[-1] + 1:]) if units else local
    bus = re.sub(r"\$.*$", "", register)
    bus = re.sub(r"\[\d+\]$", "", bus)
    return level, unit, bus


def read_pairs(path, corner):
    pairs = {}
    with open(path) as source:
        lines = source.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        raise Unparsed(f"{path}: header is not {' '.join(HEADER)}")
    trailer = None
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        if trailer is not None:
            raise Unparsed(f"{where}: line after the end of pairs")
        match = TRAILER.match(line)
        if match:
            trailer = int(match.group(1))
            continue
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Unparsed(f"{where}: {len(fields)} fields, not {len(HEADER)}")
        row = dict(zip(HEADER, fields))
        bases = []
        for key in ("launch_clock", "capture_clock"):
            clock = BASE_CLOCK.match(row[key])
            if not clock:
                raise Unparsed(f"{where}: clock {row[key]} is none of clk_root, clk_div2 and clk_div4")
            bases.append(clock.group(1))
        if bases[0] == bases[1]:
            raise Unparsed(f"{where}: {row['launch_clock']} and {row['capture_clock']} are one divider's clock")
        try:
            launch, capture, skew = (float(row[key]) for key in ("launch_ps", "capture_ps", "skew_ps"))
        except ValueError:
            raise Unparsed(f"{where}: arrival or skew is not a number")
        if abs(abs(capture - launch) - skew) > 0.15:
            raise Unparsed(f"{where}: skew {skew} is not the arrivals' difference")
        if row["corner"] != corner:
            raise Unparsed(f"{where}: corner {row['corner']}, expected {corner}")
        pins = set(row["capture_pins"].split(","))
        if not pins or not pins <= DATA_PINS:
            raise Unparsed(f"{where}: capture pins {row['capture_pins']} are not D or SI")
        launch_place = split_register(row["launch"])
        capture_place = split_register(row["capture"])
        key = (row["launch"], row["capture"])
        if key in pairs:
            raise Unparsed(f"{where}: pair listed twice")
        pairs[key] = {
            "clocks": tuple(bases), "launch_ps": launch, "capture_ps": capture, "skew": skew,
            "scan_only": pins == {"SI"}, "launch_place": launch_place, "capture_place": capture_place,
        }
    if trailer is None:
        raise Unparsed(f"{path}: no end-of-pairs line, the file is cut")
    if trailer != len(pairs):
        raise Unparsed(f"{path}: {len(pairs)} pairs, the end line says {trailer}")
    if not pairs:
        raise Unparsed(f"{path}: no pairs")
    return pairs


def crossing_of(pair):
    (launch_level, launch_unit, _), (capture_level, capture_unit, _) = pair["launch_place"], pair["capture_place"]
    # The four lanes are one crossing where launch and capture sit in one lane
    if launch_level == capture_level and launch_level != "top":
        launch_level = capture_level = "u_laneN"
    launch = "/".join(part for part in (launch_level, launch_unit) if part)
    capture = "/".join(part for part in (capture_level, capture_unit) if part)
    kind = "scan link" if pair["scan_only"] else "data"
    return (pair["clocks"][0], pair["clocks"][1], launch, capture, kind)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pairs", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"),
                        help="flat timing's pair file of one corner")
    parser.add_argument("--limit", type=float, default=100.0)
    parser.add_argument("--worst", type=int, default=3, help="worst pairs listed per crossing")
    parser.add_argument("--source", default="", help="line naming the layout, for the report's head")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    out = open(args.output, "w") if args.output else sys.stdout
    corners = [corner for corner, _ in args.pairs]
    by_corner = {}
    try:
        for corner, path in args.pairs:
            by_corner[corner] = read_pairs(path, corner)
    except (Unparsed, OSError) as problem:
        print(f"FAIL unparsed input: {problem}", file=out)
        print(f"FAIL unparsed input: {problem}", file=sys.stderr)
        return 2

    failures = []
    reference = set(by_corner[corners[0]])
    for corner in corners[1:]:
        if set(by_corner[corner]) != reference:
            failures.append(f"the pairs of {corners[0]} and {corner} differ "
                            f"({len(reference ^ set(by_corner[corner]))} pairs in one only)")

    # Crossings and their pairs, over every corner
    crossings = {}
    for corner in corners:
        for key, pair in by_corner[corner].items():
            entry = crossings.setdefault(crossing_of(pair), {"pairs": {}, "bits": set(), "lanes": set()})
            entry["pairs"].setdefault(key, {})[corner] = pair
            entry["bits"].add(re.sub(r"^u_lane[0-3]/", "", key[1]) if pair["launch_place"][0] == pair["capture_place"][0]
                              else key[1])
            if pair["capture_place"][0] != "top":
                entry["lanes"].add(pair["capture_place"][0])

    print("Crossing skew per flop pair, clk_root, clk_div2 and clk_div4, through both levels", file=out)
    print("Generated by scripts/crossing_skew.py from the pair files of scripts/flat_timing.tcl", file=out)
    if args.source:
        print(args.source, file=out)
    for corner, path in args.pairs:
        print(f"  {corner}: {path}, {len(by_corner[corner])} pairs", file=out)
    print(f"Skew is the capture register's clock arrival less the launch register's, each the mean of "
          f"early and late from the clk_root pin; limit {args.limit:.0f} ps at every corner.", file=out)
    print("A crossing inside a lane is listed once for the four lanes as u_laneN. Bits are the capture "
          "registers of one lane, pairs those of every lane.", file=out)

    worst_cols = "".join(f" {('worst ' + corner):>9}" for corner in corners)
    print("", file=out)
    print(f"{'launch':<9} {'capture':<9} {'kind':<9} {'lanes':>5} {'bits':>5} {'pairs':>6}{worst_cols}  "
          f"{'launch unit':<34} capture unit", file=out)
    over = []
    ordered = sorted(crossings.items(), key=lambda item: (item[0][4], item[0][0], item[0][1], item[0][2], item[0][3]))
    for (launch_clock, capture_clock, launch, capture, kind), entry in ordered:
        worst = []
        for corner in corners:
            skews = [pair[corner]["skew"] for pair in entry["pairs"].values() if corner in pair]
            worst.append(max(skews) if skews else float("nan"))
        print(f"{launch_clock:<9} {capture_clock:<9} {kind:<9} {len(entry['lanes']) or '-':>5} {len(entry['bits']):>5} "
              f"{len(entry['pairs']):>6}"
              + "".join(f" {value:>9.1f}" for value in worst)
              + f"  {launch:<34} {capture}", file=out)
        for key, pair in entry["pairs"].items():
            for corner, values in pair.items():
                if values["skew"] > args.limit:
                    over.append((values["skew"], corner, key))

    print("", file=out)
    print(f"Worst {args.worst} pairs of each crossing, at the corner of their larger skew (ps)", file=out)
    for (launch_clock, capture_clock, launch, capture, kind), entry in ordered:
        print("", file=out)
        print(f"{launch_clock} -> {capture_clock}, {kind}: {launch} -> {capture}", file=out)
        ranked = sorted(entry["pairs"].items(),
                        key=lambda item: (-max(values["skew"] for values in item[1].values()), item[0]))
        for key, pair in ranked[: args.worst]:
            corner = max(pair, key=lambda name: pair[name]["skew"])
            values = pair[corner]
            print(f"  {corner} {values['skew']:6.1f}  launch {values['launch_ps']:6.1f}  "
                  f"capture {values['capture_ps']:6.1f}  {key[0]} -> {key[1]}", file=out)

    for skew, corner, (launch, capture) in sorted(over, reverse=True):
        failures.append(f"{corner} pair {launch} -> {capture}: {skew:.1f} ps over {args.limit:.0f} ps")

    print("", file=out)
    total = {corner: max(pair["skew"] for pair in by_corner[corner].values()) for corner in corners}
    print("Worst skew: " + ", ".join(f"{total[corner]:.1f} ps at {corner}" for corner in corners)
          + f", over {len(crossings)} crossings", file=out)
    for failure in failures:
        print(f"FAIL {failure}", file=out)
    if failures:
        print(f"crossing-skew: FAIL, {len(failures)} faults", file=out)
        if out is not sys.stdout:
            print(f"crossing-skew: FAIL, {len(failures)} faults (report {args.output})")
            for failure in failures[:10]:
                print(f"FAIL {failure}")
        return 1
    print("crossing-skew: PASS", file=out)
    if out is not sys.stdout:
        print(f"crossing-skew: PASS (report {args.output})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
