#!/usr/bin/env python3
# ============================================================================
# run_virus_activity.py
# Bank activity of a netlist under the power virus
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT))

from model import packets  # noqa: E402
from model.packets import Subframe  # noqa: E402

PKT_HZ = 100e6
FRAME_HZ = 48000.0
CHANNELS = 32
FRAMES = 6


# A check that cannot run exits 2, so that a demonstration of a failing
# input is not satisfied by a broken setup.
def fail(message):
    print(f"VIRUS ACTIVITY FAIL: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Full-rate stream
# ----------------------------------------------------------------------------

# Each 48 kHz frame of 32 channels is one island of four 3D Audio Sample
# packets, followed by idle edges up to the next frame.
def write_stream(path, seed=5):
    rng = random.Random(seed)
    lines = ["# 32-channel 3D Audio Sample stream at 48 kHz, one line per pkt_clk edge"]
    edges = 0
    for frame in range(FRAMES):
        subframes = [Subframe(rng.getrandbits(24), 0, 0, rng.getrandbits(1)) for _ in range(CHANNELS)]
        island = [(1, c) for p in packets.packets_3d(subframes, block_start=(frame == 0))
                  for c in packets.packet_characters(*p.blocks())]
        end = round((frame + 1) * PKT_HZ / FRAME_HZ)
        island += [(0, 0)] * (end - edges - len(island))
        lines += [f"c {flag} {data:03x}" for flag, data in island]
        edges = end
    path.write_text("\n".join(lines) + "\n")
    print(f"packet stream: {FRAMES} frames of {CHANNELS} channels at {FRAME_HZ / 1000:.0f} kHz, "
          f"{edges} edges, in {path}")


# ----------------------------------------------------------------------------
# Netlist with one bank's BIST enable tied low
# ----------------------------------------------------------------------------

def tie_bist_men_low(netlist, bank, work):
    text = Path(netlist).read_text()
    instance = re.search(r"RM_IHPSG13_1P_\w+\s+\\u_core\." + re.escape(bank) + r"\.u_bank\.u_sram\s", text)
    if instance is None:
        fail(f"the netlist has no SRAM instance for {bank}")
    pin = re.compile(r"\.A_BIST_MEN\(([^()]*)\)")
    match = pin.search(text, instance.end())
    if match is None:
        fail(f"no A_BIST_MEN connection follows the {bank} instance")
    copy = work / "crowley_tied.v"
    copy.write_text(text[:match.start()] + ".A_BIST_MEN(1'b0)" + text[match.end():])
    print(f"tied low: A_BIST_MEN of {bank} (was {match.group(1).strip()}), in {copy}")
    return copy


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", required=True, help="file list of the kit's models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tie-bank", help="bank whose A_BIST_MEN is tied low in a copy, such as g_history[3]")
    parser.add_argument("--hold-mbist-low", action="store_true", help="leave mbist_en at 0")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    if not netlist.exists():
        fail(f"no netlist {netlist}")
    if args.tie_bank:
        netlist = tie_bist_men_low(netlist, args.tie_bank, work)

    stream = work / "virus_stream.txt"
    write_stream(stream)

    models = Path(args.models).read_text().split()
    file_list = work / "files.f"
    file_list.write_text("\n".join(models + [str(netlist), str(HERE / "virus_activity_tb.sv")]) + "\n")

    simulator = os.environ.get("SIM_RUN")
    if not simulator:
        fail("SIM_RUN is not set; run the check through make")
    log = work / "sim.log"
    plusargs = f"+packets={stream}" + (" +hold_mbist_low" if args.hold_mbist_low else "")
    status = subprocess.run(f"{simulator} {file_list} virus_activity_tb {log} {plusargs}",
                            shell=True).returncode

    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    for line in lines:
        if line.startswith(("STATUS ", "mbist_en ", "window:", "bank ")):
            print(line)
    verdict = [line for line in lines if line.startswith("VIRUS ACTIVITY ")]
    if not verdict:
        print("\n".join(lines[-15:]))
        fail(f"the simulation ended without a verdict (exit {status}), see {log}")
    print(verdict[-1] + f" ({log})")
    if not verdict[-1].startswith("VIRUS ACTIVITY PASS"):
        # A failure before the window closed means the setup, not the banks
        if not any(line.startswith("bank ") for line in lines):
            sys.exit(2)
        sys.exit(1)
    if status != 0:
        fail(f"the simulator exited {status} after a pass, see {log}")


if __name__ == "__main__":
    main()
