#!/usr/bin/env python3
"""Port timing of the block's Liberty views beside its own timing report."""

import argparse
import bisect
import glob
import json
import os
import re
import sys

GROUPS = ["m_axi", "db", "st", "ch", "dd"]
CLOCKS = ["clk", "db_clk"]
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(words, at=0):
    """Returns (items, next) for the statements from at up to a closing brace.

    Each item is (name, args, body): body is a list of items for a group,
    None for an attribute.
    """
    items = []
    while at < len(words) and words[at] != "}":
        name = words[at]
        at += 1
        if words[at] == ":":
            value = []
            at += 1
            while words[at] != ";":
                value.append(words[at])
                at += 1
            items.append((name, [" ".join(value).strip('"')], None))
            at += 1
        elif words[at] == "(":
            args = []
            at += 1
            while words[at] != ")":
                if words[at] != ",":
                    args.append(words[at].strip('"'))
                at += 1
            at += 1
            if at < len(words) and words[at] == "{":
                body, at = parse(words, at + 1)
                items.append((name, args, body))
                at += 1
            else:
                items.append((name, args, None))
                if at < len(words) and words[at] == ";":
                    at += 1
        else:
            at += 1
    return items, at


def attribute(body, name):
    return next((args[0] for key, args, sub in body if key == name and sub is None), None)


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


class Table:
    """A lookup table with its indices named by the template's variables."""

    def __init__(self, group, templates):
        name, args, body = group
        template = templates.get(args[0] if args else "scalar", {})
        self.variables = [template.get(f"variable_{n}") for n in (1, 2)]
        self.indices = [template.get(f"index_{n}") for n in (1, 2)]
        values = []
        for key, values_args, _ in body:
            if key in ("index_1", "index_2"):
                self.indices[int(key[-1]) - 1] = numbers(values_args[0])
            if key == "values":
                values = [numbers(row) for row in values_args]
        self.values = values

    def at(self, point):
        """The value at the point, a dict of variable name to value, interpolated linearly."""
        rows = self.values
        if len(rows) == 1 and len(rows[0]) == 1:
            return rows[0][0]
        first = point.get(self.variables[0], 0.0)
        if len(rows) == 1:
            return interpolate(self.indices[0], rows[0], first)
        second = point.get(self.variables[1], 0.0)
        column = [interpolate(self.indices[1], row, second) for row in rows]
        return interpolate(self.indices[0], column, first)


def interpolate(index, values, x):
    if len(values) == 1:
        return values[0]
    n = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[n - 1], index[n]
    return values[n - 1] + (values[n] - values[n - 1]) * (x - x0) / (x1 - x0)


def read_liberty(path):
    """Returns {pin: [(timing_type, related_pin, early, {table kind: Table})]} and the direction of each pin."""
    with open(path) as handle:
        items, _ = parse(tokens(handle.read()))
    library = next(body for key, _, body in items if key == "library")
    templates = {}
    for key, args, body in library:
        if key == "lu_table_template":
            templates[args[0]] = {name: (numbers(sub_args[0]) if name.startswith("index") else sub_args[0])
                                  for name, sub_args, sub in body if sub is None or name.startswith("index")}
    cell = next(body for key, _, body in library if key == "cell")
    pins, directions = {}, {}

    def collect(body):
        for key, args, sub in body:
            if key == "bus" and sub is not None:
                collect(sub)
            if key != "pin" or sub is None:
                continue
            directions[args[0]] = attribute(sub, "direction")
            arcs = pins.setdefault(args[0], [])
            for sub_key, _, timing in sub:
                if sub_key != "timing":
                    continue
                tables = {name: Table((name, table_args, table), templates)
                          for name, table_args, table in timing if table is not None}
                arcs.append((attribute(timing, "timing_type"), attribute(timing, "related_pin"),
                             attribute(timing, "sdf_cond") is not None, tables))

    collect(cell)
    return pins, directions


def group_of(pin):
    if pin in ("clk", "db_clk", "rst_n", "db_rst_n"):
        return None
    return next((group for group in GROUPS if pin.startswith(group + "_")), None)


