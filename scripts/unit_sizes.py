#!/usr/bin/env python3
# Unit sizes

import argparse
import os
import re
import sys
from collections import defaultdict, deque

UNITS = ["ingress", "lane 0", "lane 1", "lane 2", "lane 3", "scan unit", "egress", "control"]
EXTRA = ["clock tree", "scan ports", "tie cells", "unloaded", "spare cells", "other"]
PHYSICAL = ["fill", "decap", "tap"]

CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF|fakeram)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")

# Bits of the cone masks: one per unit, then the clock and scan pins
CLOCK_BIT = 1 << len(UNITS)
SCAN_BIT = 1 << (len(UNITS) + 1)
UNIT_MASK = CLOCK_BIT - 1


def unit_of_name(name):
    if name.startswith("u_ingress."):
        return "ingress"
    match = re.match(r"region\[(\d+)\]\.", name)
    if match:
        return f"lane {match.group(1)}"
    if name.startswith(("u_carry.", "u_centre_clock_gate.", "total_", "product_total_", "lane_factor_")):
        return "scan unit"
    if name.startswith("u_egress."):
        return "egress"
    if name.startswith("u_control."):
        return "control"
    return None


def unit_of_port(port):
    if port.startswith("ingress_"):
        return "ingress"
    if port.startswith("egress_"):
        return "egress"
    if port == "rst_n":
        return "control"
    return None


def read_lef(paths):
    sizes = {}
    directions = defaultdict(dict)
    macro = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, directions


