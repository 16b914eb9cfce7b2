#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : hold buffer chains of a final netlist, by cause
# ============================================================================
"""Counts the cells that hold repair inserted (instances named holdN) in a
final netlist, grouped into chains, and sorts each chain by the start and
end points of the paths it delays.

Usage: hold_buffers.py --level lane|top --netlist FILE --lef FILE... [--out FILE]

Exits 1 when an input is missing or a line of the netlist is not understood.
"""

import argparse
import collections
import re
import sys

# ----------------------------------------------------------------------------
# Clock sources by level
# ----------------------------------------------------------------------------

# Nets named by the driving pin (instance/pin) or by a port. They follow the
# create_clock and create_generated_clock lines of each level's functional
# SDC; the shift mode's scan clocks take the same trees. The top's clk_root
# tree starts at its root mux, which also passes scan_clk.
CLOCK_SOURCES = {
    "lane": [
        ("port", "clk_root", "clk_root"),
        ("pin", "u_clk_div.g_div2.u_div2_mux.u_clk_ao/Y", "clk_div2"),
        ("pin", "u_clk_div.u_div4_mux.u_clk_ao/Y", "clk_div4"),
        ("port", "clk_div4_i", "clk_div4_i"),
    ],
    "top": [
        ("pin", "u_root_mux.u_clk_ao/Y", "clk_root"),
        ("pin", "u_clk_div.u_div4_mux.u_clk_ao/Y", "clk_div4"),
        ("pin", "u_lane0/clk_div4_o", "clk_div4_lane"),
        ("pin", "u_lane1/clk_div4_o", "clk_div4_lane"),
        ("pin", "u_lane2/clk_div4_o", "clk_div4_lane"),
        ("pin", "u_lane3/clk_div4_o", "clk_div4_lane"),
    ],
}

# Ports and partition pins that name a class of their own
TAP_PORTS = re.compile(r"^tap\d?_")
RESET_PORTS = {"rst", "srst"}
SCAN_PORTS = re.compile(r"^(scan_in|scan_out|scan_en|scan_mode)")

HOLD_NAME = re.compile(r"^hold\d+$")
CLOCK_CELLS = re.compile(r"^(BUF|INV|HB|ICG|CKINV)")
SEQUENTIAL_CLOCK_PINS = {"CLK", "clk"}


# ----------------------------------------------------------------------------
# LEF: pin directions and sizes
# ----------------------------------------------------------------------------

def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"area": 0.0, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == name:
                    name = None
                elif words[1] == pin or re.sub(r"\[\d+\]$", "", words[1]) == pin:
                    pin = None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

PIN_PATTERN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^(){}\s]*)\s*\)")
INSTANCE_HEAD = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*);")


