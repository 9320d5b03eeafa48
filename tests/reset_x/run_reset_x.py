#!/usr/bin/env python3
# ============================================================================
# run_reset_x.py
# Four-state reset check of the RTL or a netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Sticky BIST_FAIL: with its reset gone it holds X until a miscompare
REGISTER_FILE = "mbist_controller.sv"
REGISTER_NAME = "u_core.u_mbist_controller.fail"


# A check that cannot run exits 2, so that a demonstration of a failing
# input is not satisfied by a broken setup.
def fail(message):
    print(f"RESET-X FAIL: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Design sources
# ----------------------------------------------------------------------------

def rtl_sources(file_list):
    base = Path(file_list).resolve().parent
    sources = []
    for line in Path(file_list).read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line or line.startswith(("+", "-")):
            continue
        path = Path(line) if Path(line).exists() else base / line
        sources.append(path.resolve())
    return sources


# ----------------------------------------------------------------------------
# Copies without one reset
# ----------------------------------------------------------------------------

def unreset_rtl(sources, work):
    original = next((s for s in sources if s.name == REGISTER_FILE), None)
    if original is None:
        fail(f"the file list has no {REGISTER_FILE}")
    text = original.read_text()
    reset = re.search(r"^[ \t]*fail\s*<=\s*1'b0;\n", text, re.MULTILINE)
    if not reset:
        fail(f"no reset of fail in {original}")
    copy = work / REGISTER_FILE
    copy.write_text(text[:reset.start()] + text[reset.end():])
    print(f"copy without a reset: line '{reset.group(0).strip()}' removed from {copy}")
    return [copy if s == original else s for s in sources]


def unreset_netlist(netlist, work):
    text = Path(netlist).read_text()
    start = text.find("\\" + REGISTER_NAME + "$")
    if start < 0:
        fail(f"{netlist} has no register {REGISTER_NAME}")
    end = text.index(";", start)
    cell = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", text[start:end])
    if cell == text[start:end]:
        fail(f"register {REGISTER_NAME} has no reset pin")
    copy = work / "unreset.v"
    copy.write_text(text[:start] + cell + text[end:])
    print(f"copy without a reset: RESET_B of {text[start:].split()[0]} tied high, in {copy}")
    return copy


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--rtl", help="RTL file list")
    design.add_argument("--netlist")
    parser.add_argument("--models", required=True, help="file list of the kit's models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--remove-reset", action="store_true",
                        help=f"simulate a copy without the reset of {REGISTER_NAME}")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.rtl:
        sources = rtl_sources(args.rtl)
        if args.remove_reset:
            sources = unreset_rtl(sources, work)
    else:
        netlist = Path(args.netlist).resolve()
        if args.remove_reset:
            netlist = unreset_netlist(netlist, work)
        sources = [netlist]

    file_list = work / "files.f"
    models = Path(args.models).read_text().split()
    file_list.write_text("\n".join(models + [str(s) for s in sources]
                                   + [str(HERE / "reset_x_tb.sv")]) + "\n")

    log = work / "sim.log"
    simulator = os.environ.get("SIM_RUN")
    if not simulator:
        fail("SIM_RUN is not set; run the check through make")
    status = subprocess.run(f"{simulator} {file_list} reset_x_tb {log}", shell=True).returncode

    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    for line in lines:
        if line.startswith(("output ", "reset held")):
            print(line)
    verdict = [line for line in lines if line.startswith("RESET-X ")]
    if not verdict:
        print("\n".join(lines[-15:]))
        fail(f"the simulation ended without a verdict (exit {status}), see {log}")
    print(verdict[-1] + f" ({log})")
    if status != 0 or not verdict[-1].startswith("RESET-X PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
