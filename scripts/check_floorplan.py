#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed layout against the floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

PIN_SIDES = {
    "west": ["pkt_clk", "pkt_island"] + [f"pkt_data[{i}]" for i in range(9)],
    "east": ["aud_clk", "tdm_bclk", "tdm_fs"] + [f"tdm_sd[{i}]" for i in range(4)],
    "north": ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso",
              "sts_irq", "sts_lock", "sts_bist_done", "sts_bist_fail"],
    "south": ["clk_core", "rst_n", "test_mode", "scan_en", "mbist_en"],
}
CORE_SUPPLY_PADS = {"west": 1, "east": 1, "north": 2, "south": 2}

# Column and orientation of each bank. FS (MX) has its bottom-edge pins facing
# up, N has them facing down.
BANKS = {
    "hist_bank_0": ("west", 1, "FS"), "hist_bank_4": ("west", 3, "N"),
    "coef_bank_0": ("west", 4, "FS"), "coef_bank_1": ("west", 6, "N"),
    "hist_bank_1": ("west", 7, "FS"), "hist_bank_5": ("west", 9, "N"),
    "hist_bank_2": ("east", 1, "FS"), "hist_bank_6": ("east", 3, "N"),
    "coef_bank_2": ("east", 4, "FS"), "coef_bank_3": ("east", 6, "N"),
    "hist_bank_3": ("east", 7, "FS"), "hist_bank_7": ("east", 9, "N"),
}
LANE_BANKS = {0: (0, 4), 1: (1, 5), 2: (2, 6), 3: (3, 7)}
BANK_CELL = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CHAINS = 6
STRAP_DIRECTION = {"Metal1": "h", "Metal5": "h", "TopMetal1": "v", "TopMetal2": "h"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UTILIZATION_TARGET = 0.53
UTILIZATION_BAND = 0.01
STRIP_DENSITY_MAX = 0.70
HALO_MIN_UM = 5.0
RING_DEPTH_UM = 40.0

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+)\s+\d+\s*;\s*$(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


class Layout:
    def __init__(self, path):
        # DEF escapes brackets inside instance names.
        text = re.sub(r"\\([\[\]/.$])", r"\1", open(path).read())
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)
        self.rows = [(int(x) / self.dbu, int(y) / self.dbu, int(count) * int(step) / self.dbu)
                     for x, y, count, step in rows]
        part = sections(text)

        self.components = {}
        for statement in part.get("COMPONENTS", "").split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              statement, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)

        self.blockages = []
        for statement in part.get("BLOCKAGES", "").split(";"):
            if "PLACEMENT" not in statement:
                continue
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if box:
                self.blockages.append(("SOFT" in statement, tuple(int(v) / self.dbu for v in box.groups())))

        self.regions = {}
        for statement in part.get("REGIONS", "").split(";"):
            match = re.search(r"-\s+(\S+)", statement)
            if match:
                boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                self.regions[match.group(1)] = [tuple(int(v) / self.dbu for v in box) for box in boxes]
        self.groups = {}
        for statement in part.get("GROUPS", "").split(";"):
            match = re.search(r"-\s+(\S+)(.*?)\+\s+REGION\s+(\S+)", statement, re.S)
            if match:
                self.groups[match.group(3)] = match.group(2).split()

        # Pad nets are written as special nets, so both sections give pins.
        self.nets = {}
        for section in ("SPECIALNETS", "NETS"):
            for statement in part.get(section, "").split(";"):
                match = re.search(r"-\s+(\S+)([^+]*)", statement)
                if match:
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
                    self.nets.setdefault(match.group(1), []).extend(pins)

        self.vias = {}
        for statement in part.get("VIAS", "").split(";"):
            match = re.search(r"-\s+(\S+).*?\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement, re.S)
            if match:
                self.vias[match.group(1)] = (match.group(2), match.group(4))

        self.straps = []
        self.special_vias = []
        for statement in part.get("SPECIALNETS", "").split(";"):
            name = re.search(r"-\s+(\S+)", statement)
            if not name:
                continue
            for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
                words = segment.split()
                if len(words) < 2:
                    continue
                layer = words[0]
                points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
                shape = re.search(r"\+ SHAPE (\w+)", segment)
                tail = segment.strip().split()[-1]
                if tail in self.vias and points:
                    x, y = points[-1]
                    self.special_vias.append((name.group(1), tail, int(x) / self.dbu, int(y) / self.dbu))
                elif len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    self.straps.append((name.group(1), layer, shape.group(1) if shape else "",
                                        int(x1) / self.dbu, int(y1) / self.dbu, int(x2) / self.dbu, int(y2) / self.dbu))

    def core(self):
        xs = [row[0] for row in self.rows] + [row[0] + row[2] for row in self.rows]
        ys = [row[1] for row in self.rows]
        return min(xs), min(ys), max(xs), max(ys) + 3.78


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {what}{'  ' + detail if detail else ''}")
        if not ok:
            self.failures.append(what)


def flow_setting(path, name):
    match = re.search(rf"^set\s+{name}\s+(\S+)", open(path).read(), re.M)
    return match.group(1) if match else None


def side_of(box, die):
    x1, y1, x2, y2 = box
    cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
    distance = {"west": cx - die[0], "east": die[2] - cx, "south": cy - die[1], "north": die[3] - cy}
    return min(distance, key=distance.get)


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def bbox(layout, sizes, name):
    master, x, y, orient = layout.components[name]
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--root", default=".", help="project root with flow/ and signoff/")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sizes, classes = read_lef_sizes([os.path.join(platform, name) for name in
                                     ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef", BANK_CELL + ".lef")])
    layout = Layout(arguments.def_file)
    report = Report()
    die = layout.die
    core = layout.core()
    floorplan = os.path.join(arguments.root, "flow", "floorplan.tcl")
    target = UTILIZATION_TARGET
    setting = float(flow_setting(floorplan, "utilization"))
    halo = float(flow_setting(floorplan, "halo"))

    # Banks
    banks = {}
    for name, (master, x, y, orient) in layout.components.items():
        match = re.search(r"g_(history|coefficient)\[(\d)\]\.u_bank\.u_sram$", name)
        if master == BANK_CELL and match:
            banks[f"{match.group(1)[:4]}_bank_{match.group(2)}"] = name
    report.check(sorted(banks) == sorted(BANKS), "twelve banks found by name",
                 f"{len(banks)} of {len(BANKS)}")
    bank_boxes = {key: bbox(layout, sizes, name) for key, name in banks.items()}
    if bank_boxes:
        middle = (min(box[0] for box in bank_boxes.values()) + max(box[2] for box in bank_boxes.values())) / 2
    for key, (column, row, orient) in sorted(BANKS.items()):
        if key not in banks:
            continue
        actual = layout.components[banks[key]][3]
        box = bank_boxes[key]
        actual_column = "west" if (box[0] + box[2]) / 2 < middle else "east"
        report.check(actual == orient and actual_column == column,
                     f"bank {key} in the {column} column, oriented {orient}", f"found {actual_column} {actual}")
    for column in ("west", "east"):
        order = sorted((BANKS[key][1], bank_boxes[key][1], key) for key in bank_boxes if BANKS[key][0] == column)
        heights = [entry[1] for entry in order]
        report.check(heights == sorted(heights), f"{column} column rows in order from south to north")

    # Keep-outs
    hard = [box for soft, box in layout.blockages if not soft]
    soft = [box for soft, box in layout.blockages if soft]
    for key, box in sorted(bank_boxes.items()):
        margins = [min(box[0] - blockage[0], box[1] - blockage[1], blockage[2] - box[2], blockage[3] - box[3])
                   for blockage in hard if blockage[0] <= box[0] and blockage[1] <= box[1]
                   and blockage[2] >= box[2] and blockage[3] >= box[3]]
        report.check(bool(margins) and max(margins) >= HALO_MIN_UM - 1e-3, f"halo around {key}",
                     f"{max(margins):.2f} um" if margins else "none")
    report.check(len(soft) > 0, "soft blockages in the channel between the columns", f"{len(soft)} found")

    # Utilization of the core left by banks and halos
    cell_area = 0.0
    for name, (master, x, y, orient) in layout.components.items():
        if classes.get(master) == "CORE" and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            width, height = sizes[master]
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = sum((box[2] - box[0] + 2 * halo) * (box[3] - box[1] + 2 * halo) for box in bank_boxes.values())
    utilization = cell_area / (core_area - blocked)
    report.check(abs(utilization - target) <= UTILIZATION_BAND,
                 f"utilization of the core left by banks and halos within {UTILIZATION_BAND * 100:.0f} points of {target * 100:.0f}%",
                 f"{utilization * 100:.1f}% ({cell_area:.0f} um2 over {core_area - blocked:.0f} um2), "
                 f"floorplan setting {setting * 100:.0f}%")
    print(f"INFO  die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um, core {core[2] - core[0]:.0f} x {core[3] - core[1]:.0f} um")

    # Pin sides
    pad_of_port = {}
    for net, pins in layout.nets.items():
        ports = [pin for inst, pin in pins if inst == "PIN"]
        pads = [inst for inst, pin in pins if inst in layout.components and pin == "pad"
                and classes.get(layout.components[inst][0]) == "PAD"]
        for port in ports:
            if pads:
                pad_of_port[port] = pads[0]
    for side, ports in PIN_SIDES.items():
        wrong = []
        for port in ports:
            pad = pad_of_port.get(port)
            if pad is None or side_of(bbox(layout, sizes, pad), die) != side:
                wrong.append(port)
        report.check(not wrong, f"{side} pins on the {side} side", ", ".join(wrong))
    for side, count in CORE_SUPPLY_PADS.items():
        for master in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
            found = sum(1 for name, (cell, x, y, orient) in layout.components.items()
                        if cell == master and side_of(bbox(layout, sizes, name), die) == side)
            report.check(found == count, f"{count} {master} on the {side} side", f"found {found}")

    # Strip regions and their density
    for region, boxes in sorted(layout.regions.items()):
        members = layout.groups.get(region, [])
        area, outside = 0.0, 0
        region_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        for member in members:
            if member not in layout.components:
                continue
            master, x, y, orient = layout.components[member]
            width, height = sizes.get(master, (0.0, 0.0))
            area += width * height
            if not any(inside(x + width / 2, y + height / 2, box) for box in boxes):
                outside += 1
        for name, (master, x, y, orient) in layout.components.items():
            if classes.get(master) != "CORE" or name in members:
                continue
            width, height = sizes[master]
            if any(inside(x + width / 2, y + height / 2, box) for box in boxes):
                area += width * height
        density = area / region_area if region_area else 0.0
        report.check(bool(members) and outside == 0 and density <= STRIP_DENSITY_MAX,
                     f"strip {region} holds its {len(members)} cells at no more than {STRIP_DENSITY_MAX * 100:.0f}%",
                     f"{density * 100:.1f}% placed, {outside} outside")
    for lane, (low, high) in LANE_BANKS.items():
        box = layout.regions.get(f"lane_{lane}", [None])[0]
        below, above = bank_boxes.get(f"hist_bank_{low}"), bank_boxes.get(f"hist_bank_{high}")
        ok = box is not None and below is not None and above is not None \
            and below[3] <= box[1] and above[1] >= box[3] and below[0] <= (box[0] + box[2]) / 2 <= below[2]
        report.check(ok, f"lane {lane} strip between history banks {low} and {high}")

    # Scan chains
    net_of_pin = {}
    loads = defaultdict(list)
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = net
            loads[net].append((inst, pin))
    def through_buffers(net):
        # The net and those behind buffers and inverters that repair put on it
        found, pending = [], [net]
        while pending:
            current = pending.pop()
            if current is None or current in found:
                continue
            found.append(current)
            for inst, pin in loads[current]:
                master = layout.components.get(inst, ("",))[0]
                if pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    pending.append(net_of_pin.get((inst, "X")))
                elif pin == "A" and master.startswith("sg13g2_inv"):
                    pending.append(net_of_pin.get((inst, "Y")))
        return found

    chains = []
    for index in range(CHAINS):
        pad = pad_of_port.get(f"pkt_data[{index}]")
        net = net_of_pin.get((pad, "p2c"))
        length, seen, last, ends_on_mux = 0, set(), None, False
        while net is not None and net not in seen:
            seen.add(net)
            reached = [(inst, pin) for each in through_buffers(net) for inst, pin in loads[each]]
            following = [inst for inst, pin in reached if pin == "SCD"]
            if not following:
                ends_on_mux = any(pin == "A1" for inst, pin in reached)
                break
            last = following[0]
            length += 1
            net = net_of_pin.get((last, "Q")) or net_of_pin.get((last, "Q_N"))
        chains.append((length, last, ends_on_mux))
    lengths = [chain[0] for chain in chains]
    report.check(all(lengths) and max(lengths) - min(lengths) <= 1, "six chains balanced within one flop",
                 " ".join(str(length) for length in lengths))
    report.check(all(chain[2] for chain in chains), "every chain ends at a scan output mux")
    first_stages = []
    for length, last, _ in chains:
        if last is None:
            continue
        scope = last.rsplit(".", 1)[0]
        if re.search("sync", scope, re.I):
            d_net = net_of_pin.get((last, "D"))
            drivers = [inst for inst, pin in loads.get(d_net, []) if pin in ("Q", "Q_N")]
            if not any(driver.startswith(scope + ".") for driver in drivers):
                first_stages.append(last)
    report.check(not first_stages, "no chain ends on a synchronizer first stage", " ".join(first_stages))

    # Routing layers
    setup = os.path.join(arguments.root, "flow", "setup.tcl")
    signal = flow_setting(setup, "signal_layers") or ""
    limits = os.path.join(arguments.root, "signoff", "crowley.limits.toml")
    top_limit = re.search(r'top_layer\s*=\s*"(\S+)"', open(limits).read()).group(1)
    bottom, _, top = signal.partition("-")
    report.check(bottom in LAYER_ORDER and top in LAYER_ORDER and
                 LAYER_ORDER.index(top) <= LAYER_ORDER.index(top_limit),
                 f"signal layers {signal} within Metal1 to {top_limit}")

    # Strap directions over the core
    wrong = defaultdict(int)
    counted = defaultdict(int)
    for net, layer, shape, x1, y1, x2, y2 in layout.straps:
        if shape not in ("STRIPE", "FOLLOWPIN") or layer not in STRAP_DIRECTION:
            continue
        if not (inside(x1, y1, core) and inside(x2, y2, core)) and shape != "FOLLOWPIN":
            if not (core[0] <= (x1 + x2) / 2 <= core[2] and core[1] <= (y1 + y2) / 2 <= core[3]):
                continue
        if x1 == x2 and y1 == y2:
            continue
        direction = "v" if x1 == x2 else "h"
        counted[layer] += 1
        if direction != STRAP_DIRECTION[layer]:
            wrong[layer] += 1
    for layer, expected in STRAP_DIRECTION.items():
        report.check(counted[layer] > 0 and wrong[layer] == 0,
                     f"{layer} straps run {'north to south' if expected == 'v' else 'east to west'}",
                     f"{counted[layer]} straps, {wrong[layer]} across")

    # Core supply feeds, at the twelve supply pads alone
    fed = defaultdict(set)
    for net, layer, shape, x1, y1, x2, y2 in layout.straps:
        if net not in ("VDD", "VSS") or not layer.startswith("TopMetal"):
            continue
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        if max(abs(x2 - x1), abs(y2 - y1)) > 200:
            continue
        # Only shapes that reach out past the ring toward the pads
        reach = max(core[0] - min(x1, x2), max(x1, x2) - core[2], core[1] - min(y1, y2), max(y1, y2) - core[3])
        if reach < RING_DEPTH_UM:
            continue
        for name, (master, x, y, orient) in layout.components.items():
            if classes.get(master) != "PAD":
                continue
            box = bbox(layout, sizes, name)
            side = side_of(box, die)
            along = cx if side in ("north", "south") else cy
            low, high = (box[0], box[2]) if side in ("north", "south") else (box[1], box[3])
            beside = (cy > core[3]) if side == "north" else (cy < core[1]) if side == "south" \
                else (cx < core[0]) if side == "west" else (cx > core[2])
            if beside and low <= along <= high:
                fed[name].add(net)
    supply = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
    wrong = [name for name, nets in fed.items() if supply.get(layout.components[name][0]) not in nets or len(nets) > 1]
    missing = [name for name, (master, x, y, orient) in layout.components.items()
               if master in supply and supply[master] not in fed.get(name, set())]
    report.check(not wrong and not missing, "core supply enters at the twelve supply pads alone",
                 " ".join(sorted(wrong + missing)))

    # Metal4 to Metal5 to TopMetal1 vias at every bank
    for key, box in sorted(bank_boxes.items()):
        layers = defaultdict(set)
        for net, via, x, y in layout.special_vias:
            if inside(x, y, box):
                layers[net].add(layout.vias[via])
        ok = all(("Metal4", "Metal5") in layers[net] and ("Metal5", "TopMetal1") in layers[net]
                 for net in ("VDD", "VSS"))
        report.check(ok, f"Metal4, Metal5 and TopMetal1 vias on VDD and VSS at {key}")

    if report.failures:
        print(f"check_floorplan: {len(report.failures)} checks failed")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
