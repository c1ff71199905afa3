#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py   floorplan, pin, macro and scan chain targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION = 0.54
# The outline is snapped to whole rows (0.27 um) and sites (0.054 um), and the
# taps are counted as placed, so the starting utilization can miss 54% by no
# more than about 0.1 point on this die; 0.2 point allows for twice that.
UTILIZATION_TOLERANCE = 0.002
# The compact derivative sizes its outline at 65% from its own synthesis,
# with the tap area of a first pass.
COMPACT_UTILIZATION = 0.65
COMPACT_UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
FLUSH_TOLERANCE = 0.1
CHANNEL = (8.0, 12.0)
# The ingress strip is about 45 um of a 177 um core: a quarter at least.
INGRESS_SHARE = 0.25
CHAIN_CLOCKS = ["core_clk"] * 7 + ["dp0_clk", "dp1_clk", "hclk"]
CHAIN_LIMIT = 1500
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Port groups: edge, and the allowed stretch of that edge as fractions of its
# length from the south-west end.
PIN_GROUPS = [
    (r"core_clk|core_rst_n", "west", 0.40, 0.60),
    (r"sw_.*", "west", 0.0, 1.0),
    (r"la_.*", "west", 0.60, 1.0),
    (r"dp0_.*", "east", 0.50, 1.0),
    (r"dp1_.*", "east", 0.0, 0.50),
    (r"hclk|hresetn|ahb_.*", "north", 0.0, 0.35),
    (r"scan_.*", "south", 0.0, 0.35),
]

# Ports that a first synchronizer stage may sample, by clock.
PORT_CLOCKS = [(r"sw_.*|la_.*", "core_clk"), (r"ahb_.*|hresetn", "hclk")]

# Tunnel 0 hangs from the north edge, tunnel 1 stands on the south edge.
ORIENTATIONS = {
    (0, "even"): "S",
    (0, "odd"): "FS",
    (1, "even"): "FN",
    (1, "odd"): "N",
}

# Macro plans by the flow's placement script: release 1.0's rows of low and
# high halves, or the wide derivative's pairs with one macro a bank
HALF_NAME = r"^(.*)(even|odd)_(low|high)"
BANK_NAME = r"^(.*)u_(even|odd)\.u_macro$"
HALF_MACROS = 8
BANK_MACROS = 4


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {detail}")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_boxes = {}


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        site = None
        master = None
        pin = None
        in_port = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "SIZE" and site is not None and master is None:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    master = Master(words[1])
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "PORT" and pin is not None:
                    in_port = True
                elif words[0] == "RECT" and in_port and pin not in master.pin_boxes:
                    master.pin_boxes[pin] = tuple(float(w) for w in words[1:5])
                elif words[0] == "END":
                    if pin is not None and len(words) > 1 and words[1] == pin:
                        pin = None
                        in_port = False
                    elif in_port and len(words) == 1:
                        in_port = False
                    elif len(words) > 1 and words[1] == master.name:
                        master = None
    return masters, sites


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.route_layers = set()


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    layout = Layout()
    with open(path) as handle:
        text = handle.read()
    layout.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / layout.units
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout.die = tuple(float(v) * scale for v in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = row.group(1)
        x, y, count, _, step, _ = (int(v) for v in row.groups()[1:])
        layout.rows.append((x * scale, y * scale, (x + count * step) * scale, site))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = clean(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) * scale, float(words[index + 3]) * scale, words[index + 5])
        layout.components[name] = (master, place)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or "SPECIAL" in words:
            continue
        name = clean(words[1])
        layer = None
        place = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) * scale, float(words[index + 3]) * scale)
        layout.pins[name] = (layer, place)

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if nets:
        for layer in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", nets.group(1)):
            layout.route_layers.add(layer.group(1))
    return layout


def core_box(layout):
    return (
        min(r[0] for r in layout.rows),
        min(r[1] for r in layout.rows),
        max(r[2] for r in layout.rows),
        max(r[1] + layout.sites[r[3]][1] for r in layout.rows),
    )


def instance_box(master, place):
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        return (x, y, x + master.height, y + master.width)
    return (x, y, x + master.width, y + master.height)


