#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_models.py   port arcs of two block timing models
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]+)"?\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)'
                   r'\s*\(\s*([^)]*)\)\s*\{')
TEMPLATE = re.compile(r'^\s*lu_table_template\s*\(\s*([^)]+)\)\s*\{')
INDEX = re.compile(r'^\s*(index_\d)\s*\(\s*"([^"]*)"\s*\)\s*;')


def fail(message):
    print(f"compare_models: {message}", file=sys.stderr)
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', text)]


def grid(template, count):
    """Index points of a table, one list per axis."""
    axes = [template[name] for name in ("index_1", "index_2") if name in template]
    size = 1
    for axis in axes:
        size *= len(axis)
    if not axes:
        axes = [list(range(count))]
        size = count
    if size != count:
        fail(f"a table of {count} values on an index of {size} points")
    return axes


def common_differences(key, template_before, values_before, template_after, values_after):
    """After less before at the index points that both tables share.

    The models of two layouts put their last index point at each one's own
    largest slew, so that point is left out where it differs."""
    axes_before = grid(template_before, len(values_before))
    axes_after = grid(template_after, len(values_after))
    if len(axes_before) != len(axes_after):
        fail(f"{key}: tables of {len(axes_before)} and {len(axes_after)} axes")
    shared = [[point for point in axis if point in other] for axis, other in zip(axes_before, axes_after)]
    if any(2 * len(points) < len(axis) for points, axis in zip(shared, axes_before)):
        fail(f"{key}: the tables share too few index points")

    def value(axes, values, point):
        position = 0
        for axis, coordinate in zip(axes, point):
            position = position * len(axis) + axis.index(coordinate)
        return values[position]

    points = [[]]
    for axis in shared:
        points = [point + [coordinate] for point in points for coordinate in axis]
    return [value(axes_after, values_after, point) - value(axes_before, values_before, point) for point in points]


def interpolated_differences(key, template_before, values_before, template_after, values_after):
    """After less before at the earlier table's index points, the later
    table read by linear interpolation between its own points, for models of
    two layouts whose index points differ. Points outside the later table's
    range are left out."""
    axes_before = grid(template_before, len(values_before))
    axes_after = grid(template_after, len(values_after))
    if len(axes_before) != len(axes_after):
        fail(f"{key}: tables of {len(axes_before)} and {len(axes_after)} axes")

    def read(axes, values, point):
        # Multilinear interpolation over the corners of the cell that holds the point
        corners = [([], 1.0)]
        for axis, coordinate in zip(axes, point):
            if len(axis) == 1:
                steps = [(0, 1.0)]
            else:
                upper = next((index for index in range(1, len(axis)) if axis[index] >= coordinate), len(axis) - 1)
                low, high = axis[upper - 1], axis[upper]
                weight = (coordinate - low) / (high - low) if high != low else 0.0
                steps = [(upper - 1, 1.0 - weight), (upper, weight)]
            corners = [(indices + [index], share * part) for indices, share in corners for index, part in steps]
        total = 0.0
        for indices, share in corners:
            position = 0
            for axis, index in zip(axes, indices):
                position = position * len(axis) + index
            total += share * values[position]
        return total

    inside = [[point for point in axis if min(other) <= point <= max(other)]
              for axis, other in zip(axes_before, axes_after)]
    if any(not points for points in inside):
        fail(f"{key}: no index point of the earlier table lies in the later table's range")
    points = [[]]
    for axis in inside:
        points = [point + [coordinate] for point in points for coordinate in axis]

    def value(axes, values, point):
        position = 0
        for axis, coordinate in zip(axes, point):
            position = position * len(axis) + axis.index(coordinate)
        return values[position]

    return [read(axes_after, values_after, point) - value(axes_before, values_before, point) for point in points]


def read_explained(path):
    """Lines of PIN RELATED TYPE BOUND_PS REASON; # starts a comment."""
    entries = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                fields = line.split(None, 4)
                if len(fields) != 5:
                    fail(f"{path}:{number}: expected pin, related pin, type, bound and reason")
                try:
                    bound = float(fields[3])
                except ValueError:
                    fail(f"{path}:{number}: bound {fields[3]} is not a number")
                entries.append((fields[0], fields[1], fields[2], bound, fields[4]))
    except OSError as error:
        fail(str(error))
    return entries


