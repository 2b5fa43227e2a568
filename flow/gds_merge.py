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
block_sizes = {}
for lef in args.lef:
    macro = None
    with open(lef) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
                masters.add(macro)
                block = False
            elif macro and re.match(r"\s*CLASS\s+BLOCK\b", line):
                block = True
            elif macro and block:
                size = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
                if size:
                    block_sizes[macro] = (float(size.group(1)), float(size.group(2)))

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

# A block whose LEF names a foreign cell is placed by that cell's box, which is empty while the DEF is read, so a
# mirrored block lands one height off. Blocks are placed again from the DEF's own placement and the LEF's size.
placements = {}
with open(args.def_file) as handle:
    text = handle.read()
scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    name, master, x, y, orient = match.groups()
    if master in block_sizes:
        placements[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
orientations = {"N": db.DTrans.R0, "FS": db.DTrans.M0, "FN": db.DTrans.M90, "S": db.DTrans.R180}
placed = 0
for instance in top.each_inst():
    name = instance.property(1)
    if name is None or str(name) not in placements:
        continue
    master, x, y, orient = placements[str(name)]
    if orient not in orientations:
        print(f"gds_merge: {name} has orientation {orient}, which this script does not place")
        sys.exit(1)
    width, height = block_sizes[master]
    offset = {"N": (x, y), "FS": (x, y + height), "FN": (x + width, y), "S": (x + width, y + height)}[orient]
    instance.dcplx_trans = db.DCplxTrans(db.DTrans(orientations[orient], db.DVector(*offset)))
    placed += 1
if placed != len(placements):
    print(f"gds_merge: {placed} of {len(placements)} blocks found in the layout")
    sys.exit(1)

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
# no time stamps, so that the same database always gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"gds_merge: {args.out} with {len(filled)} cell layouts, top {top.name}")
