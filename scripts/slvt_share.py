#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py   share of SLVT standard cells in a layout
# ----------------------------------------------------------------------------

import argparse
import re
import sys

SLVT_LIMIT_PCT = 35.0

# Taps, fill and decaps carry no logic and are left out of the count, as are
# macros.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def masters_from_def(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M)


def masters_from_verilog(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF or netlist")
    parser.add_argument("--report", help="file for the figures")
    args = parser.parse_args()

    try:
        with open(args.layout) as handle:
            text = handle.read()
        if args.layout.endswith(".def"):
            masters = masters_from_def(text)
        else:
            masters = masters_from_verilog(text)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"slvt_share: cannot read {args.layout}: {error}", file=sys.stderr)
        return 1

    counts = {"R": 0, "L": 0, "SL": 0}
    for master in masters:
        match = STANDARD.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: no standard cells in {args.layout}", file=sys.stderr)
        return 1

    share = 100.0 * counts["SL"] / total
    lines = [f"{'threshold':<10} {'cells':>8} {'share %':>8}"]
    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        lines.append(f"{name:<10} {counts[flavour]:>8} {100.0 * counts[flavour] / total:>8.2f}")
    lines.append(f"{'all':<10} {total:>8} {100.0:>8.2f}")
    verdict = "met" if share <= SLVT_LIMIT_PCT else "MISS"
    lines.append(f"SLVT share {share:.2f} %, limit {SLVT_LIMIT_PCT:.0f} %: {verdict}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0 if share <= SLVT_LIMIT_PCT else 1


if __name__ == "__main__":
    sys.exit(main())
