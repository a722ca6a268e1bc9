#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

failures = 0


def result(passed, view, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {view:<28} {detail}")
    if not passed:
        failures += 1


def view_file(views, name):
    path = os.path.join(views, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        result(False, name, "missing or empty")
        return None
    return path


def database_figures(path):
    figures = {}
    with open(path) as file:
        for line in file:
            key, *values = line.split()
            figures[key] = [float(value) for value in values]
    return figures


def kit_libraries():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    cells = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_*.lib*")))
    macros = [os.path.join(folder, name) for name in ("fakeram7_64x256.lib", "fakeram_256x64.lib")]
    if not cells or not all(os.path.isfile(path) for path in macros):
        raise FileNotFoundError(f"no ASAP7 SS or SRAM Liberty in {folder}")
    return cells + macros


# NETLIST
# Read in yosys with the kit's cells and the SRAMs as black boxes.
def check_netlist(netlist, design, figures, work):
    name = os.path.basename(netlist)
    reads = "".join(f"read_liberty -lib {path}; " for path in kit_libraries())
    modules = os.path.join(work, "netlist_modules.json")
    stat = os.path.join(work, "netlist_stat.json")
    flops = os.path.join(work, "netlist_scan_flops.txt")
    script = (f"{reads}read_verilog {netlist}; tee -q -o {modules} stat -json; "
              f"hierarchy -check -top {design}; tee -q -o {stat} stat -json; "
              f"tee -q -o {flops} select -list t:SDFH*")
    log = os.path.join(work, "views_check_netlist.log")
    try:
        run = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True,
                             timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        result(False, name, f"yosys did not run: {error}")
        return None
    if run.returncode != 0:
        lines = [line for line in (run.stdout + run.stderr).splitlines() if "ERROR" in line]
        result(False, name, f"yosys: {lines[0] if lines else 'exit ' + str(run.returncode)}")
        return None

    # The chain file is compared with the netlist's scan flops and scan ports
    # even when the netlist fails its own check.
    with open(flops) as file:
        names = {line.strip().split("/", 1)[1] for line in file if "/" in line}
    with open(netlist) as file:
        text = file.read()
    widths = {}
    for port in ("scan_in", "scan_out"):
        match = re.search(rf"^\s*(?:input|output)\s+\[(\d+):(\d+)\]\s+{port}\s*;", text, re.M)
        widths[port] = abs(int(match.group(1)) - int(match.group(2))) + 1 if match else 0

    # hierarchy -top drops every module outside the top, so the modules are
    # counted before it.
    with open(modules) as file:
        read = [module.lstrip("\\") for module in json.load(file)["modules"]]
    with open(stat) as file:
        top = json.load(file)["modules"]["\\" + design]
    types = top["num_cells_by_type"]
    cells = top["num_cells"]
    macros = sum(count for cell, count in types.items() if cell.startswith("fakeram"))
    scan_flops = sum(count for cell, count in types.items() if cell.startswith("SDFH"))

    faults = []
    if read != [design]:
        faults.append(f"modules {', '.join(read) or 'none'}, not {design} alone")
    expected = {"cells": cells, "macros": macros, "scan_flops": scan_flops}
    for key, count in expected.items():
        if key not in figures or int(figures[key][0]) != count:
            faults.append(f"{count} {key.replace('_', ' ')}, the database has "
                          f"{int(figures[key][0]) if key in figures else 'no figure'}")
    if len(names) != scan_flops:
        faults.append(f"{len(names)} scan flop names for {scan_flops} scan flops")
    if faults:
        result(False, name, ", ".join(faults))
    else:
        result(True, name, f"top {design}, {cells} cells, {macros} SRAM macros, {scan_flops} scan flops, "
                           f"{top['num_port_bits']} port bits")
    return {"names": names, "widths": widths}


# SCAN CHAINS
def check_chains(path, netlist):
    name = os.path.basename(path)
    chains = []
    faults = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            head = re.match(r"^chain (\d+) (\d+) (\S+) (\S+) (clk|hclk) ([+-])$", line)
            cell = re.match(r"^  (\S+) (SDFH\S+) ([+-])$", line)
            if head:
                chains.append({"number": int(head.group(1)), "length": int(head.group(2)),
                               "scan_in": head.group(3), "scan_out": head.group(4), "cells": []})
            elif cell and chains:
                chains[-1]["cells"].append(cell.group(1))
            else:
                faults.append(f"line {number} unreadable")
                break
    count = netlist["widths"]["scan_in"]
    if not chains or len(chains) != count or netlist["widths"]["scan_out"] != count:
        faults.append(f"{len(chains)} chains, the netlist has {count} scan_in and "
                      f"{netlist['widths']['scan_out']} scan_out bits")
    seen = set()
    for index, chain in enumerate(chains):
        number = chain["number"]
        if number != index or chain["scan_in"] != f"scan_in[{number}]" or chain["scan_out"] != f"scan_out[{number}]":
            faults.append(f"chain {number} out of order or on other ports")
        if len(chain["cells"]) != chain["length"]:
            faults.append(f"chain {number} lists {len(chain['cells'])} cells under a length of {chain['length']}")
        for cell in chain["cells"]:
            if cell not in netlist["names"]:
                faults.append(f"chain {number}: {cell} is no scan flop of the netlist")
            if cell in seen:
                faults.append(f"chain {number}: {cell} is listed twice")
            seen.add(cell)
    total = sum(chain["length"] for chain in chains)
    if total != len(netlist["names"]):
        faults.append(f"lengths sum to {total}, the netlist has {len(netlist['names'])} scan flops")
    if faults:
        result(False, name, f"{faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""))
    else:
        lengths = sorted({chain["length"] for chain in chains})
        result(True, name, f"{len(chains)} chains of {', '.join(map(str, lengths))} cells, {total} in all")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--design", default="giraffa_rpu")
    arguments = parser.parse_args()
    views = arguments.views
    design = arguments.design

    figures_path = os.path.join(views, "logs", "database.txt")
    if not os.path.isfile(figures_path):
        result(False, "database figures", f"missing {figures_path}")
        figures = {}
    else:
        figures = database_figures(figures_path)

    work = os.path.join(views, "logs")
    os.makedirs(work, exist_ok=True)
    netlist_path = view_file(views, f"{design}.v")
    netlist = None
    if netlist_path:
        try:
            netlist = check_netlist(netlist_path, design, figures, work)
        except (OSError, ValueError, KeyError) as error:
            result(False, f"{design}.v", f"check did not complete: {error}")
    chains_path = view_file(views, f"{design}_scan_chains.txt")
    if chains_path:
        if netlist is None:
            result(False, f"{design}_scan_chains.txt", "no netlist to compare with")
        else:
            check_chains(chains_path, netlist)

    if failures:
        print(f"VIEWS CHECK FAIL: netlist, {failures} failed")
        return 1
    print("VIEWS CHECK PASS: netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
