#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py   hand-off views as chip integration reads them
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import fnmatch
import os
import re
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "dp_bam"

# Model against the block's own timing, ps
MODEL_TOLERANCE = 5.0
# A model more pessimistic than the block is safe at the top, so only a wider
# gap on that side fails.
MODEL_PESSIMISM = 20.0
# The router and sta can each take a different register, of nearly the same
# arrival, as the register nearest the mean, which moves a port's slack by a
# few tenths of a ps.
SDC_TOLERANCE = 1.0
INSERTION_TOLERANCE = 5.0

MODEL_CORNERS = ["SS", "FF"]
SDC_CORNERS = ["SS", "FF", "TT"]
MODES = ["func", "shift"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MESH_LAYER = "M8"
SUPPLY_LAYER = "M9"
SIDES = {"west": "left", "east": "right", "north": "top", "south": "bottom"}

# A handed-off SDC must not lean on this machine: no sourced file, no proc,
# none of the clock-arrival helpers, no environment and no absolute path.
MACHINE_LINES = [
    (re.compile(r"^\s*source\b", re.M), "source"),
    (re.compile(r"^\s*proc\b", re.M), "proc"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)"), "clock-arrival helper"),
    (re.compile(r"(?<![\w\]])/(opt|work|var|home|tmp|usr|root)/"), "absolute path"),
    (re.compile(r"\$::env\b|\$env\("), "environment variable"),
]


class Miss(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Miss(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Documents and settings
# ----------------------------------------------------------------------------

def rst_rows(text, title):
    """Rows of the first simple table after a section title, as lists of cells."""
    start = text.find("\n" + title + "\n")
    if start < 0:
        raise Miss(f"no section '{title}'")
    lines = text[start:].splitlines()
    rules = [index for index, line in enumerate(lines) if re.match(r"^=+(\s+=+)+\s*$", line)]
    if len(rules) < 3:
        raise Miss(f"no table in section '{title}'")
    header, top, bottom = rules[0], rules[1], rules[2]
    spans = [match.span() for match in re.finditer(r"=+", lines[header])]
    rows = []
    for line in lines[top + 1:bottom]:
        if not line.strip():
            continue
        cells = []
        for index, (begin, end) in enumerate(spans):
            stop = spans[index + 1][0] if index + 1 < len(spans) else len(line)
            cells.append(line[begin:stop].strip())
        if cells[0] == "" and rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
        else:
            rows.append(cells)
    return rows


def port_budgets():
    """{row name: (direction, clock, outside delay ps)} of the interface ports."""
    budgets = {}
    for port, direction, _width, clock, budget, _meaning in rst_rows(read(f"{REPO}/doc/interface.rst"), "1 Ports"):
        match = re.match(r"^(in|out) ([\d.]+) (ps|ns)$", budget)
        if match:
            value = float(match.group(2)) * (1000.0 if match.group(3) == "ns" else 1.0)
            budgets[port] = (direction, clock, value)
    if not budgets:
        raise Miss("no port budget read from the interface document")
    return budgets


def port_sides():
    """[(pattern, side)] from the edge table of the specification, section 4."""
    sides = []
    for edge, ports in rst_rows(read(f"{REPO}/doc/spec.rst"), "4 Interfaces"):
        side = SIDES.get(edge.split(",")[0].strip())
        if side is None:
            raise Miss(f"unknown edge '{edge}' in the specification")
        sides += [(name.strip(), side) for name in ports.split(",") if name.strip()]
    if not sides:
        raise Miss("no port edge read from the specification")
    return sides


def frozen_die():
    text = read(f"{REPO}/doc/spec.rst")
    match = re.search(r"^die width x height \(um\).*?([\d.]+) x ([\d.]+)\s*$", text, re.M)
    if not match:
        raise Miss("no frozen die size in the specification")
    return float(match.group(1)), float(match.group(2))


def pin_settings():
    text = read(f"{REPO}/flow/settings.tcl")
    layers = dict(re.findall(r"^set (pin_layer_hor|pin_layer_ver)\s+(\S+)", text, re.M))
    block = re.search(r"^set pin_groups \{(.*?)^\}", text, re.M | re.S)
    if len(layers) != 2 or not block:
        raise Miss("no pin layers or pin groups in the flow settings")
    groups = []
    for side, low, high, names in re.findall(r"\{(\w+)\s+([\d.]+)\s+([\d.]+)\s+\{([^}]*)\}\}", block.group(1)):
        groups.append((names.split(), side, float(low), float(high)))
    if not groups:
        raise Miss("pin groups of the flow settings unreadable")
    return layers, groups


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def liberty_groups(text):
    """Nested Liberty groups as (kind, name, attributes, children)."""
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.sub(r"/\*.*?\*/|\\\n", " ", text, flags=re.S))
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            if tokens[position + 1] == ":":
                value = tokens[position + 2].strip('"')
                attributes[token] = value
                position += 3
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            if tokens[position + 1] == "(":
                end = tokens.index(")", position)
                arguments = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(token, arguments[0] if arguments else ""))
                else:
                    attributes[token] = arguments
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                continue
            raise Miss(f"unreadable Liberty near '{' '.join(tokens[position:position + 6])}'")
        raise Miss("Liberty ends inside a group")

    if len(tokens) < 4 or tokens[0] != "library":
        raise Miss("not a Liberty library")
    position = tokens.index("{") + 1
    return group("library", tokens[2].strip('"'))


def lookup(table, templates, point):
    """Value of a Liberty table at point {variable: value}, interpolated linearly."""
    kind, template, attributes, _ = table
    variables = []
    if template != "scalar":
        if template not in templates:
            raise Miss(f"Liberty template {template} missing")
        variables, indices = templates[template]
        indices = {key: attributes.get(key, value) for key, value in indices.items()}
    rows = [[float(item) for item in row.split(",")] for row in attributes["values"]]
    if template == "scalar":
        return rows[0][0]

    def axis(number):
        index = [float(item) for item in indices[f"index_{number}"][0].split(",")]
        value = point[variables[number - 1]]
        low = max(0, min(len(index) - 2, sum(1 for item in index if item <= value) - 1))
        if len(index) == 1:
            return 0, 0, 0.0
        weight = (value - index[low]) / (index[low + 1] - index[low])
        return low, low + 1, weight

    if len(rows) == 1:
        low, high, weight = axis(1)
        values = rows[0]
        return values[low] + weight * (values[high] - values[low])
    row_low, row_high, row_weight = axis(1)
    column_low, column_high, column_weight = axis(2)

    def along(row):
        return rows[row][column_low] + column_weight * (rows[row][column_high] - rows[row][column_low])

    return along(row_low) + row_weight * (along(row_high) - along(row_low))


def timing_model(path, cell):
    library = liberty_groups(read(path))
    templates = {}
    for kind, name, attributes, _ in library[3]:
        if kind == "lu_table_template":
            variables = [attributes[f"variable_{number}"] for number in (1, 2, 3) if f"variable_{number}" in attributes]
            indices = {key: value for key, value in attributes.items() if key.startswith("index_")}
            templates[name] = (variables, indices)
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == cell]
    if not cells:
        raise Miss(f"{path}: no cell {cell}")
    pins = {}

    def collect(groups):
        for group in groups:
            if group[0] == "pin":
                pins[group[1]] = group
            elif group[0] == "bus":
                collect(group[3])

    collect(cells[0][3])
    return templates, pins


