#!/usr/bin/env python3
# =============================================================================
# pins_check.py : pin order against the port table of the interface
# =============================================================================

import csv
import re
import sys


def table_ports(path):
    """Port bits, with their direction, from the Ports table."""
    ports = {}
    in_section = False
    for line in open(path, encoding="utf-8"):
        if line.startswith("2 Ports"):
            in_section = True
        elif in_section and re.match(r"^3 ", line):
            break
        match = re.match(r"^``(\w+)``\s+(in|out)\s+(\d+)\s", line) if in_section else None
        if not match:
            continue
        name, direction, width = match.group(1), match.group(2), int(match.group(3))
        direction = "input" if direction == "in" else "output"
        if width == 1:
            ports[name] = direction
        else:
            for bit in range(width):
                ports[f"{name}[{bit}]"] = direction
    return ports


def pin_order(path):
    ports = {}
    with open(path, encoding="utf-8") as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            ports[row["port"]] = row["direction"]
    return ports


documented = table_ports(sys.argv[1])
drawn = pin_order(sys.argv[2])
if not documented:
    print(f"FAIL pins: no port table read from {sys.argv[1]}")
    sys.exit(1)

missing = sorted(set(documented) - set(drawn))
extra = sorted(set(drawn) - set(documented))
turned = sorted(name for name in set(documented) & set(drawn) if documented[name] != drawn[name])
for label, names in (("missing from the pin order", missing), ("not in the port table", extra),
                     ("with another direction", turned)):
    if names:
        print(f"  {len(names)} {label}: {' '.join(names[:10])}")

if missing or extra or turned:
    print(f"FAIL pins: {len(drawn)} pins against {len(documented)} port bits")
    sys.exit(1)
print(f"PASS pins: {len(drawn)} pins agree with {len(documented)} port bits in name and direction")
