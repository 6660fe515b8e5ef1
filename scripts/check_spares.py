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
            elif fields[0] == "cell" and (len(fields) == 6 or (len(fields) > 7 and fields[6] == "used")):
                cells[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), ORIENTS.get(fields[5], fields[5]))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
    return groups, cells


def read_cells():
    sizes = {}
    inputs = {}
    pattern = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")
    files = glob.glob(pattern)
    if not files:
        raise FileNotFoundError(f"no cell LEF matches {pattern}")
    for path in files:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    master = fields[1]
                    inputs[master] = set()
                elif master and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[master] = (float(fields[1]), float(fields[3]))
                elif master and len(fields) >= 2 and fields[0] == "PIN":
                    pin = fields[1]
                elif master and pin and fields[:2] == ["DIRECTION", "INPUT"]:
                    inputs[master].add(pin)
                elif master and len(fields) >= 2 and fields[0] == "END" and fields[1] == master:
                    master = None
                    pin = None
    return sizes, inputs


def read_def(path, spare_names):
    units = None
    components = {}
    connections = {}
    terms = {}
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
                found = re.findall(r"\( (\S+) (\S+) \)", head)
                terms[net] = terms.get(net, 0) + len(found)
                for inst, pin in found:
                    inst = inst.replace("\\", "")
                    if inst in spare_names:
                        connections[(inst, pin)] = net
                if "+" in body or ";" in body:
                    net = None
    if units is None:
        raise ValueError(f"{path} has no UNITS line")
    return units, components, connections, terms


def group_of(name):
    match = re.match(r"(spare_(?:g|lane)\d+)_", name)
    if not match:
        raise ValueError(f"{name} is not named as a spare")
    return match.group(1)


def read_patch(path):
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields or fields[0] != "use":
                continue
            if len(fields) < 3:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            used[fields[1].replace("\\", "")] = number
    if not used:
        raise ValueError(f"{path} has no use line")
    return used


def tally(masters):
    counts = {}
    for master in masters:
        kind = master.split("_ASAP7")[0]
        counts[kind] = counts.get(kind, 0) + 1
    return ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))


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
            elif fields[0] == "tie":
                for inst, pin in [key for key in connections if key[0] == fields[1]]:
                    if pin in OUTPUT_PINS:
                        del connections[(inst, pin)]
                    else:
                        connections[(inst, pin)] = f"{group_of(inst)}_zero"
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
    parser.add_argument("--used", action="append", default=[], metavar="PATCH",
                        help="a patch whose use lines name spares that must now be wired")
    parser.add_argument("--damage", help="a case file that damages the layout as read")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    if "spare_reach_limit" not in settings:
        return fail(f"{args.settings} gives no spare_reach_limit")
    limit = settings["spare_reach_limit"]
    groups, planned = read_plan(args.plan)
    if not groups or not planned:
        return fail(f"{args.plan} lists no spares")
    sizes, input_pins = read_cells()
    units, components, connections, terms = read_def(args.def_file, set(planned))
    if args.damage:
        damage(args.damage, components, connections, units)
    print(f"check_spares: {len(planned)} planned spares in {len(groups)} groups, {len(components)} components in {args.def_file}")

    failures = 0

    # Read the spares that the patches took
    used = {}
    for patch in args.used:
        taken = read_patch(patch)
        print(f"check_spares: {patch} uses {len(taken)} spares")
        for name, number in sorted(taken.items()):
            if name not in planned:
                failures += fail(f"{patch}:{number} uses {name}, which the plan does not list")
            elif name in used:
                failures += fail(f"{name} is used by both {used[name]} and {patch}")
            elif name.endswith(("_lo", "_hi")):
                failures += fail(f"{patch}:{number} uses the tie cell {name}")
            else:
                used[name] = patch

    # Hold the plan's used marks to the patches
    marked = set()
    with open(args.plan) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) > 7 and fields[0] == "cell" and fields[6] == "used":
                marked.add(fields[1])
    for name in sorted(marked - set(used)):
        failures += fail(f"{args.plan} marks {name} used, but no patch given uses it")
    if marked:
        for name in sorted(set(used) - marked):
            failures += fail(f"{name} is used by {used[name]}, but {args.plan} does not mark it")
        print(f"check_spares: {args.plan} marks {len(marked)} spares used")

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

    # Check that every used spare is wired
    # A patch may keep some inputs of a spare on the tie-low net as constants
    # (an AO22 with B1 and B2 low serves as an AND2), so a spare fails as tied
    # only when every input is still there, and one that keeps some is listed.
    for name, patch in sorted(used.items()):
        if name not in components:
            continue
        group = group_of(name)
        master = components[name][0]
        if master not in input_pins:
            failures += fail(f"{name} is a {master}, which no cell LEF holds")
            continue
        pins = sorted(input_pins[master])
        tied = [pin for pin in pins if connections.get((name, pin)) == f"{group}_zero"]
        for pin in pins:
            if (name, pin) not in connections:
                failures += fail(f"{name}/{pin} is open, though {patch} uses {name}")
        if tied and len(tied) == len(pins):
            failures += fail(f"{name} has every input still on {group}_zero, though {patch} uses {name}")
        elif tied:
            print(f"check_spares: {name} keeps {' and '.join(tied)} on {group}_zero as constants")
        loads = [terms.get(net, 0) - 1 for (inst, pin), net in connections.items() if inst == name and pin in OUTPUT_PINS]
        if not loads or max(loads) < 1:
            failures += fail(f"{name} drives no load, though {patch} uses {name}")

    # Measure the reach of the whole groups
    # A group that a patch has taken a cell from no longer counts as whole.
    taken_groups = {group_of(name) for name in used}
    centres = [(cx, cy) for group, (kind, cx, cy) in groups.items() if kind != "lane" and group not in taken_groups]
    if not centres:
        return fail("no whole group is left")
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
    reach = "reach"
    nearest = "the nearest whole group"
    if used:
        spares_left = [master for name, (master, *_rest) in planned.items() if name not in used and not name.endswith(("_lo", "_hi"))]
        print(f"check_spares: used {len(used)} spares, {tally(planned[name][0] for name in used)}")
        print(f"check_spares: left {len(spares_left)} spares besides the tie cells, {tally(spares_left)}")
        print(f"check_spares: {len(centres)} whole groups left, and {len(taken_groups)} groups with used spares")
        reach = "reach of the whole groups left"
        nearest = "the nearest whole group left"
    print(f"check_spares: {reach} {worst[0]:.1f} um at {worst[1]} (limit {limit:.1f} um)")
    if worst[0] > limit:
        failures += fail(f"{worst[1]} lies {worst[0]:.1f} um from {nearest}, over {limit:.1f} um")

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