def pin_arcs(pin, templates, load):
    """{(timing_type, related pin, early): [values of each table]} at zero slew."""
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load}
    arcs = {}
    for timing in pin[3]:
        if timing[0] != "timing":
            continue
        attributes = timing[2]
        key = (attributes.get("timing_type", "combinational"), attributes.get("related_pin", ""),
               "sdf_cond" in attributes)
        for table in timing[3]:
            if table[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                arcs.setdefault(key, []).append((table[0], lookup(table, templates, point)))
    return arcs


def lef_macro(path):
    text = read(path)
    macro = re.search(rf"^MACRO {DESIGN}\s*$(.*?)^END {DESIGN}\s*$", text, re.M | re.S)
    if not macro:
        raise Miss(f"{path}: no MACRO {DESIGN}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise Miss(f"{path}: no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes(pin_body)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    return (float(size.group(1)), float(size.group(2))), pins, shapes(obstruction.group(1) if obstruction else "")


def shapes(text):
    found, layer = [], None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None or len(words) < 5:
                raise Miss(f"LEF rectangle without layer: {line.strip()}")
            found.append((layer, tuple(float(item) for item in words[1:5])))
    return found


def netlist_ports(path):
    text = read(path)
    module = re.search(rf"^module {DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Miss(f"{path}: no module {DESIGN}")
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
        for name in (item.strip() for item in names.split(",")):
            if width:
                high, low = (int(item) for item in width[1:-1].split(":"))
                ports |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
            else:
                ports.add(name)
    if not ports:
        raise Miss(f"{path}: module {DESIGN} has no ports")
    return ports


def sdc_facts(text):
    clocks, loads, delays = {}, {}, {}
    for name, period in re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M):
        clocks[name] = {"period": float(period), "setup": 0.0, "hold": 0.0}
    for side, value, name in re.findall(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)", text, re.M):
        clocks[name][side] = float(value)
    for value, port in re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", text, re.M):
        loads[port] = float(value)
    derate = dict(re.findall(r"^set_timing_derate -(early|late) ([\d.]+)\s*$", text, re.M))
    for kind, value, clock, side, port in re.findall(
            r"^set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{([^}]+)\}\] -(min|max) .*?\[get_ports \{([^}]+)\}\]\s*$",
            text, re.M):
        delays[(port, side)] = (clock, float(value))
    if not clocks or not derate:
        raise Miss("no clocks or derates in the handed-off SDC")
    return clocks, loads, {key: float(value) for key, value in derate.items()}, delays


# ----------------------------------------------------------------------------
# Timer sessions
# ----------------------------------------------------------------------------

def exception_ports(text):
    """Ports named in maximum delays, whose slack is taken clock by clock."""
    ports = set()
    for statement in re.split(r"(?<!\\)\n", text):
        if statement.startswith("set_max_delay"):
            ports |= set(re.findall(r"\[get_ports \{([^}]+)\}\]", statement))
    return sorted(ports)


def sta_session(views, work, macro, corner, sdc, name, split_ports=()):
    facts = os.path.join(work, f"{name}.tsv")
    log = os.path.join(work, f"{name}.log")
    environment = dict(os.environ, VIEW_CORNER=corner, VIEWS_DIR=views, VIEW_SDC=sdc, VIEW_FACTS=facts,
                       VIEW_SPLIT_PORTS=" ".join(split_ports), VIEW_MACRO=macro)
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-exit", "-threads", "1", f"{REPO}/scripts/check_views.tcl"],
                                cwd=work, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    problems = []
    text = read(log)
    for line in text.splitlines():
        if line.startswith("Warning 1212"):
            continue
        if re.search(r"\bError\b|not found|black box|unknown|cannot|ignored", line, re.I):
            problems.append(line.strip())
    rows = []
    if os.path.exists(facts):
        rows = [line.split("\t") for line in read(facts).splitlines()]
    if status != 0 or not rows or rows[-1] != ["end"]:
        problems.append(f"session did not finish (exit {status}), see {log}")
    return {"rows": rows, "problems": problems, "log": log}


def gather(rows, kind):
    return [row[1:] for row in rows if row[0] == kind]


def yosys_link(views, work, macro):
    lib_dir = f"{os.environ['FLOW_HOME']}/platforms/asap7/lib/NLDM"
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "OA", "SIMPLE", "INVBUF", "SEQ"):
            libraries += sorted(fnmatch.filter(os.listdir(lib_dir), f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
    script = "".join(f"read_liberty -lib {lib_dir}/{library}\n" for library in libraries)
    script += f"read_liberty -lib {lib_dir}/{macro}.lib\n"
    script += f"read_verilog {views}/{DESIGN}.v\nhierarchy -check -top {DESIGN}\nstat\n"
    with open(os.path.join(work, "yosys_link.ys"), "w") as handle:
        handle.write(script)
    log = os.path.join(work, "yosys_link.log")
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-l", log, "-s", os.path.join(work, "yosys_link.ys")],
                                cwd=work, env=environment, stdout=subprocess.DEVNULL, stderr=handle).returncode
    text = read(log)
    cells = re.findall(r"Number of cells:\s+(\d+)", text) or re.findall(r"^\s+(\d+)\s+cells\s*$", text, re.M)
    return status, int(cells[-1]) if cells else None, log


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = []

    def miss(self, text):
        self.misses.append(text)
        print(f"MISS  {text}")


def check_models(views, sessions, report):
    budgets = port_budgets()
    slow_report = f"{views}/{DESIGN}_clock_SS.rpt"
    insertion_report = clock_report(slow_report if os.path.exists(slow_report) else f"{views}/{DESIGN}_clock.rpt")
    print("\n1. Timing models against the block (sta, no driving cells) and the port budgets, ps")
    print("   margin: budget less the model's time from the mean clock arrival; block: sta slack; delta: model less block")
    header = f"   {'corner':<6} {'ports':<14} {'n':>3} {'setup':>8} {'margin':>7} {'block':>7} {'delta':>6}   {'hold':>7} {'margin':>7} {'block':>7} {'delta':>6}"
    print(header)
    for corner in MODEL_CORNERS:
        clocks, loads, derate, delays = sdc_facts(read(f"{views}/{DESIGN}_func_{corner}.sdc"))
        rows = sessions[("model", corner)]["rows"]
        templates, pins = timing_model(f"{views}/{DESIGN}_{corner}.lib", DESIGN)
        slacks = {row[0]: (row[1], float(row[2]), float(row[3])) for row in gather(rows, "port")}
        references = {row[0]: (float(row[2]), float(row[3])) for row in gather(rows, "reference")}
        unloaded = {row[0] for row in gather(rows, "unloaded")}
        by_clock = {(row[0], row[1]): (float(row[2]), float(row[3])) for row in gather(rows, "port_clock")}
        if set(slacks) != set(pins):
            report.miss(f"{corner} model pins differ from the netlist ports: {sorted(set(slacks) ^ set(pins))[:5]}")
        for row, (direction, clock, outside) in budgets.items():
            bits = sorted(name for name in slacks if name == row or re.fullmatch(re.escape(row) + r"\[\d+\]", name))
            if not bits or clock not in references or clock not in clocks:
                report.miss(f"{corner} {row}: no port, clock or reference arrival")
                continue
            period, setup_uncertainty, hold_uncertainty = (clocks[clock][key] for key in ("period", "setup", "hold"))
            early, late = references[clock]
            mean = (early + late) / 2.0
            worst = {"value": [], "margin": [], "block": [], "delta": [], "hold": [], "hold_margin": [],
                     "hold_block": [], "hold_delta": []}
            for bit in bits:
                if bit not in pins:
                    report.miss(f"{corner} {bit}: not in the timing model")
                    continue
                arcs = pin_arcs(pins[bit], templates, loads.get(bit, 0.0))
                maximum_delay = delays.get((bit, "max"), (clock, outside))[1]
                minimum_delay = delays.get((bit, "min"), (clock, 0.0))[1]
                if abs(maximum_delay - outside) > 0.01:
                    report.miss(f"{bit}: SDC delay {maximum_delay} differs from the budget {outside}")
                if direction == "in":
                    setups = [value for (kind, related, _), values in arcs.items() if kind == "setup_rising" and related == clock for _, value in values]
                    holds = [value for (kind, related, _), values in arcs.items() if kind == "hold_rising" and related == clock for _, value in values]
                    if not setups and not holds and bit in unloaded:
                        continue
                    if not setups or not holds:
                        report.miss(f"{corner} {bit}: no setup or hold arc to {clock}")
                        continue
                    setup, hold = max(setups), max(holds)
                    modelled = period - setup_uncertainty - late - maximum_delay - setup
                    modelled_hold = early + minimum_delay - hold_uncertainty - hold
                    margin = period - outside - setup_uncertainty - (setup + mean)
                    hold_margin = mean - hold_uncertainty - hold
                else:
                    lates = [value for (kind, related, early_arc), values in arcs.items() if kind == "rising_edge" and related == clock and not early_arc for _, value in values]
                    earlies = [value for (kind, related, early_arc), values in arcs.items() if kind == "rising_edge" and related == clock and early_arc for _, value in values]
                    if not lates or not earlies:
                        report.miss(f"{corner} {bit}: no clock-to-output arc from {clock}")
                        continue
                    # The delay arcs carry no derate, which the top applies to them as to any cell.
                    setup, hold = max(lates) * derate["late"], min(earlies) * derate["early"]
                    modelled = period + late - setup_uncertainty - maximum_delay - setup
                    modelled_hold = hold - early - hold_uncertainty - minimum_delay
                    margin = period - outside - setup_uncertainty - (setup - mean)
                    hold_margin = hold - mean - hold_uncertainty
                _, block, block_hold = slacks[bit]
                block, block_hold = by_clock.get((bit, clock), (block, block_hold))
                worst["value"].append(setup)
                worst["margin"].append(margin)
                worst["block"].append(block)
                worst["delta"].append(modelled - block)
                worst["hold"].append(hold)
                worst["hold_margin"].append(hold_margin)
                worst["hold_block"].append(block_hold)
                worst["hold_delta"].append(modelled_hold - block_hold)
            if not worst["value"]:
                continue
            bits = [bit for bit in bits if bit not in unloaded]
            value = max(worst["value"])
            hold_value = max(worst["hold"]) if direction == "in" else min(worst["hold"])
            delta = max(worst["delta"], key=abs)
            hold_delta = max(worst["hold_delta"], key=abs)
            print(f"   {corner:<6} {row:<14} {len(bits):>3} {value:>8.1f} {min(worst['margin']):>7.1f} {min(worst['block']):>7.1f} {delta:>6.1f}"
                  f"   {hold_value:>7.1f} {min(worst['hold_margin']):>7.1f} {min(worst['hold_block']):>7.1f} {hold_delta:>6.1f}")
            if min(worst["margin"]) < 0 or min(worst["hold_margin"]) < 0:
                report.miss(f"{corner} {row}: the model misses the port budget")
            if not -MODEL_PESSIMISM <= delta <= MODEL_TOLERANCE or not -MODEL_PESSIMISM <= hold_delta <= MODEL_TOLERANCE:
                report.miss(f"{corner} {row}: model and block differ by {delta:.1f} (setup) and {hold_delta:.1f} (hold) ps")
        print(f"   {'':<6} (setup: input setup or output clock-to-output at most; hold: input hold at most or output clock-to-output at least)")

        # Clock pins: the model keeps the insertion without the SDC's derates
        print(f"\n   {corner} clock insertion: model min and max clock tree path at zero slew against the block" +
              (" and, at the port slew of the SDC's driver, the clock report" if corner == "SS" else ""))
        print(f"   {'clock':<9} {'model':>15} {'block':>15}" + (f" {'slew':>5} {'model, driven':>15} {'report':>15}" if corner == "SS" else ""))
        insertions = {row[0]: [float(item) for item in row[1:]] for row in gather(rows, "insertion")}
        slews = {row[0]: float(row[1]) for row in gather(sessions[("sdc", "func", corner)]["rows"], "clock_port")}
        for clock in sorted(clocks):
            if clock not in pins or clock not in insertions or clock not in slews:
                report.miss(f"{corner} {clock}: no clock pin in the model, sink in the block or port slew")
                continue
            trees = {}
            driven = {}
            for timing in pins[clock][3]:
                kind = timing[2].get("timing_type", "") if timing[0] == "timing" else ""
                for table in timing[3] if kind.endswith("clock_tree_path") else []:
                    if table[0] == "cell_rise":
                        trees[kind] = lookup(table, templates, {"input_net_transition": 0.0})
                        driven[kind] = lookup(table, templates, {"input_net_transition": slews[clock]})
            if len(trees) != 2:
                report.miss(f"{corner} {clock}: no min and max clock tree path in the model")
                continue
            model_low, model_high = trees["min_clock_tree_path"], trees["max_clock_tree_path"]
            _, early_low, _, _, late_high, _, _ = insertions[clock]
            block_low, block_high = early_low / derate["early"], late_high / derate["late"]
            shown = f"   {clock:<9} {model_low:>6.1f} - {model_high:>6.1f} {block_low:>6.1f} - {block_high:>6.1f}"
            if abs(model_low - block_low) > INSERTION_TOLERANCE or abs(model_high - block_high) > INSERTION_TOLERANCE:
                report.miss(f"{corner} {clock}: model clock tree path differs from the block")
            if corner == "SS":
                if clock not in insertion_report:
                    report.miss(f"{clock}: not in the clock report")
                    continue
                report_low, report_high = insertion_report[clock]
                driven_low, driven_high = driven["min_clock_tree_path"], driven["max_clock_tree_path"]
                shown += f" {slews[clock]:>5.1f} {driven_low:>6.1f} - {driven_high:>6.1f} {report_low:>6.1f} - {report_high:>6.1f}"
                # The report gives each sink's midpoint of early and late, so its
                # range lies inside the model's early-to-late range.
                if driven_low > report_low + INSERTION_TOLERANCE or driven_high < report_high - INSERTION_TOLERANCE:
                    report.miss(f"{clock}: model clock tree path {driven_low:.1f} - {driven_high:.1f} against the report's {report_low:.1f} - {report_high:.1f}")
            print(shown)
        print()


def clock_report(path):
    found = {}
    for clock, low, high in re.findall(r"^(\w+)\s+\w+\s+\w+\s+\d+\s+([\d.]+)\s+[\d.]+\s+([\d.]+)(?:\s+(?:[-+][\d.]+|-))?\s*$", read(path), re.M):
        old = found.get(clock, (float("inf"), float("-inf")))
        found[clock] = (min(old[0], float(low)), max(old[1], float(high)))
    if not found:
        raise Miss(f"{path}: no insertion rows")
    return found


def check_abstract(views, report, die=None):
    (width, height), pins, obstructions = lef_macro(f"{views}/{DESIGN}.lef")
    die = die or frozen_die()
    layers, groups = pin_settings()
    sides = port_sides()
    ports = netlist_ports(f"{views}/{DESIGN}.v")
    print("2. Abstract")
    rows = []
    rows.append(("size", f"{width:.3f} x {height:.3f}", f"{die[0]:.3f} x {die[1]:.3f}",
                 abs(width - die[0]) < 0.0005 and abs(height - die[1]) < 0.0005))

    signal = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    rows.append(("signal pins", f"{len(signal)}", f"{len(ports)} netlist ports", set(signal) == ports))
    wrong = []
    for name, pin in sorted(signal.items()):
        side = next((side for pattern, side in sides if fnmatch.fnmatchcase(name.split("[")[0], pattern)), None)
        group = next((group for group in groups if any(fnmatch.fnmatchcase(name.split("[")[0], item) for item in group[0])), None)
        if side is None or group is None:
            wrong.append(f"{name}: no edge in the specification or no pin group")
            continue
        if group[1] != side:
            wrong.append(f"{name}: specification edge {side}, pin group {group[1]}")
        layer = layers["pin_layer_hor"] if side in ("left", "right") else layers["pin_layer_ver"]
        if not pin["shapes"]:
            wrong.append(f"{name}: no shape")
        for shape_layer, (x1, y1, x2, y2) in pin["shapes"]:
            on_edge = {"left": x1 == 0.0, "right": abs(x2 - width) < 0.0005,
                       "bottom": y1 == 0.0, "top": abs(y2 - height) < 0.0005}[side]
            along = ((y1 + y2) / 2 / height) if side in ("left", "right") else ((x1 + x2) / 2 / width)
            if shape_layer != layer or not on_edge or not group[2] <= along <= group[3]:
                wrong.append(f"{name}: {shape_layer} at ({x1}, {y1}), expected {layer} on the {side} edge "
                             f"between {group[2]:.2f} and {group[3]:.2f} of it")
    for text in wrong[:10]:
        print(f"   {text}")
    rows.append(("pin edge, layer, place", f"{len(signal) - len({text.split(':')[0] for text in wrong})} of {len(signal)}", "all", not wrong))

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        used = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        rows.append((f"supply {name}", f"{pin['use'] if pin else 'none'} on {','.join(used) or '-'}",
                     f"{use} on {SUPPLY_LAYER}", bool(pin) and pin["use"] == use and used == [SUPPLY_LAYER]))

    obstructed = sorted({layer for layer, _ in obstructions if re.fullmatch(r"M\d", layer)}, key=lambda item: int(item[1:]))
    covering = {layer for layer, (x1, y1, x2, y2) in obstructions
                if x1 <= 0 and y1 <= 0 and x2 >= width - 0.0005 and y2 >= height - 0.0005}
    rows.append(("obstructions", ",".join(obstructed) or "-", "M1-M7 whole die", all(layer in covering for layer in SIGNAL_LAYERS)))

    # The mesh straps on M8 are obstructed as drawn, so that the top can still
    # route between them, and nothing may cover the supply pins on M9.
    straps = [box for layer, box in obstructions if layer == MESH_LAYER]
    rows.append((f"{MESH_LAYER} obstruction", f"{len(straps)} shapes" + (", whole die" if MESH_LAYER in covering else ""),
                 "mesh straps only", bool(straps) and MESH_LAYER not in covering))
    supply = [box for name in ("VDD", "VSS") for layer, box in pins.get(name, {"shapes": []})["shapes"] if layer == SUPPLY_LAYER]
    covered = [box for layer, box in obstructions if layer == SUPPLY_LAYER
               and any(box[0] < pin[2] and pin[0] < box[2] and box[1] < pin[3] and pin[1] < box[3] for pin in supply)]
    rows.append((f"{SUPPLY_LAYER} over supply pins", f"{len(covered)} obstructions", "none", bool(supply) and not covered))

    print(f"   {'item':<24} {'abstract':<28} {'expected':<22} result")
    for item, found, expected, passed in rows:
        print(f"   {item:<24} {found:<28} {expected:<22} {'pass' if passed else 'MISS'}")
        if not passed:
            report.miss(f"abstract {item}: {found}, expected {expected}")
    print()


def signoff_slacks(signoff):
    found = {}
    for mode in MODES:
        for corner in SDC_CORNERS:
            path = f"{signoff}/timing/{mode}/{corner}/sta.tsv"
            values = dict((row[1], float(row[2]) * 1000.0) for row in (line.split("\t") for line in read(path).splitlines())
                          if row[0] == "worst" and len(row) == 3)
            if set(values) != {"max", "min"}:
                raise Miss(f"{path}: no worst slack")
            found[(mode, corner)] = values
    return found


def port_slacks(rows):
    return {row[0]: (float(row[2]), float(row[3])) for row in gather(rows, "port")}


def check_constraints(views, signoff, sessions, report):
    print("3. SDC of each mode and corner against the committed constraints, fresh sta session on the")
    print("   handed-off netlist and parasitics of that corner, ps (sign-off figures for information)")
    reference = signoff_slacks(signoff)
    print(f"   {'mode':<6} {'corner':<6} {'stands alone':<14} {'read':<6} {'setup':>8} {'committed':>9} {'sign-off':>9}"
          f" {'hold':>7} {'committed':>9} {'sign-off':>9} {'ports':>5} {'off':>4} result")
    for mode in MODES:
        for corner in SDC_CORNERS:
            text = read(f"{views}/{DESIGN}_{mode}_{corner}.sdc")
            found = [label for pattern, label in MACHINE_LINES if pattern.search(text)]
            session, committed = sessions[("sdc", mode, corner)], sessions[("source", mode, corner)]
            problems = session["problems"] + committed["problems"]
            worst = dict((row[0], float(row[1])) for row in gather(session["rows"], "worst"))
            committed_worst = dict((row[0], float(row[1])) for row in gather(committed["rows"], "worst"))
            slacks, committed_slacks = port_slacks(session["rows"]), port_slacks(committed["rows"])

            # Every port's setup and hold slack, so that a lost port delay
            # shows even where it is not the worst path. Ports held constant
            # have no timed path, but sta's slack property on them depends on
            # the order of the SDC lines, so they are left out.
            constant = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]+)\}\]", text, re.M))
            compared = (set(slacks) | set(committed_slacks)) - constant
            off = sorted(port for port in compared
                         if port not in slacks or port not in committed_slacks
                         or any(not (new == old or abs(new - old) <= SDC_TOLERANCE)
                                for new, old in zip(slacks[port], committed_slacks[port])))
            readable = not problems and all(side in worst and side in committed_worst for side in ("max", "min")) and slacks
            passed = (not found and readable and not off
                      and abs(worst["max"] - committed_worst["max"]) <= SDC_TOLERANCE
                      and abs(worst["min"] - committed_worst["min"]) <= SDC_TOLERANCE)
            nan = float("nan")
            print(f"   {mode:<6} {corner:<6} {'yes' if not found else ','.join(found):<14} {'clean' if not problems else 'ERROR':<6} "
                  f"{worst.get('max', nan):>8.1f} {committed_worst.get('max', nan):>9.1f} {reference[(mode, corner)]['max']:>9.1f} "
                  f"{worst.get('min', nan):>7.1f} {committed_worst.get('min', nan):>9.1f} {reference[(mode, corner)]['min']:>9.1f} "
                  f"{len(compared):>5} {len(off):>4} {'pass' if passed else 'MISS'}")
            for line in problems[:5]:
                print(f"      {line}")
            for port in off[:5]:
                print(f"      {port}: {slacks.get(port, '-')} against {committed_slacks.get(port, '-')}")
            if not passed:
                report.miss(f"SDC {mode} at {corner}: " + (
                    f"depends on the machine ({', '.join(found)})" if found else
                    "read with errors or no slack" if not readable else
                    f"{len(off)} port slacks differ from the committed constraints" if off else
                    "worst slack differs from the committed constraints"))
    print()


