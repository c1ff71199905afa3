# ----------------------------------------------------------------------------
# eco_design.py   design description of the patched source copy
# ----------------------------------------------------------------------------

import json
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: eco_design.py TREE [CLOCK=PERIOD_NS ...]")
    tree = sys.argv[1]
    with open(os.path.join(tree, "design.json")) as handle:
        design = json.load(handle)

    # sources of the copy, named from the repository's root
    design["files"] = [os.path.join(tree, name) for name in design["files"]]
    design["bench"]["files"] = [os.path.join(tree, name) for name in design["bench"]["files"]]
    for name in design["files"] + design["bench"]["files"]:
        if not os.path.isfile(name):
            sys.exit(f"eco_design.py: {name} not found")

    # clock periods of another grade
    for setting in sys.argv[2:]:
        port, _, value = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not value:
            sys.exit(f"eco_design.py: {setting} names no clock of the design")
        clocks[0]["period_ns"] = float(value)
        clocks[0]["target_ns"] = float(value)

    json.dump(design, sys.stdout, indent=2)
    print()


main()
