#!/usr/bin/env python3
# Functional ECO patch from two synthesized netlists

import argparse
import glob
import gzip
import json
import math
import re
import sys

import numpy

WORDS = 64
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")

# The spare flop, and the register masters that it stands for as the scan swap does
# The spare flop hangs on the clock root, so a new register must take the clock port itself, not a gated or
# inverted copy.
SPARE_FLOP = "SDFHx1_ASAP7_75t_R"
SPARE_FLOP_TWINS = ("DFFHQNx1_", "DFFHQNx2_", "DFFHQNx3_")


# Liberty functions of the cells

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = direction = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {"inputs": [], "outputs": {}})
                    pin = None
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    direction = match.group(1)
                    if direction == "input" and pin not in cells[cell]["inputs"]:
                        cells[cell]["inputs"].append(pin)
                    elif direction == "output":
                        cells[cell]["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin and direction == "output":
                    cells[cell]["outputs"][pin] = match.group(1)
    return cells


def python_expression(function):
    text = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"pins['\1']", text)
    text = re.sub(r"(?<![\w'])0(?![\w'])", "zero", text)
    return re.sub(r"(?<![\w'])1(?![\w'])", "one", text)


COMPILED = {}
ZERO = numpy.zeros(WORDS, dtype=numpy.uint64)
ONE = ~ZERO


def evaluate(function, inputs):
    if function not in COMPILED:
        COMPILED[function] = compile(python_expression(function).strip(), function, "eval")
    return eval(COMPILED[function], {}, {"pins": inputs, "zero": ZERO, "one": ONE}) | ZERO


def verilog_expression(function, names):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda match: names[match.group(1)], text)


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


# Netlist reading