def split_bus(text):
    """Nets of a connection: one name, or the members of a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        members = re.findall(r"\\\S+|[^,{}\s]+", text[1:-1])
        return [member for member in members if "'" not in member]
    if not text or "'" in text:
        return []
    return [text]


def read_netlist(path, masters):
    ports = {}
    instances = {}
    statement = ""
    problems = []
    in_header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if in_header:
                in_header = not line.rstrip().endswith(";")
                continue
            if not statement:
                stripped = line.strip()
                if not stripped or stripped.startswith("//"):
                    continue
                if stripped.startswith(("module", "endmodule", "assign")):
                    in_header = stripped.startswith("module") and not stripped.endswith(";")
                    if stripped.startswith("assign"):
                        problems.append(f"line {number}: assign statements are not followed")
                    continue
                declaration = DECLARATION.match(line)
                if declaration:
                    kind = declaration.group(1)
                    if kind != "wire":
                        for name in declaration.group(5).split(","):
                            ports[name.strip()] = kind
                    continue
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            head = INSTANCE_HEAD.match(statement)
            if not head:
                problems.append(f"line {number}: not understood: {statement.strip()[:80]}")
                statement = ""
                continue
            master, name = head.group(1), head.group(2).rstrip()
            if master not in masters:
                problems.append(f"line {number}: no LEF master {master}")
            pins = {}
            for pin, net in PIN_PATTERN.findall(statement[head.end():]):
                pins[pin] = split_bus(net)
            instances[name.lstrip("\\")] = (master, pins)
            statement = ""
    if statement.strip():
        problems.append("netlist ends inside a statement")
    return ports, instances, problems


def port_base(net):
    return re.sub(r"\[\d+\]$", "", net)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, ports, instances, masters):
        self.ports = ports
        self.instances = instances
        self.masters = masters
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in instances.items():
            directions = masters.get(master, {"pins": {}})["pins"]
            for pin, nets in pins.items():
                direction = directions.get(pin, "INPUT")
                for net in nets:
                    if direction == "OUTPUT":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def port_of(self, net):
        if net.startswith("\\"):
            return None
        base = port_base(net)
        return base if base in self.ports else None

    def master(self, name):
        return self.instances[name][0]

    def is_macro(self, name):
        master = self.master(name)
        return not master.endswith(("_R", "_L", "_SL"))

    def is_sequential(self, name):
        pins = self.instances[name][1]
        return any(pin in SEQUENTIAL_CLOCK_PINS for pin in pins) and not self.master(name).startswith("ICG")

    def input_nets(self, name):
        master, pins = self.instances[name]
        directions = self.masters[master]["pins"]
        return [net for pin, nets in pins.items() if directions.get(pin, "INPUT") != "OUTPUT" for net in nets]

    def output_nets(self, name):
        master, pins = self.instances[name]
        directions = self.masters[master]["pins"]
        return [net for pin, nets in pins.items() if directions.get(pin) == "OUTPUT" for net in nets]


# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

def clock_domains(design, level):
    """Clock of every net of a clock tree, from the level's clock sources."""
    sources = {}
    for kind, where, clock in CLOCK_SOURCES[level]:
        if kind == "port":
            sources[where] = clock
        else:
            instance, pin = where.split("/")
            if instance not in design.instances:
                raise SystemExit(f"clock source {where} not in the netlist")
            nets = design.instances[instance][1].get(pin, [])
            if len(nets) != 1:
                raise SystemExit(f"clock source {where} has {len(nets)} nets")
            sources[nets[0]] = clock
    domain = dict(sources)
    queue = collections.deque(sources)
    while queue:
        net = queue.popleft()
        for name, pin in design.loads.get(net, []):
            if design.is_macro(name) or design.is_sequential(name):
                continue
            if not CLOCK_CELLS.match(design.master(name)):
                continue
            if design.master(name).startswith("ICG") and pin != "CLK":
                continue
            for out in design.output_nets(name):
                if out not in domain:
                    domain[out] = domain[net]
                    queue.append(out)
    return domain


# ----------------------------------------------------------------------------
# Start and end points
# ----------------------------------------------------------------------------

def unit_of(name):
    return name.split(".")[0].split("/")[0]


