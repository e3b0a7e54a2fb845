#!/usr/bin/env python3
"""Frozen interface start"""

import argparse
import re
import sys

KEPT_LAYERS = ("M8", "M9")
KEPT_VIA_PREFIXES = ("via7_8", "via8_9")


def read_sections(lines):
    sections = {}
    name = None
    for line in lines:
        if name is None:
            match = re.match(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS)\s+\d+\s*;", line)
            if match:
                name = match.group(1)
                sections[name] = []
            continue
        if line.startswith("END " + name):
            name = None
            continue
        sections[name].append(line)
    return sections


def split_records(body):
    records = []
    for line in body:
        if line.lstrip().startswith("- "):
            records.append([line])
        elif records:
            records[-1].append(line)
    return records


def kept_element(element):
    words = element.split()
    if words[-1].startswith("via"):
        return words[-1].startswith(KEPT_VIA_PREFIXES)
    return words[0] in KEPT_LAYERS


def supply_wiring(record):
    head = record[0].strip()
    elements = []
    for line in record[1:]:
        match = re.match(r"^\+?\s*(?:ROUTED|NEW)\s+(.*?)\s*;?$", line.strip())
        if not match:
            sys.exit(f"frozen_start: unread supply line: {line.strip()}")
        elements.append(match.group(1))
    kept = [element for element in elements if kept_element(element)]
    lines = [head]
    for index, element in enumerate(kept):
        keyword = "+ ROUTED" if index == 0 else "  NEW"
        lines.append(f"  {keyword} {element}")
    lines[-1] += " ;"
    return lines, len(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--source", required=True, help="run and commit that made the input DEF")
    parser.add_argument("--macros", nargs="+", required=True, help="masters of the memory macros")
    args = parser.parse_args()

    # Read the final DEF
    with open(args.def_in) as handle:
        lines = handle.read().splitlines()
    sections = read_sections(lines)
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        if name not in sections:
            sys.exit(f"frozen_start: {args.def_in} has no {name} section")
    header = [line for line in lines[:20] if re.match(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA)\b", line)]
    rows = [line for line in lines if line.startswith("ROW ")]
    if len(header) != 6 or not rows:
        sys.exit(f"frozen_start: {args.def_in} lacks its header, die area or rows")

    # Keep the supply wiring on M8 and M9 and the vias that land on them
    nets = []
    kept_total = 0
    used_vias = set()
    for record in split_records(sections["SPECIALNETS"]):
        wiring, kept = supply_wiring(record)
        kept_total += kept
        for line in wiring:
            words = line.split()
            if words and words[-1].startswith(KEPT_VIA_PREFIXES):
                used_vias.add(words[-1].rstrip(";"))
        nets.append(wiring)
    if kept_total == 0:
        sys.exit("frozen_start: no supply wiring on M8 or M9")

    # Keep the via definitions in use
    vias = [record for record in split_records(sections["VIAS"]) if record[0].split()[1] in used_vias]
    missing = used_vias - {record[0].split()[1] for record in vias}
    if missing:
        sys.exit(f"frozen_start: via definitions missing: {sorted(missing)}")
    pins = split_records(sections["PINS"])

    # Keep the memory macros, which sit under the straps
    macros = [record for record in split_records(sections["COMPONENTS"]) if record[0].split()[2] in args.macros]
    if not macros:
        sys.exit("frozen_start: no memory macro in the COMPONENTS section")

    # Write the start
    out = [f"# Interface of the block frozen for the DPU top: die, rows, memory macros, pins",
           f"# and the supply wiring on M8 and M9 with its vias. Written by scripts/frozen_start.py from",
           f"# {args.source}; do not edit by hand."]
    out += header + rows
    out.append(f"VIAS {len(vias)} ;")
    out += [line for record in vias for line in record]
    out.append("END VIAS")
    out.append(f"COMPONENTS {len(macros)} ;")
    out += [line for record in macros for line in record]
    out.append("END COMPONENTS")
    out.append(f"PINS {len(pins)} ;")
    out += [line for record in pins for line in record]
    out.append("END PINS")
    out.append(f"SPECIALNETS {len(nets)} ;")
    out += ["    " + line for net in nets for line in net]
    out.append("END SPECIALNETS")
    out.append("END DESIGN")
    with open(args.def_out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"frozen_start: {len(macros)} macros, {len(pins)} pins, {kept_total} supply wires and vias on M8 and M9, "
          f"{len(vias)} via definitions, {len(rows)} rows -> {args.def_out}")


if __name__ == "__main__":
    main()
