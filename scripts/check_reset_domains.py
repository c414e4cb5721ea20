#!/usr/bin/env python3
"""Reset domains of registers that sample one another on one clock"""

import argparse
import json
import os
import shutil
import subprocess
import sys

SRAM_MACROS = ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# The clock mux is modelled so that test_mode folds it away. The clock gate stays a black box, and its
# clock output is traced straight back to its clock input.
CELL_STUBS = """\
module sg13g2_mux2_2 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule

(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule
"""
CLOCK_THROUGH = {"sg13g2_slgcp_1": ("GCLK", "CLK")}

# storage cells: clock, asynchronous controls, data inputs
STORAGE = {
    "$dff": ("CLK", [], ["D"]),
    "$dffe": ("CLK", [], ["D", "EN"]),
    "$adff": ("CLK", ["ARST"], ["D"]),
    "$adffe": ("CLK", ["ARST"], ["D", "EN"]),
    "$aldff": ("CLK", ["ALOAD"], ["D"]),
    "$aldffe": ("CLK", ["ALOAD"], ["D", "EN"]),
    "$sdff": ("CLK", [], ["D", "SRST"]),
    "$sdffe": ("CLK", [], ["D", "EN", "SRST"]),
    "$sdffce": ("CLK", [], ["D", "EN", "SRST"]),
    "$dffsr": ("CLK", ["SET", "CLR"], ["D"]),
    "$dffsre": ("CLK", ["SET", "CLR"], ["D", "EN"]),
    "$dlatch": ("EN", [], ["D"]),
    "$adlatch": ("EN", ["ARST"], ["D"]),
}

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux", "$pmux"}
COMBINATIONAL = BITWISE | {
    "$add", "$sub", "$mul", "$neg", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$logic_and", "$logic_or", "$logic_not",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$bmux", "$demux", "$lut", "$sop", "$concat", "$slice", "$tribuf", "$bweqx",
}
IGNORED = {"$check", "$assert", "$assume", "$cover", "$print", "$scopeinfo", "$meminit", "$meminit_v2"}


class CheckError(Exception):
    pass