def pin_point(master, place, pin):
    """Centre of a macro pin in die coordinates."""
    x0, y0, orient = place
    left, bottom, right, top = master.pin_boxes[pin]
    px, py = (left + right) / 2, (bottom + top) / 2
    if orient in ("S", "FN"):
        px = master.width - px
    if orient in ("S", "FS"):
        py = master.height - py
    return x0 + px, y0 + py


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.loads = defaultdict(list)
        self.driver = {}


def read_netlist(path, masters):
    netlist = Netlist()
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    alias = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire"):
            declaration = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            names = [clean(n.strip()) for n in declaration.group(4).split(",") if n.strip()]
            if head == "wire":
                continue
            for name in names:
                if declaration.group(2) is not None:
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f"{name}[{bit}]"] = head
                else:
                    netlist.ports[name] = head
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            alias[clean(left.strip())] = clean(right.strip())
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master_name, name = match.group(1), clean(match.group(2))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            if net.strip():
                pins[pin] = clean(net.strip())
        netlist.cells[name] = (master_name, pins)

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    for name, direction in netlist.ports.items():
        net = resolve(name)
        if direction == "input":
            netlist.driver[net] = ("port", name)
        else:
            netlist.loads[net].append(("port", name))
    for name, (master_name, pins) in netlist.cells.items():
        master = masters.get(master_name)
        for pin, net in list(pins.items()):
            net = resolve(net)
            pins[pin] = net
            direction = master.pins.get(pin, "INPUT") if master else "INPUT"
            if direction == "OUTPUT":
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


def is_scan_flop(master_name):
    return master_name.startswith("SDF")


def is_flop(master_name):
    return master_name.startswith(("SDF", "DFF"))


def single_input(netlist, masters, cell):
    """Input and output pin of a buffer or inverter, else None."""
    master_name, pins = netlist.cells[cell]
    master = masters.get(master_name)
    if master is None or not master_name.startswith(("BUF", "INV", "CKINV", "HB")):
        return None
    inputs = [p for p, d in master.pins.items() if d == "INPUT"]
    outputs = [p for p, d in master.pins.items() if d == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    return inputs[0], outputs[0]


def source_of(netlist, masters, net, through_gates=False):
    """Driver of a net behind buffers and inverters (and clock gates)."""
    for _ in range(200):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return driver
        cell, pin = driver
        master_name, pins = netlist.cells[cell]
        if through_gates and master_name.startswith("ICG") and pin == "GCLK":
            net = pins.get("CLK")
            continue
        buffer = single_input(netlist, masters, cell)
        if buffer is None or buffer[0] not in pins:
            return driver
        net = pins[buffer[0]]
    return None


def clock_of(netlist, masters, cell):
    net = netlist.cells[cell][1].get("CLK")
    source = source_of(netlist, masters, net, through_gates=True) if net else None
    if source and source[0] == "port":
        return source[1]
    return None


def forward(netlist, masters, net):
    """Loads reached from a net through buffers and inverters."""
    found = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, pin in netlist.loads.get(current, []):
            if cell == "port":
                found.append((cell, pin))
                continue
            buffer = single_input(netlist, masters, cell)
            if buffer is not None:
                output = netlist.cells[cell][1].get(buffer[1])
                if output:
                    stack.append(output)
                continue
            found.append((cell, pin))
    return found


def port_clock(name):
    for pattern, clock in PORT_CLOCKS:
        if re.fullmatch(pattern, name):
            return clock
    return "asynchronous"


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------


def read_settings(path, settings=None):
    """Settings of a file in order, following 'source $flow_dir/NAME' and 'unset'."""
    settings = {} if settings is None else settings
    with open(path) as handle:
        text = handle.read()
    pattern = r"^(?:set\s+(\w+)\s+(\{[^}]*\}|\S+)|source\s+\$flow_dir/(\S+)|unset\s+(\w+))"
    for match in re.finditer(pattern, text, re.M):
        if match.group(1):
            settings[match.group(1)] = match.group(2).strip("{}")
        elif match.group(3):
            read_settings(os.path.join(os.path.dirname(path), match.group(3)), settings)
        else:
            settings.pop(match.group(4), None)
    return settings


def layer_range(text):
    low, _, high = text.partition("-")
    return low, high or low


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def utilization_target(settings):
    if settings.get("bank_rows") == "centred":
        return COMPACT_UTILIZATION, COMPACT_UTILIZATION_TOLERANCE
    return UTILIZATION, UTILIZATION_TOLERANCE


def check_settings(report, settings, limits):
    utilization = float(settings.get("utilization", "nan"))
    target, _ = utilization_target(settings)
    report.item("settings utilization", abs(utilization - target) < 1e-9, f"{utilization} (wants {target})")
    aspect = float(settings.get("aspect_ratio", "nan"))
    report.item("settings aspect", abs(aspect - ASPECT) < 1e-9, f"{aspect}")
    for key in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings.get(key, "?"))
        ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
        report.item(f"settings {key}", ok, settings.get(key, "missing"))
    top = limits.get("routing", {}).get("top_layer")
    report.item("limits top layer", top == SIGNAL_LAYERS[-1], f"{top}")
    chain_limit = int(settings.get("scan_chain_limit", "0"))
    report.item("settings chain limit", 0 < chain_limit <= CHAIN_LIMIT, f"{chain_limit}")
    clocks = settings.get("scan_chain_clocks", "").split()
    report.item("settings chain clocks", clocks == CHAIN_CLOCKS, " ".join(clocks))
    for key in ("macro_halo", "macro_row_halo"):
        value = float(settings.get(key, "0"))
        report.item(f"settings {key}", value > 0, f"{value} um")


