#!/usr/bin/env python3
"""Fan-in cones of the changed endpoints, from the patched netlist, as a Tcl
edit list for eco/edit.tcl (written by this script; regenerate, don't edit).

Endpoints are the registers whose next state changed, the registers that are
new, and the output ports that changed. A cone is walked back from each
endpoint through combinational cells until it reaches a register, a macro, a
clock gate or an input port. Those leaves already stand in the routed
database under the same register, macro or port name.
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS_FALLBACK = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def read_lef_directions(paths):
    directions = defaultdict(dict)
    macro = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def bus_bit(name):
    # pin connections name bits as 'bus[3]' or '\escaped.name [3]'
    name = name.strip()
    if name.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", name)
        if not match:
            raise ValueError(f"unparsed net '{name}'")
        return match.group(1) + (match.group(2) or "")
    return name.replace(" ", "")


def read_netlist(path):
    """Instances of a flat gate-level netlist as written by yosys."""
    instances = {}
    inputs = set()
    outputs = set()
    port_widths = {}
    text = open(path).read()
    for kind, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", text, re.M):
        bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
        (inputs if kind == "input" else outputs).update(bits)
        port_widths[name] = msb
    if re.search(r"^\s*assign\s", text, re.M):
        raise ValueError("the netlist has assign statements, which this reader does not follow")
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    for master, name, body in cell.findall(text):
        if master in ("module", "wire", "input", "output"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin_name, net in pin.findall(body):
            net = net.strip()
            if net == "":
                continue
            if net.startswith("{"):
                # a bus pin, most significant bit first
                bits = [b for b in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    bit = bit.strip()
                    if not re.fullmatch(r"\d+'[hb][0-9a-fA-F]+", bit):
                        pins[f"{pin_name}[{len(bits) - 1 - index}]"] = bus_bit(bit)
                continue
            if re.fullmatch(r"\d+'[hb][0-9a-fA-F]+", net):
                raise ValueError(f"{name}.{pin_name} is tied to a literal {net}")
            pins[pin_name] = bus_bit(net)
        instances[name] = (master, pins)
    return instances, inputs, outputs


def register_base(name):
    # yosys appends the flop type, as in 'u_ahb_regs.records_q[3]$_SDFFE_PN0P_'
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def kind_of(master):
    if master.startswith(("DFF", "SDF")):
        return "register"
    if master.startswith("ICG"):
        return "clock_gate"
    if master.startswith("fakeram"):
        return "macro"
    return "logic"


def read_changed(path, prefix):
    """Unproven signals of the yosys comparison: register outputs and ports."""
    changed = set()
    pattern = re.compile(r"Unproven \$equiv \S+ \\(\S+)_gold(?: \[(\d+)\])? \\(\S+)_gate")
    for line in open(path):
        match = pattern.search(line)
        if match:
            name = match.group(1) + (f"[{match.group(2)}]" if match.group(2) else "")
            changed.add(name)
    if not any("Found a total of" in line or "All $equiv cells" in line for line in open(path)):
        raise ValueError(f"{path} holds no equiv_status result")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the frozen synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--changed", required=True, help="yosys log of the module comparison")
    parser.add_argument("--instance", required=True, help="instance path of the changed module")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    old, _, _ = read_netlist(args.old)
    new, inputs, outputs = read_netlist(args.new)
    changed = read_changed(args.changed, args.instance)

    def is_output(master, pin_name):
        if master in directions and pin_name in directions[master]:
            return directions[master][pin_name] == "OUTPUT"
        if master in directions:
            raise ValueError(f"{master} has no pin {pin_name} in the LEFs")
        raise ValueError(f"no LEF for {master}")

    old_registers = {register_base(n) for n, (m, _) in old.items() if kind_of(m) == "register"}
    new_registers = {register_base(n): n for n, (m, _) in new.items() if kind_of(m) == "register"}
    lost = old_registers - set(new_registers)
    if lost:
        raise ValueError(f"registers of the frozen netlist missing in the patched one: {sorted(lost)[:10]}")

    driver = {}
    for name, (master, pins) in new.items():
        for pin_name, net in pins.items():
            if is_output(master, pin_name):
                if net in driver:
                    raise ValueError(f"net {net} has two drivers")
                driver[net] = (name, pin_name)

    # ENDPOINTS
    endpoints = []
    added_registers = []
    for base, name in sorted(new_registers.items()):
        local = base[len(args.instance) + 1:] if base.startswith(args.instance + ".") else None
        if base not in old_registers:
            added_registers.append(name)
            endpoints.append(("register", base, new[name][1]["D"]))
        elif local is not None and local in changed:
            endpoints.append(("register", base, new[name][1]["D"]))
    changed_ports = sorted(c for c in changed if c in outputs)
    for port in changed_ports:
        if port not in driver:
            raise ValueError(f"output {port} has no driver in the patched netlist")
        endpoints.append(("port", port, port))
    unmatched = sorted(c for c in changed if c not in outputs and
                       f"{args.instance}.{c}" not in new_registers)
    if unmatched:
        raise ValueError(f"changed signals that are neither registers nor outputs: {unmatched[:10]}")

    # CONES
    cone = set()
    leaves = {}
    stack = [net for _, _, net in endpoints]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            leaves[net] = ("port", net, "-")
            continue
        if net not in driver:
            raise ValueError(f"net {net} has no driver")
        cell_name, pin_name = driver[net]
        master, pins = new[cell_name]
        kind = kind_of(master)
        if kind == "register":
            base = register_base(cell_name)
            leaves[net] = ("new_register" if cell_name in added_registers else "register", base, pin_name)
            continue
        if kind in ("macro", "clock_gate"):
            leaves[net] = (kind, cell_name, pin_name)
            continue
        cone.add(cell_name)
        for other_pin, other_net in pins.items():
            if not is_output(master, other_pin):
                stack.append(other_net)

    # EDIT LIST
    def tcl(word):
        return "{" + word + "}"

    with open(args.tcl, "w") as out:
        out.write("# Written by eco/cones.py from the patched netlist; do not edit.\n")
        out.write("set eco_leaves {\n")
        for net, leaf in sorted(leaves.items()):
            out.write("  " + " ".join(tcl(w) for w in (net,) + leaf) + "\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            master, pins = new[name]
            pin_list = " ".join(f"{p} {tcl(n)}" for p, n in sorted(pins.items()))
            out.write(f"  {tcl(name)} {master} {{{pin_list}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in added_registers:
            master, pins = new[name]
            pin_list = " ".join(f"{p} {tcl(n)}" for p, n in sorted(pins.items()))
            out.write(f"  {tcl(name)} {master} {{{pin_list}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for kind, name, net in endpoints:
            out.write(f"  {kind} {tcl(name)} {tcl(net)}\n")
        out.write("}\n")

    masters = defaultdict(int)
    for name in cone:
        masters[new[name][0]] += 1
    with open(args.report, "w") as out:
        out.write(f"changed signals of {args.instance}: {len(changed)}\n")
        out.write(f"endpoints: {sum(1 for e in endpoints if e[0] == 'register')} registers "
                  f"({len(added_registers)} new), {len(changed_ports)} output ports\n")
        out.write(f"cone cells: {len(cone)}\n")
        out.write(f"cone leaves: {len(leaves)}\n")
        for name in added_registers:
            out.write(f"new register: {register_base(name)} ({new[name][0]}, clock {new[name][1].get('CLK')})\n")
        for port in changed_ports:
            out.write(f"changed port: {port}\n")
        for master, count in sorted(masters.items()):
            out.write(f"  {master} {count}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        print(f"ECO CONES FAILED: {error}", file=sys.stderr)
        sys.exit(1)