class Cones:
    def __init__(self, design, domains):
        self.design = design
        self.domains = domains
        self.back = {}
        self.forward = {}

    def clock_of(self, name):
        pins = self.design.instances[name][1]
        for pin in ("CLK", "clk"):
            for net in pins.get(pin, []):
                return self.domains.get(net, "unclocked")
        return "unclocked"

    def startpoints(self, net):
        """Set of (kind, clock or port, unit) that launch into a net."""
        if net in self.back:
            return self.back[net]
        self.back[net] = frozenset()
        found = set()
        port = self.design.port_of(net)
        if port is not None and self.design.ports[port] != "output":
            found.add(("port", port, ""))
        driver = self.design.drivers.get(net)
        if driver is not None:
            name, pin = driver
            if self.design.is_macro(name):
                found.add(("macro", self.design.master(name) + ":" + pin, unit_of(name)))
            elif self.design.is_sequential(name):
                found.add(("register", self.clock_of(name), unit_of(name)))
            else:
                for upstream in self.design.input_nets(name):
                    found |= self.startpoints(upstream)
        self.back[net] = frozenset(found)
        return self.back[net]

    def endpoints(self, net):
        """Set of (kind, clock or port or pin, unit) that a net reaches."""
        if net in self.forward:
            return self.forward[net]
        self.forward[net] = frozenset()
        found = set()
        port = self.design.port_of(net)
        if port is not None and self.design.ports[port] == "output":
            found.add(("port", port, ""))
        for name, pin in self.design.loads.get(net, []):
            found |= self.endpoints_of_pin(name, pin)
        self.forward[net] = frozenset(found)
        return self.forward[net]

    def endpoints_of_pin(self, name, pin):
        design = self.design
        if design.is_macro(name):
            return {("macro", design.master(name) + ":" + pin, unit_of(name))}
        if design.is_sequential(name):
            if pin in ("SI", "SE"):
                return {("scan", self.clock_of(name), unit_of(name))}
            return {("register", self.clock_of(name), unit_of(name))}
        if design.master(name).startswith("ICG"):
            return {("gate", self.clock_of_gate(name), unit_of(name))}
        found = set()
        for out in design.output_nets(name):
            found |= self.endpoints(out)
        return found

    def clock_of_gate(self, name):
        for net in self.design.instances[name][1].get("CLK", []):
            return self.domains.get(net, "unclocked")
        return "unclocked"


# ----------------------------------------------------------------------------
# Chains and classes
# ----------------------------------------------------------------------------

def chains(design):
    """Each chain: the net it starts from, its cells and its load pins."""
    hold = {name for name in design.instances if HOLD_NAME.match(name)}
    result = []
    for name in sorted(hold):
        inputs = design.input_nets(name)
        if len(inputs) != 1:
            raise SystemExit(f"hold cell {name} has {len(inputs)} input nets")
        driver = design.drivers.get(inputs[0])
        if driver is not None and driver[0] in hold:
            continue
        cells = []
        loads = []
        stack = [name]
        while stack:
            cell = stack.pop()
            cells.append(cell)
            for out in design.output_nets(cell):
                for load, pin in design.loads.get(out, []):
                    if load in hold:
                        stack.append(load)
                    else:
                        loads.append((load, pin, out))
                port = design.port_of(out)
                if port is not None:
                    loads.append(("", port, out))
        result.append((inputs[0], cells, loads))
    covered = sum(len(cells) for _, cells, _ in result)
    if covered != len(hold):
        raise SystemExit(f"{len(hold) - covered} hold cells in no chain (a loop of hold cells?)")
    return result


