#!/usr/bin/env python3
# Net changes between two routed layouts

import argparse
import re
import sys


# Read each net's connections and wiring from a DEF
def read_nets(path):
    nets = {}
    section = None
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if re.match(r"^(SPECIALNETS|NETS)\s", line):
                section = line.split()[0]
                continue
            if line.startswith("END SPECIALNETS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            match = re.match(r"^\s*-\s+(\S+)", line)
            if match and name is None:
                name = f"{section}:{match.group(1)}"
                lines = [line]
            elif name is not None:
                lines.append(line)
            if name is not None and line.rstrip().endswith(";"):
                text = "".join(lines)
                split = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD)\b", text, maxsplit=1)
                nets[name] = (split[0], split[1] if len(split) > 1 else "")
                name = None
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--touched", help="file with the nets that the ECO rerouted, one a line or in its log")
    arguments = parser.parse_args()

    print(f"eco routes: reading {arguments.base} and {arguments.changed}", flush=True)
    base = read_nets(arguments.base)
    changed = read_nets(arguments.changed)
    touched = set()
    if arguments.touched:
        text = open(arguments.touched).read()
        match = re.search(r"eco spare: \d+ nets to reroute \(([^)]*)\)", text)
        touched = set(match.group(1).split()) if match else set(text.split())
        if not touched:
            print("eco routes: FAIL, no touched nets read")
            sys.exit(1)

    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    connections = []
    wiring = []
    for name in sorted(set(base) & set(changed)):
        if base[name][0] != changed[name][0]:
            connections.append(name)
        elif base[name][1] != changed[name][1]:
            wiring.append(name)
    print(f"eco routes: {len(base)} nets in the base, {len(changed)} after the change")
    print(f"eco routes: {len(added)} added, {len(removed)} removed, {len(connections)} with other connections, "
          f"{len(wiring)} with the same connections and other wiring")
    for label, names in (("added", added), ("removed", removed), ("connections", connections), ("wiring", wiring)):
        for name in names:
            note = ""
            if touched:
                note = " (rerouted by the ECO)" if name.split(":", 1)[1] in touched else " (not touched by the ECO)"
            print(f"eco routes:   {label} {name}{note}")
    if touched:
        beyond = [name for name in added + connections + wiring if name.split(":", 1)[1] not in touched]
        print(f"eco routes: {len(beyond)} changed nets beyond the {len(touched)} that the ECO rerouted")


if __name__ == "__main__":
    main()
