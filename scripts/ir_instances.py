#!/usr/bin/env python3
"""Static drop in each slice instance: the top's drop over the instance plus the slice's own, at the raised load."""
import argparse
import re
import sys
from pathlib import Path

from ir_hotspots import Unparsed, rail_volts, read_rows

SWAPPED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | SWAPPED


def read_placements(path):
    """Placed instances of the DEF's COMPONENTS section: name to (master, x, y, orient) in um."""
    units, declared, statements = None, None, []
    with open(path, errors="replace") as stream:
        inside, text = False, ""
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            text += line
            if ";" in line:
                statements.append(" ".join(text.split()))
                text = ""
        else:
            raise Unparsed(f"{path.name}: no complete COMPONENTS section")
    if units is None:
        raise Unparsed(f"{path.name}: no UNITS DISTANCE MICRONS before COMPONENTS")
    if len(statements) != declared:
        raise Unparsed(f"{path.name}: COMPONENTS declares {declared:,}, {len(statements):,} read")

    placements = {}
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 4 or tokens[0] != "-":
            raise Unparsed(f"{path.name}: component not understood: {statement[:120]}")
        name, master = tokens[1].replace("\\", ""), tokens[2]
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and len(tokens) > index + 5:
                _, x, y, _, orient = tokens[index + 1:index + 6]
                try:
                    placements[name] = (master, float(x) / units, float(y) / units, orient)
                except ValueError:
                    raise Unparsed(f"{path.name}: location of {name} not understood: {statement[:120]}") from None
                break
    return placements


