#!/usr/bin/env python3
"""Spare cells of a finished layout against their plan"""

import argparse
import glob
import math
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "L", "H"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


def fail(message):
    print(f"check_spares: FAIL {message}")
    return 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (spare_\w+) (\S+)$", line.strip())
            if match:
                settings[match.group(1)] = float(match.group(2))
    return settings


def read_plan(path):
    groups = {}
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "group" and len(fields) == 5:
                groups[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[0] == "cell" and len(fields) == 6:
                cells[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), ORIENTS.get(fields[5], fields[5]))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
    return groups, cells


def read_sizes():
    sizes = {}
    pattern = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")
    files = glob.glob(pattern)
    if not files:
        raise FileNotFoundError(f"no cell LEF matches {pattern}")
    for path in files:
        master = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    master = fields[1]
                elif master and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[master] = (float(fields[1]), float(fields[3]))
                    master = None
    return sizes


def read_def(path, spare_names):
    units = None
    components = {}
    connections = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
            elif section == "components" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if not match:
                    raise ValueError(f"cannot read the component line '{stripped}'")
                name = match.group(1).replace("\\", "")
                components[name] = (match.group(2), match.group(3), int(match.group(4)), int(match.group(5)), match.group(6))
            elif section == "nets":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    body = stripped[2 + len(net):]
                elif net is not None:
                    body = stripped
                else:
                    continue
                head = body.split("+", 1)[0].split(";", 1)[0]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    inst = inst.replace("\\", "")
                    if inst in spare_names:
                        connections[(inst, pin)] = net
                if "+" in body or ";" in body:
                    net = None
    if units is None:
        raise ValueError(f"{path} has no UNITS line")
    return units, components, connections


def damage(case, components, connections, units):
    with open(case) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "move":
                master, status, x, y, orient = components[fields[1]]
                components[fields[1]] = (master, status, x + round(float(fields[2]) * units), y + round(float(fields[3]) * units), orient)
            elif fields[0] == "master":
                master, status, x, y, orient = components[fields[1]]
                components[fields[1]] = (fields[2], status, x, y, orient)
            elif fields[0] == "remove":
                del components[fields[1]]
            elif fields[0] == "connect":
                connections[(fields[1], fields[2])] = fields[3]
            elif fields[0] == "add":
                components[fields[1]] = (fields[2], "PLACED", round(float(fields[3]) * units), round(float(fields[4]) * units), "N")
            else:
                raise ValueError(f"{case}: cannot read '{line.strip()}'")
            print(f"check_spares: damaged the layout: {line.strip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("plan")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--used", default="", help="spares that a patch took, left out of the tie check")
    parser.add_argument("--damage", help="a case file that damages the layout as read")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    if "spare_reach_limit" not in settings:
        return fail(f"{args.settings} gives no spare_reach_limit")
    limit = settings["spare_reach_limit"]
    groups, planned = read_plan(args.plan)
    if not groups or not planned:
        return fail(f"{args.plan} lists no spares")
    sizes = read_sizes()
    units, components, connections = read_def(args.def_file, set(planned))
    if args.damage:
        damage(args.damage, components, connections, units)
    used = set(args.used.split())
    print(f"check_spares: {len(planned)} planned spares in {len(groups)} groups, {len(components)} components in {args.def_file}")

    failures = 0

    # Compare every spare with its plan
    for name, (master, x, y, orient) in sorted(planned.items()):
        if name not in components:
            failures += fail(f"{name} is missing")
            continue
        have_master, status, have_x, have_y, have_orient = components[name]
        if have_master != master:
            failures += fail(f"{name} is {have_master}, planned {master}")
        if (have_x, have_y) != (round(x * units), round(y * units)) or have_orient != orient:
            failures += fail(f"{name} stands at ({have_x / units:.3f}, {have_y / units:.3f}) {have_orient}, planned ({x:.3f}, {y:.3f}) {orient}")
        if status != "FIXED":
            failures += fail(f"{name} is {status}, planned firm")
    extra = sorted(name for name in components if name.startswith("spare_") and name not in planned)
    if extra:
        failures += fail(f"{len(extra)} spare cells outside the plan, first {extra[0]}")

    # Check the ties of every unused spare
    for name, (master, *_rest) in sorted(planned.items()):
        if name in used or name not in components:
            continue
        group = re.match(r"(spare_(?:g|lane)\d+)_", name).group(1)
        pins = [pin for (inst, pin) in connections if inst == name]
        role = name[len(group) + 1:]
        for pin in pins:
            net = connections[(name, pin)]
            if pin in OUTPUT_PINS and role not in ("lo", "hi"):
                failures += fail(f"{name}/{pin} drives {net}")
            elif pin not in OUTPUT_PINS and net != f"{group}_zero":
                failures += fail(f"{name}/{pin} is on {net}, not on {group}_zero")
        if role == "lo" and connections.get((name, "L")) != f"{group}_zero":
            failures += fail(f"{name} does not drive {group}_zero")
        if role == "hi" and connections.get((name, "H")) != f"{group}_one":
            failures += fail(f"{name} does not drive {group}_one")
        inputs = [pin for pin in pins if pin not in OUTPUT_PINS]
        if not inputs and role not in ("lo", "hi"):
            failures += fail(f"{name} has no tied input")

    # Measure the reach of the whole groups
    centres = [(cx, cy) for (kind, cx, cy) in groups.values() if kind != "lane"]
    cells = 0
    worst = (0.0, None)
    for name, (master, status, x, y, orient) in components.items():
        if name in planned or master.startswith(PHYSICAL) or master.startswith("fakeram"):
            continue
        if master not in sizes:
            failures += fail(f"{name} is a {master}, which no cell LEF holds")
            continue
        width, height = sizes[master]
        px = x / units + width / 2
        py = y / units + height / 2
        distance = min(math.hypot(px - cx, py - cy) for cx, cy in centres)
        cells += 1
        if distance > worst[0]:
            worst = (distance, name)
    if not cells:
        return fail("no standard cell to measure")
    mix = {}
    for name, (master, *_rest) in planned.items():
        mix[master] = mix.get(master, 0) + 1
    kinds = {}
    for kind, _x, _y in groups.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print("check_spares: groups " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print("check_spares: mix " + ", ".join(f"{count} {master}" for master, count in sorted(mix.items())))
    print(f"check_spares: {len(planned)} spares, {100.0 * len(planned) / (cells + len(planned)):.2f}% of {cells + len(planned)} standard cells")
    print(f"check_spares: reach {worst[0]:.1f} um at {worst[1]} (limit {limit:.1f} um)")
    if worst[0] > limit:
        failures += fail(f"{worst[1]} lies {worst[0]:.1f} um from the nearest whole group, over {limit:.1f} um")

    if failures:
        print(f"check_spares: FAIL {failures} findings")
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"check_spares: FAIL {error}")
        sys.exit(1)