def check_outline(report, layout, masters, settings, limits):
    x0, y0, x1, y1 = core_box(layout)
    width, height = x1 - x0, y1 - y0
    used = 0.0
    for master_name, place in layout.components.values():
        master = masters[master_name]
        used += master.width * master.height
    utilization = used / (width * height)
    target, tolerance = utilization_target(settings)
    report.item(
        "utilization",
        abs(utilization - target) <= tolerance,
        f"{100 * utilization:.2f} % of {width:.3f} x {height:.3f} um "
        f"(target {100 * target:.0f} +- {100 * tolerance:.1f})",
    )
    goal = next((g for g in limits.get("goal", []) if g.get("figure") == "die_area_um2"), None)
    if goal is not None:
        dx0, dy0, dx1, dy1 = layout.die
        area = (dx1 - dx0) * (dy1 - dy0)
        report.item("die area", goal.get("min", 0.0) <= area <= goal.get("max", float("inf")),
                    f"{area:.1f} um2 of {dx1 - dx0:.3f} x {dy1 - dy0:.3f} um "
                    f"(limits {goal.get('min')} to {goal.get('max')})")
    frozen = settings.get("frozen_core", "").split()
    if frozen:
        report.item("frozen outline", len(frozen) == 2 and abs(width - float(frozen[0])) < 1e-3 and abs(height - float(frozen[1])) < 1e-3,
                    f"{width:.3f} x {height:.3f} um against {' x '.join(frozen)}")
    aspect = width / height
    report.item("aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE and width > height,
                f"{aspect:.4f}, long sides north and south" if width > height else f"{aspect:.4f}, long sides east and west")