def read_model(path):
    """Arcs of a Liberty model: {(pin, related pin, type, table): (indices, values)}."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(str(error))

    templates = {}
    arcs = {}
    depth = 0
    pin = None
    pin_depth = None
    timing = None
    timing_depth = None
    template = None
    template_depth = None
    timing_count = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = TEMPLATE.match(line)
        if match:
            template = match.group(1).strip()
            template_depth = depth
            templates[template] = {}
        match = INDEX.match(line)
        if match and template is not None:
            templates[template][match.group(1)] = numbers(match.group(2))
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            pin_depth = depth
        if TIMING.match(line) and pin is not None:
            timing_count[pin] = timing_count.get(pin, 0) + 1
            timing = {"group": timing_count[pin]}
            timing_depth = depth
        match = ATTRIBUTE.match(line)
        if match and timing is not None:
            timing[match.group(1)] = match.group(2).strip()
        match = TABLE.match(line)
        if match and timing is not None:
            text = ""
            while True:
                text += lines[index]
                if "values" in text and ");" in lines[index]:
                    break
                index += 1
                if index >= len(lines):
                    fail(f"{path}: table of {pin} not closed")
            values_text = text[text.index("values"):]
            # A pin can have several arcs of one kind, told apart by their order.
            key = (pin, timing.get("related_pin", "-"), timing.get("timing_type", "combinational"),
                   timing.get("timing_sense", "-"), match.group(1), timing["group"])
            if key in arcs:
                fail(f"{path}: arc {key} appears twice")
            arcs[key] = (match.group(2).strip(), numbers(values_text.split("(", 1)[1]))
            depth += text.count("{") - text.count("}")
            index += 1
            continue
        depth += line.count("{") - line.count("}")
        if timing is not None and depth <= timing_depth:
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None
        if template is not None and depth <= template_depth:
            template = None
        index += 1
    if depth != 0:
        fail(f"{path}: braces do not balance")
    if not arcs:
        fail(f"{path}: no timing arc found")
    return templates, arcs


def main():
    parser = argparse.ArgumentParser(description="Port arcs of two timing models")
    parser.add_argument("before", help="Liberty model of the earlier release")
    parser.add_argument("after", help="Liberty model of the later release")
    parser.add_argument("--limit", type=float, default=1.0, help="largest change without a finding, ps")
    parser.add_argument("--top", type=int, default=10, help="arcs listed, largest change first")
    parser.add_argument("--explained", help="port arcs whose change over the limit has a written cause")
    parser.add_argument("--list-only", action="store_true",
                        help="list the changes by kind of arc and pass on any change, for a model of a new layout")
    args = parser.parse_args()

    before_templates, before = read_model(args.before)
    after_templates, after = read_model(args.after)
    if set(before) != set(after):
        missing = sorted(set(before) - set(after))[:5]
        extra = sorted(set(after) - set(before))[:5]
        fail(f"the models differ in arcs: only in {args.before}: {missing}; only in {args.after}: {extra}")

    changes = []
    for key in before:
        template_before, values_before = before[key]
        template_after, values_after = after[key]
        compare = interpolated_differences if args.list_only else common_differences
        differences = compare(key, before_templates.get(template_before, {}), values_before,
                              after_templates.get(template_after, {}), values_after)
        change = max(abs(value) for value in differences)
        signed = max(differences, key=abs)
        changes.append((change, signed, key))

    # The clock pins' own arcs describe the tree inside the block (its latency,
    # pulse width and period), which a change of the tree moves. The port
    # arcs are held to the limit.
    clock_kinds = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
    changes.sort(key=lambda item: (-item[0], item[2]))
    clock_arcs = [item for item in changes if item[2][2] in clock_kinds]
    port_arcs = [item for item in changes if item[2][2] not in clock_kinds]
    over = [item for item in port_arcs if item[0] > args.limit]

    # An explained arc may change up to its own bound, and an explanation that
    # no change needs fails, so that the list stays true.
    explained = read_explained(args.explained) if args.explained else []
    used = set()
    unexplained = []
    for item in over:
        pin, related, kind = item[2][:3]
        match = [entry for entry in explained if entry[:3] == (pin, related, kind)]
        if match and item[0] <= match[0][3]:
            used.add(match[0][:3])
        else:
            unexplained.append(item)
    stale = [entry for entry in explained if entry[:3] not in used]

    def listing(items):
        print(f"{'change ps':>10}  {'pin':<22} {'related':<10} {'type':<20} {'sense':<16} table (arc)")
        for change, signed, key in items[:args.top]:
            pin, related, kind, sense, table, group = key
            print(f"{signed:>+10.2f}  {pin:<22} {related:<10} {kind:<20} {sense:<16} {table} ({group})")

    print(f"{len(port_arcs)} port arcs compared, {len(over)} changed by more than {args.limit:g} ps, "
          f"{len(over) - len(unexplained)} of them explained")
    listing(port_arcs)
    print(f"{len(clock_arcs)} arcs of the clock tree, largest change first")
    listing(clock_arcs)
    if args.list_only:
        kinds = {}
        for change, signed, key in port_arcs:
            kinds.setdefault((key[2], key[4]), []).append(signed)
        print(f"{'type':<20} {'table':<18} {'arcs':>5} {'least ps':>9} {'most ps':>9} {'mean ps':>9}")
        for (kind, table), values in sorted(kinds.items()):
            print(f"{kind:<20} {table:<18} {len(values):>5} {min(values):>+9.2f} {max(values):>+9.2f} "
                  f"{sum(values) / len(values):>+9.2f}")
        return
    for entry in explained:
        if entry[:3] in used:
            print(f"explained: {entry[0]} {entry[1]} {entry[2]}, up to {entry[3]:g} ps: {entry[4]}")
    for item in unexplained:
        print(f"FINDING {item[1]:+.2f} ps on {' '.join(str(field) for field in item[2])}, not explained")
    for entry in stale:
        print(f"STALE explanation of {entry[0]} {entry[1]} {entry[2]}: no change over the limit needs it")
    if unexplained or stale:
        sys.exit(1)


main()
