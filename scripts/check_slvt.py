#!/usr/bin/env python3
"""SLVT share of the standard cells of each level, from its DEF or gate netlist."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STANDARD = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
# Taps, fill and decap carry no logic, so they are left out of both counts.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Unparsed(Exception):
    pass


def def_masters(text):
    """The design name and the master of every component."""
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise Unparsed("no DESIGN or COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unparsed(f"component statement '{' '.join(words)[:80]}'")
        masters.append(words[2])
    if len(masters) != int(section.group(1)):
        raise Unparsed(f"COMPONENTS declares {section.group(1)} and holds {len(masters)}")
    return design.group(1), masters


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}


def verilog_masters(text):
    """The module name and the master of every instance, in a netlist of one module."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    statements, current = [], []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            if current:
                raise Unparsed(f"statement '{' '.join(current)[:80]}' before endmodule")
            statements.append([token])
        else:
            current.append(token)
    if current:
        raise Unparsed(f"unterminated statement '{' '.join(current)[:80]}'")
    modules, masters = [], []
    for words in statements:
        if words[0] == "module" and len(words) >= 2:
            modules.append(words[1])
        elif words[0] == "endmodule" or words[0] in DECLARATIONS:
            continue
        elif len(words) >= 3 and re.fullmatch(r"[A-Za-z_][\w$]*", words[0]) and words[2] == "(":
            masters.append(words[0])
        elif len(words) >= 3 and words[1] == "#":
            masters.append(words[0])
        else:
            raise Unparsed(f"statement '{' '.join(words)[:80]}'")
    if len(modules) != 1:
        raise Unparsed(f"{len(modules)} modules; give one level's flat netlist")
    return modules[0], masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path, help="a DEF (.def) or gate netlist (.v) of each level")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    misses = 0
    for path in args.files:
        try:
            text = path.read_text()
            design, masters = def_masters(text) if path.suffix == ".def" else verilog_masters(text)
        except (OSError, UnicodeDecodeError, Unparsed) as error:
            print(f"slvt {path}: cannot read: {error}")
            misses += 1
            continue
        counts, physical, others = Counter(), Counter(), Counter()
        for master in masters:
            match = STANDARD.match(master)
            if match and PHYSICAL.match(master):
                physical[PHYSICAL.match(master).group(1).lower()] += 1
            elif match:
                counts[match.group(2)] += 1
            else:
                others[master] += 1
        cells = sum(counts.values())
        if not cells:
            print(f"slvt {design} ({path}): no standard cells found")
            misses += 1
            continue
        share = 100.0 * counts["SL"] / cells
        verdict = "over the limit" if share > args.limit else "within the limit"
        print(f"slvt {design} ({path}): {counts['SL']:,} of {cells:,} standard cells are SLVT, {share:.1f}% "
              f"(limit {args.limit:g}%), {verdict}; RVT {counts['R']:,}, LVT {counts['L']:,}")
        print(f"slvt {design}: left out: taps {physical['tapcell']:,}, fill {physical['filler']:,}, decap {physical['decap']:,}, "
              f"other instances {sum(others.values()):,} ({', '.join(sorted(others)[:6]) or 'none'}{', ...' if len(others) > 6 else ''})")
        if share > args.limit:
            misses += 1
    if misses:
        print(f"slvt: FAIL, {misses} of {len(args.files)} files over the limit or unreadable")
        return 1
    print(f"slvt: PASS, {len(args.files)} files at most {args.limit:g}% SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