def check_macros(report, layout, masters, settings):
    x0, y0, x1, y1 = core_box(layout)
    halo_x = float(settings.get("macro_halo", "0"))
    halo_y = float(settings.get("macro_row_halo", "0"))
    wide = settings.get("macro_script") == "macros_wide.tcl"
    macros = {}
    for name, (master_name, place) in layout.components.items():
        if masters[master_name].kind.startswith("BLOCK"):
            macros[name] = (master_name, place)
    if wide:
        master_name = settings.get("macro_master", "")
        count = sum(1 for m, _ in macros.values() if m == master_name)
        report.item("macro count", count == len(macros) == BANK_MACROS,
                    f"{len(macros)}, {count} of {master_name} (wants {BANK_MACROS})")
    else:
        report.item("macro count", len(macros) == HALF_MACROS, f"{len(macros)}")

    roles = {}
    for name, (master_name, place) in macros.items():
        role = re.match(BANK_NAME if wide else HALF_NAME, name)
        tunnel = re.search(r"(\d+)\D*$", role.group(1)) if role else None
        if not role or not tunnel or place is None:
            report.item("macro role", False, f"{name} unplaced or unnamed")
            continue
        half = "" if wide else role.group(3)
        roles[(int(tunnel.group(1)), role.group(2), half)] = (name, masters[master_name], place)

    for (tunnel, bank, half), (name, master, place) in sorted(roles.items()):
        box = instance_box(master, place)
        label = f"{bank} {half}" if half else bank
        expected = ORIENTATIONS.get((tunnel, bank))
        report.item(f"orient t{tunnel} {label}", place[2] == expected, f"{place[2]} (wants {expected})")
        if settings.get("bank_rows") == "centred":
            middle = (box[1] + box[3]) / 2 - (y0 + y1) / 2
            report.item(f"middle row t{tunnel} {label}", abs(middle) <= FLUSH_TOLERANCE,
                        f"{box[1]:.3f} to {box[3]:.3f}, {middle:+.3f} um from the core's middle")
        elif tunnel == 0:
            report.item(f"north row t0 {label}", abs(box[3] - y1) <= FLUSH_TOLERANCE and box[3] <= y1 + 1e-6,
                        f"top {box[3]:.3f} against core {y1:.3f}")
        else:
            report.item(f"south row t1 {label}", abs(box[1] - y0) <= FLUSH_TOLERANCE and box[1] >= y0 - 1e-6,
                        f"bottom {box[1]:.3f} against core {y0:.3f}")
        if not wide:
            report.item(f"west strip t{tunnel} {label}", box[0] - x0 >= INGRESS_SHARE * (x1 - x0),
                        f"{box[0] - x0:.2f} um from the west edge")
        clock = pin_point(master, place, "clk")
        centre = (box[1] + box[3]) / 2
        toward = clock[1] < centre if tunnel == 0 else clock[1] > centre
        report.item(f"clock pin t{tunnel} {label}", toward, f"clk at y {clock[1]:.3f}")

    if wide:
        check_bank_pairs(report, layout, roles, settings, halo_x)
    else:
        for tunnel in (0, 1):
            for half in ("low", "high"):
                even, odd = roles.get((tunnel, "even", half)), roles.get((tunnel, "odd", half))
                if not even or not odd:
                    report.item(f"pair t{tunnel} {half}", False, "missing")
                    continue
                channel, facing = facing_channel(even, odd)
                report.item(f"channel t{tunnel} {half}", facing and CHANNEL[0] <= channel <= CHANNEL[1],
                            f"{channel:.2f} um, pins {'facing' if facing else 'not facing'}")

    boxes = [instance_box(masters[m], p) for m, p in macros.values() if p]
    inside = all(b[0] >= x0 - 1e-6 and b[1] >= y0 - 1e-6 and b[2] <= x1 + 1e-6 and b[3] <= y1 + 1e-6 for b in boxes)
    report.item("macros inside core", inside, "")
    overlaps = sum(
        1
        for i, a in enumerate(boxes)
        for b in boxes[i + 1:]
        if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
    )
    report.item("macro overlaps", overlaps == 0, f"{overlaps}")

    intruders = []
    keep_outs = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in boxes]
    for name, (master_name, place) in layout.components.items():
        if name in macros or place is None:
            continue
        box = instance_box(masters[master_name], place)
        for k in keep_outs:
            if box[0] < k[2] - 1e-6 and k[0] < box[2] - 1e-6 and box[1] < k[3] - 1e-6 and k[1] < box[3] - 1e-6:
                intruders.append(name)
                break
    report.item("macro keep-outs", not intruders,
                f"{len(intruders)} cells within {halo_x} x {halo_y} um" + (f", such as {intruders[0]}" if intruders else ""))


def facing_channel(even, odd):
    """Width between an even and an odd macro, and whether both pin edges face it."""
    even_box, odd_box = instance_box(even[1], even[2]), instance_box(odd[1], odd[2])
    even_pins = pin_point(even[1], even[2], "clk")[0]
    odd_pins = pin_point(odd[1], odd[2], "clk")[0]
    facing = abs(even_pins - even_box[2]) < 0.1 and abs(odd_pins - odd_box[0]) < 0.1
    return odd_box[0] - even_box[2], facing


