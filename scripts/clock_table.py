#!/usr/bin/env python3
# ============================================================================
# clock_table.py
# Core clock arrivals by stage, unit and branch
# ============================================================================

import argparse
import re
import statistics
import sys
from collections import defaultdict

INSERTION_LIMIT_NS = 3.5
SKEW_LIMIT_NS = 0.6


def read_tree(path):
    nodes = {}
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            words = line.split()
            if len(words) not in (11, 12):
                sys.exit(f"{path}:{number}: unreadable line")
            kind, name, master, level, parent, x, y, wire, arrival, slew, gated = words[:11]
            nodes[name] = {
                "kind": kind, "name": name, "master": master, "level": int(level), "parent": parent,
                "x": float(x), "y": float(y), "wire": float(wire), "arrival": float(arrival),
                "slew": float(slew), "gated": gated == "1", "group": words[11] if len(words) == 12 else "-",
            }
    sinks = [node for node in nodes.values() if node["kind"] == "sink"]
    if not sinks:
        sys.exit(f"{path}: no clock sinks")
    return nodes, sinks


def unit(name):
    match = re.match(r"u_core\.(g_\w+\\?\[\d+\\?\]|u_\w+)", name)
    return match.group(1).replace("\\", "") if match else name.split(".")[0]


def figures(values):
    ordered = sorted(values)
    count = len(ordered)
    return (count, ordered[0], ordered[count // 100], statistics.median(ordered),
            ordered[-1 - count // 100], ordered[-1])


def row(label, values):
    count, low, p1, median, p99, high = figures(values)
    return f"{label:<28} {count:>6} {low:>7.3f} {p1:>7.3f} {median:>7.3f} {p99:>7.3f} {high:>7.3f} {high - low:>7.3f}"


HEADER = f"{'':<28} {'sinks':>6} {'min':>7} {'1%':>7} {'median':>7} {'99%':>7} {'max':>7} {'spread':>7}"


def path_to(nodes, name):
    chain = []
    while name in nodes:
        chain.append(nodes[name])
        name = nodes[name]["parent"]
    return chain[::-1]


def path_lines(nodes, sink, count):
    lines = [f"  {count} sink(s) like {sink['name']}, {sink['arrival']:.3f} ns"]
    previous = 0.0
    for node in path_to(nodes, sink["name"]):
        lines.append(f"    {node['level']:>3} {node['master']:<22} {node['name'][:58]:<58} "
                     f"({node['x']:7.1f},{node['y']:7.1f}) wire {node['wire']:7.1f} um "
                     f"stage {node['arrival'] - previous:6.3f} at {node['arrival']:6.3f} slew {node['slew']:5.3f}")
        previous = node["arrival"]
    return lines


def tails(nodes, sinks, latest):
    ordered = sorted(sinks, key=lambda node: node["arrival"], reverse=latest)
    chosen = ordered[:max(1, len(ordered) // 100)]
    by_leaf = defaultdict(list)
    for sink in chosen:
        by_leaf[sink["parent"]].append(sink)
    lines = []
    for leaf, members in by_leaf.items():
        lines += path_lines(nodes, members[0], len(members))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", help="STAGE=DUMP, in flow order")
    parser.add_argument("--out", help="also write the table here")
    parser.add_argument("--paths", type=int, default=1, help="print tail paths for the last N stages")
    arguments = parser.parse_args()

    stages = []
    for item in arguments.stages:
        if "=" not in item:
            sys.exit(f"{item}: give STAGE=DUMP")
        label, path = item.split("=", 1)
        stages.append((label, *read_tree(path)))

    lines = ["Late arrivals of clk_core at the slow corner in func, from the pad pin, in ns.", "",
             "By stage", HEADER]
    for label, nodes, sinks in stages:
        values = [sink["arrival"] for sink in sinks]
        over = sum(1 for value in values if value > INSERTION_LIMIT_NS)
        lines.append(row(label, values) + f"   {over} over {INSERTION_LIMIT_NS} ns")
        for gated in (False, True):
            part = [sink["arrival"] for sink in sinks if sink["gated"] == gated]
            if part:
                lines.append(row(f"  {'gated' if gated else 'free'}", part))

    for position, (label, nodes, sinks) in enumerate(stages):
        last = position >= len(stages) - arguments.paths
        if not last:
            continue
        lines += ["", f"{label}: by strip", HEADER]
        by_group = defaultdict(list)
        by_unit = defaultdict(list)
        for sink in sinks:
            by_group[sink["group"]].append(sink["arrival"])
            by_unit[unit(sink["name"])].append(sink["arrival"])
        for group in sorted(by_group):
            lines.append(row(group if group != "-" else "outside strips", by_group[group]))
        lines += ["", f"{label}: by unit", HEADER]
        for name in sorted(by_unit, key=lambda key: statistics.median(by_unit[key])):
            lines.append(row(name, by_unit[name]))
        lines += ["", f"{label}: paths to the latest 1% of sinks, one per leaf"]
        lines += tails(nodes, sinks, True)
        lines += ["", f"{label}: paths to the earliest 1% of sinks, one per leaf"]
        lines += tails(nodes, sinks, False)

    label, nodes, sinks = stages[-1]
    values = [sink["arrival"] for sink in sinks]
    failed = max(values) > INSERTION_LIMIT_NS or max(values) - min(values) > SKEW_LIMIT_NS
    lines += ["", f"{label}: spread {max(values) - min(values):.3f} ns against {SKEW_LIMIT_NS}, "
              f"latest {max(values):.3f} ns against {INSERTION_LIMIT_NS}: {'FAIL' if failed else 'pass'}"]
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as table:
            table.write(text + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
