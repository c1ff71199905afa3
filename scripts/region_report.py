#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# region_report.py   placement of each clock region and unit
# ----------------------------------------------------------------------------

import argparse
import math
import sys

REGIONS = ["ingress", "manager", "tunnel0", "tunnel1", "ungated", "dp0", "dp1", "hclk"]

# Region whose area each unit is given
UNIT_AREAS = {
    "u_ingress": "ingress",
    "u_credit": "ingress",
    "u_bwmgr": "manager",
    "u_regs": "manager",
    "u_ahb": "hclk",
    "u_clock_ctrl": "ungated",
    "g_tunnel[0].u_buffer": "tunnel0",
    "g_tunnel[0].u_repacer": "tunnel0",
    "g_tunnel[0].u_link_fifo.write": "tunnel0",
    "g_tunnel[0].u_link_fifo.read": "dp0",
    "u_dp0_link_reset": "dp0",
    "u_dp0_core_reset": "dp0",
    "g_tunnel[1].u_buffer": "tunnel1",
    "g_tunnel[1].u_repacer": "tunnel1",
    "g_tunnel[1].u_link_fifo.write": "tunnel1",
    "g_tunnel[1].u_link_fifo.read": "dp1",
    "u_dp1_link_reset": "dp1",
    "u_dp1_core_reset": "dp1",
}

# bam_clock_ctrl is placed within this distance of the core_clk pin, um
CLOCK_CONTROL_REACH = 15.0


