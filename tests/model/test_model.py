#!/usr/bin/env python3
# Reference model checks

import glob
import os
import random
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import pgu_model as model

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
        print(f"PASS {name}")
    else:
        failed += 1
        print(f"FAIL {name} {detail}")


# Field identities
def field_checks():
    generator = random.Random(7)
    check("p is 2^31 - 2^27 + 1", model.P == 0x78000001)
    check("x^4 = 11", model.power(model.X, 4) == (11, 0, 0, 0))
    check("11 is a non-square, so x^4 - 11 is irreducible", pow(11, (model.P - 1) // 2, model.P) == model.P - 1)
    check("1/0 = 0", model.inverse(model.ZERO) == model.ZERO)

    bad = 0
    for _ in range(500):
        a = tuple(generator.randrange(model.P) for _ in range(4))
        if model.multiply(a, model.inverse(a)) != model.ONE:
            bad += 1
    check("a * a^-1 = 1 for 500 random a", bad == 0, f"{bad} wrong")

    bad = 0
    for _ in range(20):
        a = tuple(generator.randrange(model.P) for _ in range(4))
        if model.inverse(a) != model.power(a, model.P ** 4 - 2):
            bad += 1
    check("a^-1 = a^(p^4 - 2) for 20 random a", bad == 0, f"{bad} wrong")

    bad = 0
    for _ in range(200):
        a, b, c = (tuple(generator.randrange(model.P) for _ in range(4)) for _ in range(3))
        if model.multiply(model.multiply(a, b), c) != model.multiply(a, model.multiply(b, c)):
            bad += 1
        if model.multiply(a, model.add(b, c)) != model.add(model.multiply(a, b), model.multiply(a, c)):
            bad += 1
    check("associative and distributive for 200 random triples", bad == 0, f"{bad} wrong")

    check("reduce 2^32 - 1 by two subtractions", model.reduce_word(0xFFFFFFFF) == 0xFFFFFFFF - 2 * model.P)


# Beats whose TUSER breaks the rule: 1 on the first result of each product and 0 elsewhere
def first_flags(beats):
    wrong = []
    first = True
    for k, (tuser, tlast, _) in enumerate(beats):
        if tuser != int(first and not tlast):
            wrong.append(k)
        first = bool(tlast)
    return wrong


# Expected beat files
def case_checks(directory):
    inputs = sorted(glob.glob(os.path.join(directory, "*.in")))
    check(f"cases found in {directory}", len(inputs) > 0)

    # Hold the testbench's case list to the files
    index_path = os.path.join(directory, "index")
    listed = []
    if os.path.exists(index_path):
        with open(index_path) as index:
            listed = [line.split("#")[0].strip() for line in index]
    listed = sorted(name for name in listed if name)
    present = sorted(os.path.basename(path)[:-3] for path in inputs)
    check(f"index lists every case in {directory}", listed == present,
          f"listed {listed}, present {present}")
    for path in inputs:
        name = os.path.basename(path)
        expected_path = path[:-3] + ".out"
        if not os.path.exists(expected_path):
            check(name, False, "no .out file")
            continue
        expected = model.read_beats(expected_path)
        actual = model.run(model.read_beats(path))
        mismatch = [k for k in range(min(len(actual), len(expected))) if actual[k] != expected[k]]
        detail = f"{len(actual)} beats against {len(expected)} expected"
        if mismatch:
            k = mismatch[0]
            detail += f", first mismatch at beat {k}: {model.format_beat(actual[k])} against {model.format_beat(expected[k])}"
        check(name, actual == expected, detail)

        # Hold the port format on every egress beat
        well_formed = all(
            (tuser, tlast) in ((0, 0), (1, 0), (0, 1)) and all(word < model.P for word in model.unpack(tdata))
            for tuser, tlast, tdata in expected)
        check(f"{name} egress format", well_formed)
        check(f"{name} egress TUSER", first_flags(expected) == [], f"wrong at beats {first_flags(expected)[:5]}")


# Command-line entry
def command_check(directory, scratch):
    inputs = sorted(glob.glob(os.path.join(directory, "hand_*.in")))
    if not inputs:
        return
    source = inputs[0]
    output = os.path.join(scratch, "command_line.out")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "pgu_model.py"), source, output],
                            capture_output=True, text=True)
    same = result.returncode == 0 and model.read_beats(output) == model.read_beats(source[:-3] + ".out")
    check(f"command line on {os.path.basename(source)}", same, result.stderr.strip())


# First-result flag on products of one tuple, back to back, and after a reset
def flag_checks():
    tuple_beat = (model.TUPLE, 1, 0x00000000000000020000000300000001)
    open_beat = (model.TUPLE, 0, 0x00000000000000020000000300000001)
    unit = model.Unit()
    egress = []
    for beat in (tuple_beat, tuple_beat, (model.WRITE_BETA, 1, 5), tuple_beat):
        egress.extend(unit.beat(*beat))
    check("one-tuple products flag each result", [(u, l) for u, l, _ in egress] == [(1, 0), (0, 1)] * 3,
          str(egress))

    egress = unit.beat(*open_beat) + unit.beat(*open_beat)
    unit.reset()
    egress += unit.beat(*open_beat) + unit.beat(*tuple_beat)
    check("first result after a reset is flagged", [(u, l) for u, l, _ in egress] == [(1, 0), (0, 0), (1, 0), (0, 0), (0, 1)],
          str(egress))

    check("flag check finds a flag on a total", first_flags([(1, 0, 1), (1, 1, 1)]) == [1])
    check("flag check finds a missing flag after a total", first_flags([(1, 0, 1), (0, 1, 1), (0, 0, 1)]) == [2])


def main(arguments):
    directories = arguments or [os.path.join(ROOT, "tests", "cases")]
    scratch = os.path.join(ROOT, "build", "spec")
    os.makedirs(scratch, exist_ok=True)

    print("field identities")
    field_checks()
    print("first-result flags")
    flag_checks()
    for directory in directories:
        print(f"cases in {directory}")
        case_checks(directory)
        command_check(directory, scratch)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
