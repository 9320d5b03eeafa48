#!/usr/bin/env python3
# ============================================================================
# run_scan.py
# Scan shift simulation of a netlist
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
OUTPUTS = ["tdm_sd[0]", "tdm_sd[1]", "tdm_sd[2]", "tdm_sd[3]", "tdm_fs", "sts_irq"]


# A check that cannot run exits 2, so that a demonstration of a failing
# input is not satisfied by a broken setup.
def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit():
            continue
        index, scan_input, scan_output, length = fields
        match = re.fullmatch(r"pkt_data\[(\d)\]", scan_input)
        if not match:
            fail(f"chain {index} starts on {scan_input}, which is no scan input")
        if scan_output not in OUTPUTS:
            fail(f"chain {index} ends on {scan_output}, which is no scan output")
        chains.append((int(index), int(match.group(1)), OUTPUTS.index(scan_output), int(length)))
    if len(chains) != len(OUTPUTS):
        fail(f"{path} lists {len(chains)} chains, not {len(OUTPUTS)}")
    return sorted(chains)


# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------

# The scan data pin of one flop halfway down the netlist is tied low, which
# cuts the chain that runs through it.
def break_chain(netlist, copy):
    text = Path(netlist).read_text()
    pins = list(re.finditer(r"\.SCD\(([^()]*?)\s*\)", text))
    if not pins:
        fail(f"{netlist} has no scan data pin to break")
    pin = pins[len(pins) // 2]
    owner = text.rfind("sg13g2_sdf", 0, pin.start())
    name = text[owner:pin.start()].split()[1]
    Path(copy).write_text(text[:pin.start()] + ".SCD(1'b0)" + text[pin.end():])
    print(f"broken copy: SCD of {name} tied low, in {copy}")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain list; default: scan_chains.txt beside the netlist")
    parser.add_argument("--models", required=True, help="file list of the kit's models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--break-chain", action="store_true", help="simulate a copy with one chain cut")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    chains = read_chains(args.chains or netlist.parent / "scan_chains.txt")
    if args.break_chain:
        broken = work / "broken.v"
        break_chain(netlist, broken)
        netlist = broken.resolve()

    file_list = work / "files.f"
    models = Path(args.models).read_text().split()
    file_list.write_text("\n".join(models + [str(netlist), str(HERE / "scan_tb.sv")]) + "\n")

    plusargs = []
    for index, scan_input, scan_output, length in chains:
        plusargs += [f"+input{index}={scan_input}", f"+output{index}={scan_output}",
                     f"+length{index}={length}"]

    log = work / "sim.log"
    simulator = os.environ.get("SIM_RUN")
    if not simulator:
        fail("SIM_RUN is not set; run the check through make")
    command = f"{simulator} {file_list} scan_tb {log} " + " ".join(shlex.quote(p) for p in plusargs)
    status = subprocess.run(command, shell=True).returncode

    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    for line in lines:
        if line.startswith("chain "):
            print(line)
    verdict = [line for line in lines if line.startswith("SCAN ")]
    if not verdict:
        print("\n".join(lines[-15:]))
        fail(f"the simulation ended without a verdict (exit {status}), see {log}")
    print(verdict[-1] + f" ({log})")
    if status != 0 or not verdict[-1].startswith("SCAN PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