def read_verilog(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    connections = []
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", body, re.M):
        ports[match.group(3)] = match.group(1)
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        instances[name] = master
        for pin, nets in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            for net in nets.strip("{} ").split(","):
                net = net.strip()
                if net and "'" not in net:
                    connections.append((net, name, pin))

    # Tie nets named after ports to the ports
    for net in {connection[0] for connection in connections}:
        port = re.sub(r"\[\d+\]$", "", net)
        if port in ports:
            connections.append((net, "PIN", port))
    return instances, connections, {}, ports


def read_def(path):
    instances = {}
    places = {}
    connections = []
    ports = {}
    section = None
    net = None
    in_connections = False
    unescape = re.compile(r"\\(.)")
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                name = unescape.sub(r"\1", words[1])
                instances[name] = words[2]
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("(")
                    places[name] = (int(words[at + 1]), int(words[at + 2]), words[at + 4])
            elif section == "PINS" and words[0] == "-":
                ports[words[1]] = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "input"
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    in_connections = True
                    words = words[2:]
                elif words[0] in ("+", "NEW") or not in_connections:
                    in_connections = False
                    continue
                for at, word in enumerate(words):
                    if word == "+" or word == ";":
                        in_connections = False
                        break
                    if word == "(" and at + 2 < len(words):
                        owner = unescape.sub(r"\1", words[at + 1])
                        connections.append((net, owner, words[at + 2]))
    return instances, connections, places, ports


def classify(instances, connections, ports, directions):
    names = {}
    physical = {}
    for name, master in instances.items():
        if master.startswith("FILLER"):
            physical[name] = "fill"
        elif master.startswith("DECAP"):
            physical[name] = "decap"
        elif master.startswith("TAPCELL"):
            physical[name] = "tap"
        elif name.startswith("spare_"):
            names[name] = "spare cells"
        else:
            names[name] = unit_of_name(name)
            if names[name] is None and ("." in name or SEQUENTIAL.match(master)):
                names[name] = "other"

    # Gather the drivers and loads of every net
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for net, owner, pin in connections:
        if owner == "PIN":
            if ports.get(pin) == "output":
                loads[net].append((None, pin))
            else:
                drivers[net].append((None, pin))
            continue
        if owner not in names:
            continue
        base = re.sub(r"\[\d+\]$", "", pin)
        direction = directions.get(instances[owner], {}).get(base, "INPUT")
        if direction == "OUTPUT":
            drivers[net].append((owner, base))
        elif direction == "INPUT":
            loads[net].append((owner, base))

    # Order the unnamed combinational cells from inputs to outputs
    free = {name for name, unit in names.items() if unit is None and not SEQUENTIAL.match(instances[name])}
    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for net, net_drivers in drivers.items():
        for driver, _ in net_drivers:
            if driver in free:
                for load, _ in loads[net]:
                    if load in free:
                        fanout[driver].add(load)
                        fanin[load].add(driver)
    pending = {name: len(fanin[name]) for name in free}
    queue = deque(name for name, count in pending.items() if count == 0)
    order = []
    while queue:
        name = queue.popleft()
        order.append(name)
        for load in fanout[name]:
            pending[load] -= 1
            if pending[load] == 0:
                queue.append(load)
    if len(order) != len(free):
        print(f"unit_sizes: {len(free) - len(order)} cells sit on combinational loops")

    bit = {unit: 1 << index for index, unit in enumerate(UNITS)}
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for net, net_drivers in drivers.items():
        for driver, _ in net_drivers:
            if driver in free:
                outputs[driver].append(net)
    for net, net_loads in loads.items():
        for load, _ in net_loads:
            if load in free:
                inputs[load].append(net)

    # Collect the units that each cell feeds, ending at registers, macros, clock gates and ports
    forward = {}
    for name in reversed(order):
        mask = 0
        for net in outputs[name]:
            for load, pin in loads[net]:
                if load is None:
                    port_unit = unit_of_port(pin)
                    mask |= bit[port_unit] if port_unit else SCAN_BIT
                elif load in free:
                    mask |= forward.get(load, 0)
                elif pin in CLOCK_PINS:
                    mask |= CLOCK_BIT
                elif pin in SCAN_PINS:
                    mask |= SCAN_BIT
                elif names[load] in bit:
                    mask |= bit[names[load]]
        forward[name] = mask

    # Collect the units that drive each cell
    backward = {}
    for name in order:
        mask = 0
        for net in inputs[name]:
            for driver, pin in drivers[net]:
                if driver is None:
                    port_unit = unit_of_port(pin)
                    mask |= bit[port_unit] if port_unit else 0
                elif driver in free:
                    mask |= backward.get(driver, 0)
                elif names[driver] in bit:
                    mask |= bit[names[driver]]
        backward[name] = mask

    # Give each cell the unit that it feeds, else the one that drives it
    single = {mask: unit for unit, mask in bit.items()}
    for name in free:
        feeds = forward.get(name, 0)
        fed_by = backward.get(name, 0)
        if feeds & UNIT_MASK in single:
            names[name] = single[feeds & UNIT_MASK]
        elif feeds & UNIT_MASK == 0 and feeds & CLOCK_BIT and not feeds & SCAN_BIT:
            names[name] = "clock tree"
        elif name not in forward:
            names[name] = "other"
        elif feeds == 0:
            names[name] = "unloaded"
        elif fed_by & UNIT_MASK in single:
            names[name] = single[fed_by & UNIT_MASK]
        elif feeds & UNIT_MASK == 0 and feeds & SCAN_BIT:
            names[name] = "scan ports"
        elif not inputs[name]:
            names[name] = "tie cells"
        else:
            names[name] = "other"
    return {**names, **physical}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="synthesized netlist (.v) or placed DEF (.def)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--map", help="write each placed instance with its unit and box")
    parser.add_argument("--assign", help="write each instance with its unit, for the placement regions")
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    lef_files = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lef_files.append(os.path.join(lef_dir, os.environ.get("SRAM_MACRO", "fakeram7_64x256") + ".lef"))
    for path in [args.design] + lef_files:
        if not os.path.isfile(path):
            print(f"unit_sizes: missing {path}")
            return 1

    print(f"unit_sizes: reading {args.design}")
    sizes, directions = read_lef(lef_files)
    if args.design.endswith(".def"):
        instances, connections, places, ports = read_def(args.design)
    else:
        instances, connections, places, ports = read_verilog(args.design)
    if not instances:
        print(f"unit_sizes: no instances in {args.design}")
        return 1
    unknown = sorted({master for master in instances.values() if master not in sizes})
    if unknown:
        print(f"unit_sizes: masters without a LEF size: {' '.join(unknown[:5])}")
        return 1
    print(f"unit_sizes: {len(instances)} instances, {len(connections)} pin connections")
    units = classify(instances, connections, ports, directions)

    # Sum cells, registers and area by unit
    cells = defaultdict(int)
    registers = defaultdict(int)
    area = defaultdict(float)
    for name, master in instances.items():
        unit = units[name]
        width, height = sizes[master]
        cells[unit] += 1
        area[unit] += width * height
        if REGISTER.match(master):
            registers[unit] += 1

    # Print the table
    rows = [row for row in UNITS + EXTRA + PHYSICAL if cells[row] or row in UNITS or row == "other"]
    header = ("Unit", "Cells", "Registers", "Area (µm²)")
    lines = [(row, f"{cells[row]:,}", f"{registers[row]:,}", f"{area[row]:,.1f}") for row in rows]
    lines.append(("total", f"{sum(cells.values()):,}", f"{sum(registers.values()):,}", f"{sum(area.values()):,.1f}"))
    widths = [max(len(header[column]), *(len(line[column]) for line in lines)) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print()
    print(rule)
    print("  ".join(header[column].ljust(widths[column]) if column == 0 else header[column].rjust(widths[column]) for column in range(4)))
    print(rule)
    for line in lines:
        if line[0] == "total":
            print(rule.replace("=", "-"))
        print("  ".join(line[column].ljust(widths[column]) if column == 0 else line[column].rjust(widths[column]) for column in range(4)))
    print(rule)
    print()

    # Write the boxes for the picture
    if args.map:
        with open(args.map, "w") as map_file:
            for name, (x, y, orientation) in places.items():
                width, height = sizes[instances[name]]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                kind = "macro" if instances[name].startswith("fakeram") else "cell"
                map_file.write(f"{units[name].replace(' ', '_')} {kind} {x} {y} {round(width * 1000)} {round(height * 1000)}\n")
        print(f"unit_sizes: wrote {len(places)} boxes to {args.map}")

    # Write the units for the placement regions
    if args.assign:
        with open(args.assign, "w") as assign_file:
            for name in instances:
                assign_file.write(f"{name} {units[name].replace(' ', '_')}\n")
        print(f"unit_sizes: wrote {len(instances)} units to {args.assign}")

    if cells["other"]:
        examples = [name for name in instances if units[name] == "other"][:5]
        print(f"unit_sizes: {cells['other']} cells match no unit, for example {' '.join(examples)}")
        return 1
    print("unit_sizes: every cell is in a unit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
