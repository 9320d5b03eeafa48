#!/usr/bin/env python3
# ============================================================================
# drc_topmetal2.py
# The kit's TopMetal2 rules, recommended rule TM2.bR included, on a GDS
# ============================================================================
"""Run the kit's TopMetal2 rules on a GDS, with the recommended rule TM2.bR.

TM2.bR asks 5 um between TopMetal2 lines where at least one is wider than
5 um and they run side by side for more than 50 um. Sign-off's DRC passed a
GDS whose core rings broke it. This script runs two decks and reads their
reports:

- the kit's topmetal2 table (TM2.a, TM2.b and TM2.bR), through the kit's own
  runner (run_drc.py in its KLayout DRC folder) with the recommended rules
  on;
- scripts/tm2_wide_pairs.drc (TM2.bR.wide), the pairs of wide lines that the
  kit's form of TM2.bR does not mark with this machine's KLayout.

Each of those rules must appear in its report, so that a deck that did not
run, or a rule that was switched off, fails rather than passes with no
markers. Exit status: 0 when every rule ran with no marker, 2 when there are
markers, 1 when a deck did not run or its report lacks a rule.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

KIT_DRC = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
RUNNER = KIT_DRC / "run_drc.py"
WIDE_DECK = Path(__file__).resolve().parent / "tm2_wide_pairs.drc"
KIT_RULES = ["TM2.a", "TM2.b", "TM2.bR"]
WIDE_RULES = ["TM2.bR.wide"]
POINT = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")


def fail(message):
    print(f"drc_topmetal2: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def strip_quotes(text):
    text = (text or "").strip()
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == "'" else text


def read_report(path, expected):
    """Marker centres of each rule of a report, which must hold the expected rules."""
    root = ET.parse(path).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"{path} has no categories or no items")
    rules = {}
    for category in categories.iter("category"):
        rules.setdefault(strip_quotes(category.findtext("name")), [])
    for item in items.findall("item"):
        rule = strip_quotes(item.findtext("category"))
        values = " ".join(value.text or "" for value in item.iter("value"))
        points = [(float(x), float(y)) for x, y in POINT.findall(values)]
        if rule not in rules or not points:
            fail(f"marker of {rule!r} in {path} not understood: {values!r}")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        rules[rule].append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    missing = [rule for rule in expected if rule not in rules]
    if missing:
        fail(f"rules {', '.join(missing)} are not in {path}; it has {', '.join(sorted(rules)) or 'none'}")
    return rules


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--top", default="crowley")
    args = parser.parse_args()

    gds = Path(args.gds).resolve()
    output = Path(args.output).resolve()
    for path in (gds, RUNNER, WIDE_DECK):
        if not path.is_file():
            fail(f"missing {path}")
    kit_output = output / "kit"
    kit_output.mkdir(parents=True, exist_ok=True)
    for old in list(kit_output.glob("*.lyrdb")) + list(output.glob("*.lyrdb")):
        old.unlink()

    # The kit's table, recommended rules on (the runner's default). The
    # runner exits non-zero when its report has markers.
    kit_log = kit_output / "run_drc.log"
    kit_status = run([sys.executable, str(RUNNER), f"--path={gds}", f"--topcell={args.top}",
                      f"--run_dir={kit_output}", "--table=topmetal2"], kit_log)
    reports = sorted(kit_output.glob("*.lyrdb"))
    if len(reports) != 1:
        fail(f"the kit's runner exited {kit_status} and left {len(reports)} reports (see {kit_log})")
    if "RECOMMENDED enabled: true" not in kit_log.read_text(errors="replace"):
        fail(f"the kit's deck did not run with its recommended rules (see {kit_log})")
    rules = read_report(reports[0], KIT_RULES)
    kit_markers = sum(len(markers) for markers in rules.values())
    if kit_status != 0 and kit_markers == 0:
        fail(f"the kit's runner exited {kit_status} with no markers (see {kit_log})")

    # Pairs of wide lines.
    wide_report = output / f"{args.top}.tm2_wide_pairs.lyrdb"
    wide_log = output / "tm2_wide_pairs.log"
    wide_status = run(["klayout", "-b", "-r", str(WIDE_DECK), "-rd", f"input={gds}",
                       "-rd", f"topcell={args.top}", "-rd", f"report={wide_report}"], wide_log)
    if wide_status != 0 or not wide_report.is_file():
        fail(f"the wide pair deck exited {wide_status} (see {wide_log})")
    for rule, markers in read_report(wide_report, WIDE_RULES).items():
        if rule in rules:
            fail(f"rule {rule} is in both reports")
        rules[rule] = markers

    total = 0
    for rule in sorted(rules):
        markers = rules[rule]
        total += len(markers)
        where = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in markers[:10])
        more = f" and {len(markers) - 10} more" if len(markers) > 10 else ""
        print(f"{rule} {len(markers)}" + (f" at {where}{more}" if markers else ""))
    if total:
        print(f"drc_topmetal2: {total} markers, reports {reports[0]} and {wide_report}")
        sys.exit(2)
    print(f"drc_topmetal2: clean ({len(rules)} rules), reports {reports[0]} and {wide_report}")


if __name__ == "__main__":
    main()
