#!/usr/bin/env python3
"""Writes four-state models of the standard cells in gate-level netlists, from the Liberty functions."""
import argparse
import glob
import gzip
import os
import re
import sys

VERILOG_WORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "parameter", "localparam", "supply0", "supply1", "tri", "always", "initial", "specify",
}
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_NAMES = ("RVT", "LVT", "SLVT")


class LibertyError(Exception):
    pass


# liberty reading

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def without_comments(line, in_comment):
    kept = ""
    while line:
        if in_comment:
            end = line.find("*/")
            if end < 0:
                return kept, True
            line = line[end + 2:]
            in_comment = False
        else:
            start = line.find("/*")
            if start < 0:
                return kept + line, False
            kept += line[:start]
            line = line[start + 2:]
            in_comment = True
    return kept, in_comment


def read_cells(path, wanted):
    """Cell name -> dict of pins, ff or latch groups and attributes, for the wanted cells only."""
    cells = {}
    depth = 0
    cell = None
    group = None
    statement = ""
    in_comment = False
    with open_text(path) as text:
        for raw in text:
            line, in_comment = without_comments(raw, in_comment)
            if cell is None and depth == 1:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", line)
                if match and match.group(1) in wanted:
                    cell = {"name": match.group(1), "pins": [], "state": [], "attributes": {}}
                    cells[cell["name"]] = cell
                    depth += 1
                    continue
            if cell is not None:
                if depth == 2:
                    match = re.match(r"\s*(pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", line)
                    if match:
                        kind, arguments = match.group(1), match.group(2)
                        names = [name.strip().strip('"') for name in arguments.split(",")]
                        group = {"kind": kind, "names": names, "attributes": {}}
                        if kind == "pin":
                            cell["pins"].append(group)
                        elif kind in ("ff", "latch"):
                            cell["state"].append(group)
                        else:
                            cell["attributes"]["statetable"] = arguments
                    else:
                        match = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*;", line)
                        if match:
                            cell["attributes"][match.group(1)] = match.group(2).strip('"')
                elif depth == 3 and group is not None:
                    statement += line.strip()
                    match = re.match(r"(\w+)\s*:\s*(.*?)\s*;", statement)
                    if match:
                        group["attributes"][match.group(1)] = match.group(2).strip('"')
                        statement = ""
                    elif not statement.endswith("\\") and ":" not in statement:
                        statement = ""
            depth += line.count("{") - line.count("}")
            if cell is not None and depth <= 2:
                group = None
                statement = ""
            if cell is not None and depth <= 1:
                cell = None
    return cells


def liberty_files(directory, corner):
    files = []
    for vt in VT_NAMES:
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*")))
            if not found:
                raise LibertyError(f"no {group} {vt} {corner} Liberty file in {directory}")
            files.append(found[0])
    return files


# boolean functions

