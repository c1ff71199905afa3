#!/usr/bin/env python3
"""Bounds of the release 1.2 recovery's area and rerouted-net goals.

Reads release 1.1's routed DEF (the frozen start), release 1.2's routed DEF,
the stage's selection (power_candidates.txt), the cell LEFs and the goals of
signoff/dp_bam_power.toml, and writes:

- the nets whose routing differs between the two layouts, by cause;
- for every drive change, the nets whose existing M1 via on the cell's pins
  no longer lands inside the smaller master's pin, which need new wires even
  for a change made in place after the route;
- the most standard-cell area that drive changes could take back within the
  rerouted-net goal once the removals are counted, on that optimistic count,
  against the area that the cell-area goal needs.

Any section, instance, master or figure that it can't find stops it with an
error: it never reports a zero for what it did not read.
"""

import argparse
import collections
import csv
import pathlib
import re
import sys
import tomllib

CELL_HEIGHT_UM = 0.27
CUT_HALF = 9          # VIA12 cut: 18 x 18 nm, DEF units are nm
PIN_RE = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
VIA12_RE = re.compile(r"M1 \( (-?\d+) (-?\d+) \) VIA12\b")


def fail(text):
    sys.exit(f"recovery_bounds: {text}")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = layer = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                masters[name] = {"width": None, "pins": collections.defaultdict(list)}
            elif name and words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and words[0] == "OBS":
                pin = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and pin and words[0] == "RECT" and layer == "M1":
                masters[name]["pins"][pin].append(tuple(round(float(v) * 1000) for v in words[1:5]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not masters:
        fail("no MACRO in the cell LEFs")
    return masters


def read_def(path):
    components, nets, sections = {}, {}, set()
    section = current = None
    lines = []
    comp_re = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    for raw in pathlib.Path(path).read_text().splitlines():
        line = raw.strip()
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            sections.add(section)
            section = None
            continue
        if section == "components" and line.startswith("- "):
            match = comp_re.match(line)
            if match:
                components[match.group(1)] = (match.group(2), int(match.group(3)),
                                              int(match.group(4)), match.group(5))
            else:
                components[line.split()[1]] = (line.split()[2], None, None, None)
        elif section == "nets":
            if line.startswith("- "):
                current, lines = line.split()[1], [line]
            elif current is not None:
                lines.append(line)
            if current is not None and line.endswith(";"):
                nets[current] = " ".join(lines)
                current = None
    if sections != {"components", "nets"} or not components or not nets:
        fail(f"{path}: COMPONENTS or NETS missing or empty")
    return components, nets


def stem(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def connections(text):
    return set(PIN_RE.findall(text.split("+")[0]))


def routing(text):
    index = text.find("+ ROUTED")
    return text[index:] if index >= 0 else ""


def placed_rect(rect, x0, y0, width, orient):
    x1, y1, x2, y2 = rect
    height = round(CELL_HEIGHT_UM * 1000)
    if orient == "N":
        return (x0 + x1, y0 + y1, x0 + x2, y0 + y2)
    if orient == "FS":
        return (x0 + x1, y0 + height - y2, x0 + x2, y0 + height - y1)
    if orient == "FN":
        return (x0 + width - x2, y0 + y1, x0 + width - x1, y0 + y2)
    if orient == "S":
        return (x0 + width - x2, y0 + height - y2, x0 + width - x1, y0 + height - y1)
    fail(f"orientation {orient} not handled")


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="release 1.1 routed DEF")
    parser.add_argument("--final", required=True, help="release 1.2 routed DEF")
    parser.add_argument("--candidates", required=True, help="the stage's power_candidates.txt")
    parser.add_argument("--config", default="signoff/dp_bam_power.toml")
    parser.add_argument("--figures", default="runs/signoff.csv", help="release 1.1 sign-off figures")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    start_comps, start_nets = read_def(args.start)
    final_comps, final_nets = read_def(args.final)

    removed, resized = [], {}
    for line in pathlib.Path(args.candidates).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "remove" and len(words) == 3:
            removed.append(words[1])
        elif words[0] == "size" and len(words) == 4:
            resized[words[1]] = (words[2], words[3])
        elif words[0] != "vt" or len(words) != 4:
            fail(f"{args.candidates}: unread line '{line}'")
    if not removed or not resized:
        fail(f"{args.candidates}: no removals or no drive changes")
    for name in removed + list(resized):
        if name not in start_comps:
            fail(f"{name} is not in {args.start}")
    for name in removed:
        if name in final_comps:
            fail(f"{name} was not removed in {args.final}")
    for name, (old, new) in resized.items():
        if old not in masters or new not in masters:
            fail(f"{old} or {new} is not in the cell LEFs")
        # A cell may also have changed threshold voltage, which keeps its shapes.
        if (stem(start_comps[name][0]) != stem(old)
                or stem(final_comps.get(name, ("",))[0]) != stem(new)):
            fail(f"{name} is not {stem(old)} in the start and {stem(new)} in the final layout")

    goals = {}
    for goal in tomllib.loads(pathlib.Path(args.config).read_text()).get("goal", []):
        if "max" in goal:
            goals[goal["figure"]] = goal["max"]
    for figure in ("cell_area_um2", "nets_rerouted", "cells_removed"):
        if figure not in goals:
            fail(f"{args.config}: no goal with a maximum for {figure}")
    start_area = None
    with open(args.figures, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["name"] == "dp_bam_eco" and row["figure"] == "cell_area_um2":
                start_area = float(row["value"])
    if start_area is None:
        fail(f"{args.figures}: no cell_area_um2 of dp_bam_eco")

    # Nets of the removed buffers and of the resized cells, in the start layout
    pins_of = collections.defaultdict(dict)
    removed_set, removed_in, removed_out = set(removed), set(), set()
    for net, text in start_nets.items():
        for inst, pin in connections(text):
            if inst in removed_set:
                (removed_in if pin == "A" else removed_out).add(net)
            if inst in resized:
                pins_of[inst][pin] = net
    removal_nets = removed_in | removed_out

    # Routing differences by cause
    gone = [net for net in start_nets if net not in final_nets]
    added = [net for net in final_nets if net not in start_nets]
    changed = [net for net in start_nets if net in final_nets
               and routing(start_nets[net]) != routing(final_nets[net])]
    causes = collections.Counter()
    for net in changed:
        if connections(start_nets[net]) != connections(final_nets[net]):
            causes["loads of a removed buffer moved to it"] += 1
        elif any(inst in resized for inst, _ in connections(final_nets[net])):
            causes["on a cell of a smaller drive"] += 1
        else:
            causes["other (moved by the router)"] += 1

    # Drive changes: area and the nets whose vias no longer land on the pin
    items, broken_total = [], set()
    for inst, (old, new) in sorted(resized.items()):
        _, x0, y0, orient = start_comps[inst]
        if x0 is None:
            fail(f"{inst} has no placement in {args.start}")
        width = round(masters[old]["width"] * 1000)
        broken = set()
        for pin, net in pins_of[inst].items():
            old_pin = [placed_rect(r, x0, y0, width, orient) for r in masters[old]["pins"][pin]]
            new_pin = [placed_rect(r, x0, y0, width, orient) for r in masters[new]["pins"][pin]]
            if not old_pin or not new_pin:
                fail(f"{old} or {new} has no M1 shape for pin {pin}")
            for x, y in VIA12_RE.findall(start_nets[net]):
                cut = (int(x) - CUT_HALF, int(y) - CUT_HALF, int(x) + CUT_HALF, int(y) + CUT_HALF)
                if any(overlaps(cut, r) for r in old_pin) and not any(inside(cut, r) for r in new_pin):
                    broken.add(net)
        area = (masters[old]["width"] - masters[new]["width"]) * CELL_HEIGHT_UM
        items.append((area, broken - removal_nets, inst))
        broken_total |= broken
    drive_area = sum(item[0] for item in items)
    removal_area = sum(masters[start_comps[name][0]]["width"] * CELL_HEIGHT_UM for name in removed)

    # Optimistic bound: every drive change made in place after the route,
    # costing only its rewired nets that the removals don't reroute anyway.
    removal_count = len(removed_out) + len(removed_in - removed_out)
    budget = goals["nets_rerouted"] - removal_count
    used, bound_area, taken = set(), 0.0, 0
    left = list(items)
    while left:
        left.sort(key=lambda item: -(item[0] / len(item[1] - used)) if item[1] - used else -1e9)
        area, nets, _ = left.pop(0)
        if len(used | nets) > budget:
            continue
        used |= nets
        bound_area += area
        taken += 1
    needed = start_area - goals["cell_area_um2"]

    out = []
    out.append("Bounds of the release 1.2 recovery's area and rerouted-net goals")
    out.append(f"start {args.start}, final {args.final}")
    out.append("")
    out.append(f"nets removed with their buffers             {len(gone):6d}")
    out.append(f"nets added                                  {len(added):6d}")
    out.append(f"nets routed again                           {len(changed):6d}")
    for cause in sorted(causes):
        out.append(f"  {cause:42s}{causes[cause]:6d}")
    out.append("")
    out.append(f"hold buffers removed                        {len(removed):6d}  {removal_area:8.2f} um2")
    out.append(f"  their output nets                         {len(removed_out):6d}")
    out.append(f"  their input nets that stay                {len(removed_in - removed_out):6d}")
    out.append(f"cells of a smaller drive                    {len(resized):6d}  {drive_area:8.2f} um2")
    out.append(f"  nets on them                              {len({n for d in pins_of.values() for n in d.values()}):6d}")
    out.append(f"  nets whose via leaves the smaller pin     {len(broken_total):6d}")
    out.append(f"  of those, not rerouted by the removals    {len({n for i in items for n in i[1]}):6d}")
    out.append("")
    out.append(f"goal nets_rerouted                          {goals['nets_rerouted']:6d}")
    out.append(f"  counted by the removals                   {removal_count:6d}")
    out.append(f"  left for drive changes                    {budget:6d}")
    out.append(f"  most drive area within that, optimistic   {bound_area:8.2f} um2 ({taken} cells)")
    out.append(f"goal cell_area_um2                          {goals['cell_area_um2']:8.2f} um2, from {start_area:.2f}")
    out.append(f"  area to take back                         {needed:8.2f} um2")
    out.append(f"  removals and bounded drive changes        {removal_area + bound_area:8.2f} um2")
    out.append(f"  removals and every drive change           {removal_area + drive_area:8.2f} um2")
    verdict = "reachable" if removal_area + bound_area >= needed else "not reachable"
    out.append(f"both goals with these changes               {verdict}")
    pathlib.Path(args.out).write_text("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
