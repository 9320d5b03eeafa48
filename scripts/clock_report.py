#!/usr/bin/env python3
# ============================================================================
# clock_report.py
# Core clock skew and insertion against the targets
# ============================================================================

import argparse
import sys
from collections import defaultdict

SKEW_LIMIT_NS = 0.6
INSERTION_LIMIT_NS = 3.5


def read_arrivals(path):
    ports = {}
    sinks = defaultdict(list)
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if len(words) != 5:
                continue
            scene, pin, cell, early, late = words
            if cell == "port":
                ports[scene] = (float(early), float(late))
            else:
                sinks[scene].append((pin, cell, float(early), float(late)))
    return ports, sinks


def summarize(port, sinks):
    # Insertion counts from the clock port, so the pad is inside it and the
    # board driver is not.
    rows = [(pin, cell, early - port[0], late - port[1]) for pin, cell, early, late in sinks]
    late_sorted = sorted(rows, key=lambda row: row[3])
    banks = [row for row in rows if row[1].startswith("RM_")]
    return {
        "sinks": len(rows),
        "banks": len(banks),
        "first": late_sorted[0],
        "last": late_sorted[-1],
        "skew": late_sorted[-1][3] - late_sorted[0][3],
        "skew_registers": max(r[3] for r in rows if r not in banks) - min(r[3] for r in rows if r not in banks),
        "bank_range": (min(r[3] for r in banks), max(r[3] for r in banks)) if banks else (0.0, 0.0),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", help="dump of clk_core arrivals from the final stage")
    parser.add_argument("--out", help="also write the table here")
    arguments = parser.parse_args()

    ports, sinks = read_arrivals(arguments.arrivals)
    if not sinks:
        sys.exit(f"{arguments.arrivals}: no clk_core sinks")

    lines = [f"{'scene':<12} {'sinks':>6} {'banks':>5} {'min ns':>7} {'max ns':>7} {'skew ns':>8} "
             f"{'regs ns':>8} {'banks ns':>15} {'verdict':>8}"]
    failed = False
    for scene in sorted(sinks):
        figures = summarize(ports[scene], sinks[scene])
        over = figures["skew"] > SKEW_LIMIT_NS or figures["last"][3] > INSERTION_LIMIT_NS
        failed |= over
        low, high = figures["bank_range"]
        lines.append(f"{scene:<12} {figures['sinks']:>6} {figures['banks']:>5} {figures['first'][3]:>7.3f} "
                     f"{figures['last'][3]:>7.3f} {figures['skew']:>8.3f} {figures['skew_registers']:>8.3f} "
                     f"{low:>7.3f}-{high:<7.3f} {'FAIL' if over else 'pass':>8}")
        lines.append(f"{'':<12} earliest {figures['first'][0]}")
        lines.append(f"{'':<12} latest   {figures['last'][0]}")
    lines.append(f"limits: skew {SKEW_LIMIT_NS} ns, insertion {INSERTION_LIMIT_NS} ns from the clk_core port, "
                 "late arrivals at every register and bank clock pin")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as report:
            report.write(text + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
