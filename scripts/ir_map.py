#!/usr/bin/env python3
"""IR drop maps and tables of the supply rails."""

import argparse
import csv
import math
import os
import sys

import numpy

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402


def read_voltages(path):
    """Returns (x, y, volts) of every instance pin in the grid analysis's CSV."""
    points = []
    with open(path) as handle:
        rows = csv.reader(handle)
        for row in rows:
            try:
                x, y, volts = (float(value) for value in row[-3:])
            except ValueError:
                continue
            points.append((x, y, volts))
    if not points:
        sys.exit(f"ir map: no pin voltages in {path}")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dir", help="folder of the analysis: analysis.txt and NET.voltage.csv; the maps go there too")
    parser.add_argument("--tile", type=float, default=1.0, help="tile edge in um for the map and the table")
    args = parser.parse_args()

    # Read the supply, the power factor, the limit and the die
    figures = {}
    try:
        with open(f"{args.dir}/analysis.txt") as handle:
            for line in handle:
                name, *values = line.split()
                figures[name] = [float(value) for value in values]
        args.supply = figures["supply"][0]
        args.scale = figures["scale"][0]
        args.limit = figures["limit"][0]
        args.die = figures["die"][:2]
    except (OSError, KeyError, IndexError, ValueError) as problem:
        sys.exit(f"ir map: cannot read {args.dir}/analysis.txt ({problem})")

    # Read the open items
    # A failed rail whose key (ir_map.ir_NET) stands in signoff/pending is
    # printed as OPEN with its reason; CHECK_PENDING names another list.
    open_items = {}
    pending = os.environ.get("CHECK_PENDING", "signoff/pending")
    if os.path.exists(pending):
        for line in open(pending):
            key, _, reason = line.strip().partition(" ")
            if key.startswith("ir_map."):
                open_items[key] = reason.strip()

    failures = 0
    for net, nominal in (("VDD", args.supply), ("VSS", 0.0)):
        points = read_voltages(f"{args.dir}/{net}.voltage.csv")
        drops = [abs(nominal - volts) * args.scale * 1000.0 for _, _, volts in points]
        worst = max(drops)
        limit = args.limit * args.supply * 1000.0
        share = worst / (args.supply * 1000.0)
        verdict = "PASS" if worst <= limit else "FAIL"
        if verdict == "FAIL" and f"ir_map.ir_{net}" in open_items:
            verdict = "OPEN"
        failures += verdict == "FAIL"
        print(f"{verdict} ir_{net:<17} {worst / args.scale:.2f} mV at the virus power, "
              f"{worst:.2f} mV ({100 * share:.2f}% of {args.supply} V) at {args.scale} times it "
              f"(at most {100 * args.limit:.0f}%), {len(points)} pins")

        # Take the worst drop in each tile
        columns = int(math.ceil(args.die[0] / args.tile))
        rows = int(math.ceil(args.die[1] / args.tile))
        grid = numpy.full((rows, columns), numpy.nan)
        counts = numpy.zeros((rows, columns), dtype=int)
        for (x, y, _), drop in zip(points, drops):
            row = min(rows - 1, max(0, int(y / args.tile)))
            column = min(columns - 1, max(0, int(x / args.tile)))
            counts[row, column] += 1
            if numpy.isnan(grid[row, column]) or drop > grid[row, column]:
                grid[row, column] = drop

        # Write the tiles
        # Tiles without a supply pin, such as those inside an SRAM, are left
        # out. The corner is the tile's south-west corner from the die origin.
        with open(f"{args.dir}/{net}.csv", "w", newline="") as handle:
            table = csv.writer(handle)
            table.writerow(["x_um", "y_um", "tile_um", "power_scale", "drop_mv", "drop_pct", "pins"])
            for row in range(rows):
                for column in range(columns):
                    if counts[row, column]:
                        table.writerow([f"{column * args.tile:.3f}", f"{row * args.tile:.3f}", f"{args.tile:g}", f"{args.scale:g}",
                                        f"{grid[row, column]:.3f}",
                                        f"{100 * grid[row, column] / (args.supply * 1000.0):.3f}",
                                        counts[row, column]])
        print(f"ir map: {args.dir}/{net}.csv, {int(numpy.count_nonzero(counts))} tiles of {args.tile:g} um")

        # Draw the rail
        figure, axes = plt.subplots(figsize=(9, 6.5))
        image = axes.imshow(grid, origin="lower", extent=(0, columns * args.tile, 0, rows * args.tile), cmap="inferno",
                            vmin=0.0, vmax=max(limit, worst), interpolation="nearest")
        axes.set_xlabel("x (um)")
        axes.set_ylabel("y (um)")
        axes.set_title(f"{net} static drop at {args.scale} x power-virus power: worst {worst:.1f} mV "
                       f"({100 * share:.2f}%), limit {limit:.1f} mV")
        figure.colorbar(image, ax=axes, label="drop (mV)", shrink=0.8)
        figure.tight_layout()
        figure.savefig(f"{args.dir}/{net}.png", dpi=110)
        plt.close(figure)
        print(f"ir map: {args.dir}/{net}.png")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
