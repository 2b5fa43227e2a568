#!/usr/bin/env python3
"""Writes a two-level stand-in for bws_top and bws_slice, with SPEF and an SDC, for the flat timing and skew cases."""
import argparse
from pathlib import Path

SLICES = 8
CELL = "_ASAP7_75t_R"


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.lines = []
        self.nets = {}

    def cell(self, master, name, pins):
        self.lines.append(f"  {master}{CELL} {name} (" + ", ".join(f".{pin}({net})" for pin, net in pins.items()) + ");")
        for pin, net in pins.items():
            self.nets.setdefault(net, []).append(f"{name}:{pin}")

    def child(self, master, name, pins):
        self.lines.append(f"  {master} {name} (" + ", ".join(f".{pin}({net})" for pin, net in pins.items()) + ");")
        for pin, net in pins.items():
            self.nets.setdefault(net, []).append(f"{name}:{pin}")

    def verilog(self):
        names = [name for name, _ in self.ports]
        text = [f"module {self.name} ({', '.join(names)});"]
        text += [f"  {way} {name};" for name, way in self.ports]
        wires = sorted(net for net in self.nets if net not in names)
        text += [f"  wire {net};" for net in wires]
        return "\n".join(text + self.lines + ["endmodule", ""])

    def spef(self, wire_kohm):
        """Each net as a star of equal branches from a middle node."""
        ports = dict(self.ports)
        text = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{self.name}"', '*DATE "0"', '*VENDOR "none"', '*PROGRAM "flat_toy.py"',
                '*VERSION "1.0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
                "*BUS_DELIMITER []", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
        text += [f"{name} {'I' if way == 'input' else 'O'}" for name, way in self.ports]
        text.append("")
        for net, pins in self.nets.items():
            nodes = ([net] if net in ports else []) + pins
            text += [f"*D_NET {net} {0.5 * (len(nodes) + 1):.3f}", "*CONN"]
            for node in nodes:
                if ":" in node:
                    text.append(f"*I {node} {'O' if node.split(':')[1] in ('Y', 'QN', 'rb_valid', 'st_overrun', 'link_valid', 'scan_out') else 'I'}")
                else:
                    text.append(f"*P {node} {'I' if ports[node] == 'input' else 'O'}")
            text.append("*CAP")
            text += [f"{index + 1} {node} 0.5" for index, node in enumerate(nodes)]
            text.append(f"{len(nodes) + 1} {net}:0 0.5")
            text.append("*RES")
            text += [f"{index + 1} {node} {net}:0 {wire_kohm(net, node):.4f}" for index, node in enumerate(nodes)]
            text += ["*END", ""]
        return "\n".join(text)


def slice_module():
    ports = [("core_clk", "input"), ("rst_n", "input"), ("bc_valid", "input"), ("sc_start", "input"), ("test_mode", "input"),
             ("scan_en", "input"), ("scan_in", "input"), ("rb_valid", "output"), ("st_overrun", "output"),
             ("link_valid", "output"), ("scan_out", "output")]
    m = Module("bws_slice", ports)
    m.cell("DFFHQNx1", "rst_q", {"CLK": "core_clk", "D": "rst_n", "QN": "rst_q_n"})
    m.cell("SDFHx1", "bc_q", {"CLK": "core_clk", "D": "bc_valid", "SI": "scan_in", "SE": "scan_en", "QN": "bc_q_n"})
    m.cell("DFFHQNx1", "sc_q", {"CLK": "core_clk", "D": "sc_start", "QN": "sc_q_n"})
    m.cell("NAND2xp5", "answer", {"A": "bc_q_n", "B": "rst_q_n", "Y": "answer_n"})
    m.cell("DFFHQNx1", "rb_q", {"CLK": "core_clk", "D": "answer_n", "QN": "rb_valid"})
    m.cell("DFFHQNx1", "st_q", {"CLK": "core_clk", "D": "sc_q_n", "QN": "st_overrun"})
    m.cell("SDFHx1", "link_q", {"CLK": "core_clk", "D": "sc_q_n", "SI": "bc_q_n", "SE": "scan_en", "QN": "link_valid"})
    m.cell("BUFx2", "scan_buf", {"A": "link_valid", "Y": "scan_out"})
    return m


