#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

import klayout.db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("bad")
    parser.add_argument("--design", default="giraffa_rpu")
    arguments = parser.parse_args()
    design = arguments.design
    bad = arguments.bad
    os.makedirs(bad)

    def source(name):
        path = os.path.join(arguments.views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"no built view {path}")
        return path

    def target(name):
        return os.path.join(bad, name)

    # GOOD VIEWS
    # Linked, so that the check is seen to pass them among the bad ones.
    for name in (f"{design}_slow.lib", f"{design}_fast.spef", f"{design}_func_typical.sdc",
                 f"{design}_shift_typical.sdc", f"{design}_shift_fast.sdc"):
        os.symlink(os.path.abspath(source(name)), target(name))

    # EMPTY FILES
    for name in (f"{design}.lef", f"{design}_slow.spef"):
        source(name)
        open(target(name), "w").close()

    # TRUNCATED FILES
    with open(source(f"{design}_typical.lib")) as file:
        text = file.read()
    with open(target(f"{design}_typical.lib"), "w") as file:
        file.write(text[:len(text) // 2])
    with open(source(f"{design}_typical.spef")) as file:
        lines = file.readlines()
    with open(target(f"{design}_typical.spef"), "w") as file:
        file.writelines(lines[:len(lines) // 2])

    # FAST MODEL WITH THE SLOW DELAYS
    with open(source(f"{design}_slow.lib")) as file:
        text = file.read()
    header = f"library ({design}_slow)"
    if text.count(header) != 1:
        sys.exit(f"no '{header}' in the slow model")
    with open(target(f"{design}_fast.lib"), "w") as file:
        file.write(text.replace(header, f"library ({design}_fast)"))

    # CONSTRAINT ON A PORT THAT DOES NOT EXIST
    shutil.copyfile(source(f"{design}_func_slow.sdc"), target(f"{design}_func_slow.sdc"))
    with open(target(f"{design}_func_slow.sdc"), "a") as file:
        file.write("set_input_delay 400 -clock [get_clocks {clk}] [get_ports {s_axis_tuser}]\n")

    # SDC OF ONE CORNER UNDER THE NAME OF THE OTHER
    # The fast arrivals at the slow corner, and the slow ones at the fast
    # corner, which the fast SPEF can time.
    shutil.copyfile(source(f"{design}_shift_fast.sdc"), target(f"{design}_shift_slow.sdc"))
    shutil.copyfile(source(f"{design}_func_slow.sdc"), target(f"{design}_func_fast.sdc"))

    # NETLIST WITHOUT ONE BUFFER AND WITH A SECOND MODULE
    with open(source(f"{design}.v")) as file:
        lines = file.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith(" BUFx2_ASAP7_75t_L "))
    end = next(index for index in range(start, len(lines)) if lines[index].rstrip().endswith(");"))
    del lines[start:end + 1]
    lines.append("module spare_cells (input tie, output low);\n  assign low = tie;\nendmodule\n")
    with open(target(f"{design}.v"), "w") as file:
        file.writelines(lines)

    # CHAIN FILE WITHOUT ONE CELL OF CHAIN 5
    with open(source(f"{design}_scan_chains.txt")) as file:
        lines = file.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("chain 5 "))
    del lines[start + 301]
    with open(target(f"{design}_scan_chains.txt"), "w") as file:
        file.writelines(lines)

    # GDS UNDER ANOTHER TOP CELL
    layout = klayout.db.Layout()
    layout.read(source(f"{design}.gds"))
    layout.top_cell().name = f"{design}_spare"
    layout.write(target(f"{design}.gds"))

    print(f"bad views planted in {bad}")


if __name__ == "__main__":
    main()
