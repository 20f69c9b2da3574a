#!/usr/bin/env python3
# =============================================================================
# late_bus.py : SDF with one bus's data pads made slower
# =============================================================================

"""Writes a copy of an SDF in which every delay of the data and marker
output pads of one bus (dac_a, dac_b or pat) is raised by the given time in
ns, one sample clock for the latency check. The bus's forwarded clock pad
keeps its delay."""

import re
import sys

source, target, bus, extra_ns = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
pin_count = {"dac_a": 15, "dac_b": 15, "pat": 16}
if bus not in pin_count:
    sys.exit(f"late_bus: no bus {bus}")
text = open(source).read()

cell = re.compile(rf"\(INSTANCE u_pad_{bus}_(?:data_\d+|marker)\)\s*\(DELAY\s*\(ABSOLUTE\s*\(IOPATH c2p pad .*?\n", re.S)
triplet = re.compile(r"(?<=[(:])\d+\.\d+(?=[:)])")
edited = []


def raise_delay(match):
    return f"{float(match.group(0)) + extra_ns:.4f}"


# Delay triplets only, not the pulse limits in parentheses of their own
def slow_pad(found):
    path = found.group(0)
    slower = triplet.sub(raise_delay, path)
    if slower != path:
        edited.append((path.splitlines()[-1].strip(), slower.splitlines()[-1].strip()))
    return slower


text = cell.sub(slow_pad, text)
if len(edited) != pin_count[bus]:
    sys.exit(f"late_bus: {len(edited)} data pad paths of {bus} edited, {pin_count[bus]} expected")
open(target, "w").write(text)
print(f"late_bus: {len(edited)} data pads of {bus} raised by {extra_ns} ns")
print(f"late_bus: {edited[0][0]}")
print(f"late_bus: {edited[0][1]}")
