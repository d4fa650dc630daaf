#!/usr/bin/env python3
# Routed-flow gate

import os
import re
import sys


def read_figure(path, pattern):
    if not os.path.exists(path):
        print(f"flow gate: FAIL, no report {path}")
        sys.exit(1)
    text = open(path).read()
    match = re.search(pattern, text)
    if not match:
        print(f"flow gate: FAIL, cannot read '{pattern}' in {path}")
        sys.exit(1)
    return float(match.group(1))


def pending_keys(path):
    keys = []
    if os.path.exists(path):
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, check):
    return any(key.split(":")[1:2] == [check] for key in keys if ":" in key)


reports = sys.argv[1] if len(sys.argv) > 1 else "build/flow/reports"
pending = sys.argv[2] if len(sys.argv) > 2 else "signoff/pending"
stage = sys.argv[3] if len(sys.argv) > 3 else "detail_route"
keys = pending_keys(pending)
failures = 0

# Read the routed figures
setup = read_figure(f"{reports}/{stage}_wns.rpt", r"worst slack max (-?[0-9.]+)")
hold = read_figure(f"{reports}/{stage}_whs.rpt", r"worst slack min (-?[0-9.]+)")
drc_path = f"{reports}/{stage}_drc.rpt"
if not os.path.exists(drc_path):
    print(f"flow gate: FAIL, no report {drc_path}")
    sys.exit(1)
violations = len(re.findall(r"violation type", open(drc_path).read()))
print(f"flow gate: setup {setup} ps, hold {hold} ps, {violations} router violations")

# Hold each miss to the pending list
for name, value, check in (("setup", setup, "slack"), ("hold", hold, "slack")):
    if value < 0 and not listed(keys, check):
        print(f"flow gate: {name} slack {value} ps is negative and {pending} lists no {check} row")
        failures += 1
if violations and not listed(keys, "routing"):
    print(f"flow gate: {violations} router violations and {pending} lists no routing row")
    failures += 1

print("flow gate: FAIL" if failures else "flow gate: PASS")
sys.exit(1 if failures else 0)
