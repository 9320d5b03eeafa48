#!/usr/bin/env python3
# ============================================================================
# pin_timing.py
# Pin timing of the die from the Liberty views that make views writes
# ============================================================================
"""Reads the timing models of the die (crowley_MODE_CORNER.lib) and prints
the figures of doc/integration.rst, sections 3 and 4.2: insertion delay of
each clock, setup and hold of the packet bus and of scan in, and clock to
output of the TDM, SPI, status and scan out pins.

Tables are read at 0.12 ns of input and clock transition, with 10 pF on the
TDM pins and 5 pF on SPI and status, by bilinear interpolation. Each figure
is the worst over the pins of its group and over rising and falling data,
or the range over them for clock to output. Exits 1 if a view, a pin or a
timing arc that a figure needs is missing.

    python3 scripts/pin_timing.py build/flow/views
"""

import argparse
import os
import re
import sys

TRANSITION = 0.12
TDM_LOAD = 10.0
PIN_LOAD = 5.0
CORNERS = ("slow", "typ", "fast")


class Missing(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(items, pos):
    """Parses the body of a group after its '{'; returns (group, pos)."""
    group = {"attrs": {}, "groups": []}
    while pos < len(items):
        item = items[pos]
        if item == "}":
            return group, pos + 1
        name = item
        if items[pos + 1] == ":":
            end = pos + 2
            while items[end] != ";":
                end += 1
            group["attrs"][name] = " ".join(items[pos + 2:end]).strip('"')
            pos = end + 1
            continue
        if items[pos + 1] == "(":
            end = pos + 2
            args = []
            while items[end] != ")":
                if items[end] != ",":
                    args.append(items[end].strip('"'))
                end += 1
            pos = end + 1
            if pos < len(items) and items[pos] == "{":
                child, pos = parse_group(items, pos + 1)
                child["type"] = name
                child["args"] = args
                group["groups"].append(child)
            else:
                if pos < len(items) and items[pos] == ";":
                    pos += 1
                group["attrs"][name] = args
            continue
        pos += 1
    return group, pos


def read_library(path):
    with open(path) as handle:
        items = tokens(handle.read())
    start = items.index("{")
    library, _ = parse_group(items, start + 1)
    templates = {}
    cell = None
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            templates[group["args"][0]] = group
        if group["type"] == "cell":
            cell = group
    if cell is None:
        raise Missing(f"{path}: no cell")
    pins = {}
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins[group["args"][0]] = group
        if group["type"] == "bus":
            for child in group["groups"]:
                if child["type"] == "pin":
                    pins[child["args"][0]] = child
    return templates, pins


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(v) for v in value.replace('"', "").split(",") if v.strip()]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    for i in range(len(axis) - 1):
        if value <= axis[i + 1] or i == len(axis) - 2:
            return i, i + 1, (value - axis[i]) / (axis[i + 1] - axis[i])
    return 0, 0, 0.0


def lookup(table, templates, load):
    template = templates.get(table["args"][0]) if table["args"] else None
    values = numbers(table["attrs"]["values"])
    if template is None or table["args"][0] == "scalar":
        return values[0]
    variables = [template["attrs"].get("variable_1"), template["attrs"].get("variable_2")]
    axes = [numbers(table["attrs"].get("index_1", template["attrs"].get("index_1", ""))),
            numbers(table["attrs"].get("index_2", template["attrs"].get("index_2", "")))]
    points = [load if variable == "total_output_net_capacitance" else TRANSITION
              for variable in variables]
    if variables[1] is None:
        i, j, t = interpolate(axes[0], points[0])
        return values[i] + t * (values[j] - values[i])
    columns = len(axes[1])
    i0, i1, ti = interpolate(axes[0], points[0])
    j0, j1, tj = interpolate(axes[1], points[1])

    def at(i, j):
        return values[i * columns + j]

    low = at(i0, j0) + tj * (at(i0, j1) - at(i0, j0))
    high = at(i1, j0) + tj * (at(i1, j1) - at(i1, j0))
    return low + ti * (high - low)


