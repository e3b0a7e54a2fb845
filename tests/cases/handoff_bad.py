#!/usr/bin/env python3
"""Faulty hand-off views: one set that does not read, and one that reads but is wrong."""

import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
top = "nqe_top"


def fresh(folder):
    """Links every view of the source into a new folder, so that only the faults are copies."""
    os.makedirs(folder)
    for name in os.listdir(source):
        os.link(os.path.join(source, name), os.path.join(folder, name))
    return folder


def replace(folder, name, text):
    """Writes a faulty view in place of the link, leaving the source untouched."""
    path = os.path.join(folder, name)
    if os.path.exists(path):
        os.unlink(path)
    with open(path, "w") as handle:
        handle.write(text)


def read(name):
    with open(os.path.join(source, name)) as handle:
        return handle.read()


# Views that do not read
broken = fresh(os.path.join(target, "broken"))
os.unlink(os.path.join(broken, f"{top}_typical.spef"))
replace(broken, f"{top}_fast.lib", "")
liberty = read(f"{top}_slow.lib")
replace(broken, f"{top}_slow.lib", liberty[:len(liberty) // 2])
lef = read(f"{top}.lef")
replace(broken, f"{top}.lef", lef.replace("CLASS BLOCK ;", "CLASS BLOCK", 1))
netlist = read(f"{top}.v")
match = re.search(r"^\s*(SDFHx1_ASAP7_75t_R)\s", netlist, re.M)
if not match:
    sys.exit("handoff bad: no scan flop in the netlist")
replace(broken, f"{top}.v", netlist[:match.start(1)] + "SDFHx1_MISSING" + netlist[match.end(1):])
print(f"handoff bad: {broken} lacks the typical SPEF, has an empty fast Liberty, half the slow Liberty, "
      "a LEF without a semicolon and a netlist with a cell of no library")

# Views that read but are wrong
wrong = fresh(os.path.join(target, "wrong"))
lines = lef.splitlines()
out, pin, layer, skip = [], None, None, None
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
        skip = pin if pin == "scan_out[3]" else None
    if skip:
        if words == ["END", skip]:
            skip = None
        continue
    if words[:1] == ["OBS"]:
        pin = None
    if words[:1] == ["LAYER"]:
        layer = words[1]
        if pin == "VDD" and layer == "M8":
            line = line.replace("M8", "M7")
        if pin is None and layer == "M3":
            continue
    elif pin is None and layer == "M3" and words[:1] == ["RECT"]:
        continue
    out.append(line)
replace(wrong, f"{top}.lef", "\n".join(out) + "\n")
replace(wrong, f"{top}_func.sdc", read(f"{top}_func.sdc") +
        "set_input_delay 100 -clock [get_clocks {clk}] [get_ports {dd_reserved}]\n")
with open(os.path.join(source, f"{top}_slow.spef")) as handle:
    replace(wrong, f"{top}_slow.spef", handle.read(200000))
table = read(f"{top}_ir_VSS.csv").splitlines()
replace(wrong, f"{top}_ir_VSS.csv", "\n".join([table[0], table[1].replace(",", ",-", 4)] + table[2:]) + "\n")
print(f"handoff bad: {wrong} has VDD on M7 in place of M8, no M3 obstruction, no scan_out[3] pin, "
      "constraints on a port that does not exist, a cut slow SPEF and a negative VSS drop")
