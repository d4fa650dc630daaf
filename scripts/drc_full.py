#!/usr/bin/env python3
# Kit DRC over every window of the die

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

import klayout.db as db
import klayout.rdb as rdb

WINDOW = 10.0

# The kit's own tile border. Every rule that reaches less than this from a shape sees all of its neighbours,
# so a marker that touches its window is found as on the whole die.
MARGIN = 1.0

# The deck's setup lines, blanked so that each window runs flat on one core
SETUP = re.compile(r"^[ \t]*(tiles|tile_borders|deep|threads|verbose)\b[^\r\n]*", re.M)
SETUP_NAMES = ["tiles", "tile_borders", "deep", "threads", "verbose"]

# The latch-up rule (ACTIVE.LUP.1) looks for a tap within 30 um of each device, so each window also gets the
# tap cells within that reach. A window that holds no tap within it fails, even where the deck on the whole die
# would join its devices to a tap further on.
LATCHUP_REACH = 30.0
LATCHUP_LAYERS = [(1, 0), (11, 0), (12, 0), (13, 0)]
TAP_CELLS = "TAPCELL*"

STOCK_NOTE = re.compile(r"(\d+) markers lie in (\d+) rules that stock blocks break too, and are not judged")
PLACES_SHOWN = 3


def log(text):
    print(f"drc_full: {text}", flush=True)


