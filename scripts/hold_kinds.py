#!/usr/bin/env python3
# Hold buffer kinds

import argparse
import re
import sys
import time

TOKEN = re.compile(
    r"\\\S+"
    r"|//[^\n]*|/\*[\s\S]*?\*/|\(\*[\s\S]*?\*\)"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|\S"
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
CORNER_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PINS = {"register": "CLK", "gate": "CLK", "sram": "clk"}
PORT = -1
FREE = 1
UNTRACED = -1

KINDS = [
    ("scan", "scan link"),
    ("sram", "into an SRAM"),
    ("same", "functional, same gate"),
    ("across", "functional, across gates"),
    ("ports", "ports"),
    ("other", "other"),
]


class CheckError(Exception):
    pass


class Untraced(Exception):
    pass


def say(text):
    print(f"hold_kinds: {text}", flush=True)


def cell_class(master):
    base = CORNER_SUFFIX.sub("", master)
    if base == "assign" or base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "register"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith("fakeram"):
        return "sram"
    if base.startswith(("TIEHI", "TIELO")):
        return "tie"
    if base.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill"
    return "logic"


def base_pin(pin):
    return pin.split("[", 1)[0]


def shown(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, tokens):
        self.tokens = [token for token in tokens if not token.startswith(("//", "/*", "(*"))]
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.net_index = {}
        self.net_names = []
        self.names = []
        self.masters = []
        self.classes = []
        self.pins = []
        self.parse()
        self.tokens = None
        self.connect()

    # Parse tokens
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError("netlist ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 6):self.position])
            raise CheckError(f"expected '{expected}' but found '{token}' in '{context}'")
        return token

    def identifier(self, token):
        if token.startswith("\\"):
            return token[1:] if SIMPLE_NAME.fullmatch(token[1:]) else token
        if SIMPLE_NAME.fullmatch(token):
            return token
        context = " ".join(self.tokens[max(0, self.position - 6):self.position])
        raise CheckError(f"unexpected '{token}' in '{context}'")

    def span(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression(self):
        token = self.take()
        if token == "{":
            if self.peek() and self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if "'" in token:
            size = token.split("'", 1)[0]
            return [None] * (int(size) if size else 32)
        if token.isdigit():
            return [None] * 32
        name = self.identifier(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.ranges:
            return [f"{name}[{index}]" for index in self.ranges[name]]
        return [name]

    def add_instance(self, name, master, pins):
        self.names.append(name)
        self.masters.append(master)
        self.classes.append(cell_class(master))
        self.pins.append(pins)

    def parse(self):
        modules = 0
        ended = False
        while self.peek() is not None:
            token = self.take()
            if ended:
                raise CheckError(f"'{token}' after endmodule, the netlist must hold one flat module")
            if token == "module":
                modules += 1
                self.top = self.identifier(self.take())
                if self.peek() == "(":
                    self.take("(")
                    while self.peek() != ")":
                        self.take()
                    self.take(")")
                self.take(";")
            elif token in DECLARATIONS:
                if self.peek() == "wire":
                    self.take()
                indices = self.span() if self.peek() == "[" else None
                while True:
                    name = self.identifier(self.take())
                    if indices:
                        self.ranges[name] = indices
                    bits = [f"{name}[{index}]" for index in indices] if indices else [name]
                    if token in ("input", "inout"):
                        self.inputs += bits
                    if token in ("output", "inout"):
                        self.outputs += bits
                    separator = self.take()
                    if separator == ";":
                        break
                    if separator != ",":
                        raise CheckError(f"unexpected '{separator}' in the declaration of {shown(name)}")
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"assign of {len(right)} bits to {len(left)} bits")
                for target, source in zip(left, right):
                    self.add_instance(f"assign {target}", "assign", {"A": source, "Y": target})
            elif token == "endmodule":
                ended = True
            else:
                if not modules:
                    raise CheckError(f"'{token}' before the module header")
                master = self.identifier(token)
                if self.peek() == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        parameter = self.take()
                        depth += (parameter == "(") - (parameter == ")")
                name = self.identifier(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() != ".":
                        raise CheckError(f"{shown(name)} is connected by position")
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.add_instance(name, master, pins)
        if modules != 1:
            raise CheckError(f"{modules} modules found, the netlist must hold one flat module")
        if not ended:
            raise CheckError("the netlist ends before endmodule")

    # Index nets by number
    def net(self, name):
        number = self.net_index.get(name)
        if number is None:
            number = len(self.net_names)
            self.net_index[name] = number
            self.net_names.append(name)
            self.drivers.append([])
            self.loads.append([])
        return number

    def connect(self):
        self.drivers = []
        self.loads = []
        for name in self.inputs:
            self.drivers[self.net(name)].append((PORT, name))
        for name in self.outputs:
            self.loads[self.net(name)].append((PORT, name))
        for instance, pins in enumerate(self.pins):
            for pin, name in pins.items():
                if name is None:
                    pins[pin] = None
                    continue
                number = self.net(name)
                pins[pin] = number
                if base_pin(pin) in OUTPUT_PINS:
                    self.drivers[number].append((instance, pin))
                else:
                    self.loads[number].append((instance, pin))
        shorted = [number for number, drivers in enumerate(self.drivers) if len(drivers) > 1]
        if shorted:
            names = ", ".join(shown(self.net_names[number]) for number in shorted[:5])
            raise CheckError(f"{len(shorted)} nets have more than one driver ({names})")

    def split_pins(self, instance):
        inputs = [net for pin, net in self.pins[instance].items() if base_pin(pin) not in OUTPUT_PINS]
        outputs = [net for pin, net in self.pins[instance].items() if base_pin(pin) in OUTPUT_PINS]
        return inputs, outputs


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.gate_bits = {}
        self.clock_memo = {}
        self.launch_memo = {}
        self.capture_memo = {}
        self.problems = {}

    def problem(self, net, reason):
        self.problems.setdefault(net, reason)
        return UNTRACED

    # Find the clock gate above a clock pin
    def clock_mask(self, instance):
        netlist = self.netlist
        net = netlist.pins[instance].get(CLOCK_PINS[netlist.classes[instance]])
        if net is None:
            return self.problem(None, f"{shown(netlist.names[instance])} has no clock connection")
        path = []
        while net not in self.clock_memo:
            path.append(net)
            drivers = netlist.drivers[net]
            if not drivers:
                mask = self.problem(net, f"clock net {shown(netlist.net_names[net])} has no driver")
                break
            source, pin = drivers[0]
            if source == PORT:
                mask = FREE if pin == "clk" else self.problem(net, f"clock from port {pin}")
                break
            kind = netlist.classes[source]
            if kind in ("buffer", "inverter"):
                inputs = netlist.split_pins(source)[0]
                if len(inputs) != 1 or inputs[0] is None or len(path) > 200:
                    mask = self.problem(net, f"clock path through {shown(netlist.names[source])} cannot be traced")
                    break
                net = inputs[0]
                continue
            if kind == "gate" and pin == "GCLK":
                mask = self.gate_bits.setdefault(source, 2 << len(self.gate_bits))
                break
            mask = self.problem(net, f"clock net {shown(netlist.net_names[net])} is driven by {shown(netlist.names[source])}")
            break
        else:
            mask = self.clock_memo[net]
        for step in path:
            self.clock_memo[step] = mask
        return mask

    # Collect launch clocks behind a net
    def launch_mask(self, net):
        netlist = self.netlist
        memo = self.launch_memo
        pending = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                mask = 0
                for source in netlist.split_pins(netlist.drivers[current][0][0])[0]:
                    if source is not None:
                        mask |= memo.get(source, UNTRACED)
                memo[current] = mask
                pending.discard(current)
                continue
            if current in memo:
                continue
            if current in pending:
                self.problem(current, f"combinational loop through net {shown(netlist.net_names[current])}")
                continue
            drivers = netlist.drivers[current]
            if not drivers:
                memo[current] = self.problem(current, f"net {shown(netlist.net_names[current])} has no driver")
                continue
            source, pin = drivers[0]
            if source == PORT:
                memo[current] = FREE
                continue
            kind = netlist.classes[source]
            if kind in ("register", "sram"):
                memo[current] = self.clock_mask(source)
            elif kind == "tie":
                memo[current] = 0
            elif kind in ("logic", "buffer", "inverter"):
                pending.add(current)
                stack.append((current, True))
                for input_net in netlist.split_pins(source)[0]:
                    if input_net is not None and input_net not in memo:
                        stack.append((input_net, False))
            else:
                memo[current] = self.problem(current, f"data net {shown(netlist.net_names[current])} is driven by {shown(netlist.names[source])}")
        return memo.get(net, UNTRACED)

    # Collect capture clocks ahead of a load pin
    def pin_capture(self, instance, pin):
        netlist = self.netlist

        # Ports launch and capture on the free clock because their delays are set on clk.
        if instance == PORT:
            return FREE, []
        kind = netlist.classes[instance]
        if kind in CLOCK_PINS:
            if base_pin(pin) == CLOCK_PINS[kind]:
                return UNTRACED, []
            return self.clock_mask(instance), []
        if kind in ("logic", "buffer", "inverter"):
            return None, [net for net in netlist.split_pins(instance)[1] if net is not None]
        return 0, []

    def capture_mask(self, net):
        netlist = self.netlist
        memo = self.capture_memo
        pending = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                mask = 0
                for instance, pin in netlist.loads[current]:
                    direct, outputs = self.pin_capture(instance, pin)
                    mask |= direct if direct is not None else 0
                    for output in outputs:
                        mask |= memo.get(output, UNTRACED)
                memo[current] = mask
                pending.discard(current)
                continue
            if current in memo:
                continue
            if current in pending:
                self.problem(current, f"combinational loop through net {shown(netlist.net_names[current])}")
                continue
            pending.add(current)
            stack.append((current, True))
            for instance, pin in netlist.loads[current]:
                for output in self.pin_capture(instance, pin)[1]:
                    if output not in memo:
                        stack.append((output, False))
        return memo.get(net, UNTRACED)

    # Follow one hold buffer to its chain ends
    def chain(self, hold):
        netlist = self.netlist
        name = shown(netlist.names[hold])
        inputs, outputs = netlist.split_pins(hold)
        if len(inputs) != 1 or inputs[0] is None:
            raise Untraced(f"{name} has no connected input")
        if len(outputs) != 1 or outputs[0] is None:
            raise Untraced(f"{name} has its output open")

        net = inputs[0]
        visited = {hold}
        while True:
            drivers = netlist.drivers[net]
            if not drivers:
                raise Untraced(f"net {shown(netlist.net_names[net])} before {name} has no driver")
            source, pin = drivers[0]
            if source != PORT and netlist.classes[source] == "buffer":
                if source in visited:
                    raise Untraced(f"buffer loop through {name}")
                visited.add(source)
                source_inputs = netlist.split_pins(source)[0]
                if len(source_inputs) != 1 or source_inputs[0] is None:
                    raise Untraced(f"buffer {shown(netlist.names[source])} before {name} has no connected input")
                net = source_inputs[0]
                continue
            start = (source, pin, net)
            break

        ends = []
        queue = [outputs[0]]
        while queue:
            net = queue.pop()
            if not netlist.loads[net]:
                raise Untraced(f"net {shown(netlist.net_names[net])} after {name} has no load")
            for instance, pin in netlist.loads[net]:
                if instance != PORT and netlist.classes[instance] == "buffer":
                    if instance in visited:
                        raise Untraced(f"buffer loop through {name}")
                    visited.add(instance)
                    following = netlist.split_pins(instance)[1]
                    if len(following) != 1 or following[0] is None:
                        raise Untraced(f"buffer {shown(netlist.names[instance])} after {name} has its output open")
                    queue.append(following[0])
                else:
                    ends.append((instance, pin))
        return start, ends

    # Sort one hold buffer into its kind
    def classify(self, hold):
        netlist = self.netlist
        start, ends = self.chain(hold)
        end_kinds = set()
        capture = 0
        stray = []
        for instance, pin in ends:
            kind = netlist.classes[instance] if instance != PORT else "port"
            if kind == "port":
                end_kinds.add("scan" if pin.startswith("scan_out") else "ports")
            elif kind == "register" and base_pin(pin) == "SI":
                end_kinds.add("scan")
            elif kind == "sram" and base_pin(pin) != "clk":
                end_kinds.add("sram")
            elif kind in CLOCK_PINS and base_pin(pin) == CLOCK_PINS[kind]:
                stray.append(f"{shown(netlist.names[instance])}/{pin}")
            elif kind in ("register", "gate"):
                end_kinds.add("functional")
                capture |= self.clock_mask(instance)
            elif kind in ("logic", "inverter"):
                end_kinds.add("functional")
                for output in netlist.split_pins(instance)[1]:
                    if output is not None:
                        capture |= self.capture_mask(output)
            else:
                stray.append(f"{shown(netlist.names[instance])}/{pin}")

        # Rank mixed chain ends by scan link, SRAM, port, then function
        if "scan" in end_kinds:
            return "scan", ends, ""
        if "sram" in end_kinds:
            return "sram", ends, ""
        if start[0] == PORT or "ports" in end_kinds:
            return "ports", ends, ""
        if "functional" not in end_kinds:
            return "other", ends, f"ends at {', '.join(stray[:3])}"

        # Compare launch and capture clocks
        # A chain ending at logic is captured by every register in the full forward cone of that logic. It counts
        # as same gate only when all its launching and capturing points hang below one clock gate, or all below none.
        launch = self.launch_mask(start[2])
        if launch == UNTRACED:
            raise Untraced(f"launch cone of {shown(netlist.names[hold])} cannot be traced")
        if capture == UNTRACED:
            raise Untraced(f"capture cone of {shown(netlist.names[hold])} cannot be traced")
        if launch == 0:
            return "other", ends, "launched by constants only"
        if capture == 0:
            return "other", ends, "reaches no register"
        if launch == capture and launch & (launch - 1) == 0:
            return "same", ends, ""
        return "across", ends, ""


def table(counts, endpoints, total, every_end):
    lines = [f"{'kind':<26} {'hold buffers':>12} {'share':>7} {'endpoints':>10}"]
    for key, label in KINDS:
        share = 100.0 * counts[key] / total
        lines.append(f"{label:<26} {counts[key]:>12,} {share:>6.1f}% {len(endpoints[key]):>10,}")
    lines.append(f"{'total':<26} {sum(counts.values()):>12,} {100.0:>6.1f}% {len(every_end):>10,}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed Verilog netlist")
    parser.add_argument("--out", help="write the table here as well")
    arguments = parser.parse_args()
    began = time.time()

    try:
        # Read the netlist
        say(f"reading {arguments.netlist}")
        try:
            with open(arguments.netlist) as stream:
                text = stream.read()
        except (OSError, UnicodeDecodeError) as error:
            raise CheckError(f"cannot read {arguments.netlist} ({error})")
        netlist = Netlist(TOKEN.findall(text))
        del text
        cells = len(netlist.names)
        placed = sum(1 for kind in netlist.classes if kind != "fill")
        say(f"read {cells:,} cells ({placed:,} without fill, decap and tap) and {len(netlist.net_names):,} nets")
        if "clk" not in netlist.inputs:
            raise CheckError("no clock port clk")

        # Map registers to clock gates
        tracer = Tracer(netlist)
        sequential = [instance for instance, kind in enumerate(netlist.classes) if kind in CLOCK_PINS]
        masks = [tracer.clock_mask(instance) for instance in sequential]
        free = sum(1 for mask in masks if mask == FREE)
        unknown = sum(1 for mask in masks if mask == UNTRACED)
        say(f"{len(sequential):,} registers, clock gates and SRAMs: {free:,} on the free clock, "
            f"{len(masks) - free - unknown:,} below {len(tracer.gate_bits):,} clock gates, {unknown:,} not traced")

        # Find the hold buffers
        holds = [instance for instance, name in enumerate(netlist.names) if shown(name).startswith("hold")]
        if not holds:
            raise CheckError("no hold buffers (no instance named hold*)")
        say(f"found {len(holds):,} hold buffers")

        # Trace and sort every hold buffer
        counts = {key: 0 for key, _ in KINDS}
        endpoints = {key: set() for key, _ in KINDS}
        others = []
        untraced = []
        for number, hold in enumerate(holds, 1):
            try:
                kind, ends, reason = tracer.classify(hold)
            except Untraced as error:
                untraced.append(str(error))
                continue
            counts[kind] += 1
            endpoints[kind].update(ends)
            if kind == "other":
                others.append(f"{shown(netlist.names[hold])} ({reason})")
            if number % 4000 == 0:
                say(f"traced {number:,} of {len(holds):,} hold buffers")
        say(f"traced {len(holds) - len(untraced):,} hold buffers in {time.time() - began:.0f} s")

        for line in others[:10]:
            say(f"other: {line}")
        if len(others) > 10:
            say(f"other: {len(others) - 10:,} more")
        if untraced:
            for line in untraced[:10]:
                say(f"untraced: {line}")
            for reason in list(tracer.problems.values())[:5]:
                say(f"untraced: {reason}")
            raise CheckError(f"{len(untraced):,} of {len(holds):,} hold buffers could not be traced")
        if sum(counts.values()) != len(holds):
            raise CheckError(f"{sum(counts.values()):,} hold buffers sorted, but {len(holds):,} are in the netlist")

        # Print and write the table
        every_end = set().union(*endpoints.values())
        lines = table(counts, endpoints, len(holds), every_end)
        print("\n".join(lines))
        if arguments.out:
            try:
                with open(arguments.out, "w") as stream:
                    stream.write("\n".join(lines) + "\n")
            except OSError as error:
                raise CheckError(f"cannot write {arguments.out} ({error})")
            say(f"wrote {arguments.out}")
    except CheckError as error:
        say(f"FAIL {error}")
        return 1

    say(f"done in {time.time() - began:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
