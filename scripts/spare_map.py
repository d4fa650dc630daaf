#!/usr/bin/env python3
# Spare cell check and map

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

CENTRE_UNITS = ("scan", "control")
OTHER_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP|TIEHI|TIELO)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
GROUP_NAME = re.compile(r"^(spare_([a-z]+\d?)_(\d+)_(\d+))_")


class CheckError(Exception):
    pass


def tcl_round(value):
    return int(math.floor(value + 0.5))


def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"no settings at {path}")
    settings = {}
    lines = open(path).read().split("\n")
    index = 0
    while index < len(lines):
        match = re.match(r"^set (\w+) (.*)$", lines[index].strip())
        index += 1
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{"):
            while value.count("{") > value.count("}") and index < len(lines):
                value += "\n" + lines[index]
                index += 1
            value = value[1:value.rindex("}")]
        settings[name] = value.strip()
    return settings


def read_lef(paths):
    sizes = {}
    blocks = set()
    directions = defaultdict(dict)
    macro = pin = None
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, blocks, directions


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF at {path}")
    dbu = None
    rows = []
    components = {}
    nets = {}
    section = None
    net = None
    in_connections = False
    pending = ""
    ended = False
    unescape = re.compile(r"\\(.)")
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                elif words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "ROW":
                    rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Join a component that spans lines
            if section == "COMPONENTS":
                pending = f"{pending} {line.strip()}" if pending else line.strip()
                if not pending.endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                if words[0] != "-" or len(words) < 3:
                    raise CheckError(f"line {number}: unreadable component")
                name = unescape.sub(r"\1", words[1])
                status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
                place = None
                if status != "UNPLACED":
                    at = words.index(status)
                    if words[at + 1] != "(" or words[at + 4] != ")":
                        raise CheckError(f"line {number}: unreadable placement of {name}")
                    place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                components[name] = (words[2], status, place)
                continue

            # Collect each net's pins, and skip its wires
            if words[0] == "-":
                net = unescape.sub(r"\1", words[1])
                nets[net] = []
                in_connections = True
                words = words[2:]
            elif words[0] in ("+", "NEW") or not in_connections:
                in_connections = False
                continue
            for at, word in enumerate(words):
                if word in ("+", ";"):
                    in_connections = False
                    break
                if word == "(":
                    if at + 3 >= len(words) or words[at + 3] != ")":
                        raise CheckError(f"line {number}: unreadable pin of net {net}")
                    nets[net].append((unescape.sub(r"\1", words[at + 1]), words[at + 2]))
    if dbu is None or not rows or not components or not ended:
        raise CheckError(f"{path} has no units, rows or components, or no END DESIGN")
    return dbu, rows, components, nets


def box_of(component, sizes, dbu):
    master, _, place = component
    x, y, orientation = place
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * dbu), y + round(height * dbu)