def fail(message):
    print(f"region_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_listing(path):
    cells, pins, boxes, wire = [], [], {}, {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            try:
                if fields[0] == "cell" and len(fields) == 8:
                    name, region, unit, kind = fields[1:5]
                    x, y, area = map(float, fields[5:8])
                    cells.append((name, region, unit, kind, x, y, area))
                elif fields[0] == "pin" and len(fields) == 5:
                    pins.append((fields[1], fields[2], float(fields[3]), float(fields[4])))
                elif fields[0] == "box" and len(fields) == 6:
                    boxes.setdefault(fields[1], []).append(tuple(map(float, fields[2:6])))
                elif fields[0] == "wire" and len(fields) == 3:
                    wire[fields[1]] = float(fields[2])
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: cannot parse: {line.strip()}")
    for key, found in (("cell", cells), ("pin", pins), ("wire", wire)):
        if not found:
            fail(f"{path}: no {key} lines")
    for name in ("Die", "Core", "macro"):
        if name not in boxes:
            fail(f"{path}: no {name} box")
    if len(boxes["macro"]) != 8:
        fail(f"{path}: {len(boxes['macro'])} macro boxes, expected 8")
    return cells, pins, boxes, wire


# ----------------------------------------------------------------------------
# Areas of the regions
# ----------------------------------------------------------------------------

def region_areas(boxes, pins):
    x0, y0, x1, y1 = boxes["Core"][0]
    macros = boxes["macro"]
    row_west = min(box[0] for box in macros)
    row_east = max(box[2] for box in macros)
    middle = (y0 + y1) / 2
    found = {pin[0]: (pin[2], pin[3]) for pin in pins}
    if "core_clk" not in found:
        fail("no core_clk pin")
    switch = [pin[3] for pin in pins if pin[0].startswith(("sw_rx_", "sw_crd_"))]
    if not switch:
        fail("no switch port pins")
    # The manager corner starts above the highest switch pin.
    corner = max(switch)
    clock_x, clock_y = found["core_clk"]
    reach = CLOCK_CONTROL_REACH
    return {
        "ingress": (x0, y0, row_west, corner),
        "manager": (x0, corner, row_west, y1),
        "hclk": (x0, corner, row_west, y1),
        "ungated": (max(x0, clock_x - reach), max(y0, clock_y - reach),
                    min(x1, clock_x + reach), min(y1, clock_y + reach)),
        "tunnel0": (row_west, middle, row_east, y1),
        "tunnel1": (row_west, y0, row_east, middle),
        "dp0": (row_east, middle, x1, y1),
        "dp1": (row_east, y0, x1, middle),
    }


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def percentile(values, share):
    ordered = sorted(values)
    index = share * (len(ordered) - 1)
    low = math.floor(index)
    high = math.ceil(index)
    return ordered[low] + (ordered[high] - ordered[low]) * (index - low)


def figures(group, box):
    xs = [cell[4] for cell in group]
    ys = [cell[5] for cell in group]
    count = len(group)
    return {
        "count": count,
        "area": sum(cell[6] for cell in group),
        "x": sum(xs) / count,
        "y": sum(ys) / count,
        "box": (percentile(xs, 0.05), percentile(ys, 0.05), percentile(xs, 0.95), percentile(ys, 0.95)),
        "inside": 100.0 * sum(1 for cell in group if inside(box, cell[4], cell[5])) / count,
    }


def box_text(box):
    return f"{box[0]:5.1f}-{box[2]:5.1f} x {box[1]:5.1f}-{box[3]:5.1f}"


def main():
    parser = argparse.ArgumentParser(description="Placement of each clock region and unit")
    parser.add_argument("listing", help="cell and pin list written by region_picture.tcl")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    cells, pins, boxes, wire = read_listing(arguments.listing)
    areas = region_areas(boxes, pins)
    standard = [cell for cell in cells if cell[3] != "macro"]

    lines = []
    if arguments.title:
        lines += [arguments.title, ""]
    lines.append("Target area of each region, um (die coordinates)")
    lines.append("")
    lines.append(f"{'region':<10} {'x':>13} {'y':>13}")
    for region in REGIONS:
        box = areas[region]
        lines.append(f"{region:<10} {box[0]:5.1f}-{box[2]:5.1f} {box[1]:5.1f}-{box[3]:5.1f}")

    # Regions, standard cells only
    lines += ["", "Standard cells by clock region. The box holds 90% of the cells in x and in y.", ""]
    header = f"{'region':<10} {'cells':>6} {'area um2':>9} {'centroid x, y':>14}  {'90% box x, y':<25} {'in area':>7}"
    lines.append(header)
    for region in REGIONS:
        group = [cell for cell in standard if cell[1] == region]
        if not group:
            fail(f"region {region} has no cells")
        result = figures(group, areas[region])
        lines.append(f"{region:<10} {result['count']:6d} {result['area']:9.1f} {result['x']:6.1f}, {result['y']:5.1f}  "
                     f"{box_text(result['box']):<25} {result['inside']:6.1f}%")
    unknown = sorted({cell[1] for cell in standard} - set(REGIONS))
    if unknown:
        fail(f"cells in unknown regions {' '.join(unknown)}")

    # Units with their pins
    lines += ["", "Standard cells by unit, with the distance (x plus y) from the unit's centroid to the centroid of its pins.", ""]
    lines.append(f"{'unit':<30} {'cells':>6} {'area um2':>9} {'centroid x, y':>14}  {'90% box x, y':<25} {'in area':>7} "
                 f"{'pins':>4} {'pins x, y':>12} {'distance':>8}")
    units = sorted({cell[2] for cell in standard})
    missing = sorted(set(units) - set(UNIT_AREAS))
    if missing:
        fail(f"units with no target area: {' '.join(missing)}")
    for unit in units:
        group = [cell for cell in standard if cell[2] == unit]
        result = figures(group, areas[UNIT_AREAS[unit]])
        unit_pins = [pin for pin in pins if unit in pin[1].split(",")]
        if unit_pins:
            pin_x = sum(pin[2] for pin in unit_pins) / len(unit_pins)
            pin_y = sum(pin[3] for pin in unit_pins) / len(unit_pins)
            distance = abs(pin_x - result["x"]) + abs(pin_y - result["y"])
            pin_text = f"{len(unit_pins):4d} {pin_x:5.1f}, {pin_y:5.1f} {distance:8.1f}"
        else:
            pin_text = f"{0:4d} {'-':>12} {'-':>8}"
        lines.append(f"{unit:<30} {result['count']:6d} {result['area']:9.1f} {result['x']:6.1f}, {result['y']:5.1f}  "
                     f"{box_text(result['box']):<25} {result['inside']:6.1f}% {pin_text}")

    lines += ["", "Wire length of the signal nets, um", ""]
    lines.append(f"{'half perimeter':<16} {wire['hpwl']:10.0f}")
    if wire.get("routed", 0) > 0:
        lines.append(f"{'routed':<16} {wire['routed']:10.0f}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
