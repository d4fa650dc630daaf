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


def read_places(path):
    if not os.path.isfile(path):
        raise CheckError(f"no base DEF at {path}")
    places = {}
    pending = ""
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return places
            pending = f"{pending} {line.strip()}" if pending else line.strip()
            if not pending.endswith(";"):
                continue
            words = pending.split()
            pending = ""
            name = re.sub(r"\\(.)", r"\1", words[1])
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), "UNPLACED")
            place = None
            if status != "UNPLACED":
                at = words.index(status)
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            places[name] = (words[2], status, place)
    raise CheckError(f"{path} has no complete COMPONENTS section")


def read_patch(path):
    if not os.path.isfile(path):
        raise CheckError(f"no patch at {path}")
    masters = {}
    registers = {}
    connections = defaultdict(dict)
    outputs = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "register" and len(words) == 4:
            register, spare, master = words[1:]
            registers[spare] = register
        elif words[0] == "cell" and len(words) == 3:
            spare, master = words[1:]
        elif words[0] == "connect" and len(words) == 4:
            connections[words[1]][words[2]] = words[3]
            continue
        elif words[0] == "output" and len(words) == 3:
            outputs[words[1]] = words[2]
            continue
        else:
            raise CheckError(f"{path} line {number}: unreadable patch line")
        if spare in masters:
            raise CheckError(f"{path} line {number}: {spare} is named twice")
        masters[spare] = master
    strangers = sorted(set(connections) - set(masters))
    if strangers:
        raise CheckError(f"{path} connects {strangers[0]}, which no cell or register line names")
    if not masters:
        raise CheckError(f"{path} names no spare cell")
    return masters, registers, connections, outputs


def box_of(component, sizes, dbu):
    master, _, place = component
    x, y, orientation = place
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * dbu), y + round(height * dbu)