def top_module(slow_branch):
    ports = [("core_clk", "input"), ("ctl_clk", "input"), ("core_rst_n", "input"), ("slot_strobe", "input"), ("test_mode", "input"), ("scan_en", "input"),
             ("scan_in", "input"), ("scan_out", "output")] + [(f"link_valid_{index}", "output") for index in range(SLICES)]
    m = Module("bws_top", ports)
    m.cell("BUFx4", "clock_root", {"A": "core_clk", "Y": "clk_root"})
    m.cell("BUFx4", "control_root", {"A": "ctl_clk", "Y": "ctl_root"})

    # clock branches, one with a detour of buffers when asked
    for index in range(SLICES):
        net = "clk_root"
        if index == slow_branch:
            for step in range(4):
                m.cell("BUFx2", f"clock_detour_{step}", {"A": net, "Y": f"clk_detour_{step}"})
                net = f"clk_detour_{step}"
        m.child("bws_slice", f"u_slice_{index}",
                {"core_clk": net, "rst_n": "slice_rst_n", "bc_valid": "bc_valid", "sc_start": "sc_start",
                 "test_mode": "test_mode", "scan_en": "scan_en", "scan_in": f"chain_{index}",
                 "rb_valid": f"rb_valid_{index}", "st_overrun": f"st_overrun_{index}",
                 "link_valid": f"link_valid_{index}", "scan_out": f"chain_{index + 1}" if index < SLICES - 1 else "scan_out"})
        m.cell("DFFHQNx1", f"rb_capture_{index}", {"CLK": "clk_root", "D": f"rb_valid_{index}", "QN": f"rb_seen_{index}"})
        m.cell("DFFHQNx1", f"st_capture_{index}", {"CLK": "clk_root", "D": f"st_overrun_{index}", "QN": f"st_seen_{index}"})

    # reset synchronizer, the asynchronous input
    m.cell("DFFHQNx1", "reset_stage", {"CLK": "clk_root", "D": "core_rst_n", "QN": "reset_stage_n"})
    m.cell("DFFHQNx1", "reset_out", {"CLK": "clk_root", "D": "reset_stage_n", "QN": "reset_q"})

    # launch registers of the strip
    m.cell("DFFHQNx1", "strobe_q", {"CLK": "clk_root", "D": "slot_strobe", "QN": "strobe_n"})
    m.cell("DFFHQNx1", "bc_launch", {"CLK": "clk_root", "D": "strobe_n", "QN": "bc_valid"})
    m.cell("DFFHQNx1", "sc_launch", {"CLK": "clk_root", "D": "strobe_n", "QN": "sc_start"})
    m.cell("DFFHQNx1", "rst_launch", {"CLK": "clk_root", "D": "strobe_n", "QN": "slice_rst_n"})
    m.cell("SDFHx1", "scan_head", {"CLK": "clk_root", "D": "strobe_n", "SI": "scan_in", "SE": "scan_en", "QN": "chain_0"})

    # control side, as many registers as the core root drives so that the two roots match
    net = "strobe_n"
    for index in range(70):
        m.cell("DFFHQNx1", f"request_q_{index}", {"CLK": "ctl_root", "D": net, "QN": f"request_{index}"})
        net = f"request_{index}"
    # hold buffer on the crossing into core_clk
    m.cell("BUFx2", "request_delay", {"A": net, "Y": "request_late"})
    m.cell("DFFHQNx1", "answer_q", {"CLK": "clk_root", "D": "request_late", "QN": "answer_n"})
    return m


SDC = """create_clock -name core_clk -period {period} [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name ctl_clk -period {control_period} -waveform {{0 {control_half}}} [get_ports ctl_clk]
set_clock_uncertainty -setup 60 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls are static in function mode
set_case_analysis 0 [get_ports test_mode]
# scan shift is off in function mode
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# the reset enters a synchronizer, so it is bounded without a clock and its hold side is cut
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {{*}}$outside -max 500 [get_ports {{slot_strobe scan_in}}]
set_input_delay {{*}}$outside -min 150 [get_ports {{slot_strobe scan_in}}]
set_output_delay {{*}}$outside -max 400 [get_ports {{link_valid_* scan_out}}]
set_output_delay {{*}}$outside -min 0 [get_ports {{link_valid_* scan_out}}]
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--period", type=float, default=1000.0, help="core_clk period in ps")
    parser.add_argument("--slow-branch", type=int, default=-1, help="slice whose clock gets four more buffers")
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    top, piece = top_module(args.slow_branch), slice_module()
    (args.folder / "top.v").write_text(top.verilog())
    (args.folder / "slice.v").write_text(piece.verilog())
    # 0.05 kohm on every branch, and 0.2 kohm on the broadcast nets that cross the strip
    (args.folder / "top.spef").write_text(top.spef(lambda net, node: 0.2 if net in ("bc_valid", "sc_start", "slice_rst_n") else 0.05))
    (args.folder / "slice.spef").write_text(piece.spef(lambda net, node: 0.05))
    (args.folder / "func.sdc").write_text(SDC.format(period=f"{args.period:g}", control_period=f"{2 * args.period:g}",
                                                     control_half=f"{args.period:g}"))


if __name__ == "__main__":
    main()