def design_files(design_path):
    try:
        with open(design_path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {design_path}: {error}")
    files = design.get("files")
    if not files:
        raise CheckError(f"{design_path} lists no RTL files")
    root = os.path.dirname(os.path.abspath(design_path))
    paths = [os.path.join(root, name) for name in files]
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    return design.get("top", "windflower_anc"), paths


def elaborate(top, files, out_dir):
    if shutil.which("yosys") is None:
        raise CheckError("yosys not found")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    stubs = os.path.join(out_dir, "cells.v")
    with open(stubs, "w") as handle:
        handle.write(CELL_STUBS)

    lines = [f"read_verilog {stubs}"]
    for macro in SRAM_MACROS:
        liberty = os.path.join(kit, f"{macro}_typ_1p20V_25C.lib")
        if not os.path.isfile(liberty):
            raise CheckError(f"no Liberty view {liberty}")
        lines.append(f"read_liberty -lib -ignore_miss_dir -setattr blackbox {liberty}")
    # test_mode is tied to 0 as in functional operation. In test mode every synchronizer passes the raw
    # reset pin, so each reset would reach the other domain at once.
    lines += [
        f"read_slang {' '.join(files)} --top {top}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "memory",
        f"delete -input {top}/test_mode",
        "connect -set test_mode 1'b0",
        "opt_expr -mux_undef",
        "opt_clean",
        f"write_json {os.path.join(out_dir, 'netlist.json')}",
    ]
    script = os.path.join(out_dir, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    log = os.path.join(out_dir, "elaborate.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=600)
    except subprocess.TimeoutExpired:
        raise CheckError("yosys timed out")
    if result.returncode != 0:
        raise CheckError(f"yosys failed, see {log}")
    try:
        with open(os.path.join(out_dir, "netlist.json")) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the netlist: {error}")
    if top not in netlist.get("modules", {}):
        raise CheckError(f"no module {top} in the netlist")
    return netlist["modules"][top]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.port_of = {}
        self.registers = {}

        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.port_of[bit] = name

        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
            for bit in net["bits"]:
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name

        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if kind in STORAGE:
                self.registers[name] = cell
                for bit in cell["connections"]["Q"]:
                    self._drive(bit, name, "Q")
                continue
            if kind.startswith("$") and kind not in COMBINATIONAL:
                raise CheckError(f"cell {name} of unknown type {kind}")
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "output":
                    for bit in bits:
                        self._drive(bit, name, port)

    def _drive(self, bit, cell, port):
        if isinstance(bit, int):
            if bit in self.driver and bit not in self.port_of:
                raise CheckError(f"net {self.names.get(bit, bit)} has two drivers")
            self.driver[bit] = (cell, port)

    def register_name(self, cell_name):
        if cell_name.startswith("$driver$"):
            return cell_name.removeprefix("$driver$")
        bits = self.registers[cell_name]["connections"]["Q"]
        return self.names.get(bits[0], cell_name)

    def fanin(self, bit):
        """Input bits of the combinational cell that drives bit, for that bit only where it can tell."""
        cell_name, port = self.driver[bit]
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in BITWISE:
            index = connections[port].index(bit)
            width = len(connections["Y"])
            inputs = []
            if kind == "$pmux":
                inputs.append(connections["A"][index])
                inputs += connections["B"][index::width]
                inputs += connections["S"]
                return inputs
            for name in ("A", "B"):
                if name in connections:
                    if len(connections[name]) == width:
                        inputs.append(connections[name][index])
                    else:
                        inputs += connections[name]
            if "S" in connections:
                inputs += connections["S"] if kind != "$bwmux" else [connections["S"][index]]
            return inputs
        directions = cell["port_directions"]
        return [bit for name, bits in connections.items() if directions[name] == "input" for bit in bits]


def trace(netlist, start_bits, at_register, at_port, at_blackbox):
    """Walk back from start_bits through combinational cells and collect what the walk ends on."""
    found = set()
    seen = set()
    stack = [bit for bit in start_bits if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in netlist.port_of:
            found |= at_port(netlist.port_of[bit])
            continue
        if bit not in netlist.driver:
            raise CheckError(f"net {netlist.names.get(bit, bit)} has no driver")
        cell_name, port = netlist.driver[bit]
        kind = netlist.cells[cell_name]["type"]
        if kind in STORAGE:
            found |= at_register(cell_name)
        elif kind in COMBINATIONAL:
            stack += [next_bit for next_bit in netlist.fanin(bit) if isinstance(next_bit, int)]
        else:
            found |= at_blackbox(cell_name, port, stack)
    return found


def check(netlist):
    # asynchronous assertion sources of every register's reset
    reset_memo = {}

    def reset_sources(cell_name):
        if cell_name in reset_memo:
            if reset_memo[cell_name] is None:
                raise CheckError(f"reset of {netlist.register_name(cell_name)} depends on itself")
            return reset_memo[cell_name]
        reset_memo[cell_name] = None
        cell = netlist.registers[cell_name]
        controls = STORAGE[cell["type"]][1]
        bits = [bit for control in controls for bit in cell["connections"][control]]

        def no_blackbox(blackbox, port, stack):
            raise CheckError(f"reset of {netlist.register_name(cell_name)} comes from black box {blackbox}")

        sources = trace(netlist, bits, reset_sources, lambda port: {port}, no_blackbox)
        reset_memo[cell_name] = frozenset(sources)
        return reset_memo[cell_name]

    # clock pin behind every register's clock
    def clock_through(blackbox, port, stack):
        cell = netlist.cells[blackbox]
        through = CLOCK_THROUGH.get(cell["type"])
        if through is None or through[0] != port:
            raise CheckError(f"clock passes black box {blackbox}")
        stack += [bit for bit in cell["connections"][through[1]] if isinstance(bit, int)]
        return set()

    def not_a_clock(cell_name):
        raise CheckError(f"a clock comes from register {netlist.register_name(cell_name)}")

    def data_blackbox(blackbox, port, stack):
        return {("blackbox", blackbox)}

    clocks = {}
    for cell_name, cell in netlist.registers.items():
        clock_pin = STORAGE[cell["type"]][0]
        roots = trace(netlist, cell["connections"][clock_pin], not_a_clock, lambda port: {port}, clock_through)
        if len(roots) != 1:
            raise CheckError(f"{netlist.register_name(cell_name)} has clock roots {sorted(roots) or 'none'}")
        clocks[cell_name] = next(iter(roots))

    with_reset = [name for name in netlist.registers if reset_sources(name)]
    without_reset = len(netlist.registers) - len(with_reset)

    def pins(sources):
        return " ".join(sorted(sources)) or "none"

    # A source cleared by a reset pin that does not clear the sampling register asynchronously can
    # change in mid-cycle when that pin falls, so the two registers can end up disagreeing.
    violations = []
    crossings = []
    pairs = 0
    for cell_name in sorted(with_reset, key=netlist.register_name):
        cell = netlist.registers[cell_name]
        own = reset_sources(cell_name)
        bits = [bit for port in STORAGE[cell["type"]][2] for bit in cell["connections"][port]]
        sources = trace(netlist, bits, lambda name: {name}, lambda port: set(), data_blackbox)
        for source in sorted((name for name in sources if isinstance(name, str)), key=netlist.register_name):
            if not reset_sources(source):
                continue
            pairs += 1
            extra = reset_sources(source) - own
            if not extra:
                continue
            if clocks[source] != clocks[cell_name]:
                crossings.append((cell_name, source, extra))
                continue
            violations.append((cell_name, source, extra))

    report = []
    for cell_name, source, extra in violations:
        report.append(f"VIOLATION {netlist.register_name(cell_name)} ({clocks[cell_name]}, reset "
                      f"{pins(reset_sources(cell_name))}) samples {netlist.register_name(source)} (reset "
                      f"{pins(reset_sources(source))}): extra reset {pins(extra)}")

    # Between clocks every input is asynchronous anyway, so these pairs are not failed. A crossing whose
    # data passes logic or an enable is still named, because it relies on a qualifier that a reset of
    # the source side alone does not respect.
    for cell_name, source, extra in crossings:
        cell = netlist.registers[cell_name]
        data_bits = [bit for bit in cell["connections"]["D"] if isinstance(bit, int)]
        plain = STORAGE[cell["type"]][2] == ["D"] and all(
            netlist.driver.get(bit, ("", ""))[0] in netlist.registers for bit in data_bits)
        if not plain:
            report.append(f"crossing {netlist.register_name(cell_name)} ({clocks[cell_name]}, reset "
                          f"{pins(reset_sources(cell_name))}) takes {netlist.register_name(source)} "
                          f"({clocks[source]}, reset {pins(reset_sources(source))}) through logic")

    register_bits = sum(len(cell["connections"]["Q"]) for cell in netlist.registers.values())
    report.append(f"reset-domains: {len(netlist.registers)} registers ({register_bits} bits), {len(with_reset)} "
                  f"with an asynchronous reset, {without_reset} without one and outside the check")
    report.append(f"reset-domains: {pairs} sampling pairs on reset registers, {len(crossings)} between clocks "
                  f"with a different reset, not failed")
    if violations:
        report.append(f"RESET-DOMAINS FAIL: {len(violations)} pairs sample a register cleared by another reset")
    else:
        report.append("RESET-DOMAINS PASS")
    return violations, report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/checks/reset_domains")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    try:
        top, files = design_files(arguments.design)
        netlist = Netlist(elaborate(top, files, arguments.out))
        violations, report = check(netlist)
    except CheckError as error:
        print(f"RESET-DOMAINS FAIL: {error}")
        return 1

    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
