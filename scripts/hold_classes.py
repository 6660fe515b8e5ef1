#!/usr/bin/env python3
"""Hold cells by endpoint class"""

import collections
import re
import sys


def fail(message):
    print(f"hold_classes: FAIL {message}", flush=True)
    sys.exit(1)


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"no {name} section")
    return text[start:end]


# Read the layout
if len(sys.argv) != 2:
    fail("usage: hold_classes.py FINAL.def")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    fail(str(error))
print(f"hold_classes: reading {sys.argv[1]}", flush=True)
masters = dict(re.findall(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M))

# Find the loads of every cell output
# Registers and memories end a path, so only combinational outputs are kept.
OUTPUTS = {"Y", "CON", "SN"}
loads = {}
for block in section(text, "NETS").split(";"):
    pins = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0])
            if inst != "PIN" and inst != "*" and not inst.lstrip("-").isdigit()]
    for inst, pin in pins:
        if pin in OUTPUTS:
            loads.setdefault(inst, []).extend(entry for entry in pins if entry != (inst, pin))
holds = [name for name in masters if re.match(r"hold\d", name)]
if not holds:
    fail("no hold cells named hold<number>")
missing = [name for name in holds if name not in loads]
if missing:
    fail(f"{len(missing)} hold cells without a net on Y, such as {missing[0]}")


# Follow a cell through the logic after it to the register and memory pins it serves
def sinks(name, depth=0, seen=None):
    seen = set() if seen is None else seen
    found = []
    for inst, pin in loads.get(name, []):
        if inst in loads and depth < 12:
            if inst not in seen:
                seen.add(inst)
                found += sinks(inst, depth + 1, seen)
        elif inst not in loads:
            found.append((inst.replace("\\", ""), pin))
    return found


def sink_class(inst, pin):
    master = masters.get(inst.replace("[", "\\[").replace("]", "\\]"), masters.get(inst, ""))
    kind = "data" if pin.startswith(("wd_in", "w_mask_in")) else "address" if pin.startswith("addr") else "control"
    if master.startswith("fakeram7"):
        return "Plane memory " + kind
    if master.startswith("fakeram_"):
        return "Coefficient memory " + kind
    if pin == "SI":
        return "Scan hops"
    if re.search(r"\.port_data\[|\.code_capture\[|^u_regs\.", inst):
        return "Input port registers" if not inst.startswith("u_regs.") else "Register file"
    if "g_lane[" in inst:
        return "Lane inputs"
    return "Other registers and logic"


classes = collections.Counter()
cells = collections.Counter()
for name in holds:
    kinds = sorted({sink_class(inst, pin) for inst, pin in sinks(name)})
    classes[kinds[0] if len(kinds) == 1 else "several classes" if kinds else "no load"] += 1
    cells[masters[name]] += 1

# Report
print(f"hold_classes: {len(holds)} hold cells", flush=True)
for kind, count in classes.most_common():
    print(f"hold_classes: {count:6d}  {kind}")
for master, count in sorted(cells.items()):
    print(f"hold_classes: {count:6d}  {master}")