def core_box(rows):
    # Take the core's top as the top of the highest row, one row pitch above its origin
    heights = sorted({row[1] for row in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[4] for row in rows), max(row[1] for row in rows) + pitch)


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
    core = core_box(rows)
    lanes = len(columns)
    spans = {"ingress": (core[0], columns[0][0][0] - halo)}
    for lane in sorted(columns):
        spans[f"lane{lane}"] = (columns[lane][0][1] + halo, columns[lane][1][0] - halo)
    spans["centre"] = (columns[lanes // 2 - 1][1][1] + halo, columns[lanes // 2][0][0] - halo)
    spans["egress"] = (columns[lanes - 1][1][1] + halo, core[2])
    return spans, core


def deep_unit_spans(components, blocks, dbu, rows, settings):
    # Split the core by the region widths alone, one SRAM a lane, with the centre after the western half
    core = core_box(rows)
    lanes = sum(1 for master, _, _ in components.values() if master in blocks)
    if not lanes:
        raise CheckError("no SRAMs to count the lanes by")
    ingress, egress, centre = (float(settings[f"{unit}_region_width"]) for unit in ("ingress", "egress", "centre"))
    lane_width = (core[2] / dbu - core[0] / dbu - ingress - egress - centre) / lanes
    x = core[0] / dbu + ingress
    spans = {"ingress": (core[0], tcl_round(x * dbu))}
    for lane in range(lanes):
        if lane == lanes // 2:
            spans["centre"] = (tcl_round(x * dbu), tcl_round((x + centre) * dbu))
            x += centre
        spans[f"lane{lane}"] = (tcl_round(x * dbu), tcl_round((x + lane_width) * dbu))
        x += lane_width
    spans["egress"] = (tcl_round(x * dbu), core[2])
    return spans, core


def planned_groups(spans, dbu, pitch, grid_rows, group_box, macro_boxes):
    groups = {}
    columns_of = {}
    for unit, (west, east) in spans.items():
        columns = max(1, tcl_round((east - west) / dbu / pitch))
        columns_of[unit] = columns
        for column in range(columns):
            for grid_row in range(grid_rows):

                # Leave out a grid point on an SRAM or its halo, as the flow does
                lx, ly, ux, uy = group_box(west, (east - west) / columns, column, grid_row)
                if any(lx < right and ux > left and ly < top and uy > bottom for left, bottom, right, top in macro_boxes):
                    continue
                label = unit
                if unit == "centre":
                    middle = column == columns // 2 and grid_row == grid_rows // 2
                    label = "control" if middle else "scan"
                groups[f"spare_{label}_{column}_{grid_row}"] = (label, unit)
    return groups, columns_of


def on_chain(flop, nets, components, pins_of, driver, repeater_input):
    outputs = defaultdict(list)
    for net, (owner, _) in driver.items():
        outputs[owner].append(net)

    # Follow a net back through repeaters, counting inversions
    def source(net):
        inversions = 0
        for _ in range(64):
            owner, pin = driver.get(net, (None, None))
            if owner not in repeater_input:
                return net, owner, pin, inversions
            inversions += components[owner][0].startswith(("INV", "CKINV"))
            net = repeater_input[owner]
        return net, None, None, inversions

    def from_scan_enable(net):
        net, _, _, inversions = source(net)
        return net is not None and ("PIN", "scan_en") in nets.get(net, []) and inversions % 2 == 0

    # Expect the chain bit from a flop or a scan_in port
    net, owner, pin, _ = source(pins_of[flop].get("SI"))
    from_chain = net is not None and (any(owner == "PIN" and pin.startswith("scan_in") for owner, pin in nets[net])
                                      or (owner in components and components[owner][0].startswith("SDF")))

    # Expect it passed on to a flop, or to the scan_out gate that scan_en holds
    to_chain = False
    pending = [pins_of[flop].get("QN")]
    for _ in range(64):
        if not pending or to_chain:
            break
        net = pending.pop()
        for owner, pin in nets.get(net, []):
            master = components[owner][0] if owner in components else ""
            if master.startswith("SDF") and pin == "SI":
                to_chain = True
            elif master.startswith("AND"):
                to_chain |= any(from_scan_enable(other_net) for other, other_net in pins_of[owner].items() if other != pin)
            elif owner in repeater_input and pin == "A":
                pending += outputs[owner]
    return from_chain and to_chain and from_scan_enable(pins_of[flop].get("SE"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--map", help="write the spare map CSV here")
    parser.add_argument("--used", help="ECO patch whose spare cells the layout uses")
    parser.add_argument("--base", help="DEF before the ECO, to compare the spares' places with")
    parser.add_argument("--settings", default="flow/settings.tcl",
                        help="flow settings, with the derivative's own file beside it read over them where DESIGN names one")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()
    if bool(args.used) != bool(args.base):
        parser.error("--used and --base go together")
    try:
        return check(args)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_spares: FAIL {error}")
        return 1


def check(args):
    failures = []

    # Read the plan, and the derivative's settings over it as the flow reads them
    settings = read_settings(args.settings)
    design = os.environ.get("DESIGN", "pgu")
    if design != "pgu":
        overrides = os.path.join(os.path.dirname(args.settings), f"settings_{design.replace('pgu_', '')}.tcl")
        settings.update(read_settings(overrides))
        print(f"check_spares: {design} settings from {overrides}")
    deep = settings.get("sram_layout") == "deep"
    wanted = ["spare_cells", "spare_tie_cell", "spare_grid_rows", "spare_pitch", "spare_max_distance", "sram_halo",
              "sram_name_pattern", "spare_group_width", "core_rows", "row_height"]
    if deep:
        wanted += ["ingress_region_width", "egress_region_width", "centre_region_width"]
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
    lef_files.append(os.path.join(lef_dir, os.environ.get("SRAM_MACRO", "fakeram7_64x256") + ".lef"))
    sizes, blocks, directions = read_lef(lef_files)
    print(f"check_spares: reading {args.design}")
    dbu, rows, components, nets = read_def(args.design)
    unknown = sorted({master for master, _, _ in components.values() if master not in sizes})
    if unknown:
        raise CheckError(f"masters without a LEF size: {' '.join(unknown[:5])}")

    # Take each renamed register back under its spare name
    used = {}
    registers = {}
    connections = {}
    outputs = {}
    if args.used:
        print(f"check_spares: reading {args.used}")
        used, registers, connections, outputs = read_patch(args.used)
        aliases = {}
        for spare, register in registers.items():
            if spare in components:
                failures.append(f"used: {spare} is still in the layout, not renamed {register}")
            elif register in components:
                components[spare] = components.pop(register)
                aliases[register] = spare
        for net, pins in nets.items():
            if any(owner in aliases for owner, _ in pins):
                nets[net] = [(aliases.get(owner, owner), pin) for owner, pin in pins]
    spares = {name: value for name, value in components.items() if name.startswith("spare_")}
    print(f"check_spares: {len(components)} components, {len(nets)} nets, {len(spares)} spare cells")
    if not spares:
        raise CheckError(f"no spare cells in {args.design}")

    # Work out the regions and the planned groups
    halo = round(float(settings["sram_halo"]) * dbu)
    if deep:
        spans, core = deep_unit_spans(components, blocks, dbu, rows, settings)
    else:
        spans, core = unit_spans(components, sizes, dbu, rows, settings["sram_name_pattern"], halo)
    row_ys = sorted({row[1] for row in rows})
    group_rows = (int(settings["core_rows"]) - 2) // grid_rows
    group_width = float(settings["spare_group_width"])
    row_height = tcl_round(float(settings["row_height"]) * dbu)

    def group_box(west, column_width, column, grid_row):
        first_row = grid_row * group_rows + group_rows // 2
        x0 = tcl_round(west + (column + 0.5) * column_width - group_width * dbu / 2)
        return x0, row_ys[first_row], x0 + tcl_round(group_width * dbu), row_ys[first_row + 1] + row_height

    macro_boxes = []
    for component in components.values():
        if component[0] in blocks and component[2]:
            box = box_of(component, sizes, dbu)
            macro_boxes.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
    groups, columns_of = planned_groups(spans, dbu, pitch, grid_rows, group_box, macro_boxes)
    for unit, (west, east) in spans.items():
        print(f"check_spares: region {unit} {west / dbu:.2f} to {east / dbu:.2f} um, {columns_of[unit]} columns")

    # Check the patch cells and compare every spare with the base
    if used:
        for spare, master in used.items():
            match = GROUP_NAME.match(spare)
            if spare not in components:
                renamed = f" or as {registers[spare]}" if spare in registers else ""
                failures.append(f"used: {spare} is missing from the layout{renamed}")
            elif not match or match.group(1) not in groups or components[spare][0] == tie_cell:
                failures.append(f"used: {spare} is no spare gate or flop of a planned group")
            elif components[spare][0] != master:
                failures.append(f"used: {spare} is {components[spare][0]}, not {master} as in the patch")
        print(f"check_spares: reading the base {args.base}")
        base = {name: value for name, value in read_places(args.base).items() if name.startswith("spare_")}
        for spare in sorted(set(used) - set(base)):
            failures.append(f"used: {spare} is not in the base layout")
        def where(value):
            master, status, place = value
            return f"{master} {status} at {place[0] / dbu:.3f} {place[1] / dbu:.3f} {place[2]}" if place else f"{master} {status}"

        for name, value in sorted(base.items()):
            if name in spares and spares[name] != value:
                failures.append(f"place: {name} is {where(spares[name])}, in the base {where(value)}")
        print(f"check_spares: {len(base)} spare cells in the base, {len(used)} used by the patch")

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
        if not match or name in used:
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

    # Check the used spares' pins and the patch's own nets
    all_tie_nets = {f"{group}_low{tie}" for group in groups for tie in (0, 1)}
    pins_of = defaultdict(dict)
    if used:
        for net, pins in nets.items():
            for owner, pin in pins:
                pins_of[owner][pin] = net
    for name in sorted(set(used) & set(spares)):
        master = spares[name][0]
        for pin, direction in directions[master].items():
            net = pin_net.get((name, pin))
            if pin in ("VDD", "VSS"):
                continue
            if net in all_tie_nets:
                failures.append(f"used: {name} {pin} is still on the tie net {net}")
            elif pin == "CLK" and master.startswith(("SDF", "ICG")):
                if net is None or not on_clock(net):
                    failures.append(f"used: {name} CLK is on {net}, not on the clock")
            elif direction == "OUTPUT" and (net is None or len(nets[net]) < 2):
                failures.append(f"used: {name} {pin} drives no load")
            elif net is None:
                failures.append(f"used: {name} {pin} is open")
        for pin, spec in connections.get(name, {}).items():
            if spec.startswith("new:") and pin_net.get((name, pin)) != spec[4:]:
                failures.append(f"patch: {name} {pin} is on {pin_net.get((name, pin))}, not on {spec[4:]}")
    for port, spec in outputs.items():
        buffer = driver.get(pins_of["PIN"].get(port), (None,))[0]
        if port not in pins_of["PIN"]:
            failures.append(f"patch: no port {port} in the layout")
        elif spec.startswith("new:") and pins_of[buffer].get("A") != spec[4:]:
            failures.append(f"patch: {port} is not driven from {spec[4:]} through its output buffer")

    # Keep the spare flops off the chains
    flops = [name for name, value in spares.items() if value[0].startswith("SDF") and name not in used]
    chained = [name for name in flops if pin_net.get((name, "QN")) is not None
               or not str(pin_net.get((name, "SI"))).startswith("spare_")]
    failures += [f"scan: {name} is on a scan chain" for name in chained]
    if not used:
        print(f"check_spares: {len(flops)} spare flops, {len(chained)} on a scan chain")

    # Find each used flop on a chain
    if used:
        used_flops = sorted(name for name in used if name in spares and spares[name][0].startswith("SDF"))
        stitched = [name for name in used_flops if on_chain(name, nets, components, pins_of, driver, repeater_input)]
        failures += [f"scan: {name} is not on a scan chain" for name in used_flops if name not in stitched]
        print(f"check_spares: {len(flops)} free spare flops, {len(chained)} of them on a scan chain, "
              f"{len(used_flops)} used, {len(stitched)} of them on a scan chain")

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

    # Count free and used spares by unit
    roles = {}
    if used:
        for name in sorted(set(used) & set(spares)):
            driven = sorted(net for (owner, pin), net in pin_net.items()
                            if owner == name and directions[spares[name][0]].get(pin) == "OUTPUT")
            roles[name] = registers.get(name) or f"{spares[name][0]} driving {' '.join(driven) or 'nothing'}"
            print(f"check_spares: used {name} as {roles[name]}")
        free = Counter()
        taken = defaultdict(Counter)
        for name, (master, _, _) in spares.items():
            match = GROUP_NAME.match(name)
            if master == tie_cell or not match or match.group(1) not in groups:
                continue
            label = groups[match.group(1)][0]
            if name in roles:
                taken[label][master.split("_")[0]] += 1
            else:
                free[label] += 1
        print()
        print(f"{'unit':<10}{'free':>6}{'used':>6}  used by master")
        for unit in units:
            masters = ", ".join(f"{master} {count}" for master, count in sorted(taken[unit].items()))
            print(f"{unit:<10}{free[unit]:>6}{sum(taken[unit].values()):>6}  {masters}".rstrip())
        print(f"{'total':<10}{sum(free.values()):>6}{len(roles):>6}")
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
            source = f" with {os.path.basename(args.used)}" if used else ""
            map_file.write(f"# Generated by scripts/spare_map.py from {os.path.basename(args.design)}{source}\n")
            map_file.write("instance,master,unit,group,x,y,use,became\n" if used else "instance,master,unit,group,x,y\n")
            for name in sorted(spares):
                match = GROUP_NAME.match(name)
                master, _, place = spares[name]
                label = groups[match.group(1)][0] if match and match.group(1) in groups else ""
                group = match.group(1) if match else ""
                x, y = (f"{place[0] / dbu:.3f}", f"{place[1] / dbu:.3f}") if place else ("", "")
                extra = f",{'used' if name in roles else 'free'},{roles.get(name, '')}" if used else ""
                map_file.write(f"{name},{master},{label},{group},{x},{y}{extra}\n")
        print(f"check_spares: wrote {len(spares)} spare cells to {args.map}")

    # Give the verdict
    for text in failures[:20]:
        print(f"check_spares:   {text}")
    if failures:
        kinds = Counter(text.split(":")[0] for text in failures)
        print(f"check_spares: FAIL {len(failures)} faults ({', '.join(f'{kind} {count}' for kind, count in kinds.items())})")
        return 1
    share = f" ({len(roles)} used by {os.path.basename(args.used)})" if used else ""
    print(f"check_spares: PASS {len(groups)} groups of {group_size} cells, {len(spares)} spare cells{share}, "
          f"largest distance {distance:.2f} um (at most {max_distance:g} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