def check_bank_pairs(report, layout, roles, settings, halo_x):
    x0, y0, x1, y1 = core_box(layout)
    site = layout.sites[layout.rows[0][3]][0]
    ingress_share = float(settings.get("ingress_share", "nan"))
    bank_channel = float(settings.get("bank_channel", "nan"))
    east_strip_min = float(settings.get("east_strip_min", "nan"))

    pairs = {}
    for tunnel in (0, 1):
        even, odd = roles.get((tunnel, "even", "")), roles.get((tunnel, "odd", ""))
        if not even or not odd:
            report.item(f"pair t{tunnel}", False, "missing")
            continue
        channel, facing = facing_channel(even, odd)
        report.item(f"channel t{tunnel}", facing and abs(channel - bank_channel) <= site + 1e-6,
                    f"{channel:.3f} um (wants {bank_channel} +- {site}), pins {'facing' if facing else 'not facing'}")
        pairs[tunnel] = [instance_box(even[1], even[2]), instance_box(odd[1], odd[2])]
    if len(pairs) != 2:
        return

    # The placement script rounds the west strip to whole sites.
    west_strip = min(b[0] for b in pairs[0] + pairs[1]) - x0
    report.item("west strip", west_strip >= ingress_share * (x1 - x0) - site / 2 - 1e-6,
                f"{west_strip:.2f} um (at least {ingress_share} of {x1 - x0:.3f} um)")

    # Tunnel 0's pair stands west of tunnel 1's, and only their keep-outs lie
    # between them. A row left in that gap would hold cells that no strap feeds.
    west_pair_east = max(b[2] for b in pairs[0])
    east_pair_west = min(b[0] for b in pairs[1])
    gap = east_pair_west - west_pair_east
    report.item("pairs back to back", abs(gap - 2 * halo_x) <= site / 2 + 1e-6,
                f"{gap:.3f} um between the pairs (wants {2 * halo_x:.2f}, two keep-outs)")
    low = max(min(b[1] for b in pairs[0]), min(b[1] for b in pairs[1]))
    high = min(max(b[3] for b in pairs[0]), max(b[3] for b in pairs[1]))
    between = [
        row for row in layout.rows
        if row[0] < east_pair_west - 1e-6 and row[2] > west_pair_east + 1e-6
        and row[1] < high - 1e-6 and row[1] + layout.sites[row[3]][1] > low + 1e-6
    ]
    report.item("rows between pairs", not between,
                f"{len(between)} rows from y {low:.3f} to {high:.3f}"
                + (f", such as one at ({between[0][0]:.3f}, {between[0][1]:.3f})" if between else ""))

    east_strip = x1 - max(b[2] for boxes in pairs.values() for b in boxes)
    report.item("east strip", east_strip >= east_strip_min,
                f"{east_strip:.2f} um east of the banks (at least {east_strip_min})")


def check_pins(report, layout):
    dx0, dy0, dx1, dy1 = layout.die
    misplaced = []
    for name, (layer, place) in sorted(layout.pins.items()):
        group = next((g for g in PIN_GROUPS if re.fullmatch(g[0], name)), None)
        if group is None or place is None:
            misplaced.append(f"{name} (no group or unplaced)")
            continue
        x, y = place
        edges = {"west": abs(x - dx0), "east": abs(x - dx1), "south": abs(y - dy0), "north": abs(y - dy1)}
        edge = min(edges, key=edges.get)
        if edge in ("west", "east"):
            share = (y - dy0) / (dy1 - dy0)
        else:
            share = (x - dx0) / (dx1 - dx0)
        if edges[edge] > 0.5 or edge != group[1] or not group[2] <= share <= group[3]:
            misplaced.append(f"{name} on {edge} at {share:.2f}")
        elif layer not in SIGNAL_LAYERS:
            misplaced.append(f"{name} on layer {layer}")
    report.item("pin sides", not misplaced,
                f"{len(layout.pins)} pins" + (f", {len(misplaced)} misplaced, such as {misplaced[0]}" if misplaced else ""))


def check_routing(report, layout):
    high = sorted(layer for layer in layout.route_layers if layer not in SIGNAL_LAYERS)
    report.item("signal routing layers", not high, ", ".join(high) if high else "none above M7")


