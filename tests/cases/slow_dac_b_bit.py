#!/usr/bin/env python3
# =============================================================================
# slow_dac_b_bit.py : SDF with one DAC B data pad made slower
# =============================================================================

"""Writes a copy of an SDF in which every delay of the output pad of
dac_b_data[0] is raised by the given time in ns, one sample clock for the
latency check."""

import re
import sys

source, target, extra_ns = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()

cell = re.compile(r"\(INSTANCE u_pad_dac_b_data_0\)\s*\(DELAY\s*\(ABSOLUTE\s*\(IOPATH c2p pad .*?\n", re.S)
found = cell.search(text)
if not found:
    sys.exit("slow_dac_b_bit: the pad path of dac_b_data[0] was not found")


def raise_delay(match):
    return f"{float(match.group(0)) + extra_ns:.4f}"


# Delay triplets only, not the pulse limits in parentheses of their own
path = found.group(0)
slower = re.sub(r"(?<=[(:])\d+\.\d+(?=[:)])", raise_delay, path)
if slower == path:
    sys.exit("slow_dac_b_bit: the pad path of dac_b_data[0] holds no delay")
text = text[:found.start()] + slower + text[found.end():]
open(target, "w").write(text)
print(f"slow_dac_b_bit: {path.splitlines()[-1].strip()}")
print(f"slow_dac_b_bit: {slower.splitlines()[-1].strip()}")