def liberty_figures(pins, point):
    """Worst setup, hold and clock-to-output of each port group, each with its port."""
    worst = {}

    def keep(key, value, pin, larger=True):
        if key not in worst or (value > worst[key][0] if larger else value < worst[key][0]):
            worst[key] = (value, pin)

    for pin, arcs in pins.items():
        group = group_of(pin)
        if group is None:
            continue
        for kind, related, early, tables in arcs:
            if kind in ("setup_rising", "hold_rising"):
                value = max(tables[name].at(point) for name in ("rise_constraint", "fall_constraint") if name in tables)
                keep((group, kind.split("_")[0]), value, pin)
            elif kind == "rising_edge":
                delays = [tables[name].at(point) for name in ("cell_rise", "cell_fall") if name in tables]
                if early:
                    keep((group, "output_min"), min(delays), pin, larger=False)
                else:
                    keep((group, "output_max"), max(delays), pin)
    return worst


def report_figures(ports_dir):
    """Slack and the matching port figure of each group's worst path in the block's own report."""
    found = {}
    for path in sorted(glob.glob(os.path.join(ports_dir, "*.json"))):
        match = re.match(r"(.+)_(input|output)_(max|min)\.json$", os.path.basename(path))
        if not match:
            continue
        group, direction, delay = match.groups()
        with open(path) as handle:
            checks = json.load(handle).get("checks", [])
        if not checks:
            continue
        check = checks[0]
        arrival = check["data_arrival_time"] * 1e12
        if direction == "input":
            # Take the port's own part of the path: from the port to the
            # register, against the capture clock's latency.
            port_arrival = check["source_path"][0]["arrival"] * 1e12
            capture = check["target_clock_path"][-1]["arrival"] * 1e12
            margin = check["margin"] * 1e12
            inside = arrival - port_arrival
            figure = inside + margin - capture if delay == "max" else capture + margin - inside
            kind = "setup" if delay == "max" else "hold"
            port = check["startpoint"]
        else:
            figure = arrival
            kind = f"output_{delay}"
            port = check["endpoint"]
        found[(group, kind)] = (figure, check["slack"] * 1e12, port)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+", help="the SS view first, then other corners' views for the clock table")
    parser.add_argument("--ports", required=True, help="folder of the routed design's port paths (GROUP_DIRECTION_DELAY.json)")
    parser.add_argument("--slew", type=float, default=0.0, help="clock and data slew at the ports in ps")
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF")
    args = parser.parse_args()
    point = {"related_pin_transition": args.slew, "constrained_pin_transition": args.slew,
             "input_net_transition": args.slew, "total_output_net_capacitance": args.load}

    print(f"port timing: {args.liberty[0]} at {args.slew:g} ps of slew and {args.load:g} fF of load, "
          f"beside the routed design's own worst port paths")
    pins, directions = read_liberty(args.liberty[0])
    views = liberty_figures(pins, point)
    report = report_figures(args.ports)
    if not views:
        sys.exit("port timing: no port arcs in the Liberty")

    # Port groups
    print()
    print(f"{'group':<7} {'figure':<16} {'Liberty (ps)':>12}  {'report (ps)':>11} {'slack (ps)':>10}  worst port (Liberty / report)")
    names = {"setup": "setup", "hold": "hold", "output_max": "clock to out max", "output_min": "clock to out min"}
    missing = 0
    for group in GROUPS:
        for kind in ("setup", "hold", "output_max", "output_min"):
            if (group, kind) not in views and (group, kind) not in report:
                continue
            value, pin = views.get((group, kind), (float("nan"), "-"))
            figure, slack, port = report.get((group, kind), (float("nan"), float("nan"), "-"))
            missing += (group, kind) not in report
            print(f"{group + '_*':<7} {names[kind]:<16} {value:12.1f}  {figure:11.1f} {slack:10.1f}  {pin} / {port}")

    # Clock insertion
    print()
    print(f"{'view':<28} {'clock':<7} {'min (ps)':>9} {'max (ps)':>9}")
    for path in args.liberty:
        clock_pins, _ = read_liberty(path) if path != args.liberty[0] else (pins, directions)
        for clock in CLOCKS:
            tree = {kind: max(tables[name].at(point) for name in ("cell_rise",) if name in tables)
                    for kind, _, _, tables in clock_pins.get(clock, []) if kind.endswith("clock_tree_path")}
            if tree:
                print(f"{os.path.basename(path):<28} {clock:<7} {tree.get('min_clock_tree_path', float('nan')):9.1f} "
                      f"{tree.get('max_clock_tree_path', float('nan')):9.1f}")
    if missing:
        sys.exit(f"port timing: {missing} figures have no path in the report")


if __name__ == "__main__":
    main()
