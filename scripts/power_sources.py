#!/usr/bin/env python3
"""Bump feed points of the block's supply mesh, as [power] sources for the sign-off configuration."""

PAD_UM = 16.0
POINT_STEP_UM = 2.0

import re
import sys

# Read the M9 straps of each supply net
def read_straps(def_path):
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1)
            found = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and net in straps:
                x0, y0, x1, y1 = (int(value) / units for value in found.groups())
                if x0 == x1:
                    straps[net].append((x0, min(y0, y1), max(y0, y1)))
    return straps


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_sources.py PDN_DEF X_STEP Y_PITCH")
    def_path = sys.argv[1]
    x_step = int(sys.argv[2])
    y_pitch = float(sys.argv[3])
    straps = read_straps(def_path)
    for net in ("VDD", "VSS"):
        if not straps[net]:
            sys.exit(f"power_sources: no M9 straps of {net} in {def_path}")

    # Place bumps on every x_step-th strap, with the VSS rows a quarter pitch below the VDD rows
    for net, first_row in (("VDD", y_pitch / 2.0), ("VSS", y_pitch / 4.0)):
        columns = sorted(straps[net])[::x_step]
        points = []
        for x, low, high in columns:
            y = low + first_row
            while y < high:
                # Feed the strap along the length that a bump pad covers
                steps = int(PAD_UM / POINT_STEP_UM)
                for step in range(steps + 1):
                    point = y - PAD_UM / 2.0 + step * POINT_STEP_UM
                    if low <= point <= high:
                        points.append(f'["M9", {x:.3f}, {point:.3f}]')
                y += y_pitch
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
