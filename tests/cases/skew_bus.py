#!/usr/bin/env python3
# =============================================================================
# skew_bus.py : SDF with one bus's clock and data pads slower
# =============================================================================

"""Writes a copy of an SDF in which every delay of the forwarded clock, data
and marker output pads of one bus (dac_a, dac_b or pat) is raised by the
given time in ns. The bus's data still leaves on the same clk_sample edge
as the other buses', and its forwarded clock pin moves with it."""

import re
import sys

source, target, bus, extra_ns = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
pin_count = {"dac_a": 15, "dac_b": 15, "pat": 16}
if bus not in pin_count:
    sys.exit(f"skew_bus: no bus {bus}")
text = open(source).read()

cell = re.compile(rf"\(INSTANCE u_pad_{bus}_(data_\d+|marker|clk)\)\s*\(DELAY\s*\(ABSOLUTE\s*\(IOPATH c2p pad .*?\n", re.S)
triplet = re.compile(r"(?<=[(:])\d+\.\d+(?=[:)])")
edited = {}


def raise_delay(match):
    return f"{float(match.group(0)) + extra_ns:.4f}"


# Delay triplets only, not the pulse limits in parentheses of their own
def slow_pad(found):
    path = found.group(0)
    slower = triplet.sub(raise_delay, path)
    if slower != path:
        edited[found.group(1)] = (path.splitlines()[-1].strip(), slower.splitlines()[-1].strip())
    return slower


text = cell.sub(slow_pad, text)
if "clk" not in edited or len(edited) != pin_count[bus] + 1:
    sys.exit(f"skew_bus: {len(edited)} pad paths of {bus} edited, its clock and {pin_count[bus]} data pads expected")
open(target, "w").write(text)
print(f"skew_bus: forwarded clock and {len(edited) - 1} data pads of {bus} raised by {extra_ns} ns")
print(f"skew_bus: {edited['clk'][0]}")
print(f"skew_bus: {edited['clk'][1]}")
