#!/usr/bin/env python3
"""Checks a scan chain listing (CHAIN_INDEX LENGTH INVERSIONS a line) and prints its testbench plusargs."""
import argparse
import re
import sys


def scan_width(netlist, level):
    text = open(netlist).read()
    module = re.search(r"^\s*module\s+" + re.escape(level) + r"\b(.*?)^\s*endmodule", text, flags=re.M | re.S)
    if module is None:
        raise ValueError(f"no module {level} in {netlist}")
    ports = re.findall(r"^\s*input\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?scan_in\s*[;,]", module.group(1), flags=re.M)
    if len(ports) != 1:
        raise ValueError(f"no single scan_in declaration in {level} of {netlist}")
    high, low = ports[0]
    return abs(int(high) - int(low)) + 1 if high else 1


def read_listing(path):
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"\s*(\d+)\s+(\d+)\s+([01])\s*", line)
            if match is None:
                raise ValueError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            index, length, inversions = (int(field) for field in match.groups())
            if index in chains:
                raise ValueError(f"{path}:{number}: chain {index} listed twice")
            if length < 1:
                raise ValueError(f"{path}:{number}: chain {index} has length 0")
            chains[index] = (length, inversions)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("listing")
    options = parser.parse_args()
    try:
        width = scan_width(options.netlist, options.level)
        chains = read_listing(options.listing)
    except (OSError, ValueError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1
    if sorted(chains) != list(range(width)):
        print(f"scan chains: {options.listing} lists chains {sorted(chains)}, "
              f"the scan_in port of {options.level} has {width}", file=sys.stderr)
        return 1
    arguments = [f"+chains={width}"]
    for index in range(width):
        length, inversions = chains[index]
        arguments += [f"+length_{index}={length}", f"+inversion_{index}={inversions}"]
    print(" ".join(arguments))
    return 0


if __name__ == "__main__":
    sys.exit(main())
