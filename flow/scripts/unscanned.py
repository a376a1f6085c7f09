#!/usr/bin/env python3
"""Registers on no scan chain

Lists every flip-flop and latch of a level's final netlist that is not in
the scan chain listing of the layout, with the reason that applies: a
spare cell, an asynchronous flop (which has no scan twin in the kit), or a
register that an ECO added after the chains were stitched.
"""

import argparse
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chained = set()
    for line in open(args.chains):
        fields = line.split()
        if len(fields) >= 2:
            chained.add(fields[1].replace("\\", ""))
    if not chained:
        sys.exit(f"unscanned: FAIL no chain members in {args.chains}")
    spares = set()
    for line in open(args.spares):
        fields = line.split()
        if fields and not line.startswith("#"):
            spares.add(fields[1] if fields[0] in ("used", "left") else fields[0])

    text = re.sub(r"/\*.*?\*/", "", open(args.netlist).read(), flags=re.S)
    registers = []
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w[\w.\[\]$]*)\s*\(", text, re.M):
        if REGISTER.match(master):
            registers.append((name.lstrip("\\"), master))
    if not registers:
        sys.exit(f"unscanned: FAIL no registers in {args.netlist}")

    missing = [name for name in chained if name not in {n for n, _ in registers}]
    if missing:
        sys.exit(f"unscanned: FAIL {len(missing)} chain members are not in the netlist, such as {missing[0]}")

    rows = []
    for name, master in sorted(registers):
        if name in chained:
            continue
        if name in spares:
            reason = "spare cell, inputs tied"
        elif master.startswith("DFFASR"):
            reason = "asynchronous set and reset, no scan twin in the kit"
        else:
            reason = "added by an ECO after the chains were stitched"
        rows.append((name, master, reason))

    with open(args.out, "w") as out:
        out.write(f"# Registers of {args.level} on no scan chain, written by flow/scripts/unscanned.py:\n")
        out.write("# instance, cell, reason\n")
        for name, master, reason in rows:
            out.write(f"{name} {master} {reason}\n")
    counts = {}
    for _, _, reason in rows:
        counts[reason] = counts.get(reason, 0) + 1
    print(f"unscanned: {args.level}: {len(registers)} registers, {len(chained)} on chains, {len(rows)} on none: " +
          ", ".join(f"{count} {reason.split(',')[0]}" for reason, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