def arcs(pins, templates, pin, related, kinds, tables, load=0.0):
    if pin not in pins:
        raise Missing(f"no pin {pin}")
    found = []
    for timing in pins[pin]["groups"]:
        if timing["type"] != "timing":
            continue
        if timing["attrs"].get("related_pin", "") != related:
            continue
        if timing["attrs"].get("timing_type") not in kinds:
            continue
        for table in timing["groups"]:
            if table["type"] in tables:
                found.append(lookup(table, templates, load))
    if not found:
        raise Missing(f"no {'/'.join(kinds)} arc from {related} to {pin}")
    return found


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def bits(name, count):
    return [f"{name}[{i}]" for i in range(count)]


def figures(views):
    result = {}
    for corner in CORNERS:
        libraries = {}
        for mode in ("func", "shift"):
            path = os.path.join(views, f"crowley_{mode}_{corner}.lib")
            if not os.path.exists(path):
                raise Missing(f"no view {path}")
            libraries[mode] = read_library(path)
        templates, pins = libraries["func"]
        fig = {}
        for clock in ("clk_core", "pkt_clk", "aud_clk"):
            low = arcs(pins, templates, clock, "", ["min_clock_tree_path"], ["cell_rise", "cell_fall"])
            high = arcs(pins, templates, clock, "", ["max_clock_tree_path"], ["cell_rise", "cell_fall"])
            fig[f"insertion {clock}"] = (min(low), max(high))
        packet = bits("pkt_data", 9) + ["pkt_island"]
        constraint = ["rise_constraint", "fall_constraint"]
        fig["packet setup"] = max(v for p in packet for v in arcs(pins, templates, p, "pkt_clk", ["setup_rising"], constraint))
        fig["packet hold"] = max(v for p in packet for v in arcs(pins, templates, p, "pkt_clk", ["hold_rising"], constraint))
        delay = ["cell_rise", "cell_fall"]
        tdm = [v for p in bits("tdm_sd", 4) + ["tdm_fs"] for v in arcs(pins, templates, p, "aud_clk", ["rising_edge"], delay, TDM_LOAD)]
        fig["aud_clk to tdm data"] = (min(tdm), max(tdm))
        bclk = arcs(pins, templates, "tdm_bclk", "aud_clk", ["combinational", "combinational_fall", "negative_unate", "rising_edge"], ["cell_fall"], TDM_LOAD)
        fig["aud_clk to tdm_bclk fall"] = (min(bclk), max(bclk))
        miso = arcs(pins, templates, "spi_miso", "clk_core", ["rising_edge"], delay, PIN_LOAD)
        fig["clk_core to spi_miso"] = (min(miso), max(miso))
        status = [v for p in ("sts_irq", "sts_lock", "sts_bist_done", "sts_bist_fail")
                  for v in arcs(pins, templates, p, "clk_core", ["rising_edge"], delay, PIN_LOAD)]
        fig["clk_core to sts"] = (min(status), max(status))
        templates, pins = libraries["shift"]
        scan_in = bits("pkt_data", 6)
        fig["scan in setup"] = max(v for p in scan_in for v in arcs(pins, templates, p, "clk_core", ["setup_rising"], constraint))
        fig["scan in hold"] = max(v for p in scan_in for v in arcs(pins, templates, p, "clk_core", ["hold_rising"], constraint))
        scan_out = [v for p in bits("tdm_sd", 4) + ["tdm_fs"] for v in arcs(pins, templates, p, "clk_core", ["rising_edge"], delay, TDM_LOAD)]
        scan_out += arcs(pins, templates, "sts_irq", "clk_core", ["rising_edge"], delay, PIN_LOAD)
        fig["clk_core to scan out"] = (min(scan_out), max(scan_out))
        result[corner] = fig
    return result


def show(value):
    if isinstance(value, tuple):
        return f"{value[0]:.2f} to {value[1]:.2f}"
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", help="folder of the views (build/flow/views)")
    args = parser.parse_args()
    try:
        result = figures(args.views)
    except Missing as error:
        print(f"FAIL: {error}")
        return 1
    names = list(result[CORNERS[0]])
    print(f"{'figure (ns)':<28}" + "".join(f"{corner:>18}" for corner in CORNERS))
    for name in names:
        print(f"{name:<28}" + "".join(f"{show(result[corner][name]):>18}" for corner in CORNERS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
