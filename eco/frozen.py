#!/usr/bin/env python3
"""Writes the [frozen] table of the ECO level from the ECO's change list."""

import sys

changes, out = sys.argv[1], sys.argv[2]
removed = []
registers = []
for line in open(changes):
    words = line.split()
    if not words:
        continue
    name = words[1].replace("\\", "")
    if words[0] == "removed":
        removed.append(name)
    elif words[0] == "added" and words[2].startswith("SDFH"):
        registers.append(name)
    elif words[0] != "added":
        sys.exit(f"unparsed line in {changes}: {line.strip()}")
if not removed or not registers:
    sys.exit(f"{changes} lists no removed cell or no new register")

with open(out, "w") as handle:
    handle.write("# Written by eco/frozen.py from build/eco1/changes.txt, the change list of\n")
    handle.write("# eco/eco.tcl; run make eco-frozen after a change of the patch or the ECO.\n")
    handle.write("[frozen]\n")
    handle.write('start = "build/flow/results/asap7/giraffa_rpu/base/6_final.odb"\n')
    handle.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
    handle.write(f'reason = "the patch adds {len(registers)} registers, which are new clock sinks, '
                 f'and leaves {len(removed)} cells of the replaced cones driving nothing, which the ECO removes"\n')
    handle.write("except = [\n")
    for name in registers + removed:
        handle.write(f'  "{name}",\n')
    handle.write("]\n")
print(f"{len(registers)} new registers and {len(removed)} removed cells excepted")
