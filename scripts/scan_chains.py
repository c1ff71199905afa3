#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py   scan chain lengths and inversions from a netlist
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}

FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB\d+x)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
AND2 = re.compile(r"^AND2x")
NAND2 = re.compile(r"^NAND2x")
NO_FUNCTION = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


def base_cell(name):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", name)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


# ----------------------------------------------------------------------------
# Cell pin directions from the cell models
# ----------------------------------------------------------------------------

def cell_outputs(model_dir):
    outputs = {}
    for path in sorted(pathlib.Path(model_dir).glob("*.v")):
        module = None
        for line in path.read_text(errors="replace").splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = base_cell(found.group(1))
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if module and found:
                outputs[module].update(pin.strip() for pin in found.group(1).split(","))
            if re.match(r"\s*endmodule", line):
                module = None
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, outputs):
        text = pathlib.Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.inputs = set()
        self.outputs = set()
        self.pins = {}
        self.cells = {}
        self.driver = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output"):
                self.declare(word, statement)
            elif word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.drive(net_name(left), ("assign", net_name(right)))
            elif word not in KEYWORDS:
                self.instance(statement, outputs)

    def declare(self, direction, statement):
        found = re.match(r"\w+\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)", statement, re.S)
        names = [net_name(name) for name in found.group(3).split(",")]
        ports = self.inputs if direction == "input" else self.outputs
        for name in names:
            if found.group(1) is None:
                ports.add(name)
                continue
            high, low = int(found.group(1)), int(found.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{name}[{bit}]")

    def instance(self, statement, outputs):
        found = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise SystemExit(f"scan_chains: cannot read statement: {statement[:80]}")
        cell, name, body = found.group(1), net_name(found.group(2)), found.group(3)
        self.cells[name] = cell
        self.pins[name] = {}
        cell_outs = outputs.get(base_cell(cell))
        if cell_outs is None and not cell.startswith("fakeram") and not NO_FUNCTION.match(base_cell(cell)):
            raise SystemExit(f"scan_chains: no model for cell {cell} ({name})")
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
            if not net.strip():
                continue
            net = net_name(net)
            self.pins[name][pin] = net
            if cell_outs is not None and pin in cell_outs:
                self.drive(net, (name, pin))

    def drive(self, net, source):
        if net in self.driver:
            raise SystemExit(f"scan_chains: net {net} has two drivers")
        self.driver[net] = source

    def source_port(self, net):
        """Input port behind a net through buffers and inverters, or None."""
        for _ in range(64):
            if net in self.inputs:
                return net
            source = self.driver.get(net)
            if source is None:
                return None
            name, pin = source
            if name == "assign":
                net = pin
                continue
            cell = base_cell(self.cells[name])
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return None
            net = self.pins[name]["A"]
        return None


# ----------------------------------------------------------------------------
# Chain trace, from scan_out back to scan_in
# ----------------------------------------------------------------------------

def trace(netlist, chain):
    start = f"scan_out[{chain}]"
    end = f"scan_in[{chain}]"
    net = start
    flops = []
    inverters = 0
    gate = None
    seen = set()
    while net != end:
        if net in netlist.inputs:
            raise ValueError(f"reaches input port {net}")
        source = netlist.driver.get(net)
        if source is None:
            raise ValueError(f"net {net} has no driver")
        name, pin = source
        if name == "assign":
            net = pin
            continue
        if name in seen:
            raise ValueError(f"loops at {name}")
        seen.add(name)
        cell = base_cell(netlist.cells[name])
        pins = netlist.pins[name]
        if FLOP.match(cell):
            if pin != "QN" or "SI" not in pins:
                raise ValueError(f"scan flop {name} joined by pin {pin}, SI {pins.get('SI')}")
            flops.append(name)
            inverters += 1
            net = pins["SI"]
        elif BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            inverters += 1
            net = pins["A"]
        elif (AND2.match(cell) or NAND2.match(cell)) and gate is None and not flops:
            # The output gate of R9; timing repair may rebuild the AND as a
            # NAND with an inverter after it, which adds one inversion.
            modes = [pin for pin in ("A", "B") if netlist.source_port(pins.get(pin, "")) == "scan_mode"]
            if len(modes) != 1:
                raise ValueError(f"output gate {name} is not gated by scan_mode")
            if NAND2.match(cell):
                inverters += 1
            gate = name
            net = pins["B" if modes[0] == "A" else "A"]
        else:
            raise ValueError(f"passes through {netlist.cells[name]} {name} pin {pin}")
    flops.reverse()
    return flops, inverters, gate


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="folder of the cell models")
    parser.add_argument("--chains", type=int, default=10)
    parser.add_argument("--plusargs", required=True, help="file of plusargs for the testbench")
    parser.add_argument("--copy", help="netlist copy for simulation with the RVT cell models")
    arguments = parser.parse_args()

    # The models exist for RVT only, and the other thresholds share their function
    if arguments.copy:
        text = pathlib.Path(arguments.netlist).read_text()
        text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*\n", "", text, flags=re.M)
        text = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text)
        pathlib.Path(arguments.copy).write_text(text)

    netlist = Netlist(arguments.netlist, cell_outputs(arguments.cells))
    scan_flops = {name for name, cell in netlist.cells.items() if FLOP.match(base_cell(cell))}
    if not scan_flops:
        print(f"scan_chains: {arguments.netlist} holds no scan flop", file=sys.stderr)
        return 1

    broken = 0
    on_chain = {}
    lines = [f"+chains={arguments.chains}"]
    print(f"{'chain':<6} {'flops':>6} {'inversions':>10} {'output':>8}  first flop")
    for chain in range(arguments.chains):
        try:
            flops, inverters, gate = trace(netlist, chain)
        except ValueError as problem:
            print(f"{chain:<6} broken: {problem}")
            broken += 1
            continue
        if not flops:
            print(f"{chain:<6} broken: scan_in[{chain}] reaches scan_out[{chain}] without a flop")
            broken += 1
            continue
        for flop in flops:
            if flop in on_chain:
                print(f"{chain:<6} broken: {flop} is on chain {on_chain[flop]} too")
                broken += 1
            on_chain[flop] = chain
        inverted = inverters % 2
        lines.append(f"+chain_length{chain}={len(flops)}")
        lines.append(f"+chain_inverted{chain}={inverted}")
        print(f"{chain:<6} {len(flops):>6} {inverters:>10} {'inverted' if inverted else 'true':>8}  {flops[0]}")

    # A scan flop on no chain is left out of every shift
    missing = sorted(scan_flops - set(on_chain))
    for flop in missing[:10]:
        print(f"scan flop on no chain: {flop}")
    print(f"{len(on_chain)} of {len(scan_flops)} scan flops on {arguments.chains - broken} chains")

    pathlib.Path(arguments.plusargs).write_text("\n".join(lines) + "\n")
    return 1 if broken or missing else 0


if __name__ == "__main__":
    sys.exit(main())
