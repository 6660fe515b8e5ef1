#!/usr/bin/env python3
"""Derated copies of the libraries and parasitics for the hand-off timing models.

The timing model writer sets the session's timing derates aside and writes
nominal delays. The block's constraints derate cell and wire delays by their
on-chip variation factors, and a setup or hold value in a model folds a data
path and a clock path into one number, so the top cannot apply those factors
afterwards. This script writes the factors into the model's inputs instead: a
late copy of each library and of the parasitics, scaled by the late factors,
and an early copy scaled by the early factors. A view session reads the late
copies for maximum and the early copies for minimum timing, and the model then
holds the block's derated delays.

The factors are read from the block's clock constraints, so that one file
holds them. Each set_timing_derate line there must be one of the forms below,
or the script stops:

    set_timing_derate -early|-late FACTOR -cell_delay|-net_delay|-cell_check [$VARIABLE]

where VARIABLE is set by 'set VARIABLE [get_lib_cells {*/CELL ...}]'.

What is scaled:
  cell delay factors   the cell_rise and cell_fall tables of every timing arc
  late cell checks     the setup and recovery constraint tables (late copy)
  net delay factors    the resistance of every parasitic resistor, which
                       scales each wire's delay by the factor
Slew tables and early checks are left as they are, as the timer's derates leave
them.

Usage:
  derate_views.py --sdc SDC --out DIR --spef SPEF LIBRARY...
"""

import argparse
import gzip
import os
import re
import sys

NUMBER = re.compile(r"[-+]?(?:\d+\.\d*|\.\d+|\d+)(?:[eE][-+]?\d+)?")
DERATE = re.compile(
    r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay|cell_check)"
    r"(?:\s+\$(\w+))?\s*$")
LIB_CELLS = re.compile(r"^\s*set\s+(\w+)\s+\[get_lib_cells\s+\{([^}]*)\}\]\s*$")
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*\"?(\w+)\"?\s*;")
LIBRARY_GROUP = re.compile(r"^(\s*library\s*\(\s*\"?)([^\")]+?)(\"?\s*\)\s*\{.*)$")
CELL_GROUP = re.compile(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")


def fail(message):
    print(f"derate_views: FAIL {message}")
    sys.exit(1)


def read_factors(sdc):
    """Return {(side, kind, cell or None): factor} from the constraints."""
    variables = {}
    factors = {}
    with open(sdc) as channel:
        lines = channel.read().splitlines()
    for line in lines:
        match = LIB_CELLS.match(line)
        if match:
            names = [name.split("/")[-1] for name in match.group(2).split()]
            variables[match.group(1)] = names
    for number, line in enumerate(lines, 1):
        if "set_timing_derate" not in line or line.lstrip().startswith("#"):
            continue
        match = DERATE.match(line)
        if not match:
            fail(f"{sdc}:{number}: a derate that this script cannot carry: {line.strip()}")
        side, factor, kind, variable = match.groups()
        if kind == "cell_check" and side == "early":
            fail(f"{sdc}:{number}: an early check derate, which this script does not carry")
        if variable is None:
            cells = [None]
        elif variable in variables:
            cells = variables[variable]
        else:
            fail(f"{sdc}:{number}: ${variable} is not a list of library cells set in the file")
        if kind == "net_delay" and variable is not None:
            fail(f"{sdc}:{number}: a wire derate on cells")
        for cell in cells:
            factors[(side, kind, cell)] = float(factor)
    for side in ("early", "late"):
        for kind in ("cell_delay", "net_delay"):
            if (side, kind, None) not in factors:
                fail(f"{sdc} sets no {side} {kind} derate for the design")
    return factors


def scale_numbers(text, factor):
    """Scale every number inside the quoted strings of a values line."""
    def scale_string(match):
        return NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.6g}", match.group(0))
    return re.sub(r'"[^"]*"', scale_string, text)


