#!/usr/bin/env python3
# SRAM corner scales

import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
CORNERS = ["SS", "TT", "FF"]
VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}

# Cells of a memory periphery, by library group
# Word line and column drivers are inverters and buffers, decoders are NAND2 and NOR2, the column select is an
# AO22, and the input and output registers are flops, timed from the clock.
DELAY_CELLS = {
    "INVBUF": ["INVx1", "INVx2", "INVx4", "INVx8", "BUFx2", "BUFx4", "BUFx8"],
    "SIMPLE": ["NAND2x1", "NAND2x2", "NOR2x1", "NOR2x2"],
    "AO": ["AO22x1"],
    "SEQ": ["DFFHQNx1", "SDFHx1"],
}
CHECK_CELLS = ["DFFHQNx1", "SDFHx1"]
CHECK_PINS = ["D"]
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")

# Points that describe the cell
# A delay point counts where the TT delay is at least half the input slew. Below that the delay is mostly the
# input ramp reaching a threshold that moves with the supply, and single-stage cells give ratios from -16 to 20.
# A check point counts where the TT setup or hold time is at least 10 ps, a fifth of the SRAM's own, because
# smaller and negative values carry little of the check and their ratios swing both ways.
DELAY_SLEW_SHARE = 0.5
CHECK_FLOOR_PS = 10.0

# Margins on the kit's spread
DERATE = 0.05
MINIMUM_MARGIN = 0.10

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def fail(text):
    print(f"sram_scale: FAIL, {text}")
    sys.exit(1)


def library_path(group, vt, corner):
    pattern = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib" + ("" if group == "SEQ" else ".gz")
    matches = sorted((PLATFORM_DIR / "lib" / "NLDM").glob(pattern))
    if not matches:
        fail(f"no Liberty matches {PLATFORM_DIR}/lib/NLDM/{pattern}")
    return matches[0]


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def cell_block(text, name, path):
    match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
    if not match:
        fail(f"{path.name} holds no cell {name}")
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():position]
    fail(f"cell {name} in {path.name} is not closed")


def parse_group(tokens, position):
    """Parse group contents up to the closing brace into (attributes, children)."""
    attributes = {}
    children = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return attributes, children, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            value = []
            position += 1
            while tokens[position] != ";":
                value.append(tokens[position].strip('"'))
                position += 1
            attributes[name] = " ".join(value)
            position += 1
            continue
        if tokens[position] != "(":
            raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            inner_attributes, inner_children, position = parse_group(tokens, position + 1)
            children.append((name, arguments, inner_attributes, inner_children))
        else:
            attributes[name] = arguments
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    return attributes, children, position


def parse_cell(block):
    # Close simple attributes that end at the line, as Liberty allows
    block = re.sub(r"^(\s*\w+\s*:[^;{}\n]*?)\s*$", r"\1;", block, flags=re.M)
    tokens = [token for token in TOKEN.findall(block) if token.strip() and token != "\\\n" and not token.startswith("/*")]
    attributes, children, _ = parse_group(tokens, 0)
    return children


def numbers(text):
    return [float(item) for item in text.replace("\\", " ").split(",") if item.strip()]


def tables_of(cell_children, kinds, templates):
    """Map (pin, related pin, type, when, ordinal, table) to (index_1, index_2, values)."""
    tables = {}
    for kind, arguments, attributes, children in cell_children:
        if kind != "pin":
            continue
        pin = arguments[0]
        ordinals = {}
        for sub_kind, _, timing_attributes, timing_children in children:
            if sub_kind != "timing":
                continue
            arc = (pin, timing_attributes.get("related_pin", ""), timing_attributes.get("timing_type", "combinational"),
                   timing_attributes.get("when", ""))
            ordinals[arc] = ordinals.get(arc, 0) + 1
            for table_kind, table_arguments, table_attributes, _ in timing_children:
                if table_kind not in kinds or arc[2] in ("min_pulse_width", "minimum_period"):
                    continue
                template = table_arguments[0] if table_arguments else ""
                index_1 = table_attributes.get("index_1", templates.get(template, {}).get("index_1"))
                index_2 = table_attributes.get("index_2", templates.get(template, {}).get("index_2"))
                values = [numbers(row) for row in table_attributes["values"]]
                key = arc + (ordinals[arc], table_kind)
                tables[key] = (template, numbers(index_1[0]) if index_1 else [0.0],
                               numbers(index_2[0]) if index_2 else [0.0], values)
    return tables


