#!/usr/bin/env python3
"""Scan capture of one lane through its SRAM wrappers' test bypass, with macro pin nets forced, in Icarus.

Usage: scan_capture_sim.py NETLIST.v SCAN_CHAINS.txt OUT_DIR [--lane N] [--pins REGEX] [--seed N] [--jobs N]
       [--spares PLAN.csv]
"""
import argparse
import csv
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

import scan_shift_sim
from scan_shift_sim import cell_model, liberty_groups, macro_stub, net_reference, read_chains, read_netlist

SCAN_PERIOD = 40
SCAN_STAGGER = 3
INPUT_AT = 20
STROBE_AT = 38
SE_AT = 16
FORCE_AT = 2
RELEASE_AT = 30
TIME_LIMIT_S = 900
SPARE_PLAN = Path(__file__).resolve().parent.parent / "flow/windflower_anc/spares.csv"

failures = []


def fail(message):
    print("SCAN-CAPTURE FAIL: " + message)
    sys.exit(1)


def problem(message):
    failures.append(message)
    print("scan_capture: " + message)


# shared parsers report under this check
scan_shift_sim.fail = fail


# Test bypass of wf_sram_2p_256x32 and wf_sram_2p_256x16
# Each macro pin carries one signal of the wrapper, and every signal lands on one bit of the bypassed
# word. The pin_nets positions follow the wrapper's concatenation, folded modulo the word width.
PIN_SIGNALS = {
    "A_MEN": 32, "A_REN": 32, "B_MEN": 23, "B_WEN": 23,
    "A_BIST_EN": 14, "B_BIST_EN": 14, "A_BIST_MEN": 13, "B_BIST_MEN": 12,
    "A_BIST_WEN": 11, "B_BIST_WEN": 11, "A_BIST_REN": 10, "B_BIST_REN": 10,
}


def pin_signal(pin, bit, width):
    """The wrapper signal on a macro pin and the bypass bit that it folds into, or None for a tied or clock pin."""
    if pin == "B_DIN":
        return f"wr_data_q[{bit}]", bit
    if pin in PIN_SIGNALS:
        position = PIN_SIGNALS[pin]
    elif pin == "A_ADDR":
        position = 24 + bit
    elif pin == "B_ADDR":
        position = 15 + bit
    elif pin in ("A_BIST_ADDR", "B_BIST_ADDR"):
        position = 2 + bit
    elif pin in ("A_BIST_DIN", "B_BIST_DIN"):
        position = bit % 2
    else:
        return None
    return f"pin_nets[{position}]", position % width


def read_macros(path):
    """Macro instances with every bit of every pin, (pin, bit) -> net."""
    text = Path(path).read_text()
    macros = {}
    instance = re.compile(r"^\s*(RM_IHPSG13\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", flags=re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^(){}\s]+)\s*\)", flags=re.S)
    for match in instance.finditer(text):
        pins = {}
        for pin, body in connection.findall(match.group(3)):
            nets = [net.strip() for net in body.strip().strip("{}").split(",")]
            for offset, net in enumerate(nets):
                pins[(pin, len(nets) - 1 - offset)] = net
        macros[match.group(2).strip().lstrip("\\")] = (match.group(1), pins)
    return macros


def read_spare_plan(path):
    """Instance names of the spare plan."""
    if not Path(path).is_file():
        fail(f"no spare plan {path}")
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines or not lines[0].startswith("instance,"):
        fail(f"no header line in {path}")
    names = set()
    for row in csv.reader(lines[1:]):
        if len(row) != 8 or not row[0].startswith("spare_"):
            fail(f"cannot read {path} at {','.join(row)!r}")
        names.add(row[0])
    if not names:
        fail(f"{path} names no spares")
    return names


