#!/usr/bin/env python3
"""Abstract LEF of the block for the DPU top."""

import argparse
import re
import sys

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]


def parse_blocks(lines):
    """Splits the LEF into the lines before the macro, the macro and the rest."""
    start = next((n for n, line in enumerate(lines) if line.startswith("MACRO ")), None)
    if start is None:
        sys.exit("abstract lef: no MACRO in the input")
    name = lines[start].split()[1]
    end = next((n for n in range(start, len(lines)) if lines[n].strip() == f"END {name}"), None)
    if end is None:
        sys.exit(f"abstract lef: MACRO {name} has no END")
    return lines[:start], lines[start:end + 1], lines[end + 1:], name


def keep_layers(body, layers):
    """Keeps the LAYER sections of a PORT or OBS body on the given layers, and no VIA."""
    kept = []
    current = None
    for line in body:
        words = line.split()
        if words and words[0] == "LAYER":
            current = words[1]
            if current in layers:
                kept.append(line)
        elif words and words[0] == "VIA":
            continue
        elif current in layers:
            kept.append(line)
    return kept


def clip_rect(line, width, height):
    """Clips an OBS rectangle to the outline."""
    match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)", line)
    if not match:
        return line
    x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
    x0, x1 = max(0.0, min(x0, x1)), min(width, max(x0, x1))
    y0, y1 = max(0.0, min(y0, y1)), min(height, max(y0, y1))
    return f"{match.group(1)}{x0:g} {y0:g} {x1:g} {y1:g}{match.group(6)}"


def pin_table(out, supply, width, height):
    """Rows of edge, port group, layer, count and span along the edge, west to east or south to north."""
    groups = {}
    pin = layer = None
    for line in out:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1] if words[1] not in supply else None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            edge = min((x, "west"), (width - x, "east"), (y, "south"), (height - y, "north"))[1]
            along = x if edge in ("south", "north") else y
            name = re.sub(r"\[\d+\]$", "", pin)
            groups.setdefault((edge, name, layer), []).append(along)
            pin = None
    order = {"south": 0, "east": 1, "north": 2, "west": 3}
    rows = []
    for (edge, name, layer), places in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]))):
        rows.append((edge, name, layer, len(places), min(places), max(places)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="LEF written by write_abstract_lef")
    parser.add_argument("output", help="LEF for the top")
    parser.add_argument("--obs-layers", default="M1-M7", help="layers blocked over the whole block")
    parser.add_argument("--supply-layers", default="M8,M9", help="layers of the supply pins")
    parser.add_argument("--pins", help="table of the signal pins by edge")
    args = parser.parse_args()

    low, high = (int(value[1:]) for value in args.obs_layers.split("-"))
    obs_layers = {f"M{index}" for index in range(low, high + 1)}
    supply_layers = set(args.supply_layers.split(","))

    with open(args.source) as handle:
        lines = handle.read().splitlines()
    head, macro, tail, name = parse_blocks(lines)

    size = next((line for line in macro if line.strip().startswith("SIZE ")), "")
    match = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", size)
    if not match:
        sys.exit(f"abstract lef: MACRO {name} has no SIZE")
    width, height = float(match.group(1)), float(match.group(2))

    # Split the macro into its pins and its obstructions
    out = []
    supply = {}
    obs_seen = set()
    n = 0
    while n < len(macro):
        line = macro[n]
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            end = next(m for m in range(n, len(macro)) if macro[m].split() == ["END", pin])
            block = macro[n:end + 1]
            use = next((b.split()[1] for b in block if b.split()[:1] == ["USE"]), "SIGNAL")
            if use in ("POWER", "GROUND"):
                # Keep the supply pins on the mesh layers alone
                port = next(m for m, b in enumerate(block) if b.strip() == "PORT")
                port_end = max(m for m, b in enumerate(block) if b.strip() == "END")
                shapes = keep_layers(block[port + 1:port_end], supply_layers)
                supply[pin] = (use, sorted({b.split()[1] for b in shapes if b.split()[:1] == ["LAYER"]}),
                               sum(1 for b in shapes if b.split()[:1] == ["RECT"]))
                block = block[:port + 1] + shapes + block[port_end:]
            out.extend(block)
            n = end + 1
        elif words[:1] == ["OBS"]:
            end = next(m for m in range(n + 1, len(macro)) if macro[m].strip() == "END")
            shapes = keep_layers(macro[n + 1:end], obs_layers)
            shapes = [clip_rect(shape, width, height) for shape in shapes]
            obs_seen = {b.split()[1] for b in shapes if b.split()[:1] == ["LAYER"]}
            out.extend([line] + shapes + [macro[end]])
            n = end + 1
        else:
            out.append(line)
            n += 1

    # Drop the via definitions that no kept shape uses
    used = {words[3] for words in (line.split() for line in out) if words[:1] == ["VIA"] and len(words) > 3}
    kept_head = []
    skip = None
    for line in head:
        words = line.split()
        if skip is None and words[:1] == ["VIA"] and len(words) == 2 and words[1] not in used:
            skip = words[1]
            continue
        if skip is not None:
            if words == ["END", skip]:
                skip = None
            continue
        kept_head.append(line)
    while len(kept_head) > 1 and kept_head[-1] == "" and kept_head[-2] == "":
        kept_head.pop()

    with open(args.output, "w") as handle:
        handle.write("\n".join(kept_head + out + tail) + "\n")

    # List the pins by edge
    if args.pins:
        with open(args.pins, "w") as handle:
            handle.write("edge,port,layer,pins,from_um,to_um\n")
            for edge, port, layer, count, first, last in pin_table(out, supply, width, height):
                handle.write(f"{edge},{port},{layer},{count},{first:.3f},{last:.3f}\n")

    # Report what the abstract holds
    signal = [line.split()[1] for line in out if line.split()[:1] == ["PIN"] and line.split()[1] not in supply]
    print(f"abstract lef: {name} {width:g} x {height:g} um, {len(signal)} signal pins")
    for pin, (use, layers, rects) in sorted(supply.items()):
        print(f"abstract lef: {pin} {use} on {', '.join(layers) or 'no layer'}, {rects} rectangles")
    print(f"abstract lef: obstructions on {', '.join(sorted(obs_seen, key=ROUTING_LAYERS.index))}")
    if set(supply) != {"VDD", "VSS"} or any(set(layers) != supply_layers for _, layers, _ in supply.values()):
        sys.exit("abstract lef: VDD and VSS must both have shapes on " + ", ".join(sorted(supply_layers)))
    if obs_seen != obs_layers:
        sys.exit("abstract lef: obstructions must cover " + ", ".join(sorted(obs_layers)))


if __name__ == "__main__":
    main()
