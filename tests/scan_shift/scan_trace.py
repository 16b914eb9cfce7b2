#!/usr/bin/env python3
# ============================================================================
# scan_trace.py : scan chain lengths and polarity from a netlist
# ============================================================================

import argparse
import fnmatch
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_REGISTER = re.compile(r"^(DFF|DHL|DLL)")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+?)\s*$", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Registers that may stay without scan, set from the command line
NON_SCAN = []
NON_SCAN_LIMIT = 0


def bit_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return re.sub(r"\s+", "", token)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}

    def expand(self, text):
        text = text.strip()
        if text.startswith("{"):
            bits = []
            for part in text[1:-1].split(","):
                bits += self.expand(part)
            return bits
        name = bit_name(text)
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        for body in re.findall(r"\bmodule\s+(.*?)\bendmodule\b", text, re.S):
            header, _, rest = body.partition(";")
            module = Module(header.split("(")[0].strip())
            for statement in rest.split(";"):
                declaration = DECLARATION.match(statement)
                if declaration:
                    names = [bit_name(n) for n in declaration.group(5).split(",")]
                    for name in names:
                        if declaration.group(2):
                            module.buses[name] = (int(declaration.group(3)), int(declaration.group(4)))
                        if declaration.group(1) != "wire":
                            module.ports[name] = declaration.group(1)
                    continue
                instance = INSTANCE.match(statement)
                if not instance or instance.group(1) in ("assign", "module"):
                    continue
                cell, name = instance.group(1), bit_name(instance.group(2))
                pins = {}
                for pin, net in CONNECTION.findall(instance.group(3)):
                    pins[pin] = module.expand(net) if net else []
                module.instances[name] = (cell, pins)
            modules[module.name] = module
    return modules


def connect(modules):
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                width = len(bits)
                for index, net in enumerate(bits):
                    # Bus pins of a partition are named by bit, MSB first
                    pin_bit = f"{pin}[{width - 1 - index}]" if width > 1 else pin
                    if cell in modules:
                        direction = modules[cell].ports.get(pin, "input")
                    elif pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                        direction = "output"
                    else:
                        direction = "input"
                    if direction == "output":
                        module.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        module.loads.setdefault(net, []).append((name, pin_bit))


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def next_hops(module, modules, net, inverted, seen):
    hops = []
    for instance, pin in module.loads.get(net, []):
        cell, pins = module.instances[instance]
        if SCAN_FLOP.match(cell) and pin == "SI":
            hops.append(("flop", instance, None, inverted))
        elif cell in modules and pin.startswith("scan_in["):
            hops.append(("partition", instance, int(pin[8:-1]), inverted))
        elif (PASS_CELL.match(cell) or INVERTER.match(cell)) and pin == "A":
            if instance in seen:
                continue
            seen.add(instance)
            output = pins["Y"][0]
            flip = inverted ^ bool(INVERTER.match(cell))
            hops += next_hops(module, modules, output, flip, seen)
    if re.match(r"scan_out\[\d+\]$", net) and module.ports.get(net.split("[")[0]) == "output":
        hops.append(("port", net, int(net[9:-1]), inverted))
    return hops