def check_chains(report, netlist, masters):
    scan_flops = {c for c, (m, _) in netlist.cells.items() if is_scan_flop(m)}
    stitched = set()
    for chain, expected in enumerate(CHAIN_CLOCKS):
        port = f"scan_in[{chain}]"
        net = next((n for n, d in netlist.driver.items() if d == ("port", port)), None)
        flops = []
        end_gate = None
        problem = ""
        while net is not None and not problem:
            loads = forward(netlist, masters, net)
            following = [c for c, p in loads if c != "port" and p == "SI" and is_scan_flop(netlist.cells[c][0])]
            if len(following) > 1:
                problem = f"net {net} feeds {len(following)} SI pins"
            elif following:
                flop = following[0]
                if flop in stitched:
                    problem = f"{flop} is in two chains"
                    break
                stitched.add(flop)
                flops.append(flop)
                net = netlist.cells[flop][1].get("QN")
            else:
                gates = [c for c, p in loads if c != "port" and netlist.cells[c][0].startswith("AND2")]
                end_gate = next((g for g in gates if any(l == ("port", f"scan_out[{chain}]")
                                 for l in forward(netlist, masters, netlist.cells[g][1].get("Y")))), None)
                net = None
        if not problem and end_gate is None:
            problem = f"scan_out[{chain}] is not an AND of the chain end"
        if not problem and end_gate is not None:
            gate_pins = netlist.cells[end_gate][1]
            sources = {source_of(netlist, masters, gate_pins.get(p)) for p in ("A", "B")}
            if ("port", "scan_mode") not in sources:
                problem = f"{end_gate} is not gated by scan_mode"
        clocks = {clock_of(netlist, masters, f) for f in flops}
        if not problem and clocks != {expected}:
            problem = f"clocks {sorted(str(c) for c in clocks)}"
        if not problem and not 0 < len(flops) <= CHAIN_LIMIT:
            problem = f"{len(flops)} flops"
        if not problem:
            source = source_of(netlist, masters, netlist.cells[flops[-1]][1].get("D"))
            if source and source[0] == "port":
                other = port_clock(source[1])
            elif source and is_flop(netlist.cells[source[0]][0]):
                other = clock_of(netlist, masters, source[0])
            else:
                other = expected
            if other != expected:
                problem = f"ends on synchronizer first stage {flops[-1]}"
        report.item(f"chain {chain}", not problem, problem or f"{len(flops)} flops on {expected}")
    missing = scan_flops - stitched
    report.item("chains cover scan flops", not missing,
                f"{len(stitched)} of {len(scan_flops)}" + (f", such as {sorted(missing)[0]}" if missing else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser = argparse.ArgumentParser(description="Hold the layout to the floorplan and scan targets.")
    parser.add_argument("--placed", "--def", default=os.path.join(repo, "build/pnr/dp_bam.place.def"),
                        help="placed DEF; the floorplan DEF and the netlist default to its folder")
    parser.add_argument("--floorplan")
    parser.add_argument("--netlist")
    parser.add_argument("--settings", default=os.path.join(repo, "flow/settings.tcl"))
    parser.add_argument("--grade", help="grade whose settings (grade_NAME.tcl beside the settings) apply on top")
    parser.add_argument("--limits", default=os.path.join(repo, "signoff/dp_bam.limits.toml"))
    parser.add_argument("--lef", action="append", default=None)
    arguments = parser.parse_args()
    folder = os.path.dirname(arguments.placed)
    arguments.floorplan = arguments.floorplan or os.path.join(folder, "dp_bam.floorplan.def")
    arguments.netlist = arguments.netlist or os.path.join(folder, "dp_bam.place.v")

    try:
        settings = read_settings(arguments.settings)
        if arguments.grade:
            read_settings(os.path.join(os.path.dirname(arguments.settings), f"grade_{arguments.grade}.tcl"), settings)
        lefs = arguments.lef or [
            os.path.join(platform, "lef", name)
            for name in (
                "asap7sc7p5t_28_R_1x_220121a.lef",
                "asap7sc7p5t_28_L_1x_220121a.lef",
                "asap7sc7p5t_28_SL_1x_220121a.lef",
                f"{settings['macro_master']}.lef",
            )
        ]
        masters, sites = read_lefs(lefs)
        with open(arguments.limits, "rb") as handle:
            limits = tomllib.load(handle)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        floorplan.sites = placed.sites = sites
        netlist = read_netlist(arguments.netlist, masters)
    except (OSError, ValueError, AttributeError, KeyError, IndexError) as error:
        print(f"FAIL  check could not run: {error}")
        return 2

    # A master or site that no LEF defines, such as another grade's macro,
    # stops the check.
    report = Report()
    try:
        check_settings(report, settings, limits)
        check_outline(report, floorplan, masters, settings, limits)
        check_macros(report, placed, masters, settings)
        check_pins(report, placed)
        check_routing(report, placed)
        check_chains(report, netlist, masters)
    except KeyError as error:
        print(f"FAIL  check could not run: {error} is not defined in the LEF views or netlist")
        return 2
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
