#!/usr/bin/env python3
"""Splice routed nets into a DEF

Replaces the NETS entries of the named nets in the base DEF with their
entries from the routed DEF, and leaves every other line as it is.
"""

import argparse
import re
import sys


def net_entries(path):
    """Each net's entry in the NETS section, as its lines"""
    entries = {}
    order = []
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1)
                entries[current] = []
                order.append(current)
            if current is not None:
                entries[current].append(line)
    return entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    routed, _ = net_entries(args.routed)
    escaped = {}
    for name in routed:
        escaped[name.replace("\\", "")] = name
    missing = [name for name in names if name not in escaped]
    if missing:
        sys.exit(f"def_splice: FAIL {len(missing)} nets are not in the routed DEF, such as {missing[0]}")
    for name in names:
        if not any(" ROUTED " in line or "+ ROUTED" in line for line in routed[escaped[name]]):
            sys.exit(f"def_splice: FAIL net {name} has no wiring in the routed DEF")

    wanted = set(escaped[name] for name in names)
    replaced = 0
    out = open(args.out, "w")
    inside = False
    skipping = False
    with open(args.base) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                out.write(line)
                continue
            if inside and line.startswith("END NETS"):
                inside = False
                skipping = False
                out.write(line)
                continue
            if inside:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    skipping = match.group(1) in wanted
                    if skipping:
                        out.writelines(routed[match.group(1)])
                        replaced += 1
                if skipping:
                    continue
            out.write(line)
    out.close()
    if replaced != len(wanted):
        sys.exit(f"def_splice: FAIL {replaced} of {len(wanted)} nets found in the base DEF")
    print(f"def_splice: {replaced} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