def classify(cones, start_net, loads):
    design = cones.design
    starts = cones.startpoints(start_net)
    ends = set()
    for load, pin, net in loads:
        if load == "":
            ends.add(("port", pin, ""))
        else:
            ends |= cones.endpoints_of_pin(load, pin)

    start_ports = {what for kind, what, _ in starts if kind == "port"}
    end_ports = {what for kind, what, _ in ends if kind == "port"}
    end_macro_pins = {what for kind, what, _ in ends if kind == "macro"}

    if ends and all(kind == "scan" for kind, _, _ in ends):
        launch_trees = sorted({what for kind, what, _ in starts if kind == "register"}) or ["ports"]
        capture_trees = sorted({what for kind, what, _ in ends})
        return f"scan shift, {'/'.join(launch_trees)} to {'/'.join(capture_trees)} tree"
    if any(SCAN_PORTS.match(port) for port in start_ports | end_ports) or \
       any(SCAN_PORTS.match(pin.split(":")[1]) for pin in end_macro_pins):
        return "scan: scan ports and partition scan pins"
    if any(TAP_PORTS.match(port) for port in start_ports):
        return "tap inputs"
    if any(pin.split(":")[1].startswith("tap_") for pin in end_macro_pins):
        return "lane tap pins"
    if start_ports & RESET_PORTS or any(pin.split(":")[1] in RESET_PORTS for pin in end_macro_pins):
        return "reset"
    sram_ends = {what for what in end_macro_pins if what.startswith("fakeram")}
    if sram_ends:
        return "SRAM inputs"
    if start_ports or end_ports:
        groups = sorted({re.sub(r"\d", "N", port) for port in start_ports | end_ports})
        return "ports " + "/".join(groups)
    lane_ends = {what for what in end_macro_pins if what.startswith("bcm_lane")}
    if lane_ends:
        launch = sorted({what for kind, what, _ in starts if kind == "register"})
        return "lane pins from " + "/".join(launch or ["lane outputs"])

    launch = {(what, unit) for kind, what, unit in starts if kind == "register"}
    capture = {(what, unit) for kind, what, unit in ends if kind in ("register", "gate")}
    if any(kind == "macro" for kind, _, _ in starts):
        macros = sorted({what.split(":")[0] for kind, what, _ in starts if kind == "macro"})
        launch.add(("+".join(macros) + " outputs", ""))
    if not launch or not capture:
        return "unresolved"
    launch_clocks = sorted({clock for clock, _ in launch})
    capture_clocks = sorted({clock for clock, _ in capture})
    capture_units = sorted({unit for _, unit in capture})
    pair = "/".join(launch_clocks) + " to " + "/".join(capture_clocks)
    if launch_clocks == capture_clocks:
        return f"within {pair.split(' to ')[0]}, {'/'.join(capture_units)}"
    return f"crossing {pair}, {'/'.join(capture_units)}"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CLOCK_SOURCES))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    masters = {}
    for path in arguments.lef:
        read_lef(path, masters)
    ports, instances, problems = read_netlist(arguments.netlist, masters)
    if problems:
        for problem in problems[:20]:
            print("FAIL", problem)
        print(f"FAIL {len(problems)} netlist problems")
        return 1

    design = Design(ports, instances, masters)
    cones = Cones(design, clock_domains(design, arguments.level))
    sys.setrecursionlimit(200000)

    table = collections.defaultdict(lambda: [0, 0, 0, 0.0, collections.Counter()])
    examples = {}
    for start_net, cells, loads in chains(design):
        name = classify(cones, start_net, loads)
        examples.setdefault(name, f"{loads[0][0]}/{loads[0][1]}" if loads else "")
        row = table[name]
        row[0] += 1
        row[1] += len(cells)
        row[2] += len(loads)
        for cell in cells:
            master = design.master(cell)
            row[3] += masters[master]["area"]
            row[4][master] += 1

    total_cells = sum(row[1] for row in table.values())
    total_area = sum(row[3] for row in table.values())
    lines = [f"Hold buffers of {arguments.netlist}",
             f"{'class':<58} {'chains':>7} {'cells':>7} {'loads':>7} {'area (um2)':>11}  cells by master"]
    for name, row in sorted(table.items(), key=lambda item: -item[1][1]):
        masters_text = ", ".join(f"{master.replace('_ASAP7_75t', '')} {count}"
                                 for master, count in row[4].most_common())
        lines.append(f"{name:<58} {row[0]:>7} {row[1]:>7} {row[2]:>7} {row[3]:>11.1f}  {masters_text}")
    lines.append(f"{'total':<58} {sum(row[0] for row in table.values()):>7} {total_cells:>7} "
                 f"{sum(row[2] for row in table.values()):>7} {total_area:>11.1f}")
    lines.append("")
    lines.append("One load pin of each class")
    for name in sorted(examples):
        lines.append(f"{name:<58} {examples[name]}")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")
    unresolved = table.get("unresolved")
    if unresolved:
        print(f"FAIL {unresolved[1]} hold cells with no start or end point found")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
