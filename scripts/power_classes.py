#!/usr/bin/env python3
"""Power by cell class"""

import argparse
import csv
import json
import math
import pathlib
import re
import sys
import tomllib

TOLERANCE_MW = 0.1
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ASAP7_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
LANE_REGISTER = re.compile(r"^u_lanes\.g_lane\[\d+\]\.u_lane\.")
REGISTER_MASTERS = ("SDF", "DFF", "ASYNC_DFF", "DLL", "DHL")
BUFFER_MASTERS = ("BUF", "HB", "INV", "CKINVDC")
LOGIC_MASTERS = ("INV", "BUF", "HB", "CKINVDC", "NAND", "NOR", "AND", "OR", "XOR", "XNOR",
                 "AO", "OA", "A2O1A1", "O2A1O1", "FA", "HA", "MAJ", "TIEHI", "TIELO")

# Names that the flow and its tools give the buffers they add
CLOCK_BUFFER_NAMES = [
    re.compile(r"^clkbuf_"),
    re.compile(r"^(clone_\d+_)?clk_[a-z]+_trunk_\d"),
    re.compile(r"^clk_[a-z]+_pad_"),
    re.compile(r"^lane_leaf_"),
    re.compile(r"^lane_spine_"),
    re.compile(r"^memory_leaf_"),
]
HOLD_BUFFER_NAME = re.compile(r"^hold\d+$")
PORT_BUFFER_NAME = re.compile(r"^port_buffer\d*$")
SPARE_NAME = re.compile(r"^spare_(g|lane)\d+_")
MEMORY_GATE_NAME = re.compile(r"\.u_sram\.u_clock_gate\.u_icg$")
MEMORY_LABELS = {"fakeram7_256x256": "Plane macros", "fakeram_256x128": "Coefficient banks"}

CLASSES = [
    ("lane_registers", "Lane registers"),
    ("other_registers", "Other registers and lockup latches"),
    ("clock_buffers", "Clock buffers and leaves"),
    ("clock_gates", "Clock gates"),
    ("memory_gates", "Memory clock gates"),
    ("hold_buffers", "Hold buffers"),
    ("port_buffers", "Port buffers"),
    ("other_logic", "Other logic"),
    ("spares", "Spare cells"),
    ("fill", "Fill and taps"),
]


def fail(message):
    print(f"power_classes: FAIL {message}")
    sys.exit(1)


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage()
        fail(message)


def family(cell):
    return ASAP7_SUFFIX.sub("", cell)


def classify(name, cell, memories):
    if cell in memories:
        return "memories"
    if not ASAP7_SUFFIX.search(cell):
        return None
    base = family(cell)
    if base.startswith(("FILLER", "TAPCELL")):
        return "fill"
    if SPARE_NAME.match(name):
        return "spares"
    if base.startswith("ICG"):
        return "memory_gates" if MEMORY_GATE_NAME.search(name) else "clock_gates"
    if base.startswith(REGISTER_MASTERS):
        return "lane_registers" if LANE_REGISTER.match(name) else "other_registers"

    # Buffers that the flow named
    # A cell with one of these names must be a buffer or an inverter, so a
    # renamed gate is reported instead of being counted as a clock buffer.
    named = None
    if any(pattern.match(name) for pattern in CLOCK_BUFFER_NAMES):
        named = "clock_buffers"
    elif HOLD_BUFFER_NAME.match(name):
        named = "hold_buffers"
    elif PORT_BUFFER_NAME.match(name):
        named = "port_buffers"
    if named:
        return named if base.startswith(BUFFER_MASTERS) else None

    if base.startswith(LOGIC_MASTERS):
        return "other_logic"
    return None


def read_macro_mw(config_path):
    # Collect power.macro_mw over the configuration and its includes
    macro_mw = {}
    pending = [pathlib.Path(config_path)]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        if not path.is_file():
            fail(f"missing configuration {path}")
        with path.open("rb") as stream:
            try:
                config = tomllib.load(stream)
            except tomllib.TOMLDecodeError as error:
                fail(f"cannot read {path}: {error}")
        includes = config.get("include", [])
        if isinstance(includes, str):
            includes = [includes]
        pending.extend(pathlib.Path(include) for include in includes)
        macro_mw.update(config.get("power", {}).get("macro_mw", {}))
    return macro_mw


