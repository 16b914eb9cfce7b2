#!/usr/bin/env python3
# ============================================================================
# netlist_case.py : faulty netlist copies for the checks' own tests
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scan_shift"))
import scan_trace  # noqa: E402


def statement_span(text, instance):
    if re.match(r"^[A-Za-z_][\w$]*$", instance):
        pattern = r"\s" + re.escape(instance) + r"\s*\("
    else:
        pattern = r"\s" + re.escape("\\" + instance) + r"\s+\("
    match = re.search(pattern, text)
    if not match:
        raise SystemExit(f"netlist_case: no instance {instance}")
    end = text.index(";", match.end())
    return match.end(), end


def pin_span(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.compile(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)").search(text, start, end)
    if not match:
        raise SystemExit(f"netlist_case: {instance} has no pin {pin}")
    return match.start(1), match.end(1)


def split_pin(argument):
    instance, _, pin = argument.rpartition(".")
    return instance, pin


# Positions count the module's own flops only. A partition on the chain is
# stepped over from its scan_in to its scan_out pin of the same index.
def chain_flop(modules, top, chain, position):
    module = modules[top]
    net = f"scan_in[{chain}]"
    count = -1
    while count < position:
        hops = scan_trace.next_hops(module, modules, net, False, set())
        if len(hops) != 1 or hops[0][0] not in ("flop", "partition"):
            raise SystemExit(f"netlist_case: chain {chain} has no flop at {position}")
        kind, target, index, _ = hops[0]
        if kind == "partition":
            pins = module.instances[target][1]["scan_out"]
            net = pins[len(pins) - 1 - index]
            continue
        count += 1
        net = module.instances[target][1]["QN"][0]
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="bcm_lane")
    parser.add_argument("--cut", action="append", default=[], metavar="INSTANCE.PIN",
                        help="connect the pin to an undriven wire")
    parser.add_argument("--swap", nargs=2, action="append", default=[], metavar="INSTANCE.PIN",
                        help="exchange the nets of two pins")
    parser.add_argument("--swap-links", nargs=2, action="append", default=[], metavar="CHAIN:POSITION",
                        help="exchange the SI nets of two flops given by chain and position")
    parser.add_argument("--or-net", nargs=2, action="append", default=[], metavar=("INSTANCE.PIN", "NET"),
                        help="drive the pin with the OR of its net and another net")
    parser.add_argument("--skip-inverter", action="append", default=[], metavar="INSTANCE.PIN",
                        help="connect the pin to the input of the inverter that drives it")
    parser.add_argument("--partition", action="append", default=[], metavar="NETLIST",
                        help="netlist of a partition that the chains pass")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    swaps = [tuple(split_pin(p) for p in pair) for pair in args.swap]
    if args.swap_links:
        modules = scan_trace.read_modules([args.netlist] + args.partition)
        scan_trace.connect(modules)
    for first, second in args.swap_links:
        flops = [chain_flop(modules, args.top, *map(int, p.split(":"))) for p in (first, second)]
        swaps.append(((flops[0], "SI"), (flops[1], "SI")))
        print(f"netlist_case: SI of {flops[0]} and {flops[1]} exchanged")

    for (first, first_pin), (second, second_pin) in swaps:
        spans = sorted([pin_span(text, first, first_pin) + (0,), pin_span(text, second, second_pin) + (1,)])
        nets = [text[a:b] for a, b, _ in spans]
        (a0, b0, _), (a1, b1, _) = spans
        text = text[:a0] + nets[1] + text[b0:a1] + nets[0] + text[b1:]

    for number, argument in enumerate(args.cut):
        instance, pin = split_pin(argument)
        start, end = pin_span(text, instance, pin)
        wire = f"case_cut_{number}"
        text = text[:start] + wire + text[end:]
        header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b[^;]*;", text)
        text = text[:header.end()] + f"\n wire {wire};" + text[header.end():]
        print(f"netlist_case: {instance}.{pin} cut")

    for number, (argument, other) in enumerate(args.or_net):
        start, end = pin_span(text, *split_pin(argument))
        net = text[start:end].strip()
        wire = f"case_or_{number}"
        text = text[:start] + wire + text[end:]
        header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b[^;]*;", text)
        text = (text[:header.end()] + f"\n wire {wire};\n OR2x2_ASAP7_75t_R {wire}_gate (.A({net}), .B({other}), "
                f".Y({wire}));" + text[header.end():])
        print(f"netlist_case: {argument} takes {net} or {other}")

    for argument in args.skip_inverter:
        instance, pin = split_pin(argument)
        start, end = pin_span(text, instance, pin)
        net = text[start:end].strip()
        driver = re.search(r"\bINVx\w+\s+\S+\s*\(\s*\.A\(([^()]*)\),\s*\.Y\(" + re.escape(net) + r"\)\);", text)
        if not driver:
            raise SystemExit(f"netlist_case: no inverter drives {net} at {instance}.{pin}")
        text = text[:start] + driver.group(1) + text[end:]
        print(f"netlist_case: {instance}.{pin} takes {driver.group(1)} instead of its inverse {net}")

    with open(args.output, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
