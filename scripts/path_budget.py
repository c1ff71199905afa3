# ----------------------------------------------------------------------------
# path_budget.py   setup slack by path class at another period
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

COUNTERS = re.compile(r"\.(underruns|drop_packets|lost_beats)\[")
BANK_GATE = re.compile(r"u_(even|odd)_gate\.u_icg/ENA$")
REGION_GATE = re.compile(r"u_clock_ctrl\.u_(\w+)_gate\.u_icg/ENA$")
MACRO = re.compile(r"u_macro/")


def fail(message):
    sys.exit(f"path_budget: {message}")


def core_clock(limits_file):
    with open(limits_file, "rb") as handle:
        limits = tomllib.load(handle)
    for clock in limits["timing"]["clock"]:
        if "core_clk" in clock["name"] and "func" in clock["modes"]:
            return clock["period_ns"] * 1000.0, clock["uncertainty_ns"][1] * 1000.0
    fail(f"{limits_file} has no core_clk in mode func")


def read_facts(path):
    clock_of = {}
    paths = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "slack" and fields[1] == "max":
                if len(fields) != 7:
                    fail(f"unread slack line in {path}: {line.strip()}")
                paths.append((fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not paths or not clock_of:
        fail(f"{path} holds no setup slack or no clock sinks")
    return clock_of, paths


def clock_at(pin, clock_of):
    if MACRO.search(pin):
        return "core_clk"
    return clock_of.get(pin.rsplit("/", 1)[0], "")


# Class of a path, and whether the period moves its required time with the
# clock edge (uncertainty too) or as a bound of one core period.
def classify(check, end, start, clock_of):
    if check == "output setup":
        if end.startswith("sw_crd"):
            return "output sw_crd_*", "edge"
        return f"output {end.split('_')[0]}_*", "none"
    if check == "recovery":
        return "reset recovery", "edge" if clock_at(end, clock_of) == "core_clk" else "none"
    if start == "hresetn":
        return "hresetn to core_clk bound", "bound"
    if start.startswith(("core_rst_n", "dp0_rst_n", "dp1_rst_n")):
        return "reset port bound", "bound"
    if start.startswith("scan_in"):
        return "scan_in bound", "bound"
    if end.endswith("/ENA"):
        match = BANK_GATE.search(end)
        if match:
            return "bank gate enables", "edge"
        match = REGION_GATE.search(end)
        if not match:
            fail(f"unknown clock gate {end}")
        if start.startswith("sw_rx"):
            return f"{match.group(1)} gate enable from sw_rx_valid", "edge"
        return f"{match.group(1)} gate enable", "edge"
    launch = "port" if "/" not in start else clock_at(start, clock_of)
    capture = clock_at(end, clock_of)
    if not capture:
        fail(f"no clock for endpoint {end}")
    if launch == "port":
        if start.startswith(("sw_rx", "la_")):
            return "input sw_rx_*, la_*", "edge"
        return "input ahb_*", "none"
    if not launch:
        fail(f"no clock for startpoint {start}")
    if launch != capture:
        if "core_clk" in (launch, capture):
            return f"crossing {launch} to {capture}", "bound"
        return f"crossing {launch} to {capture}", "none"
    if launch != "core_clk":
        return f"register to register {launch}", "none"
    if MACRO.search(end):
        return "SRAM write and address", "edge"
    if MACRO.search(start):
        return "SRAM read", "edge"
    if COUNTERS.search(end):
        return "32-bit counters", "edge"
    return "register to register core_clk", "edge"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts", help="the sign-off timing facts of mode func at SS")
    parser.add_argument("--from-limits", required=True)
    parser.add_argument("--to-limits", required=True)
    args = parser.parse_args()

    period, uncertainty = core_clock(args.from_limits)
    new_period, new_uncertainty = core_clock(args.to_limits)
    moves = {
        "edge": -(period - new_period) + (uncertainty - new_uncertainty),
        "bound": -(period - new_period),
        "none": 0.0,
    }
    moves = {kind: move or 0.0 for kind, move in moves.items()}
    clock_of, paths = read_facts(args.facts)

    worst = {}
    count = {}
    for check, slack, end, start in paths:
        name, kind = classify(check, end, start, clock_of)
        count[name] = count.get(name, 0) + 1
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, kind, end, start)

    print(f"Setup slack by path class, core_clk {period:.0f} ps to {new_period:.0f} ps, "
          f"uncertainty {uncertainty:.0f} ps to {new_uncertainty:.0f} ps")
    print()
    print(f"{'class':44} {'ends':>6} {'slack':>8} {'move':>7} {'estimate':>9}  worst endpoint <- startpoint")
    for name in sorted(worst, key=lambda key: worst[key][0] + moves[worst[key][1]]):
        slack, kind, end, start = worst[name]
        move = moves[kind]
        print(f"{name:44} {count[name]:6d} {slack:8.1f} {move:7.1f} {slack + move:9.1f}  {end} <- {start}")

main()