def read_table(table_path, memories):
    if not table_path.is_file():
        fail(f"missing instance table {table_path}")
    print(f"power_classes: reading {table_path}")
    classes = {key: [0, 0.0] for key in ["memories"] + [key for key, _ in CLASSES]}
    problems = []
    unknown = {}
    names = set()
    memory_counts = {}
    memory_mw = {}
    fill_with_power = []
    with table_path.open(newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{table_path} is empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{table_path} has no column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                problems.append(f"line {number} has {len(row)} fields, not {len(header)}")
                continue
            name = row[index["instance"]]
            cell = row[index["cell"]]
            try:
                internal, switching, leakage, total = (
                    float(row[index[column]]) for column in COLUMNS[2:])
            except ValueError:
                problems.append(f"line {number} has a value that is not a number: {' '.join(row)}")
                continue
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                problems.append(f"line {number} has a value that is not finite: {' '.join(row)}")
                continue
            if not name or not cell:
                problems.append(f"line {number} has no instance or no cell")
                continue
            if name in names:
                problems.append(f"line {number} repeats instance {name}")
                continue
            names.add(name)
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                problems.append(f"line {number} gives a total of {total} W, not the sum of its parts")
                continue

            # Take the row into its class
            key = classify(name, cell, memories)
            if key is None:
                unknown.setdefault(cell, name)
                continue
            if key == "memories":
                memory_counts[cell] = memory_counts.get(cell, 0) + 1
                memory_mw[cell] = memory_mw.get(cell, 0.0) + total * 1e3
            if key == "fill" and (internal or switching or leakage or total):
                fill_with_power.append(f"{name} ({cell}) {total * 1e3:.6f} mW")
            classes[key][0] += 1
            classes[key][1] += total * 1e3

    for problem in problems[:10]:
        print(f"power_classes: FAIL {problem}")
    if len(problems) > 10:
        print(f"power_classes: FAIL and {len(problems) - 10} more unreadable lines")
    for cell, name in list(unknown.items())[:10]:
        print(f"power_classes: FAIL no class takes cell {cell} (instance {name})")
    if len(unknown) > 10:
        print(f"power_classes: FAIL and {len(unknown) - 10} more cells that no class takes")
    for line in fill_with_power[:10]:
        print(f"power_classes: FAIL fill or tap with power: {line}")
    if problems or unknown or fill_with_power:
        sys.exit(1)
    print(f"power_classes: {len(names)} instances in {sum(1 for entry in classes.values() if entry[0])} classes")
    return classes, memory_counts, memory_mw


def read_report(report_path):
    if not report_path.is_file():
        fail(f"missing sign-off report {report_path}")
    print(f"power_classes: reading {report_path}")
    try:
        report = json.loads(report_path.read_text())
        power = report["checks"]["power"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"{report_path} has no power check ({error})")
    figures = {}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw", "pad_power_mw"):
        try:
            figures[name] = float(power["figures"][name]["value"])
        except (KeyError, TypeError, ValueError):
            fail(f"{report_path} gives no figure {name} in its power check")
    total_item = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    if total_item:
        print(f"power_classes: the report's power check says {total_item[0]}")
    return figures


def main():
    parser = Arguments(description="Power of the sign-off instance table by cell class")
    parser.add_argument("power", nargs="?", help="the power folder of a sign-off run")
    parser.add_argument("--table", help="instance table, default POWER/instances.tsv")
    parser.add_argument("--report", help="sign-off report, default report.json beside POWER")
    parser.add_argument("--config", default="signoff/sfs.toml",
                        help="sign-off configuration that gives power.macro_mw")
    arguments = parser.parse_args()
    if not arguments.power and not (arguments.table and arguments.report):
        parser.error("give the power folder, or both --table and --report")
    folder = pathlib.Path(arguments.power) if arguments.power else None
    table_path = pathlib.Path(arguments.table) if arguments.table else folder / "instances.tsv"
    report_path = pathlib.Path(arguments.report) if arguments.report else folder.parent / "report.json"

    # Read the per-macro addition, the table and the report
    macro_mw = read_macro_mw(arguments.config)
    print(f"power_classes: power.macro_mw of {arguments.config}: "
          + ", ".join(f"{cell} {value} mW" for cell, value in sorted(macro_mw.items())))
    classes, memory_counts, memory_mw = read_table(table_path, set(macro_mw))
    figures = read_report(report_path)
    addition = sum(count * macro_mw[cell] for cell, count in memory_counts.items())

    # Print the classes
    table_mw = sum(mw for _, mw in classes.values())
    memories_count, memories_mw = classes["memories"]
    cells_count = sum(classes[key][0] for key, _ in CLASSES)
    cells_mw = table_mw - memories_mw
    rows = [(label, *classes[key]) for key, label in CLASSES]
    rows.append(("Standard cells", cells_count, cells_mw))
    for cell in sorted(memory_counts):
        rows.append((f"{MEMORY_LABELS.get(cell, cell)}, Liberty", memory_counts[cell], memory_mw[cell]))
    rows.append(("Memories, Liberty", memories_count, memories_mw))
    rows.append(("Instance table", cells_count + memories_count, table_mw))
    for cell in sorted(memory_counts):
        rows.append((f"{MEMORY_LABELS.get(cell, cell)}, power.macro_mw", memory_counts[cell],
                     memory_counts[cell] * macro_mw[cell]))
    rows.append(("Memories, power.macro_mw", memories_count, addition))
    rows.append(("Total", cells_count + memories_count, table_mw + addition))
    rows.append(("Report, power_mw", None, figures["power_mw"]))
    print()
    print(f"{'class':36s} {'cells':>8s} {'mW':>9s}")
    for label, count, mw in rows:
        if label in ("Standard cells", "Instance table", "Total") or label == rows[len(CLASSES) + 1][0]:
            print("-" * 55)
        count_text = f"{count:8d}" if count is not None else " " * 8
        print(f"{label:36s} {count_text} {mw:9.3f}")
    print()
    for cell, count in sorted(memory_counts.items()):
        print(f"power_classes: {count} x {cell} at {macro_mw[cell]} mW added, {count * macro_mw[cell]:.1f} mW")

    # Show the timer's own groups beside the classes
    # The timer groups a cell by its clock network and Liberty type, not by
    # name, so these lines are for comparison and are not checked.
    clock_mw = classes["clock_buffers"][1] + classes["clock_gates"][1] + classes["memory_gates"][1]
    register_mw = classes["lane_registers"][1] + classes["other_registers"][1]
    logic_mw = classes["hold_buffers"][1] + classes["port_buffers"][1] + classes["other_logic"][1]
    print(f"power_classes: report's clock power {figures['clock_power_mw']:.3f} mW, clock classes {clock_mw:.3f} mW")
    print(f"power_classes: report's sequential power {figures['sequential_power_mw']:.3f} mW, "
          f"register classes {register_mw:.3f} mW")
    print(f"power_classes: report's combinational power {figures['combinational_power_mw']:.3f} mW, "
          f"buffer and logic classes {logic_mw:.3f} mW")

    # Check that the figures add up
    report_parts = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    report_groups = (figures["clock_power_mw"] + figures["sequential_power_mw"]
                     + figures["combinational_power_mw"] + figures["pad_power_mw"])
    checks = [
        ("instance table against the report's internal, switching and leakage power",
         table_mw, report_parts),
        ("standard cells against the report's clock, sequential, combinational and pad power",
         cells_mw, report_groups),
        ("memories' Liberty power and power.macro_mw against the report's macro power",
         memories_mw + addition, figures["macro_power_mw"]),
        ("instance table and power.macro_mw against the report's total",
         table_mw + addition, figures["power_mw"]),
    ]
    failed = 0
    for text, ours, theirs in checks:
        verdict = "PASS" if abs(ours - theirs) <= TOLERANCE_MW else "FAIL"
        failed += verdict == "FAIL"
        print(f"power_classes: {verdict} {text}: {ours:.3f} and {theirs:.3f} mW")
    if failed:
        print(f"power_classes: FAIL {failed} of {len(checks)} sums differ by more than {TOLERANCE_MW} mW")
        sys.exit(1)
    print(f"power_classes: PASS every sum within {TOLERANCE_MW} mW")


if __name__ == "__main__":
    main()
