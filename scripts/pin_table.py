#!/usr/bin/env python3
# =============================================================================
# pin_table.py : port table by bus from the pin order
# =============================================================================

import csv
import re
import sys

ports = {}
order = []
with open(sys.argv[1], encoding="utf-8") as handle:
    for row in csv.DictReader(line for line in handle if not line.startswith("#")):
        base = re.sub(r"\[\d+\]$", "", row["port"])
        if base not in ports:
            ports[base] = []
            order.append(base)
        ports[base].append(row)

rows = []
for base in order:
    pins = ports[base]
    edge = pins[0]["edge"]
    along = "y_um" if edge in ("west", "east") else "x_um"
    values = [float(pin[along]) for pin in pins]
    span = f"{min(values):.3f}" if len(pins) == 1 else f"{min(values):.3f} to {max(values):.3f}"
    axis = along[0]
    layers = " ".join(sorted({pin["layer"] for pin in pins}))
    rows.append((f"``{base}``", pins[0]["direction"], str(len(pins)), edge, layers, f"{axis} = {span}"))

headings = ("Port", "Direction", "Pins", "Edge", "Layer", "Position (um)")
widths = [max(len(heading), *(len(row[i]) for row in rows)) for i, heading in enumerate(headings)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
print(rule)
