#!/usr/bin/env python3
# ============================================================================
# ir_maps.py
# Static drop maps of both supply rails
# ============================================================================

import argparse
import csv
import os
import sys

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np

BIN_UM = 20.0


def read_voltages(path):
    xs, ys, volts = [], [], []
    with open(path) as table:
        for row in csv.DictReader(table):
            try:
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                volts.append(float(row["Voltage"]))
            except (KeyError, ValueError):
                continue
    return np.array(xs), np.array(ys), np.array(volts)


def drop_map(xs, ys, drops):
    columns = int(np.ceil(xs.max() / BIN_UM)) + 1
    rows = int(np.ceil(ys.max() / BIN_UM)) + 1
    grid = np.full((rows, columns), np.nan)
    for x, y, drop in zip(xs, ys, drops):
        i, j = int(y / BIN_UM), int(x / BIN_UM)
        if np.isnan(grid[i, j]) or drop > grid[i, j]:
            grid[i, j] = drop
    return grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", help="sign-off ir folder with NET.voltage.csv")
    parser.add_argument("out_stem", help="stem of the pictures, for example runs/route1-ir")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage of the power corner")
    arguments = parser.parse_args()

    summary = []
    for net, is_ground in (("VDD", False), ("VSS", True)):
        path = os.path.join(arguments.ir_folder, f"{net}.voltage.csv")
        if not os.path.exists(path):
            sys.exit(f"{path}: missing")
        xs, ys, volts = read_voltages(path)
        drops = 1e3 * (volts if is_ground else arguments.supply - volts)
        grid = drop_map(xs, ys, drops)

        figure, axes = plt.subplots(figsize=(8, 8))
        image = axes.imshow(grid, origin="lower", cmap="inferno",
                            extent=(0, grid.shape[1] * BIN_UM, 0, grid.shape[0] * BIN_UM))
        axes.set_title(f"{net} static drop, worst {drops.max():.2f} mV "
                       f"({100 * drops.max() / 1e3 / arguments.supply:.2f}% of {arguments.supply} V)")
        axes.set_xlabel("x (um)")
        axes.set_ylabel("y (um)")
        figure.colorbar(image, ax=axes, label="drop (mV)", shrink=0.8)
        picture = f"{arguments.out_stem}-{net.lower()}.png"
        os.makedirs(os.path.dirname(picture) or ".", exist_ok=True)
        figure.savefig(picture, dpi=100, bbox_inches="tight")
        plt.close(figure)

        worst = int(np.argmax(drops))
        summary.append(f"{net:<4} worst {drops.max():7.2f} mV ({100 * drops.max() / 1e3 / arguments.supply:.2f}%) "
                       f"at ({xs[worst]:.1f}, {ys[worst]:.1f}) um, mean {drops.mean():.2f} mV, {picture}")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