def tokens_of(function):
    position = 0
    result = []
    while position < len(function):
        char = function[position]
        if char.isspace():
            position += 1
            continue
        match = re.match(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", function[position:])
        if not match:
            raise LibertyError(f"unparsed function text '{function[position:]}' in '{function}'")
        result.append(match.group(0))
        position += len(match.group(0))
    return result


class FunctionParser:
    """Liberty precedence: ! and ' first, then ^, then AND (*, & or a space), then OR (+, |)."""

    def __init__(self, function, names):
        self.function = function
        self.tokens = tokens_of(function)
        self.names = names
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.or_expression()
        if self.peek() is not None:
            raise LibertyError(f"trailing '{self.peek()}' in function '{self.function}'")
        return result

    def or_expression(self):
        terms = [self.and_expression()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.and_expression())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def and_expression(self):
        terms = [self.xor_expression()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.xor_expression())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def xor_expression(self):
        terms = [self.unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return "~" + self.unary()
        result = self.primary()
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result

    def primary(self):
        token = self.take()
        if token is None:
            raise LibertyError(f"function '{self.function}' ends early")
        if token == "(":
            result = self.or_expression()
            if self.take() != ")":
                raise LibertyError(f"unbalanced parentheses in '{self.function}'")
            return "(" + result + ")"
        if token in ("0", "1"):
            return "1'b" + token
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in self.names:
                raise LibertyError(f"function '{self.function}' names unknown pin {token}")
            return token
        raise LibertyError(f"unexpected '{token}' in function '{self.function}'")


def verilog_of(function, names):
    return FunctionParser(function, names).parse()


# model writing

def port_lists(cell):
    inputs = [pin["names"][0] for pin in cell["pins"] if pin["attributes"].get("direction") == "input"]
    outputs = [pin["names"][0] for pin in cell["pins"] if pin["attributes"].get("direction") == "output"]
    for pin in cell["pins"]:
        if pin["attributes"].get("three_state"):
            raise LibertyError(f"{cell['name']}: three-state pin {pin['names'][0]} has no model")
        if pin["attributes"].get("direction") not in ("input", "output", "internal"):
            raise LibertyError(f"{cell['name']}: pin {pin['names'][0]} has direction "
                               f"{pin['attributes'].get('direction')}")
    return inputs, outputs


def module_head(name, inputs, outputs):
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    return lines


def output_assigns(cell, outputs, names):
    lines = []
    for pin in cell["pins"]:
        name = pin["names"][0]
        if name not in outputs:
            continue
        function = pin["attributes"].get("function") or pin["attributes"].get("state_function")
        if function is None:
            raise LibertyError(f"{cell['name']}: output {name} has no function")
        lines.append(f"  assign {name} = {verilog_of(function, names)};")
    return lines


def flip_flop_lines(cell, group, inputs):
    state, complement = group["names"]
    attributes = group["attributes"]
    names = set(inputs) | {state, complement}
    lines = [f"  reg {state}, last_clock;",
             f"  wire {complement} = ~{state};",
             f"  wire clock = {verilog_of(attributes['clocked_on'], inputs)};",
             f"  wire next_state = {verilog_of(attributes['next_state'], names)};"]
    sensitivity = "clock"
    if "clear" in attributes or "preset" in attributes:
        clear = verilog_of(attributes["clear"], inputs) if "clear" in attributes else "1'b0"
        preset = verilog_of(attributes["preset"], inputs) if "preset" in attributes else "1'b0"
        both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}
        both_value = both.get(attributes.get("clear_preset_var1", "X"), "1'bx")
        lines += [f"  wire clear = {clear};",
                  f"  wire preset = {preset};"]
        sensitivity = "clock or clear or preset"
        asynchronous = ["    if (clear === 1'b1 && preset === 1'b1)",
                        f"      {state} <= {both_value};",
                        "    else if (clear === 1'b1)",
                        f"      {state} <= 1'b0;",
                        "    else if (preset === 1'b1)",
                        f"      {state} <= 1'b1;",
                        "    else if (clear !== 1'b0 || preset !== 1'b0)",
                        f"      {state} <= ({state} === (clear !== 1'b0 ? 1'b0 : 1'b1)) ? {state} : 1'bx;",
                        "    else if (last_clock === 1'b0 && clock === 1'b1)"]
    else:
        asynchronous = ["    if (last_clock === 1'b0 && clock === 1'b1)"]
    # Flops and latches update with nonblocking assignments, so that a zero-delay clock tree
    # has no hold races. An edge from or to X keeps the state only where it equals the next one.
    lines += [f"  always @({sensitivity}) begin"] + asynchronous + [
              f"      {state} <= next_state;",
              "    else if ((last_clock === 1'b0 && clock !== 1'b0) || (last_clock !== 1'b1 && clock === 1'b1))",
              f"      {state} <= ({state} === next_state) ? {state} : 1'bx;",
              "    last_clock = clock;",
              "  end"]
    return lines, names


def latch_lines(cell, group, inputs):
    state, complement = group["names"]
    attributes = group["attributes"]
    if "clear" in attributes or "preset" in attributes:
        raise LibertyError(f"{cell['name']}: latch with clear or preset has no model")
    names = set(inputs) | {state, complement}
    lines = [f"  reg {state};",
             f"  wire {complement} = ~{state};",
             f"  wire enable = {verilog_of(attributes['enable'], inputs)};",
             f"  wire data = {verilog_of(attributes['data_in'], inputs)};",
             "  always @(enable or data) begin",
             "    if (enable === 1'b1)",
             f"      {state} <= data;",
             "    else if (enable !== 1'b0)",
             f"      {state} <= ({state} === data) ? {state} : 1'bx;",
             "  end"]
    return lines, names


def clock_gate_lines(cell, inputs):
    # the statetable of latch_posedge_precontrol: transparent while CLK is low, IQ = ENA | SE
    if cell["attributes"].get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
        raise LibertyError(f"{cell['name']}: statetable of kind "
                           f"{cell['attributes'].get('clock_gating_integrated_cell')} has no model")
    if not {"CLK", "ENA", "SE"} <= set(inputs):
        raise LibertyError(f"{cell['name']}: clock gate without CLK, ENA and SE")
    lines = ["  reg IQ;",
             "  always @(CLK or ENA or SE) begin",
             "    if (CLK === 1'b0)",
             "      IQ <= ENA | SE;",
             "    else if (CLK !== 1'b1)",
             "      IQ <= (IQ === (ENA | SE)) ? IQ : 1'bx;",
             "  end"]
    return lines, set(inputs) | {"IQ"}


def cell_model(cell):
    inputs, outputs = port_lists(cell)
    lines = module_head(cell["name"], inputs, outputs)
    names = set(inputs)
    if len(cell["state"]) > 1:
        raise LibertyError(f"{cell['name']}: more than one ff or latch group")
    if cell["state"]:
        group = cell["state"][0]
        if group["kind"] == "ff":
            body, names = flip_flop_lines(cell, group, inputs)
        else:
            body, names = latch_lines(cell, group, inputs)
        lines += body
    elif "statetable" in cell["attributes"]:
        body, names = clock_gate_lines(cell, inputs)
        lines += body
    lines += output_assigns(cell, outputs, names)
    lines.append("endmodule")
    return lines, bool(cell["state"]) or "statetable" in cell["attributes"]


# netlist reading

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def defined_modules(text):
    return set(re.findall(r"^\s*(?:macro)?module\s+([A-Za-z_][\w$]*)", text, flags=re.M))


def instances(text):
    """Cell type -> True when some instance of it has a pin connection."""
    found = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*?)\)\s*;",
                         flags=re.M | re.S)
    for match in pattern.finditer(text):
        kind = match.group(1)
        if kind in VERILOG_WORDS:
            continue
        connected = bool(match.group(3).strip())
        found[kind] = found.get(kind, False) or connected
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty-dir")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--models", nargs="*", default=[], help="files whose modules are defined elsewhere")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    defined = set()
    used = {}
    for path in options.models + options.netlists:
        if not os.path.isfile(path):
            print(f"cell models: missing file {path}")
            return 1
        text = strip_comments(open(path).read())
        defined |= defined_modules(text)
        if path in options.netlists:
            for kind, connected in instances(text).items():
                used[kind] = used.get(kind, False) or connected
    needed = sorted(set(used) - defined)

    directory = options.liberty_dir
    if directory is None:
        if not os.environ.get("FLOW_HOME"):
            print("cell models: FLOW_HOME is not set")
            return 1
        directory = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    try:
        cells = {}
        for path in liberty_files(directory, options.corner):
            cells.update(read_cells(path, set(needed)))
        lines = ["`timescale 1ns/1ps", "// generated by scripts/scan_cell_models.py from the Liberty functions", ""]
        counts = {"logic": 0, "state": 0, "empty": 0}
        missing = []
        for name in needed:
            if name in cells:
                model, sequential = cell_model(cells[name])
                counts["state" if sequential else "logic"] += 1
            elif not used[name]:
                model = [f"module {name};", "endmodule"]
                counts["empty"] += 1
            else:
                missing.append(name)
                continue
            lines += model + [""]
    except LibertyError as error:
        print(f"cell models: {error}")
        return 1
    if missing:
        print(f"cell models: no model for {', '.join(missing)}")
        return 1
    with open(options.out, "w") as out:
        out.write("\n".join(lines))
    print(f"cell models: {counts['logic']} combinational, {counts['state']} sequential, "
          f"{counts['empty']} without pins, written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
