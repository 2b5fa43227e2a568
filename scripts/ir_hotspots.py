#!/usr/bin/env python3
"""IR hot spots of each rail from the static analysis's voltage files (OUT/ir/NET.voltage.csv)."""
import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Unparsed(Exception):
    pass


def rail_volts(path, net, given):
    """The rail's own voltage: given on the command line, or from the solver's report in NET.log beside the file."""
    if net in given:
        return given[net]
    log = path.with_name(f"{net}.log")
    if not log.is_file():
        raise Unparsed(f"no --supply {net}=VOLTS and no {log.name} to take it from")
    text = log.read_text(errors="replace")
    match = re.search(r"^Net\s*:\s*(\S+)\s*$.*?^Supply voltage\s*:\s*(\S+)\s*V", text, re.M | re.S)
    if not match or match.group(1) != net:
        raise Unparsed(f"{log.name} states no supply voltage for {net}")
    return float(match.group(2))


def read_rows(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            raise Unparsed(f"line 1: header {header}, expected {COLUMNS}")
        for row in reader:
            line = reader.line_num
            if len(row) != len(COLUMNS):
                raise Unparsed(f"line {line}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                x, y, volts = (float(row[index]) for index in (3, 4, 5))
            except ValueError:
                raise Unparsed(f"line {line}: location or voltage is not a number: {row}") from None
            if not all(math.isfinite(value) for value in (x, y, volts)) or not row[0]:
                raise Unparsed(f"line {line}: empty name or value out of range: {row}")
            rows.append((row[0].replace("\\", ""), x, y, volts))
    if not rows:
        raise Unparsed("no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", type=Path, help="an ir folder or NET.voltage.csv files")
    parser.add_argument("--level", required=True, help="bws_slice or bws_top; its limits file gives ir_drop_pct")
    parser.add_argument("--limits", type=Path, help="default: signoff/LEVEL.limits.toml")
    parser.add_argument("--nominal", type=float, help="supply in V that a drop is a share of; default: the highest rail the solver held, as sign-off counts")
    parser.add_argument("--supply", action="append", default=[], metavar="NET=VOLTS", help="the rail voltage that the solver held")
    parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um")
    parser.add_argument("--count", type=int, default=5, help="tiles listed per rail")
    args = parser.parse_args()

    try:
        limits = tomllib.loads((args.limits or Path(f"signoff/{args.level}.limits.toml")).read_text())
        limit = float(limits["limits"]["ir_drop_pct"])
        given = {net: float(volts) for net, volts in (entry.split("=", 1) for entry in args.supply)}
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"ir {args.level}: cannot run: no limit or supply: {error}")
        print(f"ir {args.level}: FAIL")
        return 1
    files = []
    for entry in args.inputs:
        files += sorted(entry.glob("*.voltage.csv")) if entry.is_dir() else [entry]
    if not files:
        print(f"ir {args.level}: cannot run: no *.voltage.csv in {' '.join(map(str, args.inputs))}")
        print(f"ir {args.level}: FAIL")
        return 1

    if args.nominal is None:
        try:
            args.nominal = max(rail_volts(path, path.name.removesuffix(".voltage.csv"), given) for path in files)
        except (OSError, UnicodeDecodeError, Unparsed) as error:
            print(f"ir {args.level}: cannot run: no supply to take the share of: {error}")
            print(f"ir {args.level}: FAIL")
            return 1
        if args.nominal <= 0:
            print(f"ir {args.level}: cannot run: no rail above 0 V")
            print(f"ir {args.level}: FAIL")
            return 1

    misses, worst = [], []
    for path in files:
        net = path.name.removesuffix(".voltage.csv")
        try:
            volts = rail_volts(path, net, given)
            rows = read_rows(path)
        except (OSError, UnicodeDecodeError, Unparsed) as error:
            print(f"ir {net}: cannot read {path}: {error}")
            misses.append(net)
            continue

        # worst instance of each tile
        tiles = {}
        for name, x, y, node_volts in rows:
            drop = abs(volts - node_volts)
            key = (math.floor(x / args.tile), math.floor(y / args.tile))
            count, peak, total = tiles.get(key, (0, None, 0.0))
            if peak is None or drop > peak[0]:
                peak = (drop, name, x, y)
            tiles[key] = (count + 1, peak, total + drop)
        ranked = sorted(tiles.items(), key=lambda item: -item[1][1][0])
        drop, name, x, y = ranked[0][1][1]
        share = 100 * drop / args.nominal
        worst.append((share, net))
        verdict = "over the limit" if share > limit else "within the limit"
        print(f"ir {net}: worst drop {1e3 * drop:.2f} mV, {share:.3f}% of {args.nominal:g} V (limit {limit:g}%), {verdict}, "
              f"at {name} ({x:.2f}, {y:.2f}) um; {f'{100 * drop / volts:.3f}% of the {volts:g} V rail' if volts else 'ground rail'}, {len(rows):,} pins")
        for (column, row), (count, (peak, name, x, y), total) in ranked[:args.count]:
            print(f"ir {net}: tile x {column * args.tile:g} to {(column + 1) * args.tile:g} um, y {row * args.tile:g} to "
                  f"{(row + 1) * args.tile:g} um: worst {1e3 * peak:.2f} mV ({100 * peak / args.nominal:.3f}%) at {name}, "
                  f"mean {1e3 * total / count:.2f} mV over {count} pins")
        if share > limit:
            misses.append(net)

    if misses:
        print(f"ir {args.level}: FAIL, {', '.join(misses)} over {limit:g}% of {args.nominal:g} V or unreadable")
        return 1
    share, net = max(worst)
    print(f"ir {args.level}: PASS, worst {share:.3f}% of {args.nominal:g} V on {net} (limit {limit:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
