# ----------------------------------------------------------------------------
# eco_design.py   design description of the patched source copy
# ----------------------------------------------------------------------------

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_design.py TREE")
    tree = sys.argv[1]
    with open(os.path.join(tree, "design.json")) as handle:
        design = json.load(handle)

    # sources of the copy, named from the repository's root
    design["files"] = [os.path.join(tree, name) for name in design["files"]]
    design["bench"]["files"] = [os.path.join(tree, name) for name in design["bench"]["files"]]
    for name in design["files"] + design["bench"]["files"]:
        if not os.path.isfile(name):
            sys.exit(f"eco_design.py: {name} not found")

    json.dump(design, sys.stdout, indent=2)
    print()


main()
