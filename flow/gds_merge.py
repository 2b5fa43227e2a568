import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="stream a routed DEF out to GDS with the layouts of its cells")
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", action="append", default=[], help="GDS files with the cell layouts")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False

# cell masters are the LEF macros; everything else the DEF reader made (vias, the top) stays
masters = set()
for lef in args.lef:
    with open(lef) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                masters.add(match.group(1))

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# abstracts from the LEF are cleared, and the GDS files put the real layouts in their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()

filled = set()
for gds in args.gds:
    library = db.Layout()
    library.read(gds)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index() or source.name in filled:
            continue
        target.clear()
        target.copy_tree(source)
        filled.add(source.name)

empty = []
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for instance in top.each_inst():
    name = instance.cell.name
    if name in masters and name not in filled:
        empty.append(name)
empty = sorted(set(empty))
refused = [name for name in empty if allowed is None or not allowed.fullmatch(name)]
for name in empty:
    print(f"gds_merge: {name} has no layout" + ("" if name in refused else " (allowed)"))
if refused:
    print(f"gds_merge: {len(refused)} cells without layout")
    sys.exit(1)

# subcells of the pasted layouts that nothing references any more
layout.cleanup()
layout.write(args.out)
print(f"gds_merge: {args.out} with {len(filled)} cell layouts, top {top.name}")
