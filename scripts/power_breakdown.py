#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import re
import sys
from pathlib import Path

UNITS = [
    (r"g_lane\[(\d+)\]\.", r"lane \1"),
    (r"u_link_tx_(\d+)\.", r"link serializer \1"),
    (r"u_acc_rf_\d+\.", "accumulator files"),
    (r"(u_cal_ram|u_pos_ram|u_track_ram|u_weight_buf\.u_weight_ram_\d+)\.u_macro", "SRAMs"),
    (r"u_interp\.", "interpolator"),
    (r"u_sweep\.", "sweep control"),
    (r"u_cfg\.", "slice configuration"),
    (r"u_link_ctrl\.", "link control"),
    (r"u_weight_buf\.", "weight buffer"),
    (r"(bc|sc)_\w+(\[\d+\])?\$|rst_pin_n\$", "port registers"),
    (r"u_axi_slave\.", "AXI slave"),
    (r"u_table_loader\.", "table loader"),
    (r"u_slot_seq\.", "slot sequencer"),
    (r"u_attitude\.", "attitude unit"),
    (r"u_bcast\.", "broadcast"),
    (r"u_ctl_bridge\.", "control bridge"),
    (r"u_rb_collect\.", "readback collector"),
    (r"u_(core|ctl)_rst_sync\.|rst_pipe_first\$|slice_rst_n\[", "reset and sync"),
    (r"u_slice_\d+$", "slices"),
]
FLAT = re.compile(r"_\d+_$|input\d+$|output\d+$|scan_out_buf_")
HOLD = re.compile(r"hold")
REPAIR = re.compile(r"rebuffer|split|load_slew|max_length|wire\d")
PHYSICAL = re.compile(r"FILLER|DECAP|TAPCELL")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def unit_of(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return match.expand(unit)
    return "rest"


def tcl_list(path, variable):
    match = re.search(rf"set ::so::{variable} \[list (.*)\]", Path(path).read_text())
    if not match:
        fail(f"{path} sets no ::so::{variable}")
    return re.findall(r'"([^"]+)"', match.group(1))


def output_pins(libraries):
    outputs = collections.defaultdict(set)
    macro_cells = set()
    token = re.compile(r'\s*(cell|pin|bus|pg_pin)\s*\(\s*"?([^")\s]+)"?\s*\)|\s*direction\s*:\s*(\w+)')
    for path in libraries:
        cell = pin = None
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as text:
            for line in text:
                match = token.match(line)
                if not match:
                    continue
                if match.group(1) == "cell":
                    cell = match.group(2)
                    outputs[cell]
                    if re.match(r"macro\d+\.lib$", Path(path).name):
                        macro_cells.add(cell)
                elif match.group(1):
                    pin = match.group(2) if match.group(1) != "pg_pin" else None
                elif pin and match.group(3) == "output":
                    outputs[cell].add(pin)
    return outputs, macro_cells


def read_netlist(path):
    text = Path(path).read_text()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            pins[pin] = [net.lstrip("\\") for net in re.findall(r"\d+'b\d+|\\\S+|[\w$]+(?:\[\d+\])?", nets.strip("{} \n"))]
        instances[name.lstrip("\\")] = (cell, pins)
    return ports, instances


def read_activity(path):
    activity = {}
    line = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for text in Path(path).read_text().splitlines():
        match = line.match(text)
        if match:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
        elif text.startswith("set "):
            fail(f"unparsed activity line: {text}")
    return activity


def table(title, header, rows, digits=4):
    cells = [header] + [[f"{v:.{digits}f}" if isinstance(v, float) else str(v) for v in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    print(f"\n{title}")
    for number, row in enumerate(cells):
        print("  ".join(v.ljust(w) if i == 0 else v.rjust(w) for i, (v, w) in enumerate(zip(row, widths))))
        if number == 0:
            print("  ".join("-" * w for w in widths))


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run per unit, register group and clock gate.")
    parser.add_argument("signoff", type=Path, help="sign-off output folder, e.g. build/signoff/bws_slice_eco2")
    parser.add_argument("netlist", type=Path, nargs="?", help="netlist of the layout that power read (default layout/final.v)")
    arguments = parser.parse_args()
    folder = arguments.signoff
    netlist = arguments.netlist or folder / "layout" / "final.v"

    # sign-off figures and groups
    figures = json.loads((folder / "report.json").read_text())["figures"]
    rows = {}
    with open(folder / "power" / "instances.tsv") as text:
        header = text.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected instances.tsv header {header}")
        for line in text:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows[name] = (cell, float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3, float(total) * 1e3)
    groups = collections.defaultdict(set)
    clock_periods = {}
    for line in (folder / "power" / "clocks.log").read_text().splitlines():
        if line.startswith("GROUP "):
            _, group, name = line.split(" ", 2)
            groups[group].add(name)
        elif line.startswith("CLOCK "):
            _, port, period, _ = line.split()
            clock_periods[port] = float(period) * 1e9
    if not groups["clock"] or not groups["sequential"] or not clock_periods:
        fail("clocks.log lacks its GROUP or CLOCK lines")

    outputs, macro_cells = output_pins(tcl_list(folder / "power" / "power.tcl", "libs"))
    ports, instances = read_netlist(netlist)
    instances = {name: entry for name, entry in instances.items() if not PHYSICAL.match(entry[0])}
    activity = read_activity(folder / "activity" / "activity.tcl")

    # the netlist must be the one that power read
    logical = {name for name, row in rows.items() if not PHYSICAL.match(row[0])}
    if logical != set(instances):
        fail(f"{netlist} and instances.tsv differ: {sorted(logical ^ set(instances))[:5]}")
    for name, (cell, _) in instances.items():
        if cell != rows[name][0]:
            fail(f"{name} is {cell} in the netlist and {rows[name][0]} in instances.tsv")
        if cell not in outputs:
            fail(f"no library of power.tcl has {cell}")

    # classes
    macros = {name for name, (cell, _) in instances.items() if cell in macro_cells}
    if not macros <= groups["sequential"]:
        fail("a macro is missing from the sequential group")
    flops = groups["sequential"] - macros
    gates = {name for name in groups["clock"] if rows[name][0].startswith("ICG")}
    for name in groups["clock"] - gates:
        if len([p for p in instances[name][1] if p not in outputs[rows[name][0]]]) != 1:
            fail(f"clock cell {name} is neither a clock gate nor a buffer")

    def row_class(name):
        cell = rows[name][0]
        if PHYSICAL.match(cell):
            return "fill and tap"
        if name in gates:
            return "clock gates"
        if name in groups["clock"]:
            return "clock tree"
        if re.match(r"spare_", name):
            return "spares"
        if HOLD.match(name):
            return "hold buffers"
        if REPAIR.match(name):
            return "repair buffers"
        if FLAT.match(name):
            return None
        return unit_of(name)

    # connectivity
    driver, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[cell]:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))

    foreign = {name for name in macros if unit_of(name) == "slices"}
    endpoints = (flops | gates | macros) - foreign
    memo = {}

    def reach(name, forward):
        key = (name, forward)
        if key in memo:
            if memo[key] is None:
                fail(f"combinational loop through {name}")
            return memo[key]
        memo[key] = None
        found = set()
        cell, pins = instances[name]
        for pin, nets in pins.items():
            if (pin in outputs[cell]) != forward:
                continue
            for net in nets:
                others = loads[net] if forward else [(driver.get(net, f"port {net}"), None)]
                for other, pin_of in others:
                    if other.startswith("port "):
                        found.add(other if ports.get(other[5:]) == "input" else None)
                    elif other in macros and other not in foreign and forward:
                        found.add(f"{other} {pin_of}")
                    elif other in endpoints or (not forward and other in foreign):
                        found.add(other)
                    elif other not in groups["clock"] and other not in foreign:
                        found |= reach(other, forward)
        found.discard(None)
        memo[key] = frozenset(found)
        return memo[key]

    def vote(reached):
        votes = collections.Counter("input ports" if r.startswith("port ") else unit_of(r.split()[0]) for r in reached).most_common()
        return votes[0][0] if votes and (len(votes) == 1 or votes[0][1] > votes[1][1]) else None

    # a cell that serves several units equally, such as an operand net to all lanes, goes to its driver's unit
    def traced(name):
        forward = reach(name, True)
        unit = vote(forward)
        if unit:
            return unit, "forward"
        unit = vote(reach(name, False))
        if unit:
            return unit, "backward, tie forward" if forward else "backward"
        return "rest", "unresolved"

    # rows
    unit = {}
    trace = {}
    for name in rows:
        unit[name] = row_class(name)
        if unit[name] is None or unit[name] in ("hold buffers", "repair buffers"):
            trace[name] = traced(name)
            unit[name] = unit[name] or trace[name][0]

    # clock of every register, back through buffers and inverters to a gate or a clock port
    def clock_input(name):
        pins = instances[name][1]
        return pins["CLK"][0] if name in gates else next(n for p, ns in pins.items() if p not in outputs[rows[name][0]] for n in ns)

    def clock_source(net, name):
        gate = None
        while net in driver and driver[net] in groups["clock"]:
            gate = gate or (driver[net] if driver[net] in gates else None)
            net = clock_input(driver[net])
        if net not in clock_periods:
            fail(f"the clock of {name} comes from {driver.get(net, net)}, neither a gate nor a clock port")
        return gate, net

    gate_of, root = {}, {}
    for name in flops | gates:
        gate, root[name] = clock_source(instances[name][1]["CLK"][0], name)
        if gate and name in flops:
            gate_of[name] = gate

    def per_cycle(name, pin):
        if f"{name}.{pin}" not in activity:
            fail(f"no activity on {name}.{pin}")
        return activity[f"{name}.{pin}"] * clock_periods[root[name]] * 1e-9

    def loads_per_cycle(name):
        return per_cycle(name, "CLK") / 2

    for name in flops - set(gate_of):
        if abs(loads_per_cycle(name) - 1) > 0.02:
            fail(f"ungated {name} loads {loads_per_cycle(name):.3f} times a cycle")

    # figures and relations
    total = sum(row[4] for row in rows.values())
    fixed = figures["power_mw"] - total
    part = lambda names, column=4: sum(rows[n][column] for n in names)
    print(f"sign-off {figures.get('name', folder.name)}, netlist {netlist}")
    table("Sign-off figures (report.json), mW", ["figure", "mW"],
          [[key, figures[key]] for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                                            "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")])
    other = set(rows) - groups["clock"] - groups["sequential"]
    table("Relations with instances.tsv, mW", ["relation", "left", "right"], [
        ["internal = sum of internal", figures["internal_power_mw"], part(rows, 1)],
        ["switching = sum of switching", figures["switching_power_mw"], part(rows, 2)],
        ["leakage = sum of leakage", figures["leakage_power_mw"], part(rows, 3)],
        ["clock = clock cells", figures["clock_power_mw"], part(groups["clock"])],
        ["sequential = registers", figures["sequential_power_mw"], part(flops)],
        ["combinational = other cells", figures["combinational_power_mw"], part(other)],
        ["total = sum of total + fixed", figures["power_mw"], total + fixed],
        ["macro = macro cells + fixed", figures["macro_power_mw"], part(macros) + fixed],
    ], digits=6)
    print(f"fixed = power_mw - instances.tsv = {fixed:.6f} mW, {fixed / len(macros):.6f} mW for each of {len(macros)} macros")
    if abs(figures["macro_power_mw"] - part(macros) - fixed) > 1e-6:
        fail("the fixed part is not in the macro figure")

    # per unit
    per_unit = collections.defaultdict(collections.Counter)
    for name, row in rows.items():
        entry = per_unit[unit[name]]
        entry["cells"] += 1
        entry["mW"] += row[4]
        if name in trace and unit[name] not in ("hold buffers", "repair buffers"):
            entry["traced"] += row[4]
        if name in flops:
            entry["registers"] += 1
            entry["register mW"] += row[4]
            entry["gated"] += name in gate_of
            entry["loading"] += name in gate_of and loads_per_cycle(name) > 0
    order = sorted(per_unit, key=lambda u: -per_unit[u]["mW"])
    summed = sum(per_unit[u]["mW"] for u in order)
    table("Units (instances.tsv, mW; traced = flat cells attributed by tracing)",
          ["unit", "cells", "mW", "%", "traced mW", "registers", "gated", "gated loading", "register mW", "uW/register", "uW/cell"],
          [[u, e["cells"], e["mW"], 100 * e["mW"] / total, e["traced"], e["registers"], e["gated"], e["loading"],
            e["register mW"], 1e3 * e["register mW"] / e["registers"] if e["registers"] else "",
            1e3 * e["mW"] / e["cells"] if u in ("clock tree", "clock gates", "hold buffers", "repair buffers") else ""]
           for u, e in ((u, per_unit[u]) for u in order)])
    print(f"\ncheck: units sum to {summed:.6f} mW, instances.tsv to {total:.6f} mW")
    if abs(summed - total) > 1e-9 * max(1.0, total):
        fail("the units do not add up to instances.tsv")

    ways = collections.defaultdict(collections.Counter)
    for name, (_, way) in trace.items():
        kind = unit[name] if unit[name] in ("hold buffers", "repair buffers") else "flat cells"
        ways[kind, way]["cells"] += 1
        ways[kind, way]["mW"] += rows[name][4]
    table("Traced cells by the way their unit was found", ["cells", "way", "count", "mW"],
          [[kind, way, e["cells"], e["mW"]] for (kind, way), e in sorted(ways.items())])

    served = collections.defaultdict(collections.Counter)
    for name in trace:
        if unit[name] in ("hold buffers", "repair buffers"):
            served[unit[name], trace[name][0]]["cells"] += 1
            served[unit[name], trace[name][0]]["mW"] += rows[name][4]
    table("Hold and repair buffers by the unit they serve", ["buffers", "unit served", "cells", "mW"],
          [[kind, u, e["cells"], e["mW"]] for (kind, u), e in sorted(served.items(), key=lambda i: (i[0][0], -i[1]["mW"]))])

    # register groups
    families = collections.defaultdict(collections.Counter)
    for name in flops:
        family = re.sub(r" \d+$", "", unit[name])
        prefix = next((m.group(0) for p, _ in UNITS for m in [re.match(p, name)] if m), "")
        group = re.sub(r"\[\d+\]|\$.*|^u_lane\.", "", name[len(prefix):] if prefix.endswith(".") else name)
        entry = families[family, group]
        entry["registers"] += 1
        entry["gated"] += name in gate_of
        entry["loading"] += name in gate_of and loads_per_cycle(name) > 0
        entry["loads"] += loads_per_cycle(name)
        entry["changes"] += per_cycle(name, next(p for p in ("QN", "Q") if p in instances[name][1]))
        entry["mW"] += rows[name][4]
        entry["internal mW"] += rows[name][1]
    table("Register groups (loads and output changes per cycle of their clock in the window, mean per register)",
          ["unit", "group", "registers", "gated", "gated loading", "loads", "changes", "mW", "uW/register", "internal uW/register"],
          [[f, g, e["registers"], e["gated"], e["loading"], e["loads"] / e["registers"], e["changes"] / e["registers"],
            e["mW"], 1e3 * e["mW"] / e["registers"], 1e3 * e["internal mW"] / e["registers"]]
           for (f, g), e in sorted(families.items(), key=lambda i: (i[0][0], -i[1]["mW"]))])

    idle = collections.defaultdict(collections.Counter)
    for (family, group), entry in families.items():
        if entry["gated"] == 0 and entry["changes"] == 0:
            idle[family]["registers"] += entry["registers"]
            idle[family]["mW"] += entry["mW"]
    table("Ungated register groups whose outputs never change in the window", ["unit", "registers", "mW", "uW/register"],
          [[f, e["registers"], e["mW"], 1e3 * e["mW"] / e["registers"]] for f, e in sorted(idle.items(), key=lambda i: -i[1]["mW"])])

    # clock tree ahead of and behind the gates
    behind = {name for name in groups["clock"] - gates if clock_source(clock_input(name), name)[0]}
    root_tree = groups["clock"] - gates - behind
    sinks = {load for name in root_tree for pins in instances[name][1].items() if pins[0] in outputs[rows[name][0]]
             for net in pins[1] for load, _ in loads[net] if load not in groups["clock"] - gates}
    sinks |= {load for port in clock_periods for load, _ in loads[port] if load not in groups["clock"] - gates}
    table("Clock tree", ["part", "cells", "mW", "uW/cell", "clock pins driven", "uW/pin"], [
        ["ahead of the gates", len(root_tree), part(root_tree), 1e3 * part(root_tree) / len(root_tree), len(sinks), 1e3 * part(root_tree) / len(sinks)],
        ["behind the gates", len(behind), part(behind), 1e3 * part(behind) / len(behind) if behind else 0.0, "", ""],
    ])

    # clock gates
    gated = collections.Counter(gate_of.values())
    table("Clock gates (registers behind each, gated-clock loads per cycle in the window)",
          ["clock gate", "registers", "loads", "uW"],
          [[g, gated[g], per_cycle(g, "GCLK") / 2, 1e3 * rows[g][4]] for g in sorted(gates)])

    table("Largest consumers", ["unit", "mW", "cells", "uW/cell", "registers", "unit uW/register", "register uW/register"],
          [[u, e["mW"], e["cells"], 1e3 * e["mW"] / e["cells"], e["registers"],
            1e3 * e["mW"] / e["registers"] if e["registers"] else "",
            1e3 * e["register mW"] / e["registers"] if e["registers"] else ""]
           for u, e in ((u, per_unit[u]) for u in order[:5])])


if __name__ == "__main__":
    main()
