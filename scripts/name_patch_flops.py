#!/usr/bin/env python3
"""Name a metal patch's flops as the registers they build"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: name_patch_flops.py PATCH NETLIST OUTPUT")
    patch, netlist, output = sys.argv[1:]

    # Read the flops that the patch takes, with the register each one builds
    names = {}
    with open(patch) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) == 3 and words[0] == "use" and re.fullmatch(r"spare_\w+_ff\d+", words[1]):
                names[words[1]] = words[2]
    if not names:
        sys.exit(f"name_patch_flops: FAIL {patch} uses no spare flop under a register's name")

    # Rename each instance once, and nothing else
    with open(netlist) as handle:
        text = handle.read()
    for spare, register in sorted(names.items()):
        pattern = r"^(\s*\w+\s+)" + re.escape(spare) + r"(\s*\()"
        text, count = re.subn(pattern, lambda match: f"{match.group(1)}\\{register}$_DFF_P_ {match.group(2)}", text,
                              flags=re.M)
        if count != 1:
            sys.exit(f"name_patch_flops: FAIL {spare} stands {count} times in {netlist}")
        print(f"name_patch_flops: {spare} named {register}")
    with open(output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
