#!/usr/bin/env python3
# Power breakdown

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import time
import tomllib
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import unit_sizes

REPOSITORY = os.path.dirname(HERE)
DESIGN = os.environ.get("DESIGN", "pgu")
SRAM = os.environ.get("SRAM_MACRO", "fakeram7_64x256")
TOLERANCE = 0.01
SRAM_REPLACES = {"fakeram7_256x256": 4}
FULL_RATE = 0.99
SPLIT = ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
         "combinational_power_mw", "macro_power_mw")

BUFFER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUILDER = re.compile(r"^(clkbuf_|clkload)")
REPAIR = re.compile(r"^(hold|rebuffer|load_slew|split|wire|max_cap|max_length|input|output)\d")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')

LANES = [unit for unit in unit_sizes.UNITS if unit.startswith("lane ")]
ROWS = unit_sizes.UNITS + ["spare cells", "clock tree", "other"]


class Failure(Exception):
    pass


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    return path


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path) as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            raise Failure(f"{path}: unexpected header {first}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                internal, switching, leakage = (float(value) for value in fields[2:5])
                if not all(math.isfinite(value) for value in (internal, switching, leakage)):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_macro_power(path):
    # Follow the includes, which add up and cannot override one another
    with open(need(path), "rb") as config_file:
        config = tomllib.load(config_file)
    macro_mw = dict(config.get("power", {}).get("macro_mw", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        macro_mw.update(read_macro_power(os.path.join(REPOSITORY, name)))
    return macro_mw


def read_power_goal(path):
    # Take the tightest power goal of the configuration and its includes
    with open(need(path), "rb") as config_file:
        config = tomllib.load(config_file)
    bounds = [goal["max"] for goal in config.get("goal", []) if goal.get("figure") == "power_mw" and "max" in goal]
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        bound = read_power_goal(os.path.join(REPOSITORY, name))
        bounds += [bound] if bound is not None else []
    return min(bounds) if bounds else None


def read_activity(path, pins):
    activity = {}
    applying = False
    with open(path) as script:
        for number, line in enumerate(script, start=1):
            line = line.rstrip("\n")
            match = ACTIVITY.match(line)
            if match and not applying:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                if name.rpartition(".")[2] in pins:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("foreach"):
                applying = True
            elif not applying:
                raise Failure(f"{path}:{number}: unparsed line {line[:80]!r}")
    if not applying:
        raise Failure(f"{path}: no statement applies the activity")
    return activity


def read_libraries(power_script):
    text = open(power_script).read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise Failure(f"{power_script}: no library list")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    for library in libraries:
        need(library)
    return libraries


def run_openroad(signoff, libraries, folder):
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBS": " ".join(libraries),
        "POWER_ODB": need(os.path.join(signoff, "layout", "final.odb")),
        "POWER_SPEF": need(os.path.join(signoff, "parasitics", "TT.spef")),
        "POWER_SDC": need(os.path.join(signoff, "power", "ports.sdc")),
        "POWER_ACTIVITY": need(os.path.join(signoff, "activity", "activity.tcl")),
        "POWER_OUT": folder,
    })
    for table in ("registers_workload.tsv", "registers_clock.tsv"):
        if os.path.exists(os.path.join(folder, table)):
            os.remove(os.path.join(folder, table))
    command = ["openroad", "-exit", "-no_init", "-threads", "4", os.path.join(HERE, "power_breakdown.tcl")]
    progress(f"running {' '.join(command)}")
    start = time.time()
    with open(os.path.join(folder, "openroad.log"), "w") as log:
        process = subprocess.Popen(command, env=environment, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("power_breakdown:", "Error", "[ERROR")):
                progress(f"  openroad: {line.removeprefix('power_breakdown: ').rstrip()}")
        process.wait()
    if process.returncode != 0:
        raise Failure(f"openroad exited with {process.returncode}, see {folder}/openroad.log")
    return time.time() - start


def read_register_table(path):
    registers = {}
    with open(need(path)) as table:
        table.readline()
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                registers[fields[0]] = tuple(float(value) for value in fields[2:5])
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
    return registers


def clock_tree_cells(instances, connections, directions):
    drivers = {}
    inputs = defaultdict(list)
    sink_nets = set()
    for net, owner, pin in connections:
        if owner == "PIN":
            continue
        master = instances[owner]
        base = re.sub(r"\[\d+\]$", "", pin)
        direction = directions.get(master, {}).get(base, "INPUT")
        if direction == "OUTPUT":
            drivers[net] = owner
        elif direction == "INPUT":
            inputs[owner].append(net)
            clocked = unit_sizes.REGISTER.match(master) or CLOCK_GATE.match(master) or master.startswith("fakeram")
            if clocked and pin in unit_sizes.CLOCK_PINS:
                sink_nets.add(net)

    # Walk back from the clock pins through buffers and inverters
    tree = {name for name, master in instances.items() if CLOCK_GATE.match(master) or CLOCK_BUILDER.match(name)}
    pending = list(sink_nets)
    seen = set(pending)
    while pending:
        driver = drivers.get(pending.pop())
        if driver is None or not BUFFER.match(instances[driver]):
            continue
        tree.add(driver)
        for net in inputs[driver]:
            if net not in seen:
                seen.add(net)
                pending.append(net)
    return tree


def attribute_clock_buffers(units, tree, instances, connections, directions):
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for net, owner, pin in connections:
        if owner == "PIN":
            continue
        base = re.sub(r"\[\d+\]$", "", pin)
        if directions.get(instances[owner], {}).get(base, "INPUT") == "OUTPUT":
            outputs[owner].append(net)
        elif pin in unit_sizes.CLOCK_PINS:
            loads[net].append(owner)
        elif owner in tree:
            loads[net].append(owner)

    # Give a tree buffer the unit of every sink below it, where they share one
    below = {}

    def sinks(name):
        if name in below:
            return below[name]
        below[name] = set()
        found = set()
        for net in outputs[name]:
            for load in loads[net]:
                if load in tree and BUFFER.match(instances[load]):
                    found |= sinks(load)
                else:
                    found.add(units[load])
        below[name] = found
        return found

    moved = 0
    for name in tree:
        if units[name] == "clock tree" and BUFFER.match(instances[name]):
            found = sinks(name) - {"clock tree"}
            if len(found) == 1:
                units[name] = found.pop()
                moved += 1
    return moved


def classify_multipliers(instances, connections, ports, directions):
    saved = {key: getattr(unit_sizes, key) for key in ("UNITS", "CLOCK_BIT", "SCAN_BIT", "UNIT_MASK", "unit_of_name")}
    multipliers = {lane: [f"{lane} multiplier {side}" for side in "ab"] for lane in LANES}
    plain_unit_of_name = saved["unit_of_name"]

    def unit_of_name(name):
        unit = plain_unit_of_name(name)
        match = re.search(r"\.u_multiplier_([ab])\.", name)
        if unit in multipliers and match:
            return f"{unit} multiplier {match.group(1)}"
        return unit

    # Run the unit cones again with each multiplier as a unit of its own
    units = saved["UNITS"] + [name for lane in LANES for name in multipliers[lane]]
    unit_sizes.UNITS = units
    unit_sizes.CLOCK_BIT = 1 << len(units)
    unit_sizes.SCAN_BIT = 1 << (len(units) + 1)
    unit_sizes.UNIT_MASK = unit_sizes.CLOCK_BIT - 1
    unit_sizes.unit_of_name = unit_of_name
    try:
        fine = unit_sizes.classify(instances, connections, ports, directions)
    finally:
        for key, value in saved.items():
            setattr(unit_sizes, key, value)
    return {name for name, unit in fine.items() if " multiplier " in unit}


def simple_table(header, rows):
    cells = [header] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        text = [str(row[0]).ljust(widths[0])]
        for column, value in enumerate(row[1:], start=1):
            number = re.fullmatch(r"[-+\d.,%]+", str(value))
            text.append(str(value).rjust(widths[column]) if number else str(value).ljust(widths[column]))
        return "  ".join(text).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def register_group(name):
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder of the block (holds power/ and report.json)")
    parser.add_argument("--out", help="write the report here too")
    parser.add_argument("--limits", default=os.path.join(REPOSITORY, "signoff", f"{DESIGN}.toml"),
                        help="sign-off configuration that gives the SRAM power estimate, its includes read too")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--tables", help="reuse the register tables of an earlier run in this folder instead of running openroad")
    parser.add_argument("--work", help="folder for the register tables and the openroad log")
    args = parser.parse_args()

    try:
        report = build_report(args)
    except Failure as failure:
        print(f"power_breakdown: FAIL {failure}", flush=True)
        return 1
    print(report)
    if args.out:
        with open(args.out, "w") as out:
            out.write(report + "\n")
        progress(f"wrote {args.out}")
    return 0


def build_report(args):
    started = time.time()
    signoff = os.path.abspath(args.signoff)
    instances_path = need(os.path.join(signoff, "power", "instances.tsv"))
    report_path = need(os.path.join(signoff, "report.json"))

    # Read the sign-off figures
    progress(f"reading {instances_path}")
    power = read_instances(instances_path)
    with open(report_path) as report_file:
        figures = json.load(report_file).get("figures", {})
    macro_mw = read_macro_power(args.limits).get(SRAM)
    goal_mw = read_power_goal(args.limits)
    if not isinstance(figures.get("power_mw"), (int, float)) and goal_mw is None:
        raise Failure(f"{report_path}: no figure power_mw, and {args.limits} gives no power goal to judge the total by")

    # Take the period from the power check's own SDC where a run of the power check alone reports none
    if not isinstance(figures.get("period_clk_ns"), (int, float)):
        sdc_path = need(os.path.join(signoff, "power", "mode.sdc"))
        with open(sdc_path) as sdc_file:
            periods = re.findall(r"create_clock\s.*-period\s+([0-9.]+)\s.*get_ports \{?clk\}?", sdc_file.read())
        if len(periods) != 1:
            raise Failure(f"{report_path}: no figure period_clk_ns, and {len(periods)} clocks on clk in {sdc_path}")
        figures["period_clk_ns"] = float(periods[0])
        progress(f"no period in {report_path}, taking the clock of {sdc_path}: {figures['period_clk_ns']} ns")
    if not isinstance(macro_mw, (int, float)):
        raise Failure(f"{args.limits}: no [power] macro_mw for {SRAM}")

    # Check the total against the sign-off figure
    srams = sum(1 for cell, *_ in power.values() if cell == SRAM)
    estimate = srams * macro_mw * 1e-3
    cell_total = sum(internal + switching + leakage for _, internal, switching, leakage in power.values())
    total = cell_total + estimate
    if isinstance(figures.get("power_mw"), (int, float)):
        signoff_total = figures["power_mw"] * 1e-3
        difference = (total - signoff_total) / signoff_total
        agreement = (f"cells {milliwatts(cell_total)} mW + {srams} SRAMs x {macro_mw} mW = {milliwatts(total)} mW, "
                     f"sign-off power_mw {milliwatts(signoff_total)} mW, difference {difference * 100:+.4f}%")
        progress(agreement)
        if abs(difference) > TOLERANCE:
            raise Failure(f"the total is {difference * 100:+.2f}% off the sign-off figure, more than {TOLERANCE * 100:.0f}%")

    # Judge the total by the goal where sign-off gives no power figure
    # A deep SRAM's view has the leakage of a shallow one, so its leakage is counted once for each of the shallow
    # SRAMs that it replaces, and the goal is judged on that total.
    else:
        replaces = SRAM_REPLACES.get(SRAM, 1)
        sram_leakage = sum(leakage for cell, _, _, leakage in power.values() if cell == SRAM)
        held = total + (replaces - 1) * sram_leakage
        agreement = (f"cells {milliwatts(cell_total)} mW + {srams} SRAMs x {macro_mw} mW = {milliwatts(total)} mW; "
                     f"sign-off gives no power figure; with each SRAM's leakage counted {replaces} times "
                     f"{milliwatts(held)} mW against the goal of {goal_mw} mW")
        progress(agreement)
        if held * 1e3 > goal_mw:
            raise Failure(f"the total of {milliwatts(held)} mW is over the goal of {goal_mw} mW")

    # Split the register power with a second OpenSTA run
    libraries = read_libraries(need(os.path.join(signoff, "power", "power.tcl")))
    openroad_seconds = None
    if args.tables:
        folder = os.path.abspath(args.tables)
        progress(f"reusing the register tables in {folder}")
    else:
        folder = os.path.abspath(args.work) if args.work else tempfile.mkdtemp(prefix="power_breakdown_")
        os.makedirs(folder, exist_ok=True)
        openroad_seconds = run_openroad(signoff, libraries, folder)
        progress(f"openroad took {openroad_seconds:.0f} s")
    workload = read_register_table(os.path.join(folder, "registers_workload.tsv"))
    clock_only = read_register_table(os.path.join(folder, "registers_clock.tsv"))
    registers = {name for name, (cell, *_) in power.items() if unit_sizes.REGISTER.match(cell)}
    if set(workload) != registers or set(clock_only) != registers:
        raise Failure(f"the register tables hold {len(workload)} and {len(clock_only)} registers, instances.tsv {len(registers)}")

    # Compare the re-run with the sign-off figures
    worst = 0.0
    rerun_sum = signoff_sum = 0.0
    for name in registers:
        _, internal, switching, leakage = power[name]
        figures_again = workload[name]
        rerun_sum += sum(figures_again)
        signoff_sum += internal + switching + leakage
        for before, after in zip((internal, switching, leakage), figures_again):
            worst = max(worst, abs(after - before))
    reproduction = (f"{len(registers)} registers: sign-off {milliwatts(signoff_sum)} mW, re-run {milliwatts(rerun_sum)} mW, "
                    f"largest difference on one figure of one register {worst * 1e9:.3f} nW")
    progress(reproduction)
    if abs(rerun_sum - signoff_sum) > 1e-4 * signoff_sum:
        raise Failure(f"the re-run does not reproduce the sign-off register power ({reproduction})")

    # Read the netlist and assign the units
    definition = need(os.path.join(signoff, "layout", "final.def"))
    lef_dir = os.path.join(args.platform, "lef")
    lef_files = [need(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef")) for vt in ("L", "R", "SL")]
    lef_files.append(need(os.path.join(lef_dir, f"{SRAM}.lef")))
    progress(f"reading {definition}")
    _, directions = unit_sizes.read_lef(lef_files)
    instances, connections, _, ports = unit_sizes.read_def(definition)
    missing = set(power) ^ set(instances)
    if missing:
        raise Failure(f"{len(missing)} instances differ between the DEF and instances.tsv, for example {sorted(missing)[:3]}")
    progress(f"{len(instances)} instances, assigning units")
    units = unit_sizes.classify(instances, connections, ports, directions)
    progress("assigning units to the multipliers")
    multiplier_cells = classify_multipliers(instances, connections, ports, directions)
    progress("tracing the clock tree")
    tree = clock_tree_cells(instances, connections, directions)
    moved = attribute_clock_buffers(units, tree, instances, connections, directions)
    progress(f"{len(tree)} clock tree cells, {moved} of them given the unit that they clock")

    # Read the register pin activity
    activity_path = need(os.path.join(signoff, "activity", "activity.tcl"))
    progress(f"reading {activity_path}")
    activity = read_activity(activity_path, {"CLK", "QN", "Q"})
    clock_rate = 1.0 / (figures["period_clk_ns"] * 1e-9)
    full_rate = 2 * clock_rate

    # Sum the classes
    classes = defaultdict(float)
    leakage_sram = 0.0
    for name, (cell, internal, switching, leakage) in power.items():
        dynamic = internal + switching
        classes["leakage"] += leakage
        if cell == SRAM:
            classes["sram"] += dynamic
            leakage_sram += leakage
        elif name in registers:
            clock_part = clock_only[name][0]
            classes["register clock"] += clock_part
            classes["register data"] += dynamic - clock_part
        elif name in tree:
            classes["clock gates" if CLOCK_GATE.match(cell) else "clock buffers"] += dynamic
        else:
            classes["combinational"] += dynamic
            if REPAIR.match(name) and BUFFER.match(cell):
                classes["repair"] += dynamic
    clock_tree = classes["clock buffers"] + classes["clock gates"]
    class_total = clock_tree + classes["register clock"] + classes["register data"] + classes["combinational"] + classes["leakage"] + classes["sram"] + estimate
    if abs(class_total - total) > 1e-9:
        raise Failure(f"the classes add up to {milliwatts(class_total)} mW, not {milliwatts(total)} mW")

    sign_off_run = "sign-off OpenSTA run, workload activity"
    held_run = "second OpenSTA run, workload activity, data pins held"
    class_rows = [
        ("Clock tree", milliwatts(clock_tree), sign_off_run),
        ("  buffers and inverters", milliwatts(classes["clock buffers"]), sign_off_run),
        ("  clock gates (ICG)", milliwatts(classes["clock gates"]), sign_off_run),
        ("Register clock pins", milliwatts(classes["register clock"]), held_run),
        ("Register data", milliwatts(classes["register data"]), "sign-off run less the held run"),
        ("Combinational logic", milliwatts(classes["combinational"]), sign_off_run),
        ("  repair and hold buffers", milliwatts(classes["repair"]), sign_off_run),
        ("Leakage", milliwatts(classes["leakage"]), sign_off_run),
        ("  SRAM leakage", milliwatts(leakage_sram), sign_off_run),
        ("SRAM, Liberty view", milliwatts(classes["sram"]), sign_off_run),
        ("SRAM, estimate", milliwatts(estimate), f"{srams} x {macro_mw} mW from the limits, added by "
         + ("sign-off" if isinstance(figures.get("power_mw"), (int, float)) else "this breakdown")),
        ("Total", milliwatts(class_total), ""),
    ]

    # Sum the units
    unit_power = defaultdict(lambda: defaultdict(float))
    for name, (cell, internal, switching, leakage) in power.items():
        unit = units[name] if units[name] in ROWS else "other"
        rows = [unit]
        if name in multiplier_cells and unit in LANES:
            rows.append(f"{unit} multipliers")
        for row in rows:
            figures_row = unit_power[row]
            figures_row["dynamic"] += internal + switching
            figures_row["leakage"] += leakage
            if cell == SRAM:
                figures_row["estimate"] += macro_mw * 1e-3
            if name in registers:
                figures_row["registers"] += 1
                clock_activity = activity.get(f"{name}.CLK")
                if clock_activity is None:
                    raise Failure(f"no activity for {name}.CLK")
                if clock_activity[0] >= FULL_RATE * full_rate:
                    figures_row["full rate"] += 1
                    figures_row["full rate clock"] += clock_only[name][0]
    unit_rows = []
    for row in [name for unit in ROWS for name in ([unit, f"{unit} multipliers"] if unit in LANES else [unit])]:
        figures_row = unit_power[row]
        label = "  multipliers" if row.endswith("multipliers") else row
        unit_rows.append((label, milliwatts(figures_row["dynamic"]), milliwatts(figures_row["leakage"]),
                          milliwatts(figures_row["estimate"]),
                          milliwatts(figures_row["dynamic"] + figures_row["leakage"] + figures_row["estimate"]),
                          f"{figures_row['registers']:,.0f}", f"{figures_row['full rate']:,.0f}",
                          milliwatts(figures_row["full rate clock"])))
    unit_sum = sum(unit_power[row]["dynamic"] + unit_power[row]["leakage"] + unit_power[row]["estimate"] for row in ROWS)
    if abs(unit_sum - total) > 1e-9:
        raise Failure(f"the units add up to {milliwatts(unit_sum)} mW, not {milliwatts(total)} mW")
    unit_rows.append(("Total", milliwatts(sum(unit_power[row]["dynamic"] for row in ROWS)),
                      milliwatts(sum(unit_power[row]["leakage"] for row in ROWS)), milliwatts(estimate), milliwatts(unit_sum),
                      f"{len(registers):,}", f"{sum(unit_power[row]['full rate'] for row in ROWS):,.0f}",
                      milliwatts(sum(unit_power[row]["full rate clock"] for row in ROWS))))

    # Group the registers by name
    groups = defaultdict(lambda: defaultdict(float))
    for name in registers:
        _, internal, switching, _ = power[name]
        group = groups[register_group(name)]
        group["bits"] += 1
        group["dynamic"] += internal + switching
        group["clock"] += clock_only[name][0]
        group["clock rate"] += activity[f"{name}.CLK"][0] / full_rate
        output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
        if output is None:
            raise Failure(f"no activity for the output of {name}")
        group["changes"] += output[0] / clock_rate
    ranked = sorted(groups.items(), key=lambda item: -item[1]["dynamic"])[:25]
    group_rows = [(name, f"{group['bits']:.0f}", milliwatts(group["dynamic"]), milliwatts(group["clock"]),
                   f"{100 * group['clock rate'] / group['bits']:.1f}", f"{100 * group['changes'] / group['bits']:.2f}")
                  for name, group in ranked]

    # Write the report
    version = subprocess.run(["openroad", "-version"], capture_output=True, text=True).stdout.strip() or "unknown"
    other_units = sorted({unit for unit in units.values() if unit not in ROWS})
    lines = [
        f"Power breakdown of {signoff} at TT",
        "",
        f"Tool: OpenSTA in openroad {version}, in the sign-off's own run (power/instances.tsv) and in a second run of "
        "scripts/power_breakdown.tcl on the same inputs with the registers' data pins held.",
        f"Activity: the sign-off's gate-level workload run, {activity_path}, applied to every pin.",
        f"Parasitics: {os.path.join(signoff, 'parasitics', 'TT.spef')} on {os.path.join(signoff, 'layout', 'final.odb')}.",
        f"Libraries: the {len(libraries)} TT views listed in power/power.tcl, the SRAM's own included.",
        f"Clock: {clock_rate / 1e9:.3f} GHz, full-rate CLK activity {full_rate:.4g} transitions/s.",
        "",
        f"Agreement: {agreement}.",
        f"Reproduction: {reproduction}.",
        "Sign-off's own split (mW): " + (", ".join(f"{key.removesuffix('_power_mw')} {figures[key]:.3f}" for key in SPLIT
                                                    if isinstance(figures.get(key), (int, float))) or "none, since it gives no power figure") + ".",
        "",
        "Power by class",
        "--------------",
        "",
        simple_table(("Class", "Power (mW)", "Source"), class_rows),
        "",
        "Dynamic power is internal plus switching. The switching power of a net is counted with the cell that drives it.",
        "The register clock-pin power is each register's internal power with D, SI, SE and QN held still.",
        "",
        "Power by unit",
        "-------------",
        "",
        simple_table(("Unit", "Dynamic (mW)", "Leakage (mW)", "SRAM est. (mW)", "Total (mW)", "Registers",
                      "Full-rate CLK", "Their CLK pins (mW)"), unit_rows),
        "",
        f"A full-rate register sees at least {FULL_RATE * 100:.0f}% of the clock's transitions on its CLK pin. "
        f"Clock buffers that drive a single unit are counted with it ({moved} cells). "
        f"The multiplier rows hold the cells of u_multiplier_a and u_multiplier_b and the unnamed cells that feed them alone. "
        f"Other holds: {', '.join(other_units)}.",
        "",
        "Register groups by power",
        "------------------------",
        "",
        simple_table(("Register group", "Bits", "Dynamic (mW)", "CLK pins (mW)", "CLK rate (%)", "Q changes (% of cycles)"), group_rows),
        "",
        "The CLK rate is the share of the clock's transitions that reach the group's CLK pins. "
        "Q changes is the share of cycles in which a bit changes, averaged over the group.",
        "",
        f"Run time: {time.time() - started:.0f} s in all"
        + (f", of which openroad {openroad_seconds:.0f} s." if openroad_seconds is not None else ", openroad tables reused."),
    ]
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
