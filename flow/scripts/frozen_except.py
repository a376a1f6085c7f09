#!/usr/bin/env python3
"""Swept cells of the ECO as the [frozen] except list of a sign-off file

Writes the cell names of the ECO stage's swept list between the lines
'# frozen-except begin' and '# frozen-except end' of the configuration,
or with --check compares the list there with the report and fails on any
difference.
"""

import argparse
import sys

BEGIN = "# frozen-except begin"
END = "# frozen-except end"


def except_block(names):
    lines = ["except = ["]
    row = []
    for name in names:
        item = '"%s",' % name
        if row and len("  " + " ".join(row + [item])) > 76:
            lines.append("  " + " ".join(row))
            row = []
        row.append(item)
    if row:
        lines.append("  " + " ".join(row))
    lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--swept", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    names = sorted(line.strip() for line in open(args.swept) if line.strip())
    if not names:
        sys.exit(f"frozen-except: {args.swept} lists no cell")
    text = open(args.config).read().split("\n")
    try:
        first = text.index(BEGIN)
        last = text.index(END)
    except ValueError:
        sys.exit(f"frozen-except: {args.config} lacks the lines '{BEGIN}' and '{END}'")
    if last < first:
        sys.exit(f"frozen-except: '{END}' comes before '{BEGIN}' in {args.config}")
    block = except_block(names)
    if args.check:
        if text[first + 1:last] != block:
            sys.exit(f"frozen-except: FAIL the except list of {args.config} differs from {args.swept}; run make frozen-except")
        print(f"frozen-except: {args.config} lists the {len(names)} cells of {args.swept}")
        return
    text[first + 1:last] = block
    open(args.config, "w").write("\n".join(text))
    print(f"frozen-except: {len(names)} cells written to {args.config}")


if __name__ == "__main__":
    main()