def unit_spans(components, sizes, dbu, rows, pattern, halo):
    columns = defaultdict(dict)
    for name, (master, status, place) in components.items():
        if master.startswith("fakeram") and place:
            match = re.search(pattern, name)
            if not match:
                raise CheckError(f"SRAM {name} has no lane and slot in its name")
            box = box_of(components[name], sizes, dbu)
            columns[int(match.group(1))][int(match.group(2)) // 2] = (box[0], box[2])
    if not columns:
        raise CheckError("no placed SRAMs to find the regions by")
    # Take the core's top as the top of the highest row, one row pitch above its origin
    heights = sorted({row[1] for row in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[4] for row in rows), max(row[1] for row in rows) + pitch)
    lanes = len(columns)
    spans = {"ingress": (core[0], columns[0][0][0] - halo)}
    for lane in sorted(columns):
        spans[f"lane{lane}"] = (columns[lane][0][1] + halo, columns[lane][1][0] - halo)
    spans["centre"] = (columns[lanes // 2 - 1][1][1] + halo, columns[lanes // 2][0][0] - halo)
    spans["egress"] = (columns[lanes - 1][1][1] + halo, core[2])
    return spans, core


def planned_groups(spans, dbu, pitch, grid_rows):
    groups = {}
    columns_of = {}
    for unit, (west, east) in spans.items():
        columns = max(1, tcl_round((east - west) / dbu / pitch))
        columns_of[unit] = columns
        for column in range(columns):
            for grid_row in range(grid_rows):
                label = unit
                if unit == "centre":
                    middle = column == columns // 2 and grid_row == grid_rows // 2
                    label = "control" if middle else "scan"
                groups[f"spare_{label}_{column}_{grid_row}"] = (label, unit)
    return groups, columns_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--map", help="write the spare map CSV here")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()
    try:
        return check(args)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_spares: FAIL {error}")
        return 1


def check(args):
    failures = []

    # Read the plan
    settings = read_settings(args.settings)
    wanted = ["spare_cells", "spare_tie_cell", "spare_grid_rows", "spare_pitch", "spare_max_distance", "sram_halo",
              "sram_name_pattern"]
    missing = [name for name in wanted if name not in settings]
    if missing:
        raise CheckError(f"{args.settings} does not set {' '.join(missing)}")
    words = settings["spare_cells"].split()
    if not words or len(words) % 2:
        raise CheckError("spare_cells is not a list of masters and counts")
    content = Counter()
    for master, copies in zip(words[0::2], words[1::2]):
        content[(master.split("_")[0].lower(), master)] += int(copies)
    tie_cell = settings["spare_tie_cell"]
    grid_rows = int(settings["spare_grid_rows"])
    pitch = float(settings["spare_pitch"])
    max_distance = float(settings["spare_max_distance"])
    group_size = sum(content.values()) + 2

    # Read the layout
    lef_dir = os.path.join(args.platform, "lef")
    lef_files = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lef_files.append(os.path.join(lef_dir, "fakeram7_64x256.lef"))
    sizes, blocks, directions = read_lef(lef_files)
    print(f"check_spares: reading {args.design}")
    dbu, rows, components, nets = read_def(args.design)
    unknown = sorted({master for master, _, _ in components.values() if master not in sizes})
    if unknown:
        raise CheckError(f"masters without a LEF size: {' '.join(unknown[:5])}")
    spares = {name: value for name, value in components.items() if name.startswith("spare_")}
    print(f"check_spares: {len(components)} components, {len(nets)} nets, {len(spares)} spare cells")
    if not spares:
        raise CheckError(f"no spare cells in {args.design}")

    # Work out the regions and the planned groups
    halo = round(float(settings["sram_halo"]) * dbu)
    spans, core = unit_spans(components, sizes, dbu, rows, settings["sram_name_pattern"], halo)
    groups, columns_of = planned_groups(spans, dbu, pitch, grid_rows)
    for unit, (west, east) in spans.items():
        print(f"check_spares: region {unit} {west / dbu:.2f} to {east / dbu:.2f} um, {columns_of[unit]} columns")

    # Sort the spares into groups
    members = defaultdict(dict)
    for name, (master, status, place) in spares.items():
        match = GROUP_NAME.match(name)
        if not match or match.group(1) not in groups:
            failures.append(f"name: {name} belongs to no planned group")
            continue
        members[match.group(1)][name] = master

    # Check every group's content
    incomplete = []
    for group in groups:
        expected = {f"{group}_tie0": tie_cell, f"{group}_tie1": tie_cell}
        for (kind, master), copies in content.items():
            for copy in range(copies):
                expected[f"{group}_{kind}_{copy}"] = master
        found = members.get(group, {})
        if found != expected:
            lacking = sorted(set(expected) - set(found))
            wrong = sorted(name for name in found if name in expected and found[name] != expected[name])
            if not found:
                incomplete.append(f"{group} is missing")
            else:
                incomplete.append(f"{group} lacks {len(lacking)} ({' '.join(lacking[:3])}), {len(wrong)} of the wrong master")
    for text in incomplete:
        failures.append(f"groups: {text}")

    # Check places
    outside = []
    loose = []
    for name, (master, status, place) in spares.items():
        if status != "FIXED":
            loose.append(f"{name} is {status}")
        match = GROUP_NAME.match(name)
        if not place or not match or match.group(1) not in groups:
            continue
        unit = groups[match.group(1)][1]
        west, east = spans[unit]
        box = box_of(components[name], sizes, dbu)
        if box[0] < west or box[2] > east or box[1] < core[1] or box[3] > core[3]:
            outside.append(f"{name} at {box[0] / dbu:.2f} um, outside {unit}")
    failures += [f"region: {text}" for text in outside]
    failures += [f"fixed: {text}" for text in loose]

    # Gather the pins of every spare, and the driver of every net
    pin_net = {}
    driver = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            if owner == "PIN":
                continue
            if owner in spares:
                pin_net[(owner, pin)] = net
            if owner in components and directions[components[owner][0]].get(pin) == "OUTPUT":
                driver[net] = (owner, pin)
    clock_ports = {net for net, pins in nets.items() if ("PIN", "clk") in pins}
    repeater_input = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            if pin == "A" and owner in components and REPEATER.match(components[owner][0]):
                repeater_input[owner] = net

    # Follow a net back through buffers and inverters to the clock port
    def on_clock(net):
        for _ in range(64):
            if net in clock_ports:
                return True
            owner = driver.get(net, (None,))[0]
            if owner not in repeater_input:
                return False
            net = repeater_input[owner]
        return False

    # Check ties, clocks and open outputs
    wiring = []
    for name, (master, _, _) in spares.items():
        match = GROUP_NAME.match(name)
        if not match:
            continue
        group = match.group(1)
        tie_nets = {f"{group}_low0", f"{group}_low1"}
        for pin, direction in directions[master].items():
            net = pin_net.get((name, pin))
            if pin in ("VDD", "VSS"):
                continue
            if master == tie_cell and direction == "OUTPUT":
                if net != f"{group}_low{name[-1]}":
                    wiring.append(f"{name} {pin} drives {net}, not {group}_low{name[-1]}")
            elif direction == "OUTPUT":
                if net is not None:
                    wiring.append(f"{name} {pin} drives {net}")
            elif pin == "CLK" and master.startswith(("SDF", "ICG")):
                if net is None or not on_clock(net):
                    wiring.append(f"{name} CLK is on {net}, not on the clock")
            elif net not in tie_nets:
                wiring.append(f"{name} {pin} is on {net}, not on a tie of {group}")
    for group in groups:
        for tie in (0, 1):
            net = f"{group}_low{tie}"
            strangers = [owner for owner, _ in nets.get(net, []) if not owner.startswith(f"{group}_")]
            if strangers:
                wiring.append(f"{net} also reaches {' '.join(strangers[:3])}")
    failures += [f"wiring: {text}" for text in wiring]

    # Keep the spare flops off the chains
    flops = [name for name, value in spares.items() if value[0].startswith("SDF")]
    chained = [name for name in flops if pin_net.get((name, "QN")) is not None
               or not str(pin_net.get((name, "SI"))).startswith("spare_")]
    failures += [f"scan: {name} is on a scan chain" for name in chained]
    print(f"check_spares: {len(flops)} spare flops, {len(chained)} on a scan chain")

    # Count groups and cells by unit
    units = ["ingress"] + [unit for unit in spans if unit.startswith("lane")] + list(CENTRE_UNITS) + ["egress"]
    planned = Counter(label for label, _ in groups.values())
    failed_groups = {text.split()[0] for text in incomplete}
    complete = Counter(groups[group][0] for group in groups if group not in failed_groups)
    cells = Counter(groups[GROUP_NAME.match(name).group(1)][0] for name in spares
                    if GROUP_NAME.match(name) and GROUP_NAME.match(name).group(1) in groups)
    print()
    print(f"{'unit':<10}{'groups':>8}{'complete':>10}{'cells':>8}{'planned':>9}")
    for unit in units:
        print(f"{unit:<10}{planned[unit]:>8}{complete[unit]:>10}{cells[unit]:>8}{planned[unit] * group_size:>9}")
    print(f"{'total':<10}{len(groups):>8}{sum(complete.values()):>10}{sum(cells.values()):>8}{len(groups) * group_size:>9}")
    print()

    # Measure from every logic cell to the nearest group
    centres = []
    for group in groups:
        boxes = [box_of(components[name], sizes, dbu) for name in members.get(group, {}) if components[name][2]]
        if boxes:
            centres.append((group, (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2 / dbu,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2 / dbu))
    if not centres:
        raise CheckError("no placed spare group to measure from")
    worst = (-1.0, None, None)
    unplaced = 0
    logic = 0
    for name, component in components.items():
        master = component[0]
        if name in spares or master in blocks or OTHER_MASTERS.match(master):
            continue
        if not component[2]:
            unplaced += 1
            continue
        logic += 1
        box = box_of(component, sizes, dbu)
        x = (box[0] + box[2]) / 2 / dbu
        y = (box[1] + box[3]) / 2 / dbu
        nearest = min(centres, key=lambda centre: (centre[1] - x) ** 2 + (centre[2] - y) ** 2)
        distance = math.hypot(nearest[1] - x, nearest[2] - y)
        if distance > worst[0]:
            worst = (distance, name, nearest[0])
    distance, far_cell, far_group = worst
    if unplaced or not logic:
        failures.append(f"distance: {unplaced} logic cells are not placed, so the distance is not measured")
    else:
        print(f"check_spares: {logic} logic cells, farthest {far_cell} is {distance:.2f} um from {far_group} "
              f"(at most {max_distance:g} um)")
    if distance > max_distance:
        failures.append(f"distance: {far_cell} is {distance:.2f} um from the nearest group {far_group}")

    # Write the map
    if args.map:
        with open(args.map, "w") as map_file:
            map_file.write(f"# Generated by scripts/spare_map.py from {os.path.basename(args.design)}\n")
            map_file.write("instance,master,unit,group,x,y\n")
            for name in sorted(spares):
                match = GROUP_NAME.match(name)
                master, _, place = spares[name]
                label = groups[match.group(1)][0] if match and match.group(1) in groups else ""
                group = match.group(1) if match else ""
                x, y = (f"{place[0] / dbu:.3f}", f"{place[1] / dbu:.3f}") if place else ("", "")
                map_file.write(f"{name},{master},{label},{group},{x},{y}\n")
        print(f"check_spares: wrote {len(spares)} spare cells to {args.map}")

    # Give the verdict
    for text in failures[:20]:
        print(f"check_spares:   {text}")
    if failures:
        kinds = Counter(text.split(":")[0] for text in failures)
        print(f"check_spares: FAIL {len(failures)} faults ({', '.join(f'{kind} {count}' for kind, count in kinds.items())})")
        return 1
    print(f"check_spares: PASS {len(groups)} groups of {group_size} cells, {len(spares)} spare cells, "
          f"largest distance {distance:.2f} um (at most {max_distance:g} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
