#!/usr/bin/env python3
# =============================================================================
# eco_splice.py : wiring of the routed ECO nets
# =============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_def import changed_nets, connections, entries, fail, normal, read_def, routed, section  # noqa: E402, F401

flow_dir = os.environ.get("FLOW_DIR", "build/eco/flow")
edited = read_def(f"{flow_dir}/6_1_edit.def")
scratch = read_def(f"{flow_dir}/6_2_route.def")
changed = changed_nets(f"{flow_dir}/6_1_changed_nets.txt")

# -----------------------------------------------------------------------------
# Nets
# -----------------------------------------------------------------------------

edited_nets, edited_order = entries(edited, section(edited, "NETS"))
scratch_nets, _ = entries(scratch, section(scratch, "NETS"))

routed_count = 0
for name in changed:
    if name not in edited_nets:
        fail(f"changed net {name} is not in the edited DEF")
    if name not in scratch_nets:
        fail(f"changed net {name} is not among the routed nets")
    if connections(scratch_nets[name]) != connections(edited_nets[name]):
        fail(f"changed net {name} has other pins after routing")
    pins = len(connections(edited_nets[name]))
    if pins > 1 and not routed(scratch_nets[name]):
        fail(f"changed net {name} with {pins} pins was not routed")
    if routed(edited_nets[name]):
        fail(f"changed net {name} kept wires of release 1.1")
    routed_count += pins > 1

# Every other net of the scratch session is special, its wires turned into
# obstructions, so none of them may carry regular wiring there.
for name, entry in scratch_nets.items():
    if name not in changed and routed(entry):
        fail(f"net {name} was routed in the scratch session, but is not a changed net")

# -----------------------------------------------------------------------------
# Wiring of the changed nets, one statement a line
# -----------------------------------------------------------------------------

# eco_final.tcl rebuilds each wire in the edited database from these lines:
# net NAME, path LAYER, point X Y [EXT], via NAME, rect DX1 DY1 DX2 DY2.
def wiring(entry):
    text = normal(entry)
    if "+ ROUTED" not in text:
        return []
    body = text.split("+ ROUTED", 1)[1].rstrip(";").strip()
    body = re.split(r"\s\+\s(?!SHAPE)", " " + body)[0].strip()
    tokens = body.replace("(", " ( ").replace(")", " ) ").split()
    lines = []
    index = 0
    new_path = True
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            new_path = True
            index += 1
            continue
        if new_path:
            lines.append(f"path {token}")
            new_path = False
            last = None
            index += 1
            if index < len(tokens) and re.fullmatch(r"-?\d+", tokens[index]):
                fail(f"a wire width on {token} is not expected from the router")
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if last is None and "*" in values:
                fail("a path starts with *")
            x = last[0] if values[0] == "*" else values[0]
            y = last[1] if values[1] == "*" else values[1]
            last = (x, y)
            lines.append(" ".join(["point", x, y] + values[2:3]))
            index = end + 1
            continue
        if token == "RECT":
            end = tokens.index(")", index)
            lines.append("rect " + " ".join(tokens[index + 2:end]))
            index = end + 1
            continue
        if token in ("VIRTUAL", "MASK", "SHAPE", "STYLE", "TAPER", "TAPERRULE"):
            fail(f"{token} in a routed change net is not expected from the router")
        lines.append(f"via {token}")
        index += 1
    return lines


with open(f"{flow_dir}/6_3_routes.txt", "w") as handle:
    handle.write("# Wiring of the changed nets from the scratch session, written by flow/eco_splice.py\n")
    for name in changed:
        raw = re.match(r"^\s*-\s+(\S+)", scratch_nets[name][0]).group(1)
        handle.write(f"net {raw}\n")
        for line in wiring(scratch_nets[name]):
            handle.write(line + "\n")

print(f"eco: {routed_count} changed nets routed, {len(changed) - routed_count} without wires")
