# ----------------------------------------------------------------------------
# eco_design.py   design description of the patched source copy
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", help="the patched copy of the sources")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="clock period of another grade")
    parser.add_argument("--sdc", action="append", default=[],
                        help="functional constraints of another grade")
    args = parser.parse_args()

    with open(os.path.join(args.tree, "design.json")) as handle:
        design = json.load(handle)

    # sources of the copy, named from the repository's root
    design["files"] = [os.path.join(args.tree, name) for name in design["files"]]
    design["bench"]["files"] = [os.path.join(args.tree, name) for name in design["bench"]["files"]]
    for name in design["files"] + design["bench"]["files"]:
        if not os.path.isfile(name):
            sys.exit(f"eco_design.py: {name} not found")

    # clock periods and constraints of another grade
    for setting in args.period:
        port, _, value = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not value:
            sys.exit(f"eco_design.py: {setting} names no clock of the design")
        clocks[0]["period_ns"] = float(value)
        clocks[0]["target_ns"] = float(value)
    if args.sdc:
        for name in args.sdc:
            if not os.path.isfile(name):
                sys.exit(f"eco_design.py: {name} not found")
        design["flow"]["sdc"] = args.sdc

    json.dump(design, sys.stdout, indent=2)
    print()


main()
