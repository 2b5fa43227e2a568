#!/usr/bin/env python3
"""Writes a faulty copy of a gate-level netlist for the scan and reset test cases."""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
PASS_CELLS = re.compile(r"^(BUF|HB|INV)")
FLOP_CELLS = re.compile(r"^(SDFH|DFFHQN)")
INSTANCE = re.compile(r"^([ \t]*)([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", flags=re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


class NetlistError(Exception):
    pass


def connection_list(text, start):
    """Parses '.PIN(NET), ...);' from start, returns the pins in order and the end of the statement."""
    pins = []
    position = start
    while True:
        match = re.compile(r"\s*(\.|\))").match(text, position)
        if match is None:
            raise NetlistError(f"unparsed connection near '{text[position:position + 60]}'")
        position = match.end()
        if match.group(1) == ")":
            end = re.compile(r"\s*;").match(text, position)
            if end is None:
                raise NetlistError(f"no ';' after instance near '{text[start:start + 60]}'")
            return pins, end.end()
        name = re.compile(r"(\w+)\s*\(\s*").match(text, position)
        if name is None:
            raise NetlistError(f"unparsed pin near '{text[position:position + 60]}'")
        position = name.end()
        if text.startswith("\\", position):
            net_end = re.compile(r"\\\S+\s").match(text, position).end()
        else:
            net_end = text.index(")", position)
        net = text[position:net_end].strip()
        close = re.compile(r"\s*\)\s*,?").match(text, net_end)
        if close is None:
            raise NetlistError(f"unclosed pin {name.group(1)} near '{text[position:position + 60]}'")
        pins.append([name.group(1), net])
        position = close.end()


def read_instances(text):
    found = []
    for match in INSTANCE.finditer(text):
        kind = match.group(2)
        if kind in KEYWORDS:
            continue
        pins, end = connection_list(text, match.end())
        found.append({"indent": match.group(1), "type": kind, "name": match.group(3), "pins": pins,
                      "start": match.start(), "end": end})
    return found


def statement(instance):
    pins = ",\n    ".join(f".{pin}({net})" for pin, net in instance["pins"])
    name = instance["name"]
    return f"{instance['indent']}{instance['type']} {name} ({pins});"


def pin_net(instance, wanted):
    for pin, net in instance["pins"]:
        if pin == wanted:
            return net
    return None


def set_pin(instance, wanted, net):
    for entry in instance["pins"]:
        if entry[0] == wanted:
            entry[1] = net
            return
    raise NetlistError(f"{instance['name']} has no pin {wanted}")


def chain_flops(instances, chain):
    """Scan flops from scan_in[chain] onward, followed through buffers and inverters."""
    loads = {}
    for instance in instances:
        for pin, net in instance["pins"]:
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((instance, pin))
    flops = []
    nets = [f"scan_in[{chain}]"]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if pin == "SI" and FLOP_CELLS.match(instance["type"]):
                flops.append(instance)
                nets.append(pin_net(instance, "QN"))
            elif PASS_CELLS.match(instance["type"]) and pin == "A":
                nets.append(pin_net(instance, "Y"))
    return flops


def port_flop(instances, port):
    drivers = {}
    for instance in instances:
        for pin, net in instance["pins"]:
            if pin in OUTPUT_PINS:
                drivers[net] = instance
    net = port
    for _ in range(32):
        instance = drivers.get(net)
        if instance is None:
            raise NetlistError(f"no driver found for {net}")
        if FLOP_CELLS.match(instance["type"]):
            return instance
        if not PASS_CELLS.match(instance["type"]):
            raise NetlistError(f"{port} is driven through {instance['type']} {instance['name']}, not a flop")
        net = pin_net(instance, "A")
    raise NetlistError(f"no flop found behind {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--cut", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                        help="leave the scan input of that flop open")
    change.add_argument("--swap", nargs=3, type=int, metavar=("CHAIN", "CHAIN", "POSITION"),
                        help="exchange the scan inputs of the flops at that position of two chains")
    change.add_argument("--unreset", metavar="PORT",
                        help="feed the flop behind an output port from its own QN, so no reset reaches it")
    options = parser.parse_args()
    text = open(options.netlist).read()
    try:
        instances = read_instances(text)
        changed = []
        if options.cut:
            chain, position = options.cut
            flops = chain_flops(instances, chain)
            if position >= len(flops):
                raise NetlistError(f"chain {chain} has {len(flops)} flops, no position {position}")
            flop = flops[position]
            set_pin(flop, "SI", "scan_cut_open")
            changed.append(flop)
            print(f"scan mutate: chain {chain} cut at {flop['name']} (position {position} of {len(flops)})")
        if options.swap:
            first, second, position = options.swap
            if first == second:
                raise NetlistError("the two chains must differ")
            pair = []
            for chain in (first, second):
                flops = chain_flops(instances, chain)
                if position >= len(flops):
                    raise NetlistError(f"chain {chain} has {len(flops)} flops, no position {position}")
                pair.append(flops[position])
            nets = [pin_net(flop, "SI") for flop in pair]
            set_pin(pair[0], "SI", nets[1])
            set_pin(pair[1], "SI", nets[0])
            changed += pair
            print(f"scan mutate: scan inputs of {pair[0]['name']} (chain {first}) and "
                  f"{pair[1]['name']} (chain {second}) swapped at position {position}")
        if options.unreset:
            flop = port_flop(instances, options.unreset)
            set_pin(flop, "D", pin_net(flop, "QN"))
            changed.append(flop)
            print(f"scan mutate: {flop['name']} behind {options.unreset} loads its own QN")
    except NetlistError as error:
        print(f"scan mutate: {error}", file=sys.stderr)
        return 1
    edits = [(instance["start"], instance["end"], statement(instance)) for instance in changed]
    if options.cut:
        # the open net is declared just ahead of the flop that uses it
        start, end, replacement = edits[0]
        edits[0] = (start, end, f"{changed[0]['indent']}wire scan_cut_open;\n{replacement}")
    for start, end, replacement in sorted(edits, key=lambda edit: -edit[0]):
        text = text[:start] + replacement + text[end:]
    with open(options.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