def fail(text):
    log(f"FAIL, {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def content_hash(path):
    # Hash a GDS with the dates of its library and cells blanked, as two writes of one layout differ in them only
    data = bytearray(open(path, "rb").read())
    position = 0
    while position + 4 <= len(data):
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4:
            return None
        if kind in (0x01, 0x05):
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        if kind == 0x04:
            break
    return hashlib.sha256(data).hexdigest()


def rule_name(category):
    # Name a category as its rule, also where the deck joined name and text into one string or left the name blank
    name = category.name().split(" : ")[0].strip()
    half = len(name) // 2
    if name and len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    if not name:
        name = category.description.split(" : ")[0].strip()
    return name


def read_signoff(signoff_dir, gds, signoff_root):
    report_path = os.path.join(signoff_dir, "report.json")
    violations_path = os.path.join(signoff_dir, "drc", "violations.txt")

    # Read sign-off's drc check
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        drc = report["checks"]["drc"]
        status = drc["status"]
        violations = drc["figures"]["drc_violations"]["value"]
        notes = drc.get("notes", [])
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read sign-off's drc check from {report_path} ({error!r})")
    if status != "pass" or violations != 0:
        fail(f"{report_path} shows the drc check {status} with {violations} judged violations")
    matches = [STOCK_NOTE.search(note) for note in notes]
    matches = [match for match in matches if match]
    if len(matches) != 1:
        fail(f"{report_path} has no note on the rules that it does not judge")
    note_markers, note_rules = int(matches[0].group(1)), int(matches[0].group(2))

    # Take the unjudged rules' names from its marker list
    stock = defaultdict(int)
    try:
        with open(violations_path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if len(words) != 5:
                    fail(f"{violations_path} line {number} is not a rule and a box: {line.strip()}")
                stock[words[0]] += 1
    except OSError as error:
        fail(f"cannot read {violations_path} ({error.strerror})")
    if sum(stock.values()) != note_markers or len(stock) != note_rules:
        fail(f"{violations_path} lists {sum(stock.values())} markers in {len(stock)} rules, "
             f"but {report_path} notes {note_markers} in {note_rules}")

    # Hold the report to this layout
    keys = [key for key in inputs if key.endswith(".gds")]
    if len(keys) != 1:
        fail(f"{report_path} names {len(keys)} GDS files among its inputs, not one")
    recorded = inputs[keys[0]]
    if sha256(gds) == recorded:
        log(f"{gds} is the GDS that sign-off read ({keys[0]}, sha256 {recorded[:12]})")
    else:
        signoff_gds = os.path.join(signoff_root, keys[0])
        if not os.path.isfile(signoff_gds) or sha256(signoff_gds) != recorded:
            fail(f"{gds} is not the GDS of {report_path} (sha256 {recorded[:12]}), "
                 f"and {signoff_gds} is not that GDS either to compare with")
        if content_hash(gds) != content_hash(signoff_gds):
            fail(f"{gds} differs from {signoff_gds}, the GDS of {report_path}")
        log(f"{gds} differs from {signoff_gds}, which sign-off read, only in its write dates")

    log(f"unjudged rules from {report_path}: drc check {status}, drc_violations {violations}, "
        f"note '{matches[0].group(0)}'")
    log(f"their names from {violations_path}: {', '.join(sorted(stock))}")
    return set(stock)


def write_deck(flow_home, path):
    # Blank the deck's tile, deep and thread lines, and check that each was there once
    kit_deck = os.path.join(flow_home, "platforms", "asap7", "drc", "asap7.lydrc")
    try:
        text = open(kit_deck).read()
    except OSError as error:
        fail(f"cannot read the kit's deck {kit_deck} ({error.strerror})")
    found = [match.group(1) for match in SETUP.finditer(text)]
    if sorted(found) != sorted(SETUP_NAMES):
        fail(f"{kit_deck} has the setup lines {found}, not one each of {SETUP_NAMES}")
    with open(path, "w") as stream:
        stream.write(SETUP.sub("", text))
    log(f"deck {kit_deck}, run flat from {path} with its lines {', '.join(SETUP_NAMES)} blanked")


def clip_window(layout, top, box, path):
    # Copy every shape that touches the window and its margin, whole and flat
    clip = db.Layout()
    clip.dbu = layout.dbu
    clip_top = clip.create_cell(top.name)
    search = box.to_itype(layout.dbu)
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec_touching(layer, search))
        if not region.is_empty():
            clip_top.shapes(clip.layer(layout.get_info(layer))).insert(region)

    # Add the taps within the latch-up rule's reach
    reach = box.enlarged(LATCHUP_REACH, LATCHUP_REACH).to_itype(layout.dbu)
    for layer_number, datatype in LATCHUP_LAYERS:
        layer = layout.find_layer(layer_number, datatype)
        if layer is None:
            continue
        shapes = top.begin_shapes_rec_touching(layer, reach)
        shapes.unselect_all_cells()
        shapes.select_cells(TAP_CELLS)
        taps = db.Region(shapes).not_interacting(db.Region(search))
        clip_top.shapes(clip.layer(layer_number, datatype)).insert(taps)
    clip.write(path)


def markers_of(report_path):
    database = rdb.ReportDatabase("")
    database.load(report_path)
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        for value in item.each_value():
            if value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_path():
                box = value.path().bbox()
            else:
                raise ValueError(f"marker of {rule} is not a shape: {value}")
            yield rule, box


def process_tree_rss(pids):
    total = 0
    for pid in pids:
        try:
            with open(f"/proc/{pid}/statm") as stream:
                total += int(stream.read().split()[1]) * os.sysconf("SC_PAGE_SIZE")
        except OSError:
            pass
    return total


def main():
    parser = argparse.ArgumentParser(description="Run the kit's DRC deck over every window of the die")
    parser.add_argument("gds")
    parser.add_argument("--signoff", default=os.environ.get("SIGNOFF_DIR", f"build/signoff/{os.environ.get('DESIGN', 'pgu')}"),
                        help="sign-off's report folder of the same layout")
    parser.add_argument("--signoff-root", default=os.environ.get("SIGNOFF_ROOT"),
                        help="folder that the report's input paths start from (default: three above the report)")
    parser.add_argument("--out", default=os.environ.get("DRC_DIR", "build/checks/drc_full"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("DRC_THREADS", "4")))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--region", default=os.environ.get("DRC_REGION", ""),
                        help="only the windows that touch X1,Y1,X2,Y2 (um)")
    parser.add_argument("--keep", action="store_true", help="keep every window's layout and report")
    args = parser.parse_args()
    start = time.time()

    gds = os.path.abspath(args.gds)
    out = os.path.abspath(args.out)
    window_dir = os.path.join(out, "windows")
    os.makedirs(window_dir, exist_ok=True)

    # Clear the last run's results
    for name in os.listdir(window_dir):
        os.remove(os.path.join(window_dir, name))
    for name in ("markers.txt", "windows.txt", "summary.txt"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    if not os.path.isfile(gds):
        fail(f"no layout at {gds}")
    signoff_root = args.signoff_root or os.path.join(args.signoff, "..", "..", "..")
    stock = read_signoff(args.signoff, gds, os.path.normpath(signoff_root))
    deck = os.path.join(out, "asap7_flat.lydrc")
    write_deck(args.flow_home, deck)

    # Read the layout and lay the window grid over its die
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW - 1e-6)
    rows = math.ceil(die.height() / WINDOW - 1e-6)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    windows = []
    for row in range(rows):
        for column in range(columns):
            left = die.left + column * pitch_x
            bottom = die.bottom + row * pitch_y
            windows.append((column, row, db.DBox(left, bottom, left + pitch_x, bottom + pitch_y)))
    total = len(windows)
    log(f"{gds}: die {die.width():.2f} x {die.height():.2f} um, {columns} x {rows} = {total} windows "
        f"of {pitch_x:.3f} x {pitch_y:.3f} um, each run with a {MARGIN} um margin")
    if args.region:
        x1, y1, x2, y2 = (float(value) for value in args.region.replace(",", " ").split())
        region = db.DBox(x1, y1, x2, y2)
        windows = [window for window in windows if window[2].touches(region)]
        log(f"only the {len(windows)} windows that touch {region}")

    # Run the deck on each window, a few at once
    markers = {}
    failed = []
    running = {}
    waiting = list(windows)
    done = 0
    peak = 0
    last_report = time.time()
    records = []
    while waiting or running:
        while waiting and len(running) < args.threads:
            column, row, box = waiting.pop(0)
            name = f"window_{column}_{row}"
            clip_path = os.path.join(window_dir, f"{name}.gds")
            report_path = os.path.join(window_dir, f"{name}.lyrdb")
            log_path = os.path.join(window_dir, f"{name}.log")
            clip_window(layout, top, box.enlarged(MARGIN, MARGIN), clip_path)
            with open(log_path, "w") as log_stream:
                process = subprocess.Popen(
                    ["klayout", "-b", "-r", deck, "-rd", f"in_gds={clip_path}", "-rd", f"report_file={report_path}"],
                    stdout=log_stream, stderr=subprocess.STDOUT, cwd=window_dir)
            running[process] = (column, row, box, clip_path, report_path, log_path, time.time())

        time.sleep(0.5)
        peak = max(peak, process_tree_rss([os.getpid()] + [process.pid for process in running]))
        for process in [process for process in running if process.poll() is not None]:
            column, row, box, clip_path, report_path, log_path, started = running.pop(process)
            seconds = time.time() - started
            done += 1
            if process.returncode != 0 or not os.path.isfile(report_path):
                failed.append(f"window {column},{row}: the deck ended with {process.returncode}, see {log_path}")
                records.append(f"{column} {row} {seconds:.1f} failed")
                continue
            try:
                found = [(rule, marker) for rule, marker in markers_of(report_path) if marker.touches(box)]
            except (RuntimeError, ValueError) as error:
                failed.append(f"window {column},{row}: cannot read {report_path} ({error})")
                continue
            new_judged = 0
            for rule, marker in found:
                key = (rule, round(marker.left / layout.dbu), round(marker.bottom / layout.dbu),
                       round(marker.right / layout.dbu), round(marker.top / layout.dbu))
                if key not in markers:
                    markers[key] = (column, row)
                    new_judged += rule not in stock
            records.append(f"{column} {row} {seconds:.1f} {len(found)}")
            if not args.keep and not new_judged:
                for path in (clip_path, report_path, log_path):
                    os.remove(path)

        if time.time() - last_report > 60 or (not waiting and not running):
            last_report = time.time()
            log(f"{done} of {len(windows)} windows run, {len(markers)} markers, "
                f"{(time.time() - start) / 60:.1f} min")

    # List every marker by rule and place
    by_rule = defaultdict(list)
    for key, (column, row) in sorted(markers.items()):
        by_rule[key[0]].append((key[1:], column, row))
    markers_path = os.path.join(out, "markers.txt")
    with open(markers_path, "w") as stream:
        stream.write("# rule x1 y1 x2 y2 (um) column row judged\n")
        for rule in sorted(by_rule):
            for place, column, row in by_rule[rule]:
                corners = " ".join(f"{value * layout.dbu:.4f}" for value in place)
                stream.write(f"{rule} {corners} {column} {row} {'no' if rule in stock else 'yes'}\n")
    with open(os.path.join(out, "windows.txt"), "w") as stream:
        stream.write("# column row seconds markers\n")
        stream.write("\n".join(records) + "\n")

    summary = []
    judged = 0
    for rule in sorted(by_rule, key=lambda rule: (rule not in stock, -len(by_rule[rule]), rule)):
        places = by_rule[rule]
        kind = "unjudged stock rule" if rule in stock else "JUDGED"
        shown = PLACES_SHOWN if rule in stock else len(places)
        text = ", ".join(
            "(" + " ".join(f"{value * layout.dbu:.3f}" for value in place) + ")" for place, _, _ in places[:shown])
        more = f" and {len(places) - shown} more" if len(places) > shown else ""
        summary.append(f"{rule:20s} {len(places):7d}  {kind}: {text}{more}")
        if rule not in stock:
            judged += len(places)
    stock_count = len(markers) - judged
    elapsed = time.time() - start
    summary_lines = [
        f"windows run: {done} of {total}" + (f" (region {args.region})" if args.region else ""),
        f"markers: {len(markers)} in {len(by_rule)} rule(s), {stock_count} in rules that sign-off does not judge, "
        f"{judged} judged",
        f"time: {elapsed / 60:.1f} min at {args.threads} windows at once, peak memory of the run "
        f"{peak / 2**30:.1f} GB",
    ]
    with open(os.path.join(out, "summary.txt"), "w") as stream:
        stream.write("\n".join(summary_lines + summary) + "\n")
    for line in summary_lines:
        log(line)
    log("markers by rule, with their places (x1 y1 x2 y2 um):")
    for line in summary:
        print(f"  {line}", flush=True)
    log(f"every marker in {markers_path}")

    # Judge the run
    for text in failed:
        log(text)
    if failed:
        fail(f"{len(failed)} windows did not run through the deck")
    if done != len(windows):
        fail(f"{done} of {len(windows)} windows ran")
    if judged:
        fail(f"{judged} markers in rules that sign-off judges")
    log(f"PASS, {done} of {total} windows through the kit's deck, {stock_count} markers, all in "
        f"rules that sign-off does not judge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
