#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_abstract.py   pins and macros of a grade against the release it replaces
# ----------------------------------------------------------------------------

"""A grade that replaces a release in place keeps its outline, every pin's
layer, rectangle and order along its edge, and every macro's place and
orientation. This compares the grade's LEF abstract with the release's, pin by
pin, and, given both routed DEFs, the macros by instance name. Any difference,
a pin or macro that only one side has, or a file that can't be read fails.
With --order, for a derivative in an outline of its own, only each pin's
edge, layer and place in the order along that edge are compared."""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_abstract(path):
    """Size and signal pins of a LEF abstract: {name: (layer, rects)}."""
    pins, size, name, use, layer, rects = {}, None, None, "SIGNAL", None, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and name is None:
                if len(words) != 5 or words[2] != "BY":
                    raise Unreadable(f"{path}:{number}: {line.strip()}")
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name, use, layer, rects = words[1], "SIGNAL", None, []
            elif words[0] == "USE" and name is not None:
                use = words[1].rstrip(";")
            elif words[0] == "LAYER" and name is not None:
                layer = words[1]
            elif words[0] == "RECT" and name is not None:
                values = [value for value in words[1:] if value != ";"]
                if layer is None or len(values) != 4:
                    raise Unreadable(f"{path}:{number}: {line.strip()}")
                rects.append((layer, tuple(round(float(value) * 1000) for value in values)))
            elif words[0] == "END" and name is not None and len(words) > 1 and words[1] == name:
                if use in ("SIGNAL", "CLOCK"):
                    if not rects:
                        raise Unreadable(f"{path}: pin {name} has no rectangle")
                    pins[name] = tuple(sorted(rects))
                name = None
    if size is None or not pins:
        raise Unreadable(f"{path}: no SIZE or no signal pin")
    return size, pins


def edge_order(size, pins):
    """Pin names along each edge, from its south-west end."""
    width, height = (round(value * 1000) for value in size)
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, rects in pins.items():
        _, (x0, y0, x1, y1) = rects[0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(gaps, key=gaps.get)
        edges[edge].append(((y if edge in ("west", "east") else x), name))
    return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_macros(path, master):
    """Place and orientation of each instance of one master in a DEF."""
    macros, inside = {}, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and match.group(2) == master:
                    name = match.group(1).replace("\\", "")
                    macros[name] = (int(match.group(3)), int(match.group(4)), match.group(5))
    if not inside or not macros:
        raise Unreadable(f"{path}: no COMPONENTS section or no {master}")
    return macros


def compare_order(release_size, release_pins, grade_size, grade_pins):
    """Each pin on the release's edge and layer, in its order along the edge."""
    failures = []
    for name in sorted(set(release_pins) - set(grade_pins)):
        failures.append(f"pin {name} missing from the derivative")
    for name in sorted(set(grade_pins) - set(release_pins)):
        failures.append(f"pin {name} not in the release")
    release_order, grade_order = edge_order(release_size, release_pins), edge_order(grade_size, grade_pins)
    release_edge = {name: edge for edge, names in release_order.items() for name in names}
    grade_edge = {name: edge for edge, names in grade_order.items() for name in names}
    for name in sorted(set(release_pins) & set(grade_pins)):
        if release_edge[name] != grade_edge[name]:
            failures.append(f"pin {name} on the {grade_edge[name]} edge against the {release_edge[name]}")
        layers = sorted({layer for layer, _ in release_pins[name]}), sorted({layer for layer, _ in grade_pins[name]})
        if layers[0] != layers[1]:
            failures.append(f"pin {name} on {', '.join(layers[1])} against {', '.join(layers[0])}")
    for edge, names in release_order.items():
        common = [name for name in names if grade_edge.get(name) == edge]
        derived = [name for name in grade_order[edge] if release_edge.get(name) == edge]
        for place, (expected, found) in enumerate(zip(common, derived)):
            if expected != found:
                failures.append(f"pin order on the {edge} edge differs at place {place + 1}: "
                                f"{found} where the release has {expected}")
                break
    print(f"pins: {len(grade_pins)} signal pins of the derivative, {len(release_pins)} of the release, "
          f"outline {grade_size[0]} x {grade_size[1]} um against {release_size[0]} x {release_size[1]} um, "
          "order " + ", ".join(f"{edge} {len(names)}" for edge, names in grade_order.items()))
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if len(failures) > 20:
        print(f"FAIL  and {len(failures) - 20} more")
    print(f"{len(failures)} differences")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release", help="LEF abstract of the release replaced")
    parser.add_argument("grade", help="LEF abstract of the grade")
    parser.add_argument("--release-def", help="routed DEF of the release")
    parser.add_argument("--grade-def", help="routed DEF of the grade")
    parser.add_argument("--macro", default="fakeram_256x64", help="master of the macros compared")
    parser.add_argument("--order", action="store_true", help="compare edges, layers and order only")
    arguments = parser.parse_args()
    if bool(arguments.release_def) != bool(arguments.grade_def):
        parser.error("give both DEFs or neither")
    if arguments.order and arguments.release_def:
        parser.error("--order compares pins only")

    try:
        release_size, release_pins = read_abstract(arguments.release)
        grade_size, grade_pins = read_abstract(arguments.grade)
        if arguments.release_def:
            release_macros = read_macros(arguments.release_def, arguments.macro)
            grade_macros = read_macros(arguments.grade_def, arguments.macro)
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL  check could not run: {error}")
        return 2

    if arguments.order:
        return compare_order(release_size, release_pins, grade_size, grade_pins)

    failures = []
    if release_size != grade_size:
        failures.append(f"outline {grade_size[0]} x {grade_size[1]} um against {release_size[0]} x {release_size[1]} um")
    for name in sorted(set(release_pins) - set(grade_pins)):
        failures.append(f"pin {name} missing from the grade")
    for name in sorted(set(grade_pins) - set(release_pins)):
        failures.append(f"pin {name} not in the release")
    moved = [name for name in sorted(set(release_pins) & set(grade_pins)) if release_pins[name] != grade_pins[name]]
    for name in moved:
        failures.append(f"pin {name} at {grade_pins[name]} against {release_pins[name]}")
    release_order, grade_order = edge_order(release_size, release_pins), edge_order(grade_size, grade_pins)
    for edge in release_order:
        if release_order[edge] != grade_order[edge]:
            failures.append(f"pin order on the {edge} edge differs")
    print(f"pins: {len(grade_pins)} signal pins of the grade, {len(release_pins)} of the release, "
          f"{len(moved)} moved, order " + ", ".join(f"{edge} {len(names)}" for edge, names in release_order.items()))

    if arguments.release_def:
        for name in sorted(set(release_macros) | set(grade_macros)):
            if release_macros.get(name) != grade_macros.get(name):
                failures.append(f"macro {name} at {grade_macros.get(name)} against {release_macros.get(name)}")
        print(f"macros: {len(grade_macros)} of the grade, {len(release_macros)} of the release")

    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if len(failures) > 20:
        print(f"FAIL  and {len(failures) - 20} more")
    print(f"{len(failures)} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