def read_netlist(path):
    text = open(path).read()
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S).group(1)
    ports = {"input": [], "output": []}
    instances = {}
    statements = re.findall(r"((?:\\\S+|[^;])+);", body)
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            declaration = words[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in re.split(r"\s*,\s*", names.strip()):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[words[0]].append(f"{name}[{bit}]")
            else:
                for name in re.split(r"\s*,\s*", declaration.strip()):
                    ports[words[0]].append(name)
            continue
        if words[0] in ("wire", "inout", "assign"):
            if words[0] == "assign":
                raise SystemExit(f"eco patch: assign statements are not read ({path})")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco patch: unread statement in {path}: {statement[:80]}")
        master, name, connections = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit[1:] if bit.startswith("\\") else bit
            else:
                pins[pin] = net[1:] if net.startswith("\\") else net
        instances[name] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                raise SystemExit(f"eco patch: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if pin.split("[")[0] in cells[master]["outputs"] and net:
                    self.driver[net] = (name, pin)

    # Name the leaves: inputs and sequential outputs
    def leaf_of(self, net):
        if net in self.ports["input"]:
            return f"port:{net}"
        if net not in self.driver:
            return f"undriven:{net}"
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if is_sequential(master) or self.cells[master]["outputs"][pin.split("[")[0]] is None:
            return f"cell:{name}/{pin}"
        return None

    # Evaluate every net on random leaf values
    def simulate(self, leaf_values):
        values = {}
        order = []
        state = {}

        def visit(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                leaf = self.leaf_of(current)
                if leaf is not None:
                    values[current] = leaf_values(leaf)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                master, pins = self.instances[name]
                pending = [pins[p] for p in self.cells[master]["inputs"] if pins.get(p) and pins[p] not in values]
                if state.get(current) == "open" or not pending:
                    function = self.cells[master]["outputs"][pin]
                    inputs = {p: values[pins[p]] for p in self.cells[master]["inputs"] if pins.get(p)}
                    values[current] = evaluate(function, inputs)
                    stack.pop()
                    continue
                state[current] = "open"
                stack.extend(pending)
        self.visit = visit
        return values

    # Collect the cone of a net back to its leaves
    def cone(self, net):
        gates, leaves, stack, seen = [], set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf_of(current)
            if leaf is not None:
                leaves.add((leaf, current))
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            if name not in gates:
                gates.append(name)
            stack.extend(pins[p] for p in self.cells[master]["inputs"] if pins.get(p))
        return gates, leaves


def random_source(seed):
    cache = {}

    def values(leaf):
        if leaf not in cache:
            generator = numpy.random.default_rng(abs(hash((seed, leaf))) % (2**32))
            cache[leaf] = generator.integers(0, 2**64, size=WORDS, dtype=numpy.uint64)
        return cache[leaf]
    return values


# Targets: inputs of sequential cells and output ports
def targets(netlist):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if is_sequential(master):
            for pin, net in pins.items():
                if pin.split("[")[0] in netlist.cells[master]["inputs"] and net and pin not in ("CLK", "clk"):
                    found[f"cell:{name}/{pin}"] = net
    for port in netlist.ports["output"]:
        found[f"port:{port}"] = port
    return found


def compare(old, new):
    source = random_source(1)
    old_values = old.simulate(source)
    new_values = new.simulate(source)
    old_targets = targets(old)
    new_targets = targets(new)
    changed, added, removed = [], [], []
    for key, net in sorted(new_targets.items()):
        if key not in old_targets:
            added.append(key)
            continue
        old.visit(old_targets[key])
        new.visit(net)
        if not numpy.array_equal(old_values[old_targets[key]], new_values[net]):
            changed.append(key)
    for key in sorted(old_targets):
        if key not in new_targets:
            removed.append(key)
    return changed, added, removed


def write_cone(new, keys, added, cone_path, info_path):
    new_targets = targets(new)
    gates, leaves = [], set()
    for key in keys:
        target_gates, target_leaves = new.cone(new_targets[key])
        gates.extend(g for g in target_gates if g not in gates)
        leaves |= target_leaves
    names = {}

    def local(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    inputs = sorted(leaves)
    lines = []
    info = {"inputs": {}, "outputs": {}, "registers": {}, "changed_registers": []}
    for leaf, net in inputs:
        info["inputs"][local(net)] = leaf
    for key in keys:
        info["outputs"][local(new_targets[key]) + "_out"] = key
    for key in keys:
        if key.startswith("cell:"):
            name = key[5:].rsplit("/", 1)[0]
            if key in added:
                info["registers"][name] = new.instances[name][0]
            elif name not in info["changed_registers"]:
                info["changed_registers"].append(name)
    ports = list(info["inputs"]) + list(info["outputs"])
    lines.append("module eco_cone (" + ", ".join(ports) + ");")
    for port in info["inputs"]:
        lines.append(f"  input {port};")
    for port in info["outputs"]:
        lines.append(f"  output {port};")
    for name in gates:
        master, pins = new.instances[name]
        for pin, function in new.cells[master]["outputs"].items():
            if pins.get(pin):
                local_pins = {p: local(pins[p]) for p in new.cells[master]["inputs"] if pins.get(p)}
                lines.append(f"  wire {local(pins[pin])};")
                lines.append(f"  assign {local(pins[pin])} = {verilog_expression(function, local_pins)};")
    for key in keys:
        lines.append(f"  assign {local(new_targets[key])}_out = {local(new_targets[key])};")
    lines.append("endmodule")
    with open(cone_path, "w") as handle:
        handle.write("// Generated by scripts/eco_patch.py: the changed cones of the new netlist\n")
        handle.write("\n".join(lines) + "\n")
    info["gates"] = len(gates)
    with open(info_path, "w") as handle:
        json.dump(info, handle, indent=1)
    return gates, inputs


# Placement of the base layout
def read_def_components(path):
    places = {}
    pins = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "pins":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    current = match.group(1)
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    pins[current] = (int(match.group(1)), int(match.group(2)))
    return places, pins


def bind(mapped_path, info_path, def_path, used_path, patch_path, cells, unit):
    info = json.load(open(info_path))
    ports, instances = read_netlist(mapped_path)
    places, pin_places = read_def_components(def_path)
    used = set()
    if used_path:
        for line in open(used_path):
            if line.strip() and not line.startswith("#"):
                used.add(line.split()[0])

    # Locate the leaves and the loads in the base layout
    def where(reference):
        kind, name = reference.split(":", 1)
        if kind == "port":
            base = re.sub(r"\[(\d+)\]$", r"[\1]", name)
            if base not in pin_places:
                raise SystemExit(f"eco patch: no pin {name} in {def_path}")
            return pin_places[base]
        instance = name.rsplit("/", 1)[0]
        if instance not in places:
            return None
        return places[instance][1:]

    spares = {}
    for name, (master, x, y) in places.items():
        if name.startswith("spare_") and not master.startswith("TIE") and name not in used:
            spares.setdefault(master, []).append((name, x, y))

    # Pick the free spare flop nearest the register's data sources
    points = {}
    for port, reference in info["inputs"].items():
        point = where(reference)
        if point:
            points[port] = point
    patch = []
    taken = set()

    # Take the unit's own spares first and the nearest other group's only when they run out
    def nearest(master, point):
        choices = [s for s in spares.get(master, []) if s[0] not in taken and s[0].startswith(f"spare_{unit}_")]
        if not choices:
            choices = [s for s in spares.get(master, []) if s[0] not in taken]
        if not choices:
            raise SystemExit(f"eco patch: no free spare of {master}")
        best = min(choices, key=lambda s: math.hypot(s[1] - point[0], s[2] - point[1]))
        taken.add(best[0])
        return best

    def centre(values):
        values = [v for v in values if v]
        if not values:
            raise SystemExit("eco patch: a patch cell has no placed neighbour")
        return (sum(v[0] for v in values) / len(values), sum(v[1] for v in values) / len(values))

    register_spares = {}
    for register, master in info["registers"].items():
        sources = [points.get(p) for p, r in info["inputs"].items() if not r.startswith(f"cell:{register}/")]
        spare = nearest(SPARE_FLOP, centre(sources))
        register_spares[register] = spare
        points[f"register:{register}"] = spare[1:]
        patch.append(f"register {register} {spare[0]} {SPARE_FLOP}")
        for port, reference in info["inputs"].items():
            if reference.startswith(f"cell:{register}/"):
                points[port] = spare[1:]

    # Bind the mapped gates in order of their inputs
    nets_of = {}
    register_nets = {}
    for register in register_spares:
        register_nets[register] = f"new:eco_net_{len(register_nets)}"
    for port, reference in info["inputs"].items():
        if reference.startswith("cell:") and reference[5:].rsplit("/", 1)[0] in register_spares:
            nets_of[port] = register_nets[reference[5:].rsplit("/", 1)[0]]
        else:
            nets_of[port] = f"base:{reference}"
    for register, spare in register_spares.items():
        patch.append(f"connect {spare[0]} QN {register_nets[register]}")
    new_nets = len(register_nets)
    pending = dict(instances)
    bound = {}
    while pending:
        progress = False
        for name, (master, pins) in sorted(pending.items()):
            if master not in cells:
                raise SystemExit(f"eco patch: mapped cell {master} is unknown")
            inputs = [pins[p] for p in cells[master]["inputs"] if p in pins]
            if not all(net in points for net in inputs):
                continue
            output_pin = next(p for p in cells[master]["outputs"])
            spare = nearest(master, centre([points[n] for n in inputs]))
            bound[name] = spare
            output_net = pins[output_pin]
            points[output_net] = spare[1:]
            if output_net not in nets_of:
                nets_of[output_net] = f"new:eco_net_{new_nets}"
                new_nets += 1
            patch.append(f"cell {spare[0]} {master}")
            for pin in cells[master]["inputs"]:
                if pin in pins:
                    patch.append(f"connect {spare[0]} {pin} {nets_of[pins[pin]]}")
            patch.append(f"connect {spare[0]} {output_pin} {nets_of[output_net]}")
            del pending[name]
            progress = True
        if not progress:
            raise SystemExit("eco patch: the mapped cone has a loop or an unread input: " + " ".join(pending))

    # Drive the targets
    for port, key in info["outputs"].items():
        source = nets_of.get(port)
        if source is None:
            raise SystemExit(f"eco patch: nothing drives {port} in {mapped_path}")
        if key.startswith("cell:"):
            register, pin = key[5:].rsplit("/", 1)
            if register in register_spares:
                patch.append(f"connect {register_spares[register][0]} {pin} {source}")
            elif register in places:
                patch.append(f"rewire {register} {pin} {source}")
            else:
                raise SystemExit(f"eco patch: {register} changed but is not in {def_path}")
        else:
            patch.append(f"output {key[5:]} {source}")

    with open(patch_path, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py: spare cells and connections of the patch\n")
        handle.write("\n".join(patch) + "\n")
    return patch


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    diff = sub.add_parser("diff")
    diff.add_argument("old")
    diff.add_argument("new")
    diff.add_argument("--libs", nargs="+", required=True)
    diff.add_argument("--cone", required=True)
    diff.add_argument("--info", required=True)
    mapped = sub.add_parser("bind")
    mapped.add_argument("mapped")
    mapped.add_argument("--libs", nargs="+", required=True)
    mapped.add_argument("--info", required=True)
    mapped.add_argument("--def", dest="def_path", required=True)
    mapped.add_argument("--used")
    mapped.add_argument("--patch", required=True)
    mapped.add_argument("--unit", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(sorted(path for pattern in arguments.libs for path in glob.glob(pattern)))
    if arguments.command == "diff":
        print(f"eco patch: reading {arguments.old} and {arguments.new}", flush=True)
        old = Netlist(arguments.old, cells)
        new = Netlist(arguments.new, cells)
        changed, added, removed = compare(old, new)
        print(f"eco patch: {len(changed)} changed, {len(added)} added and {len(removed)} removed targets")
        for label, keys in (("changed", changed), ("added", added), ("removed", removed)):
            for key in keys:
                print(f"eco patch:   {label} {key}")
        if removed:
            raise SystemExit("eco patch: FAIL, a metal-only change cannot remove a register or port")
        if not changed and not added:
            raise SystemExit("eco patch: FAIL, the two netlists are equal")
        refused = 0
        for key in added:
            if key.startswith("cell:"):
                name = key[5:].rsplit("/", 1)[0]
                master = new.instances[name][0]
                clock = new.instances[name][1].get("CLK", "")
                if not master.startswith(SPARE_FLOP_TWINS):
                    print(f"eco patch:   new register {name} is a {master}, which no spare cell can stand for")
                    refused += 1
                elif clock not in new.ports["input"]:
                    driver = new.driver.get(clock, ("nothing",))[0]
                    driver_master = new.instances[driver][0] if driver in new.instances else "nothing"
                    print(f"eco patch:   new register {name} is clocked through {driver} ({driver_master}), "
                          f"which no spare flop can follow")
                    refused += 1
        if refused:
            raise SystemExit(f"eco patch: FAIL, {refused} new registers that no spare flop can stand for")
        gates, inputs = write_cone(new, changed + added, set(added), arguments.cone, arguments.info)
        print(f"eco patch: cone of {len(gates)} gates from {len(inputs)} leaves written to {arguments.cone}")
    else:
        patch = bind(arguments.mapped, arguments.info, arguments.def_path, arguments.used, arguments.patch, cells,
                     arguments.unit)
        for line in patch:
            print(f"eco patch: {line}")


if __name__ == "__main__":
    main()
