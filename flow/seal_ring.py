#!/usr/bin/env python3
# ============================================================================
# seal_ring.py
# Seal ring GDS sized from the layout's die
# ============================================================================

import os
import re
import subprocess
import sys


def die_size(def_path):
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise SystemExit(f"{def_path}: no DIEAREA")


def main():
    def_path, output = sys.argv[1:3]
    width, height = die_size(def_path)
    script = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py")
    # The kit's script hands its width to the seal ring's Y extent and its
    # height to the X extent, so the die's sides go in swapped. Passed as
    # named, a 2,730 x 2,900 um die got a ring 2,900 um wide and 2,730 um
    # high, which cut through the north pads (DRC Seal.l and LVS shorts).
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script,
               "-rd", f"width={height}", "-rd", f"height={width}", "-rd", f"output={output}"]
    print(" ".join(command), flush=True)
    subprocess.run(command, check=True)


if __name__ == "__main__":
    main()