def read_ports(path):
    text = Path(path).read_text()
    header = text[:text.index(";", text.index("module"))]
    body = text[len(header):]
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, flags=re.M):
        ports.append((direction, width or "", name))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    parser.add_argument("--lane", type=int, default=0)
    parser.add_argument("--pins", default="", help="regular expression on WRAPPER/PIN[BIT] of the forced nets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--spares", default=str(SPARE_PLAN), help="spare cell plan")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if subprocess.run(["which", tool], capture_output=True).returncode:
            fail(f"{tool} not found")
    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            fail(f"no file {path}")
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
    liberty = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    if not liberty.is_file():
        fail(f"no Liberty {liberty}")

    spares = read_spare_plan(args.spares)
    module, instances, assigns = read_netlist(args.netlist)
    macros = read_macros(args.netlist)
    ports = read_ports(args.netlist)
    chains = read_chains(args.chains)
    groups = 1 + max(flop[0] for chain in chains for flop in chain["flops"])
    longest = max(chain["length"] for chain in chains)
    if len(chains) != 16:
        fail(f"{len(chains)} chains, the test ports are 16 wide")

    # Cell models, as in the shift simulation
    library = liberty_groups(liberty.read_text())
    cells = {child[1]: child for child in library[3][0][3] if child[0] == "cell"} if library[3] else {}
    masters = sorted({master for master, _ in instances.values()})
    models = []
    for master in masters:
        if master.startswith("RM_IHPSG13"):
            models.append(macro_stub(kit / "sg13g2_sram/verilog" / f"{master}.v", master))
        elif master in cells:
            model = cell_model(cells[master])
            if model is None:
                fail(f"no model can be made for {master}")
            models.append(model)
        else:
            fail(f"{master} is in no Liberty")
    (out / "cells.v").write_text("\n\n".join(models) + "\n")

    # Drivers, and what each cell does to a single input
    kinds = {}
    drivers = {}
    for master in masters:
        if master not in cells:
            continue
        children = cells[master][3]
        pins = {child[1]: child[2] for child in children if child[0] == "pin"}
        inputs = [pin for pin, group in pins.items() if group.get("direction") == "input"]
        outputs = [pin for pin, group in pins.items() if group.get("direction") == "output"]
        function = pins[outputs[0]].get("function", "").replace(" ", "").strip("()") if outputs else ""
        if any(child[0] == "ff" for child in children):
            kinds[master] = ("flop", outputs)
        elif len(inputs) == 1 and function == inputs[0]:
            kinds[master] = ("buffer", outputs)
        elif len(inputs) == 1 and function == "!" + inputs[0]:
            kinds[master] = ("inverter", outputs)
        elif not inputs and function in ("0", "1"):
            kinds[master] = ("tie" + function, outputs)
        else:
            kinds[master] = ("logic", outputs)
    for name, (master, pins) in instances.items():
        for pin in kinds.get(master, ("", []))[1]:
            if pin in pins:
                drivers[pins[pin]] = name
    plain_assigns = {target.strip(): source for target, source in assigns.items()}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in kinds.get(master, ("", []))[1]:
                loads[net].append(name)
    for target, source in plain_assigns.items():
        loads[source].append(target)

    def fanout_flops(net):
        """Flops whose inputs a net reaches through logic, the ones a stuck net may change besides its bypass bit."""
        reached = set()
        seen = set()
        frontier = [net]
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name in loads.get(net, []):
                if name in plain_assigns:
                    frontier.append(name)
                    continue
                master, pins = instances[name]
                kind, outputs = kinds.get(master, ("macro", []))
                if kind == "flop":
                    reached.add(name)
                else:
                    frontier += [pins[pin] for pin in outputs if pin in pins]
        return reached

    def trace(net):
        """Follow a net up through buffers and inverters to its flop or tie."""
        inverted = 0
        for _ in range(64):
            if net in plain_assigns:
                net = plain_assigns[net]
                continue
            if net not in drivers:
                return ("undriven", net, inverted)
            name = drivers[net]
            master, pins = instances[name]
            kind = kinds[master][0]
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = pins[[pin for pin in pins if pin not in kinds[master][1]][0]]
                continue
            if kind == "tie0" or kind == "tie1":
                return ("tie", int(kind[-1]) ^ inverted, 0)
            return (kind, name, inverted)
        return ("loop", net, inverted)

    # Chain positions
    place = {}
    for chain in chains:
        for position, (group, name) in enumerate(chain["flops"]):
            place[name] = (chain["index"], position, group)
    # Spare flops of the plan are on no chain while their outputs are open, and the netlist leaves an open
    # pin out. One that drives a net has been put to use and must be on a chain.
    unchained = [name for name, (master, _) in instances.items()
                 if kinds.get(master, ("",))[0] == "flop" and name not in place]
    idle = {name for name in unchained
            if name in spares and not any(pin in instances[name][1] for pin in kinds[instances[name][0]][1])}
    unchained = [name for name in unchained if name not in idle]
    print(f"scan_capture: {len(place)} flops on chains, {len(idle)} spares of the plan with open outputs left out")
    if unchained:
        problem(f"{len(unchained)} flops are on no chain, first {sorted(unchained)[0]}")

    # Load pattern
    # Every chain gets the same number of shifts, so position p of a chain holds the bit shifted in at
    # cycle longest - 1 - p, whatever the chain's length.
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in range(longest)] for _ in range(16)]
    with open(out / "pattern.hex", "w") as hex_file:
        for cycle in range(longest):
            hex_file.write(f"{sum(pattern[bit][cycle] << bit for bit in range(16)):04x}\n")

    def loaded(name):
        chain, position, _ = place[name]
        return pattern[chain][longest - 1 - position]

    # Wrappers of the lane
    wrappers = {}
    for name, (master, pins) in sorted(macros.items()):
        match = re.fullmatch(rf"(gen_lane\[{args.lane}\]\.\S+)\.u_macro", name)
        if match:
            width = 1 + max(bit for pin, bit in pins if pin == "B_DIN")
            wrappers[match.group(1)] = {"macro": name, "width": width, "pins": pins}
    if not wrappers:
        fail(f"no SRAM macro in lane {args.lane}")
    capture_groups = set()
    for prefix, wrapper in wrappers.items():
        register = {}
        for name in place:
            match = re.fullmatch(re.escape(prefix) + r"\.rd_data_q\[(\d+)\]\S*", name)
            if match:
                register[int(match.group(1))] = name
        if sorted(register) != list(range(wrapper["width"])):
            fail(f"{prefix}: read-data register has {len(register)} of {wrapper['width']} bits on the chains")
        wrapper["register"] = register
        capture_groups |= {place[name][2] for name in register.values()}
    if len(capture_groups) != 1:
        fail(f"lane {args.lane} wrappers span groups {sorted(capture_groups)}")
    capture = capture_groups.pop()
    print(f"scan_capture: {module}, {len(chains)} chains of up to {longest} flops, {groups} groups, "
          f"lane {args.lane} with {len(wrappers)} SRAM wrappers in G{capture}")

    # Signal values after the load, and the expected bypass words
    faults = {}
    tied = 0
    for prefix, wrapper in wrappers.items():
        signals = {}
        for (pin, bit), net in sorted(wrapper["pins"].items()):
            found = pin_signal(pin, bit, wrapper["width"])
            if found is None:
                continue
            signal, fold = found
            kind, source, inverted = trace(net)
            if kind == "tie":
                value = source
                tied += 1
            elif kind == "flop":
                value = loaded(source) ^ inverted
            else:
                problem(f"{prefix}: {pin}[{bit}] net {net} comes from {kind} {source}, not a pin register")
                continue
            if signal in signals and signals[signal][1] != value:
                problem(f"{prefix}: pins of {signal} disagree after the load")
            signals.setdefault(signal, (fold, value))
            label = f"{prefix.split('.')[-1]}/{pin}[{bit}]"
            if kind == "flop" and re.search(args.pins, f"{prefix}/{pin}[{bit}]"):
                fault = faults.setdefault(net, {"value": value, "labels": [], "flips": set()})
                fault["labels"].append(label)
                fault["flips"].add((prefix, signal, fold))
        expected = [0] * wrapper["width"]
        for signal, (fold, value) in signals.items():
            expected[fold] ^= value
        wrapper["expected"] = expected

    # Forced runs
    # One run can force several nets while no net reaches another's bypass bit. The stuck value is the
    # complement of the net's loaded value, so every observed net must flip its bit.
    runs = []
    for net in sorted(faults):
        fault = faults[net]
        fault["targets"] = {wrappers[prefix]["register"][fold] for prefix, _, fold in fault["flips"]}
        fault["fanout"] = fanout_flops(net) | fault["targets"]
        for run in runs:
            if not any(fault["fanout"] & faults[other]["targets"] or faults[other]["fanout"] & fault["targets"]
                       for other in run):
                run.append(net)
                break
        else:
            runs.append([net])
    if not faults:
        fail(f"no macro pin net of lane {args.lane} matches '{args.pins}'")
    print(f"scan_capture: {len(faults)} macro pin nets forced in {len(runs)} runs"
          + (f", {tied} tied pins left out" if tied else ""))

    # Testbench
    others = [(direction, width, name) for direction, width, name in ports
              if not re.fullmatch(r"clk_scan\d+|test_mode|test_se|test_si|test_so|clk_core|hclk|rst_core_n|hresetn", name)]
    declarations = "\n".join(f"  {'reg' if direction == 'input' else 'wire'} {width} {name};"
                             for direction, width, name in others)
    zeros = "\n".join(f"    {name} = 0;" for direction, width, name in others if direction == "input")
    connections = ", ".join(f".{name}({name})" for _, _, name in others)
    scan_ports = ", ".join(f".clk_scan{group}(clk_scan[{group}])" for group in range(groups))
    # Nets are forced only around the capture edge. A pin register's own output also feeds the next
    # scan input, and forcing it during the shift would break the chain instead of the pin.
    force_cases = []
    release_cases = []
    for index, run in enumerate(runs, start=1):
        force_cases.append(f"      {index}: begin\n" + "".join(
            f"        force {net_reference(net)} = 1'b{1 - faults[net]['value']};\n" for net in run) + "      end")
        release_cases.append(f"      {index}: begin\n" + "".join(
            f"        release {net_reference(net)};\n" for net in run) + "      end")
    rise_steps = "\n".join(f"      clk_scan[{group}] = 1;\n      #{SCAN_STAGGER};" for group in range(groups))
    fall_steps = "\n".join(f"      #{SCAN_STAGGER} clk_scan[{group}] = 0;" for group in range(1, groups))
    after_rise = INPUT_AT - SCAN_STAGGER * groups
    after_fall = STROBE_AT - INPUT_AT - SCAN_STAGGER * (groups - 1)
    if after_rise < 0 or after_fall < 0:
        fail(f"{groups} groups do not fit the {SCAN_PERIOD} ns cycle")
    Path(out / "scan_capture_tb.v").write_text(f"""`timescale 1ns/1ps
module scan_capture_tb;
  reg [15:0] pattern [0:{longest - 1}];
  reg [{groups - 1}:0] clk_scan;
  reg test_mode, test_se, clk_core, hclk, rst_core_n, hresetn, unloading;
  reg [15:0] test_si;
  wire [15:0] test_so;
{declarations}
  reg [8*64-1:0] unload_file;
  integer run, cycle, out;

  {module} dut (.test_mode(test_mode), .test_se(test_se), .clk_core(clk_core), .hclk(hclk),
    .rst_core_n(rst_core_n), .hresetn(hresetn), .test_si(test_si), .test_so(test_so), {scan_ports},
    {connections});

  task shift(input [15:0] next_word);
    begin
{rise_steps}
      #{after_rise} clk_scan[0] = 0;
      test_si = next_word;
{fall_steps}
      #{after_fall} if (unloading) $fdisplay(out, "%b", test_so);
      #{SCAN_PERIOD - STROBE_AT};
    end
  endtask

  initial begin
    if (!$value$plusargs("run=%d", run)) run = 0;
    if (!$value$plusargs("unload=%s", unload_file)) unload_file = "unload.txt";
    $readmemh("pattern.hex", pattern);
    out = $fopen(unload_file, "w");
    clk_scan = 0;
    clk_core = 0;
    hclk = 0;
    test_mode = 1;
    test_se = 1;
    rst_core_n = 1;
    hresetn = 1;
    unloading = 0;
{zeros}
    test_si = pattern[0];
    #{SCAN_PERIOD};

    // load
    for (cycle = 0; cycle < {longest}; cycle = cycle + 1)
      shift(cycle + 1 < {longest} ? pattern[cycle + 1] : 16'h0);

    // after the last shift
    #{FORCE_AT};
    case (run)
{chr(10).join(force_cases)}
      default: ;
    endcase
    #{SE_AT - FORCE_AT} test_se = 0;
    #{SCAN_PERIOD - SE_AT};

    // capture on one group
    clk_scan[{capture}] = 1;
    #{SE_AT} test_se = 1;
    #{SCAN_PERIOD // 2 - SE_AT} clk_scan[{capture}] = 0;
    #{RELEASE_AT - SCAN_PERIOD // 2};
    case (run)
{chr(10).join(release_cases)}
      default: ;
    endcase
    #{STROBE_AT - RELEASE_AT} unloading = 1;
    $fdisplay(out, "%b", test_so);
    #{SCAN_PERIOD - STROBE_AT};

    // unload
    for (cycle = 0; cycle < {longest}; cycle = cycle + 1)
      shift(16'h0);
    $fclose(out);
    $display("scan_capture: run %0d done at %0.1f ns", run, $realtime);
    $finish;
  end
endmodule
""")

    # Simulation
    start = time.time()
    compile_log = out / "compile.log"
    result = subprocess.run(["iverilog", "-o", str(out / "sim.vvp"), "-s", "scan_capture_tb",
                             str(out / "scan_capture_tb.v"), str(out / "cells.v"), str(Path(args.netlist).resolve())],
                            capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode:
        print(result.stderr[-2000:])
        fail(f"iverilog failed, see {compile_log}")
    # The clean load runs twice, to show that the capture repeats.
    simulations = [("clean", 0), ("repeat", 0)] + [(str(index), index) for index in range(1, len(runs) + 1)]
    pending = list(simulations)
    active = {}
    while pending or active:
        while pending and len(active) < max(1, args.jobs):
            tag, run = pending.pop(0)
            log = open(out / f"run_{tag}.log", "w")
            process = subprocess.Popen(["vvp", "-n", "sim.vvp", f"+run={run}", f"+unload=unload_{tag}.txt"],
                                       cwd=out, stdout=log, stderr=subprocess.STDOUT)
            active[tag] = (process, log, time.time(), run)
        for tag, (process, log, begun, run) in list(active.items()):
            if process.poll() is None:
                if time.time() - begun > TIME_LIMIT_S:
                    for other in active.values():
                        other[0].kill()
                    fail(f"run {tag} ran past {TIME_LIMIT_S} s")
                continue
            log.close()
            del active[tag]
            text = (out / f"run_{tag}.log").read_text()
            if process.returncode or f"run {run} done" not in text:
                print(text[-2000:])
                for other in active.values():
                    other[0].kill()
                fail(f"run {tag} did not finish")
        time.sleep(0.5)
    elapsed = time.time() - start
    print(f"scan_capture: {len(simulations)} runs of {2 * longest + 3} cycles in {elapsed:.0f} s")

    # Unloaded bits, (chain, position) -> value
    def unload(tag):
        samples = (out / f"unload_{tag}.txt").read_text().split()
        if len(samples) != longest + 1:
            fail(f"run {tag} unloaded {len(samples)} samples, expected {longest + 1}")
        bits = {}
        for chain in chains:
            for position in range(chain["length"]):
                bits[(chain["index"], position)] = samples[chain["length"] - 1 - position][15 - chain["index"]]
        return bits

    # Clean capture
    clean = unload("clean")
    repeat = unload("repeat")
    differ = [key for key in clean if clean[key] != repeat[key]]
    if differ:
        problem(f"clean run: {len(differ)} bits differ when repeated, first at chain {differ[0][0]} position {differ[0][1]}")
    unknown = [key for key, value in clean.items() if value not in "01"]
    if unknown:
        problem(f"clean run: {len(unknown)} unknown bits, first at chain {unknown[0][0]} position {unknown[0][1]}")
    held = wrong_held = 0
    captured = 0
    for chain in chains:
        for position, (group, name) in enumerate(chain["flops"]):
            if group != capture:
                held += 1
                value = clean[(chain["index"], position)]
                if value in "01" and int(value) != loaded(name):
                    wrong_held += 1
                    if wrong_held <= 5:
                        problem(f"clean run: {name} in G{group} lost its load")
            else:
                captured += 1
    print(f"scan_capture: clean run, {len(clean)} bits, {len(unknown)} unknown, {held} flops outside G{capture} "
          f"with {wrong_held} not holding their load, {captured} flops captured in G{capture}")
    if wrong_held:
        problem(f"clean run: {wrong_held} flops outside G{capture} changed")

    register_bit = {}
    print(f"{'wrapper':<36} {'bits':>4} {'wrong':>5}  result")
    for prefix, wrapper in wrappers.items():
        wrong = 0
        for bit, name in wrapper["register"].items():
            chain, position, _ = place[name]
            register_bit[(prefix, bit)] = (chain, position)
            value = clean[(chain, position)]
            if value not in "01" or int(value) != wrapper["expected"][bit]:
                wrong += 1
                if wrong <= 4:
                    problem(f"clean run: {prefix}.rd_data_q[{bit}] unloaded {value}, bypass gives {wrapper['expected'][bit]}")
        print(f"{prefix:<36} {wrapper['width']:>4} {wrong:>5}  {'pass' if not wrong else 'FAIL'}")

    # Forced runs against the clean one
    header = (f"{'run':>3} {'wrapper':<12} {'pins':<22} {'net':<44} {'driver':<22} {'stuck':>5} "
              f"{'bit':>4} {'chain':>5} {'pos':>4}  result")
    table = [header]
    print(header)
    missed = defaultdict(int)
    bist_data = 0
    for index, run in enumerate(runs, start=1):
        bits = unload(str(index))
        unknown = [key for key, value in bits.items() if value not in "01"]
        if unknown:
            problem(f"run {index}: {len(unknown)} unknown bits")
        changed = {key for key, value in bits.items() if value != clean[key]}
        expected = set()
        for net in run:
            labels = faults[net]["labels"]
            pins = labels[0].split("/")[1] + (f" +{len(labels) - 1}" if len(labels) > 1 else "")
            driver = instances[drivers[net]][0] if net in drivers else "-"
            for prefix, signal, fold in sorted(faults[net]["flips"]):
                target = register_bit[(prefix, fold)]
                expected.add(target)
                observed = target in changed
                # A background bit fans out to every BIST data pin of both ports, and the fold can take
                # only one branch. The other branches are left to BIST's own compare, which fails on a
                # bridge planted in the BIST data (sign-off's faults check).
                data_branch = (not observed and driver.startswith("sg13g2_buf")
                               and all(re.match(r"[^/]*/[AB]_BIST_DIN", label) for label in labels))
                if data_branch:
                    bist_data += 1
                elif not observed:
                    missed[driver] += 1
                result = "flips" if observed else "BIST data branch" if data_branch else "NOT OBSERVED"
                line = (f"{index:>3} {prefix.split('.')[-1]:<12} {pins:<22} {net:<44} {driver:<22} "
                        f"{1 - faults[net]['value']:>5} {fold:>4} {target[0]:>5} {target[1]:>4}  {result}")
                print(line)
                table.append(line)
        fanout = {(place[name][0], place[name][1]) for net in run for name in faults[net]["fanout"] if name in place}
        extra = sorted(changed - expected - fanout)
        if changed & fanout - expected:
            print(f"    run {index} also changed {len(changed & fanout - expected)} flops that the forced nets feed")
        for chain, position in extra[:5]:
            problem(f"run {index}: chain {chain} position {position} "
                    f"({chains[chain]['flops'][position][1]}) changed, and no forced net reaches it")
        if len(extra) > 5:
            problem(f"run {index}: {len(extra)} unexplained changes in all")
    if missed:
        problem(f"{sum(missed.values())} of {len(table) - 1} forced pin nets do not reach their bypass bit, driven by "
                + ", ".join(f"{master} ({count})" for master, count in sorted(missed.items())))

    forced = len(table) - 1
    if bist_data:
        table.append(f"{bist_data} BIST data branches behind fan-out buffers are not observed by scan and are left to BIST")
        print(f"scan_capture: {table[-1]}")

    (out / "capture_report.txt").write_text("\n".join(table) + "\n" + "\n".join(failures) + "\n")
    if failures:
        print(f"SCAN-CAPTURE FAIL: {len(failures)} problems")
        sys.exit(1)
    print(f"SCAN-CAPTURE PASS: lane {args.lane}, capture on G{capture}, {forced - bist_data} of "
          f"{forced} forced macro pin nets observed, {bist_data} BIST data branches left to BIST")


if __name__ == "__main__":
    main()