def templates_of(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        entry = {}
        for index in ("index_1", "index_2"):
            found = re.search(index + r'\s*\(\s*"([^"]*)"\s*\)', body)
            if found:
                entry[index] = [found.group(1)]
        templates[match.group(1)] = entry
    return templates


def load(group, vt, corner, cells, kinds, cache):
    path = library_path(group, vt, corner)
    if path not in cache:
        print(f"sram_scale: reading {path.name}", flush=True)
        text = read_text(path)
        cache[path] = (text, templates_of(text))
    text, templates = cache[path]
    result = {}
    for cell in cells:
        name = f"{cell}_ASAP7_75t_{VTS[vt]}"
        result[cell] = tables_of(parse_cell(cell_block(text, name, path)), kinds, templates)
    return result


def ratios(cell, vt, corner, corner_tables, typical_tables, floor, slew_share=0.0):
    """Yield (ratio, cell, vt, arc, index 1, index 2, TT value, corner value) for every point that counts."""
    if set(corner_tables) != set(typical_tables):
        missing = sorted(set(corner_tables) ^ set(typical_tables))
        fail(f"{cell} {vt}: arcs differ between {corner} and TT: {missing[:3]}")
    for key, (template, index_1, index_2, values) in corner_tables.items():
        typical_template, typical_1, typical_2, typical_values = typical_tables[key]
        if index_1 != typical_1 or index_2 != typical_2:
            fail(f"{cell} {vt} {key}: index of {corner} ({index_1} {index_2}) differs from TT "
                 f"({typical_1} {typical_2})")
        if len(values) != len(typical_values) or any(len(a) != len(b) for a, b in zip(values, typical_values)):
            fail(f"{cell} {vt} {key}: table shape of {corner} differs from TT")
        for row, (corner_row, typical_row) in enumerate(zip(values, typical_values)):
            for column, (value, typical) in enumerate(zip(corner_row, typical_row)):
                if typical <= floor or typical < slew_share * index_1[row]:
                    continue
                yield (value / typical, cell, vt, key, index_1[row], index_2[column], typical, value)


def round_up(value):
    return math.ceil(round(value * 100, 6)) / 100


def round_down(value):
    return math.floor(round(value * 100, 6)) / 100


def describe(point, first, second):
    ratio, cell, vt, key, index_1, index_2, typical, value = point
    pin, related, timing_type, when, _, table = key
    arc = f"{pin} to {related}" if first == "data slew" else f"{related} to {pin}"
    arc += f" {table}" + (f" when {when}" if when else "")
    unit = "fF" if second == "load" else "ps"
    return (f"{cell}_{VTS[vt]} {arc} ({timing_type}), {first} {index_1:g} ps, {second} {index_2:g} {unit}, "
            f"TT {typical:.2f} ps, corner {value:.2f} ps, ratio {ratio:.3f}")


def derive():
    cache = {}
    delay_points = {"SS": [], "FF": []}
    check_points = {"SS": [], "FF": []}
    for vt in VTS:
        for group, cells in DELAY_CELLS.items():
            typical = load(group, vt, "TT", cells, DELAY_TABLES, cache)
            for corner in ("SS", "FF"):
                other = load(group, vt, corner, cells, DELAY_TABLES, cache)
                for cell in cells:
                    delay_points[corner].extend(ratios(cell, vt, corner, other[cell], typical[cell], 0.0, DELAY_SLEW_SHARE))
        typical = load("SEQ", vt, "TT", CHECK_CELLS, CHECK_TABLES, cache)
        for corner in ("SS", "FF"):
            other = load("SEQ", vt, corner, CHECK_CELLS, CHECK_TABLES, cache)
            for cell in CHECK_CELLS:
                points = list(ratios(cell, vt, corner, other[cell], typical[cell], CHECK_FLOOR_PS))
                check_points[corner].extend(point for point in points if point[3][0] in CHECK_PINS)
        cache.clear()

    # Check that every set is filled
    for corner in ("SS", "FF"):
        if not delay_points[corner]:
            fail(f"no delay point at {corner}")
    check_sets = {}
    for corner in ("SS", "FF"):
        for check in ("setup", "hold"):
            check_sets[corner, check] = [point for point in check_points[corner] if point[3][2] == f"{check}_rising"]
            if not check_sets[corner, check]:
                fail(f"no {check} point at {corner} above the floor")

    # Print the worst case per cell
    print(f"sram_scale: {'cell':10} {'SS/TT max':>10} {'Vt':>5} {'FF/TT min':>10} {'Vt':>5}")
    for cell in [cell for cells in DELAY_CELLS.values() for cell in cells]:
        slow = max((point for point in delay_points["SS"] if point[1] == cell), default=None)
        fast = min((point for point in delay_points["FF"] if point[1] == cell), default=None)
        if slow is None or fast is None:
            fail(f"{cell} has no delay point that counts")
        print(f"sram_scale: {cell:10} {slow[0]:10.3f} {slow[2]:>5} {fast[0]:10.3f} {fast[2]:>5}")
    print(f"sram_scale: {'cell':10} {'setup SS':>10} {'hold SS':>10} {'setup FF':>10} {'hold FF':>10}")
    for cell in CHECK_CELLS:
        worst = []
        for key in (("SS", "setup"), ("SS", "hold"), ("FF", "setup"), ("FF", "hold")):
            point = max((point for point in check_sets[key] if point[1] == cell), default=None)
            if point is None:
                fail(f"{cell} has no {key[1]} point at {key[0]} above {CHECK_FLOOR_PS:g} ps")
            worst.append(f"{point[0]:7.3f} {point[2]:>2}")
        print(f"sram_scale: {cell:10} " + " ".join(worst))

    # Take the worst points
    slow = max(delay_points["SS"])
    fast = min(delay_points["FF"])
    checks = {key: max(points) for key, points in check_sets.items()}
    print(f"sram_scale: delay points {len(delay_points['SS'])} per corner, check points "
          + ", ".join(f"{check} {corner} {len(points)}" for (corner, check), points in check_sets.items()))
    print(f"sram_scale: worst SS delay: {describe(slow, 'slew', 'load')}")
    print(f"sram_scale: worst FF delay: {describe(fast, 'slew', 'load')}")
    for (corner, check), point in checks.items():
        print(f"sram_scale: worst {corner} {check}: {describe(point, 'data slew', 'clock slew')}")

    # Scale into SDC rows, rounded away from optimism
    # Columns: early delay, late delay, setup check, hold check. Each check grows by its own worst ratio at
    # the corner, and by 10% at least.
    least = 1 + MINIMUM_MARGIN
    rows = {
        "SS": [1 - MINIMUM_MARGIN, max(round_up(slow[0] * (1 + DERATE)), least),
               max(round_up(checks["SS", "setup"][0]), least), max(round_up(checks["SS", "hold"][0]), least)],
        "TT": [1 - MINIMUM_MARGIN, least, least, least],
        "FF": [min(round_down(fast[0] * (1 - DERATE)), 1 - MINIMUM_MARGIN), least,
               max(round_up(checks["FF", "setup"][0]), least), max(round_up(checks["FF", "hold"][0]), least)],
    }

    # A session with several corners loaded repairs setup at SS and hold at FF, so it takes the late side
    # from SS and the early side from FF. Sign-off times the other two sides at their own corners.
    rows["all"] = [rows["FF"][0], rows["SS"][1], rows["SS"][2], rows["FF"][3]]
    print(f"sram_scale: {'row':4} {'early':>6} {'late':>6} {'setup':>6} {'hold':>6}")
    for name, row in rows.items():
        print(f"sram_scale: {name:4} " + " ".join(f"{value:6.2f}" for value in row))
    return rows


def sdc_rows(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^set\s+sram_scales\s+\{(.*?)^\}", text, re.S | re.M)
    if not match:
        fail(f"{path} holds no sram_scales table")
    rows = {}
    for line in match.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        found = re.fullmatch(r"(\w+)\s+\{([^}]*)\}", line)
        if not found:
            fail(f"{path}: unparsed line in sram_scales: '{line}'")
        try:
            rows[found.group(1)] = [float(item) for item in found.group(2).split()]
        except ValueError:
            fail(f"{path}: a factor in '{line}' is not a number")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Derive the SRAM's corner scales from the kit's cell libraries.")
    parser.add_argument("--check", nargs="+", metavar="SDC", help="compare each SDC's sram_scales table to the derivation")
    arguments = parser.parse_args()

    rows = derive()
    if not arguments.check:
        print("sram_scale: PASS, scales derived")
        return

    # Compare each SDC's table
    differences = 0
    for path in arguments.check:
        found = sdc_rows(path)
        for name in sorted(set(rows) | set(found)):
            expected = rows.get(name)
            actual = found.get(name)
            if expected is None or actual is None or len(actual) != 4 or \
                    any(abs(a - b) > 1e-9 for a, b in zip(expected, actual)):
                differences += 1
                print(f"sram_scale: {path}: row {name} is {actual}, derived {expected}")
        print(f"sram_scale: checked {path}")
    if differences:
        fail(f"{differences} rows differ from the derivation")
    print(f"sram_scale: PASS, {len(arguments.check)} SDC tables match the derivation")


if __name__ == "__main__":
    main()
