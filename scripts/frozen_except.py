#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frozen_except.py   frozen exceptions of a configuration from an ECO
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

BEGIN = "# Begin of the list written by scripts/frozen_except.py"
END = "# End of the list"


def fail(message):
    print(f"frozen_except: {message}", file=sys.stderr)
    sys.exit(1)


def block_of(names):
    lines = [BEGIN, "except = ["]
    lines += [f"  {json.dumps(name)}," for name in names]
    lines += ["]", END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Frozen exceptions of an ECO's configuration")
    parser.add_argument("config", help="sign-off configuration holding the list")
    parser.add_argument("names", help="cells that the ECO removed, changed or moved, one a line")
    parser.add_argument("--check", action="store_true", help="fail where the list differs, write nothing")
    args = parser.parse_args()

    try:
        with open(args.names) as handle:
            names = [line.strip() for line in handle if line.strip()]
        with open(args.config) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    if not names:
        fail(f"{args.names} lists no cell")
    if len(set(names)) != len(names):
        fail(f"{args.names} lists a cell twice")

    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if len(pattern.findall(text)) != 1:
        fail(f"{args.config} has no single list between its markers")
    updated = pattern.sub(lambda match: block_of(sorted(names)), text)

    if args.check:
        if updated != text:
            fail(f"{args.config} lists other cells than {args.names}: write the list again with this script")
        print(f"frozen_except: {args.config} lists the {len(names)} cells of {args.names}")
        return
    with open(args.config, "w") as handle:
        handle.write(updated)
    print(f"frozen_except: {len(names)} cells written to {args.config}")


if __name__ == "__main__":
    main()