def derate_library(source, target, side, factors):
    """Write a copy of one library with its delays (and checks) scaled."""
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as channel:
        lines = channel.read().splitlines()
    counts = {"delay": 0, "check": 0}
    cell = None
    depth = 0
    cell_depth = None
    timing_type = None
    table = None           # factor of the table being read, or None
    table_depth = None
    in_values = False
    out = []
    renamed = False
    for line in lines:
        # Name the copy apart from the library, so that the timer takes the
        # two copies as two libraries of the same cells
        match = LIBRARY_GROUP.match(line)
        if match and not renamed:
            line = f"{match.group(1)}{match.group(2)}_{side}{match.group(3)}"
            renamed = True
        match = CELL_GROUP.match(line)
        if match and table is None:
            cell = match.group(1).strip()
            cell_depth = depth
        match = GROUP.match(line)
        if match and table is None:
            name = match.group(1)
            if name == "timing":
                timing_type = None
            elif name in ("cell_rise", "cell_fall"):
                factor = factors.get((side, "cell_delay", cell), factors[(side, "cell_delay", None)])
                table, table_depth, kind = factor, depth, "delay"
            elif name in ("rise_constraint", "fall_constraint") and side == "late" \
                    and timing_type in ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"):
                factor = factors.get(("late", "cell_check", cell), factors.get(("late", "cell_check", None)))
                if factor is not None:
                    table, table_depth, kind = factor, depth, "check"
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)
        if table is not None and re.match(r"^\s*values\s*\(", line):
            in_values = True
            counts[kind] += 1
        if in_values:
            line = scale_numbers(line, table)
            bare = re.sub(r'"[^"]*"', "", line)
            if re.match(r"^\s*values\s*\(", bare):
                bare = bare.split("(", 1)[1]
            if ")" in bare:
                in_values = False
        depth += line.count("{") - line.count("}")
        if table is not None and depth <= table_depth:
            table = None
            in_values = False
        if cell_depth is not None and depth <= cell_depth:
            cell = None
            cell_depth = None
        out.append(line)
    if not renamed:
        fail(f"{source}: no library group was found")
    if depth != 0:
        fail(f"{source}: braces do not balance ({depth})")
    with open(target, "w") as channel:
        channel.write("\n".join(out) + "\n")
    return counts


def derate_parasitics(source, target, factor):
    """Write a copy of the parasitics with each resistor scaled."""
    resistors = 0
    section = None
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            stripped = line.strip()
            if stripped.startswith("*"):
                word = stripped.split()[0]
                if word in ("*RES", "*CAP", "*CONN", "*D_NET", "*END", "*R_NET"):
                    section = word
            elif section == "*RES" and stripped:
                fields = stripped.split()
                if len(fields) != 4:
                    fail(f"{source}: a resistor line that is not 'index node node value': {stripped}")
                fields[3] = f"{float(fields[3]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                resistors += 1
            writing.write(line)
    if resistors == 0:
        fail(f"{source}: no resistor was found")
    return resistors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("libraries", nargs="+")
    options = parser.parse_args()
    factors = read_factors(options.sdc)
    for side in ("early", "late"):
        os.makedirs(os.path.join(options.out, side), exist_ok=True)
    print("derate_views: factors " + ", ".join(
        f"{side} {kind} {cell or 'design'} {factor}" for (side, kind, cell), factor in sorted(
            factors.items(), key=lambda item: (item[0][0], item[0][1], item[0][2] or ""))))
    for library in options.libraries:
        if not os.path.isfile(library):
            fail(f"{library} is missing")
        name = os.path.basename(library)
        if name.endswith(".gz"):
            name = name[:-3]
        for side in ("early", "late"):
            counts = derate_library(library, os.path.join(options.out, side, name), side, factors)
            if counts["delay"] == 0:
                fail(f"{library}: no delay table was scaled in the {side} copy")
            print(f"derate_views: {side} {name}: {counts['delay']} delay tables, {counts['check']} check tables")
    for side in ("early", "late"):
        factor = factors[(side, "net_delay", None)]
        resistors = derate_parasitics(options.spef, os.path.join(options.out, f"{side}.spef"), factor)
        print(f"derate_views: {side} parasitics: {resistors} resistors scaled by {factor}")


if __name__ == "__main__":
    main()
