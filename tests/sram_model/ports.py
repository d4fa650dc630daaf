#!/usr/bin/env python3
# SRAM model ports against the kit's views

import re
import sys


def bus_name(pin):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
    return match.group(1), int(match.group(2) or 0)


def group_body(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    return text[start:]


def read_model(path):
    text = open(path).read()
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"{path}: no module header")
    ports = {}
    order = []
    problems = []
    for line in header.group(2).splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+),?", line)
        if not match:
            problems.append(f"unparsed port line in {path}: {line}")
            continue
        width = int(match.group(2)) + 1 if match.group(2) else 1
        ports[match.group(3)] = (match.group(1), width)
        order.append(match.group(3))
    depth = re.search(r"^\s*logic\s*\[\d+:0\]\s*memory\s*\[(\d+)\];", text, re.M)
    if not depth:
        problems.append(f"no memory array in {path}")
    return header.group(1), ports, order, int(depth.group(1)) if depth else 0, problems


def read_lef(path, macro):
    ports = {}
    supplies = []
    properties = {}
    problems = []
    inside = False
    pin = None
    direction = use = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[:1] == ["PROPERTY"]:
            properties[words[1]] = words[2]
        elif words[:1] == ["PIN"]:
            pin, direction, use = words[1], None, None
        elif pin and words[:1] == ["DIRECTION"]:
            direction = words[1].lower()
        elif pin and words[:1] == ["USE"]:
            use = words[1]
        elif pin and words == ["END", pin]:
            if use in ("POWER", "GROUND"):
                supplies.append(pin)
            elif direction is None:
                problems.append(f"LEF pin {pin} has no direction")
            else:
                name, index = bus_name(pin)
                ports.setdefault(name, (direction, set()))[1].add(index)
                if ports[name][0] != direction:
                    problems.append(f"LEF bus {name} mixes directions")
            pin = None
        elif words[:2] == ["END", macro]:
            break
    if not ports:
        problems.append(f"no macro {macro} with pins in {path}")
    widths = {}
    for name, (direction, indices) in ports.items():
        if indices != set(range(len(indices))):
            problems.append(f"LEF bus {name} has bits {sorted(indices)}")
        widths[name] = (direction, len(indices))
    return widths, supplies, properties, problems


def read_liberty(path, cell):
    text = open(path).read()
    problems = []
    types = {}
    for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
        if width:
            types[match.group(1)] = int(width.group(1))
        else:
            problems.append(f"Liberty type {match.group(1)} has no bit_width")
    start = re.search(r"\bcell\s*\(\s*" + cell + r"\s*\)", text)
    if not start:
        return {}, {}, [f"no cell {cell} in {path}"]
    body = group_body(text, start.start())
    ports = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", body):
        group = group_body(body, match.start())
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", group, re.M)
        if not direction:
            problems.append(f"Liberty {match.group(1)} {match.group(2)} has no direction")
            continue
        width = 1
        if match.group(1) == "bus":
            bus_type = re.search(r"bus_type\s*:\s*(\w+)", group)
            if not bus_type or bus_type.group(1) not in types:
                problems.append(f"Liberty bus {match.group(2)} has no known bus_type")
                continue
            width = types[bus_type.group(1)]
        ports[match.group(2)] = (direction.group(1), width)
    memory = {}
    memory_group = re.search(r"\bmemory\s*\(\s*\)\s*\{([^}]*)\}", body)
    if memory_group:
        memory = dict(re.findall(r"(\w+)\s*:\s*(\w+)\s*;", memory_group.group(1)))
    else:
        problems.append(f"no memory group in the Liberty cell {cell}")
    return ports, memory, problems


def read_kit_order(path, module):
    text = open(path).read()
    header = re.search(r"\bmodule\s+" + module + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        return []
    return [re.findall(r"\w+", item)[-1] for item in header.group(1).split(",") if item.strip()]


def main():
    model_path, lef_path, liberty_path, kit_path = sys.argv[1:5]

    # Read every view
    name, ports, order, depth, problems = read_model(model_path)
    lef, supplies, properties, lef_problems = read_lef(lef_path, name)
    liberty, memory, liberty_problems = read_liberty(liberty_path, name)
    kit_order = read_kit_order(kit_path, name)
    problems += lef_problems + liberty_problems

    # Compare names, directions and widths
    for view, pins in (("LEF", lef), ("Liberty", liberty)):
        for port in sorted(set(ports) | set(pins)):
            if port not in pins:
                problems.append(f"{port} is a model port, but not a {view} pin")
            elif port not in ports:
                problems.append(f"{view} pin {port} is not a model port")
            elif pins[port] != ports[port]:
                problems.append(f"{port}: model {ports[port][0]} of {ports[port][1]} bits, {view} {pins[port][0]} of {pins[port][1]} bits")

    # Compare the order with the kit's Verilog
    if order != kit_order:
        problems.append(f"port order {' '.join(order)}, the kit's Verilog has {' '.join(kit_order) or 'no header'}")

    # Compare the size with the LEF and the Liberty
    words = 1 << ports.get("addr_in", ("", 0))[1]
    bits = ports.get("rd_out", ("", 0))[1]
    sizes = [
        ("model memory words", depth, words),
        ("LEF depth", int(properties.get("depth", -1)), words),
        ("LEF width", int(properties.get("width", -1)), bits),
        ("Liberty words", 1 << int(memory.get("address_width", 0)), words),
        ("Liberty word_width", int(memory.get("word_width", -1)), bits),
        ("macro name", name, f"fakeram7_{words}x{bits}"),
    ]
    for label, value, wanted in sizes:
        if value != wanted:
            problems.append(f"{label} is {value}, the model's ports give {wanted}")

    for problem in problems:
        print(f"{name}: ports: {problem}")
    if problems:
        print(f"{name}: ports: {len(problems)} differences from the kit's views")
        sys.exit(1)
    print(f"{name}: ports: {len(ports)} ports match the LEF and the Liberty, in the kit's order, "
          f"{words} words of {bits} bits (supply pins {' '.join(supplies)} are not modelled)")


if __name__ == "__main__":
    main()