def trace_module(module, modules, chains, partition_chains):
    results = []
    on_chain = set()
    for k in range(chains):
        net = f"scan_in[{k}]"
        length, inverted, segments = 0, False, []
        own = 0
        while True:
            hops = next_hops(module, modules, net, inverted, set())
            if len(hops) != 1:
                where = "no scan cell" if not hops else f"{len(hops)} scan loads"
                raise ChainError(f"{module.name} chain {k}: net {net} after {length} flops reaches {where}")
            kind, target, index, inverted = hops[0]
            if kind == "port":
                if index != k:
                    raise ChainError(f"{module.name} chain {k}: ends on scan_out[{index}]")
                break
            if kind == "flop":
                if target in on_chain:
                    raise ChainError(f"{module.name} chain {k}: flop {target} is already on a chain")
                on_chain.add(target)
                length += 1
                own += 1
                inverted = not inverted
                net = module.instances[target][1]["QN"][0]
            else:
                if own:
                    segments.append(("own", own))
                    own = 0
                sub_length, sub_inverted = partition_chains[module.instances[target][0]][index]
                length += sub_length
                inverted ^= sub_inverted
                segments.append((f"{target}.{index}", sub_length))
                pins = module.instances[target][1]["scan_out"]
                net = pins[len(pins) - 1 - index]
        if own:
            segments.append(("own", own))
        results.append((length, inverted, segments))
    flops = {n for n, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
    plain = {n for n, (cell, _) in module.instances.items() if PLAIN_REGISTER.match(cell)}
    kept = {n for n in plain if any(fnmatch.fnmatchcase(n.lstrip("\\"), p) for p in NON_SCAN)}
    if len(kept) > NON_SCAN_LIMIT:
        raise ChainError(f"{module.name}: {len(kept)} registers left without scan, at most {NON_SCAN_LIMIT}")
    for name in sorted(kept):
        print(f"scan_trace: {module.name} register {name} is left without scan")
    plain -= kept
    return results, (flops - on_chain) | plain, len(flops) + len(plain)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True, help="file list fragment for the testbench")
    parser.add_argument("--segments", default="",
                        help="expected order of every chain, such as 'own u_lane0 u_lane1'")
    parser.add_argument("--non-scan", action="append", default=[],
                        help="instance pattern of a register that stays without scan")
    parser.add_argument("--non-scan-limit", type=int, default=0,
                        help="most such registers in one module")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    global NON_SCAN, NON_SCAN_LIMIT
    NON_SCAN = args.non_scan
    NON_SCAN_LIMIT = args.non_scan_limit

    modules = read_modules(args.netlists)
    if args.top not in modules:
        print(f"scan_trace: no module {args.top}", file=sys.stderr)
        return 1
    connect(modules)

    partition_chains = {}
    unchained_total = 0
    flops_total = 0
    try:
        for cell in {c for c, _ in modules[args.top].instances.values() if c in modules}:
            results, unchained, count = trace_module(modules[cell], modules, args.chains, {})
            partition_chains[cell] = [(r[0], r[1]) for r in results]
            uses = sum(1 for c, _ in modules[args.top].instances.values() if c == cell)
            unchained_total += uses * len(unchained)
            flops_total += uses * count
            for name in sorted(unchained)[:10]:
                print(f"scan_trace: {cell} register {name} is on no chain")
        results, unchained, count = trace_module(modules[args.top], modules, args.chains, partition_chains)
    except ChainError as error:
        print(f"scan_trace: {error}", file=sys.stderr)
        return 1
    unchained_total += len(unchained)
    flops_total += count
    for name in sorted(unchained)[:10]:
        print(f"scan_trace: {args.top} register {name} is on no chain")

    print(f"{'Chain':<6} {'Flops':>6} {'Inverts':>8}  Segments")
    with open(args.plusargs, "w") as plusargs:
        for k, (length, inverted, segments) in enumerate(results):
            text = " ".join(f"{name}:{size}" for name, size in segments)
            print(f"{k:<6} {length:>6} {int(inverted):>8}  {text}")
            plusargs.write(f"+length{k}={length}\n+invert{k}={int(inverted)}\n")
        plusargs.write(f"+chains={args.chains}\n")
    chained = sum(r[0] for r in results)
    print(f"registers {flops_total}, on chains {chained}, on no chain {unchained_total}")
    failed = False
    if unchained_total or chained != flops_total:
        print("scan_trace: FAIL, not every register is a scan flop on exactly one chain", file=sys.stderr)
        failed = True
    expected = args.segments.split()
    for k, (_, _, segments) in enumerate(results):
        order = [name.split(".")[0] for name, _ in segments]
        if expected and order != expected:
            print(f"scan_trace: FAIL, chain {k} runs through {' '.join(order) or 'nothing'}, "
                  f"expected {' '.join(expected)}", file=sys.stderr)
            failed = True
        for name, _ in segments:
            partition, _, index = name.partition(".")
            if index and int(index) != k:
                print(f"scan_trace: FAIL, chain {k} runs through chain {index} of {partition}", file=sys.stderr)
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