def check_netlist(views, work, macro, sessions, report, use_yosys):
    print("4. Netlist with the kit's cells and the macro alone")
    rows = sessions[("sdc", "func", "SS")]["rows"]
    cells = gather(rows, "cells")
    unresolved = gather(rows, "unresolved")
    print(f"   {'reader':<8} {'instances':>10} {'unresolved':>11} result")
    if not cells:
        report.miss("netlist: the timer session gave no cell count")
    else:
        count, missing = int(cells[0][0]), int(cells[0][1])
        passed = missing == 0 and count > 0 and not sessions[("sdc", "func", "SS")]["problems"]
        print(f"   {'sta':<8} {count:>10} {missing:>11} {'pass' if passed else 'MISS'}")
        for name, master in unresolved[:5]:
            print(f"      {name} ({master})")
        if not passed:
            report.miss("netlist: unresolved cells in sta")
    if use_yosys:
        status, count, log = yosys_link(views, work, macro)
        passed = status == 0 and count is not None
        print(f"   {'yosys':<8} {count if count is not None else '-':>10} {'-' if passed else '?':>11} {'pass' if passed else 'MISS'}")
        if not passed:
            report.miss(f"netlist: yosys hierarchy -check failed, see {log}")
    print()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=f"{REPO}/build/views")
    parser.add_argument("--signoff", default=f"{REPO}/build/signoff/{DESIGN}")
    parser.add_argument("--work", default=f"{REPO}/build/views_check")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-yosys", action="store_true")
    parser.add_argument("--constraints", default=f"{REPO}/constraints",
                        help="folder of the committed constraints by mode, of the grade built")
    parser.add_argument("--macro", default="fakeram_256x64", help="SRAM macro of the grade built")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die of a derivative in an outline of its own, um, in place of release 1.0's")
    args = parser.parse_args()
    views, work = os.path.abspath(args.views), os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    if "FLOW_HOME" not in os.environ or not shutil.which("sta"):
        print("check_views: needs FLOW_HOME and sta", file=sys.stderr)
        return 1

    report = Report()
    try:
        # The models are compared without the driving cells, as they were written.
        jobs = {}
        for corner in MODEL_CORNERS:
            text = read(f"{views}/{DESIGN}_func_{corner}.sdc")
            with open(f"{work}/func_undriven_{corner}.sdc", "w") as handle:
                handle.write("".join(line for line in text.splitlines(True) if not line.startswith("set_driving_cell")))
            jobs[("model", corner)] = (corner, f"{work}/func_undriven_{corner}.sdc", f"model_{corner}", exception_ports(text))
        for mode in MODES:
            for corner in SDC_CORNERS:
                jobs[("sdc", mode, corner)] = (corner, f"{views}/{DESIGN}_{mode}_{corner}.sdc", f"sdc_{mode}_{corner}")
                jobs[("source", mode, corner)] = (corner, f"{os.path.abspath(args.constraints)}/{mode}.sdc", f"source_{mode}_{corner}")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {key: pool.submit(sta_session, views, work, args.macro, *job) for key, job in jobs.items()}
            sessions = {key: future.result() for key, future in futures.items()}
        for key in jobs:
            if key[0] == "model" and sessions[key]["problems"]:
                report.miss(f"model session {key[1]}: {sessions[key]['problems'][0]}")

        check_models(views, sessions, report)
        check_abstract(views, report, args.die)
        check_constraints(views, os.path.abspath(args.signoff), sessions, report)
        check_netlist(views, work, args.macro, sessions, report, not args.no_yosys)
    except (Miss, KeyError, ValueError, IndexError) as error:
        report.miss(f"cannot check: {error!r}")

    if report.misses:
        print(f"check_views: FAIL, {len(report.misses)} misses")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
