#!/usr/bin/env python3
"""Nets of the released synthesis that the release 1.3 change joins: eco/release13/joined_nets.py SYNTH.v

Each net is named by a pin of a released register, or of the cell that drives one, as change.tcl finds it on
the layout. A net must exist, have exactly one driver and be one net (no second copy of the signal feeds the
same kind of load), or the script fails.
"""
import re
import sys

JOINS = [
    ("timed_out", "u_sample_in.ready_missing$_DFF_PN0_", "D", None),
    ("held error strobe", "u_sample_in.got[2]$_DFF_PN0_", "Q", None),
    ("error strobe", "u_sample_in.smp_e[0]$_DFFE_PN0P_", "D", "S"),
    ("ADAPT_C setting", "u_sequencer.ctrl[1]$_DFFE_PP_", "D", "A0"),
    ("ADAPT_S setting", "u_sequencer.ctrl[2]$_DFFE_PP_", "D", "A0"),
    ("sample path reset", "u_sample_in.ready_missing$_DFF_PN0_", "RESET_B", None),
    ("sequencer reset", "u_sequencer.busy_q$_DFF_PN0_", "RESET_B", None),
]
NAMED_NETS = [("frame start", "frame_start")]
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def main():
    text = open(sys.argv[1]).read()
    cells = {}
    drivers = {}
    loads = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: unescape(net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[unescape(name)] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith("DOUT"):
                drivers.setdefault(net, []).append((unescape(name), master, pin))
            else:
                loads.setdefault(net, []).append((unescape(name), master, pin))

    failures = 0

    def report(label, net):
        nonlocal failures
        driven = drivers.get(net, [])
        loaded = loads.get(net, [])
        state = "ok" if len(driven) == 1 and loaded else "FAIL"
        if state != "ok":
            failures += 1
        driver = ", ".join(f"{name} ({master}/{pin})" for name, master, pin in driven) or "none"
        print(f"{state:4} {label:20} net {net}: driver {driver}, {len(loaded)} loads")

    for label, register, pin, through in JOINS:
        if register not in cells:
            print(f"FAIL {label:20} no register {register}")
            failures += 1
            continue
        net = cells[register][1].get(pin)
        if net is None:
            print(f"FAIL {label:20} {register} has no pin {pin}")
            failures += 1
            continue
        if through:
            driven = drivers.get(net, [])
            if len(driven) != 1 or through not in cells[driven[0][0]][1]:
                print(f"FAIL {label:20} the cell driving {register}/{pin} has no pin {through}")
                failures += 1
                continue
            net = cells[driven[0][0]][1][through]
        report(label, net)
    for label, net in NAMED_NETS:
        report(label, net)
    print(f"JOINED NETS {'FAIL' if failures else 'PASS'}: {len(JOINS) + len(NAMED_NETS)} nets, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