def macro_size(path, master):
    text = path.read_text(errors="replace")
    body = re.search(rf"^\s*MACRO\s+{re.escape(master)}\s*$(.*?)^\s*END\s+{re.escape(master)}\s*$", text, re.M | re.S)
    if not body:
        raise Unparsed(f"{path.name}: no MACRO {master}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body.group(1), re.M)
    if not size:
        raise Unparsed(f"{path.name}: MACRO {master} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def worst(rows, volts):
    return max((abs(volts - node_volts), name, x, y) for name, x, y, node_volts in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, required=True, help="the top's ir folder (NET.voltage.csv and NET.log)")
    parser.add_argument("--slice", type=Path, required=True, help="the slice's ir folder")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the top's routed DEF")
    parser.add_argument("--lef", type=Path, required=True, help="LEF with the slice's outline")
    parser.add_argument("--instance", action="append", help="slice instance; default u_slice_0 to u_slice_7")
    parser.add_argument("--net", action="append", help="rail; default VDD and VSS")
    parser.add_argument("--load", type=float, default=1.25, help="load the limit holds at, as a multiple of the virus load")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit in %% of the nominal supply at that load")
    parser.add_argument("--nominal", type=float, help="supply in V; default: the highest rail the solver held")
    parser.add_argument("--slow-supply", type=float, default=0.63, help="the slow corner's supply in V, for the worst drop's second share")
    parser.add_argument("--supply", action="append", default=[], metavar="NET=VOLTS", help="the rail voltage that the solver held")
    args = parser.parse_args()
    instances = args.instance or [f"u_slice_{index}" for index in range(8)]
    nets = args.net or ["VDD", "VSS"]

    # inputs
    try:
        given = {net: float(volts) for net, volts in (entry.split("=", 1) for entry in args.supply)}
        rails = {}
        for level, folder in (("top", args.top), ("slice", args.slice)):
            for net in nets:
                path = folder / f"{net}.voltage.csv"
                try:
                    rails[level, net] = (rail_volts(path, net, given), read_rows(path))
                except Unparsed as error:
                    raise Unparsed(f"{path}: {error}") from None
        nominal = args.nominal if args.nominal is not None else max(volts for volts, _ in rails.values())
        if nominal <= 0:
            raise Unparsed("no rail above 0 V")
        placements = read_placements(args.def_file)
        sizes = {}
    except (OSError, UnicodeDecodeError, ValueError, IndexError, Unparsed) as error:
        print(f"ir instances: cannot run: {error}")
        print("ir instances: FAIL")
        return 1

    # placed boxes
    boxes, misses = {}, []
    for instance in instances:
        if instance not in placements:
            print(f"ir instances: {instance} is not placed in {args.def_file}")
            misses.append(instance)
            continue
        master, x, y, orient = placements[instance]
        try:
            if master not in sizes:
                sizes[master] = macro_size(args.lef, master)
        except (OSError, UnicodeDecodeError, ValueError, Unparsed) as error:
            print(f"ir instances: {instance}: no outline of {master}: {error}")
            misses.append(instance)
            continue
        if orient not in ORIENTS:
            print(f"ir instances: {instance}: orientation {orient} not understood")
            misses.append(instance)
            continue
        width, height = sizes[master][::-1] if orient in SWAPPED else sizes[master]
        boxes[instance] = (x, y, x + width, y + height)

    def inside(box, x, y):
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    slice_drops = {}
    for net in nets:
        volts, rows = rails["slice", net]
        drop, name, x, y = worst(rows, volts)
        slice_drops[net] = drop
        print(f"ir instances: slice {net} worst {1e3 * drop:.2f} mV at {name} ({x:.2f}, {y:.2f}) um over {len(rows):,} pins")

    # one line per instance and rail
    print(f"{'instance':<10} {'rail':<4} {'rows':>5} {'top mV':>7} {'slice mV':>8} {'sum mV':>7} "
          f"{f'x{args.load:g} mV':>9} {'share':>7}  {'verdict':<7} top's worst row")
    shares = []
    for instance in instances:
        for net in nets:
            if instance not in boxes:
                print(f"{instance:<10} {net:<4} {'-':>5} instance not placed or without outline, FAIL")
                continue
            volts, rows = rails["top", net]
            over = [row for row in rows if inside(boxes[instance], row[1], row[2])]
            if not over:
                x0, y0, x1, y1 = boxes[instance]
                print(f"{instance:<10} {net:<4} {0:>5} no row of the top inside x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um, FAIL")
                misses.append(f"{instance} {net}")
                continue
            if instance not in (row[0] for row in over):
                print(f"{instance:<10} {net:<4} {len(over):>5} no current-sink row named {instance} inside its box, FAIL")
                misses.append(f"{instance} {net}")
                continue
            top_drop, name, x, y = worst(over, volts)
            slice_drop = slice_drops[net]
            raised = args.load * (top_drop + slice_drop)
            share = 100 * raised / nominal
            verdict = "over" if share > args.limit else "within"
            print(f"{instance:<10} {net:<4} {len(over):>5} {1e3 * top_drop:>7.2f} {1e3 * slice_drop:>8.2f} "
                  f"{1e3 * (top_drop + slice_drop):>7.2f} {1e3 * raised:>9.2f} {share:>6.3f}%  {verdict:<7} "
                  f"{name} ({x:.2f}, {y:.2f})")
            shares.append((share, f"{instance} {net}"))
            if share > args.limit:
                misses.append(f"{instance} {net}")

    # the top's own cells, outside every slice
    for net in nets:
        volts, rows = rails["top", net]
        own = [row for row in rows if not any(inside(box, row[1], row[2]) for box in boxes.values())]
        if not own:
            print(f"{'top cells':<10} {net:<4} {0:>5} no row of the top outside the slices, FAIL")
            misses.append(f"top cells {net}")
            continue
        top_drop, name, x, y = worst(own, volts)
        raised = args.load * top_drop
        share = 100 * raised / nominal
        verdict = "over" if share > args.limit else "within"
        print(f"{'top cells':<10} {net:<4} {len(own):>5} {1e3 * top_drop:>7.2f} {'-':>8} {1e3 * top_drop:>7.2f} "
              f"{1e3 * raised:>9.2f} {share:>6.3f}%  {verdict:<7} {name} ({x:.2f}, {y:.2f})")
        shares.append((share, f"top cells {net}"))
        if share > args.limit:
            misses.append(f"top cells {net}")

    if misses:
        print(f"ir instances: FAIL, {', '.join(misses)} over {args.limit:g}% of {nominal:g} V at {args.load:g} times "
              f"the virus load or not judged")
        return 1
    share, where = max(shares)
    print(f"ir instances: PASS, worst {share:.3f}% of {nominal:g} V ({share * nominal / args.slow_supply:.3f}% of "
          f"{args.slow_supply:g} V) at {where} at {args.load:g} times the virus load (limit {args.limit:g}% of {nominal:g} V)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
