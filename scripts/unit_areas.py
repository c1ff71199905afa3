#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_areas.py   standard-cell area of each unit in a placed DEF
# ----------------------------------------------------------------------------

"""Sums the area of the placed standard cells of each unit of a DEF, with the
bounding box and centroid of the unit's cells, from the cell sizes of the
LEF files given. A unit is the instance path up to its first module below
the top (g_tunnel[N].u_NAME for the tunnels). Flat synthesis names only
registers by their path, so each other cell joins the unit that most of its
loads belong to, traced forward through other unnamed cells to named ones
(scan, enable and clock inputs are not followed); a cell whose loads reach no
named cell counts as 'top', taps and fill as 'physical'. Macros are listed
apart. A DEF or LEF that can't be read, or a cell whose size no LEF gives,
fails."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_sizes(paths):
    sizes, outputs, name = {}, {}, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, pin = words[1], None
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs.setdefault(name, set()).add(pin)
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    if not sizes:
        raise SystemExit("unit_areas: no MACRO SIZE in the LEF files")
    return sizes, outputs


NOT_FOLLOWED = {"SI", "SE", "CLK", "SEN", "ENA"}


def read_nets(handle):
    """Driver and load pins of each net: list of [(inst, pin), ...]."""
    nets, text = [], ""
    for line in handle:
        if line.startswith("END NETS"):
            break
        text += line
        if line.rstrip().endswith(";"):
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
            nets.append([(inst, pin) for inst, pin in pins if inst != "PIN"])
            text = ""
    return nets


def unit_of(name):
    name = name.replace("\\", "")
    match = re.match(r"(g_tunnel\[\d+\]\.u_[A-Za-z0-9_]+)\.", name)
    if match:
        return match.group(1)
    match = re.match(r"(u_[A-Za-z0-9_]+)\.", name)
    if match:
        return match.group(1)
    return "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes, outputs = read_sizes(args.lef)
    cells, macros, dbu, inside, count, nets = {}, [], None, False, 0, []
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif line.startswith("NETS"):
                nets = read_nets(handle)
                break
            elif inside and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    raise SystemExit(f"unit_areas: unparsed component line: {line.strip()}")
                name, master = match.group(1), match.group(2)
                x, y = int(match.group(4)) / dbu, int(match.group(5)) / dbu
                if master not in sizes:
                    raise SystemExit(f"unit_areas: no LEF size for {master}")
                width, height = sizes[master]
                count += 1
                if master.startswith("fakeram"):
                    macros.append((name, master, x, y, match.group(6)))
                    continue
                cells[name] = (master, x, y, width, height)
    if dbu is None or count == 0 or not nets:
        raise SystemExit("unit_areas: no UNITS, COMPONENTS or NETS in the DEF")

    # Loads of each cell, through its output pins
    loads = {}
    for pins in nets:
        drivers = [inst for inst, pin in pins if inst in cells and pin in outputs.get(cells[inst][0], ())]
        sinks = [inst for inst, pin in pins
                 if inst in cells and pin not in outputs.get(cells[inst][0], ()) and pin not in NOT_FOLLOWED]
        for driver in drivers:
            loads.setdefault(driver, []).extend(sinks)
    named = {name: unit_of(name) for name in cells if unit_of(name) != "top"}
    resolved = dict(named)

    def resolve(name, seen):
        if name in resolved:
            return resolved[name]
        if name in seen:
            return None
        seen.add(name)
        votes = {}
        for sink in loads.get(name, ()):
            unit = resolve(sink, seen)
            if unit:
                votes[unit] = votes.get(unit, 0) + 1
        unit = max(sorted(votes), key=votes.get) if votes else None
        resolved[name] = unit
        return unit

    sys.setrecursionlimit(100000)
    units = {}
    for name, (master, x, y, width, height) in cells.items():
        if master.startswith(PHYSICAL):
            unit = "physical"
        else:
            unit = resolve(name, set()) or "top"
        if True:
                entry = units.setdefault(unit, [0.0, 0, 1e9, 1e9, -1e9, -1e9, 0.0, 0.0])
                area = width * height
                entry[0] += area
                entry[1] += 1
                entry[2] = min(entry[2], x)
                entry[3] = min(entry[3], y)
                entry[4] = max(entry[4], x + width)
                entry[5] = max(entry[5], y + height)
                entry[6] += area * (x + width / 2)
                entry[7] += area * (y + height / 2)
    print(f"{'unit':28s} {'cells':>6s} {'area um2':>9s}  {'centroid x y um':>16s}  bounding box um")
    total = 0.0
    for unit in sorted(units):
        area, cells, x0, y0, x1, y1, sx, sy = units[unit]
        if unit != "physical":
            total += area
        print(f"{unit:28s} {cells:6d} {area:9.1f}  {sx / area:7.1f} {sy / area:7.1f}  "
              f"{x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f}")
    print(f"{'standard cells, taps and fill apart':36s} {total:9.1f}")
    for name, master, x, y, orient in macros:
        print(f"macro {name.replace(chr(92), '')} {master} at {x:.3f} {y:.3f} {orient}")


if __name__ == "__main__":
    sys.exit(main())
