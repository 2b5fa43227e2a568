import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description="read the hand-off LEF, GDS and Liberty headers back")
parser.add_argument("--handoff", required=True, help="hand-off folder")
parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
parser.add_argument("--from", dest="source", default="build", help="build tree whose signoff/RUN/layout/final.def was signed off")
parser.add_argument("--slice-run", default="bws_slice", help="sign-off run of bws_slice under signoff/")
parser.add_argument("--top-run", default="bws_top", help="sign-off run of bws_top under signoff/")
args = parser.parse_args()

handoff = Path(args.handoff)


# the die of each level as sign-off read it
def signed_off_die(run):
    path = Path(args.source) / "signoff" / run / "layout" / "final.def"
    if not path.is_file():
        raise SystemExit(f"handoff_check: no signed-off DEF {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not units or not area:
        raise SystemExit(f"handoff_check: {path} has no UNITS or DIEAREA line of the expected form")
    return (int(area.group(1)) / int(units.group(1)), int(area.group(2)) / int(units.group(1)))


die = {"bws_slice": signed_off_die(args.slice_run), "bws_top": signed_off_die(args.top_run)}
corners = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}
slice_count = 8
# the kit's SRAM abstracts have no layout, so these cells stay empty in both GDS files
empty_allowed = re.compile(r"fake(ram|regfile)\w*")
misses = []


def miss(text):
    misses.append(text)
    print(f"handoff_check: miss: {text}")


def netlist_ports(path, module):
    ports = {}
    text = path.read_text()
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"handoff_check: {path} has no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
            continue
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise SystemExit(f"handoff_check: no port declarations in {path}")
    return ports


def bbox_matches(box, size):
    return abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6 and abs(box.width() - size[0]) < 1e-6 \
        and abs(box.height() - size[1]) < 1e-6


def layer_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        shapes = 0
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes:
            counts[str(layout.get_info(index))] = shapes
    return counts


slice_ports = netlist_ports(handoff / "bws_slice/bws_slice.v", "bws_slice")

# Liberty: one corner a file, every slice port with its direction
for corner, (voltage, temperature) in corners.items():
    path = handoff / f"bws_slice/bws_slice_{corner}.lib"
    text = path.read_text()
    if not re.search(rf"^\s*library\s*\(\s*\"?bws_slice_{corner}\"?\s*\)", text, re.M):
        miss(f"{path.name} is not the library bws_slice_{corner}")
    found = {key: re.search(rf"^\s*nom_{key}\s*:\s*([-\d.]+)", text, re.M) for key in ("voltage", "temperature")}
    if not all(found.values()):
        miss(f"{path.name} gives no nominal voltage or temperature")
    elif abs(float(found["voltage"].group(1)) - voltage) > 1e-6 or abs(float(found["temperature"].group(1)) - temperature) > 1e-6:
        miss(f"{path.name} is characterized at {found['voltage'].group(1)} V and {found['temperature'].group(1)} C, "
             f"not {voltage} V and {temperature} C")
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if cells != ["bws_slice"]:
        miss(f"{path.name} holds the cells {cells}, not bws_slice alone")
    groups = re.findall(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text, re.M)
    pins = dict(re.findall(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text, re.M))
    if len(groups) != len(pins):
        miss(f"{path.name} has {len(groups)} pin groups, {len(pins)} of them with a direction first")
    if pins != slice_ports:
        missing = sorted(set(slice_ports) - set(pins))
        extra = sorted(set(pins) - set(slice_ports))
        turned = sorted(name for name in set(pins) & set(slice_ports) if pins[name] != slice_ports[name])
        miss(f"{path.name} pins differ from the netlist: missing {missing[:4]}, extra {extra[:4]}, direction {turned[:4]}")
    print(f"handoff_check: {path.name} read, {len(pins)} pins")

# LEF abstract, read through KLayout with the kit's technology LEF
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [args.tech_lef]
abstract = db.Layout()
abstract.read(str(handoff / "bws_slice/bws_slice.lef"), options)
macro = abstract.cell("bws_slice")
if macro is None:
    miss("bws_slice.lef holds no macro bws_slice")
else:
    if not bbox_matches(macro.dbbox(), die["bws_slice"]):
        miss(f"bws_slice.lef outline is {macro.dbbox()}, not the die {die['bws_slice']}")
    labels = set()
    for index in abstract.layer_indexes():
        if not abstract.get_info(index).name.endswith(".LABEL"):
            continue
        iterator = macro.begin_shapes_rec(index)
        while not iterator.at_end():
            if iterator.shape().is_text():
                labels.add(iterator.shape().text_string)
            iterator.next()
    expected = set(slice_ports) | {"VDD", "VSS"}
    if labels != expected:
        miss(f"bws_slice.lef pins differ from the netlist: missing {sorted(expected - labels)[:4]}, "
             f"extra {sorted(labels - expected)[:4]}")
    print(f"handoff_check: bws_slice.lef read, {len(labels)} pins, outline {macro.dbbox()}")

# GDS of both levels: one top cell on the die, layouts for all but the SRAMs, the slice placed in the top as handed off
layouts = {}
for level in ("bws_slice", "bws_top"):
    path = handoff / f"{level}/{level}.gds"
    layout = db.Layout()
    layout.read(str(path))
    layouts[level] = layout
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        miss(f"{path.name} has the top cells {tops}, not {level} alone")
        continue
    top = layout.top_cell()
    if not bbox_matches(top.dbbox(), die[level]):
        miss(f"{path.name} spans {top.dbbox()}, not the die {die[level]}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    refused = [name for name in empty if not empty_allowed.fullmatch(name)]
    if refused:
        miss(f"{path.name} has cells without layout: {refused[:4]}")
    print(f"handoff_check: {path.name} read, {layout.cells()} cells, top {level} {top.dbbox()}, "
          f"without layout: {' '.join(empty) or 'none'}")

if "bws_top" in layouts and "bws_slice" in layouts:
    top_layout = layouts["bws_top"]
    placed = top_layout.cell("bws_slice")
    instances = sum(1 for instance in top_layout.top_cell().each_inst() if instance.cell.name == "bws_slice")
    if placed is None or instances != slice_count:
        miss(f"bws_top.gds places {instances} slices, not {slice_count}")
    else:
        inside = layer_counts(top_layout, placed)
        alone = layer_counts(layouts["bws_slice"], layouts["bws_slice"].top_cell())
        if inside != alone:
            differing = sorted(name for name in set(inside) | set(alone) if inside.get(name) != alone.get(name))
            miss(f"the slice inside bws_top.gds differs from bws_slice.gds on layers {differing[:6]}")
        print(f"handoff_check: bws_top.gds places {instances} slices, each as bws_slice.gds "
              f"({sum(alone.values())} shapes on {len(alone)} layers)")

if misses:
    print(f"handoff_check: FAIL, {len(misses)} misses")
    sys.exit(1)
print("handoff_check: layout views PASS")
