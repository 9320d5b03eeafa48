#!/usr/bin/env python3
# ============================================================================
# virus_power.py
# Virus power against workload and MBIST alone
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


# A check that cannot run exits 2, so that a demonstration of a failing
# input is not satisfied by a missing file.
def cannot_run(message):
    print(f"VIRUS POWER FAIL: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------

def read_report(path, expected_run):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        cannot_run(f"{path} cannot be read: {error}")

    check = report.get("checks", {}).get("power", {})
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        power = check.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(power, (int, float)) or power <= 0:
        cannot_run(f"{path} has no power_mw (power check {check.get('status', 'not run')})")

    # The power check names the bench run that gave the activity. A report
    # of another run than the one asked for would compare the wrong pair.
    run = None
    for item in check.get("items", []):
        match = re.search(r"on the run (\S+?),", item.get("text", ""))
        if item.get("name") == "total" and match:
            run = match.group(1)
    if run is not None and expected_run not in run:
        cannot_run(f"{path} measures the run {run}, not the {expected_run} run")
    return float(power), run


# ----------------------------------------------------------------------------
# Lane strips
# ----------------------------------------------------------------------------

def read_lane_regions(def_path):
    text = Path(def_path).read_text()
    regions = {}
    section = re.search(r"^REGIONS\b.*?^END REGIONS", text, re.M | re.S)
    if section:
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section.group(0), re.M | re.S):
            if re.fullmatch(r"lane_\d+", name):
                boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
                regions[name] = [tuple(int(value) for value in box) for box in boxes]
    if not regions:
        cannot_run(f"{def_path} has no lane_N regions")

    section = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.M | re.S)
    if not section:
        cannot_run(f"{def_path} has no components")
    members = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)\s+\S+(.*?);", section.group(0), re.M | re.S):
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if not place:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        for lane, boxes in regions.items():
            if any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in boxes):
                members[name.replace("\\", "")] = lane
                break
    return sorted(regions), members


def lane_power(tsv_path, members):
    totals = {}
    rows = Path(tsv_path).read_text().splitlines()
    header = rows[0].split("\t")
    if "instance" not in header or "total_w" not in header:
        cannot_run(f"{tsv_path} has no instance and total_w columns")
    name_column, total_column = header.index("instance"), header.index("total_w")
    for row in rows[1:]:
        fields = row.split("\t")
        lane = members.get(fields[name_column].replace("\\", ""))
        if lane:
            totals[lane] = totals.get(lane, 0.0) + float(fields[total_column]) * 1e3
    return totals


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--virus", required=True, help="report.json of the virus run")
    parser.add_argument("--workload", required=True, help="report.json of the workload run")
    parser.add_argument("--mbist", help="report.json of the MBIST-alone run")
    parser.add_argument("--def", dest="def_path", help="final DEF with the lane_N regions")
    args = parser.parse_args()

    virus, virus_run = read_report(args.virus, "virus")
    others = [("workload", args.workload)] + ([("MBIST alone", args.mbist)] if args.mbist else [])
    print(f"{'run':<12} {'power_mw':>10} {'virus / run':>12}  report")
    print(f"{'virus':<12} {virus:>10.3f} {'':>12}  {args.virus} ({virus_run or 'run not named'})")
    failures = []
    powers = {}
    for label, path in others:
        power, run = read_report(path, "mbist" if label == "MBIST alone" else "workload")
        powers[label] = power
        print(f"{label:<12} {power:>10.3f} {virus / power:>12.3f}  {path} ({run or 'run not named'})")
        if virus <= power:
            failures.append(f"virus {virus:.3f} mW is not above {label} {power:.3f} mW")
    if not args.mbist:
        print("note: no MBIST-alone report was given, so that comparison was not made")

    # Lanes, where both runs have per-instance power
    tables = {"virus": Path(args.virus).parent / "power" / "instances.tsv",
              "workload": Path(args.workload).parent / "power" / "instances.tsv"}
    lanes_checked = False
    if all(path.exists() for path in tables.values()):
        if not args.def_path:
            cannot_run("per-instance power is there but no DEF was given for the lane regions")
        lanes, members = read_lane_regions(args.def_path)
        virus_lanes = lane_power(tables["virus"], members)
        workload_lanes = lane_power(tables["workload"], members)
        print(f"{'lane':<12} {'virus_mw':>10} {'workload_mw':>12} {'ratio':>8}")
        for lane in lanes:
            hot, normal = virus_lanes.get(lane, 0.0), workload_lanes.get(lane, 0.0)
            if hot == 0.0 or normal == 0.0:
                cannot_run(f"no instance of {lane} has power in both runs; the DEF and the reports differ")
            print(f"{lane:<12} {hot:>10.3f} {normal:>12.3f} {hot / normal:>8.3f}")
            if hot <= normal:
                failures.append(f"{lane} draws {hot:.3f} mW in the virus, not above its {normal:.3f} mW in the workload")
        lanes_checked = True
    else:
        missing = [str(path) for path in tables.values() if not path.exists()]
        print(f"note: no per-lane comparison, since {' and '.join(missing)} "
              f"{'is' if len(missing) == 1 else 'are'} missing")

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"VIRUS POWER FAIL: {len(failures)} comparison{'s' if len(failures) > 1 else ''} "
              f"with the virus at {virus:.3f} mW")
        sys.exit(1)
    against = " and ".join(f"{label} {power:.3f} mW" for label, power in powers.items())
    lanes = ", each lane above its workload power" if lanes_checked else ""
    print(f"VIRUS POWER PASS: virus {virus:.3f} mW above {against}{lanes}")


if __name__ == "__main__":
    main()
