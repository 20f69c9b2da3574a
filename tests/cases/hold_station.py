#!/usr/bin/env python3
# =============================================================================
# hold_station.py : netlist whose DAC B station bit 0 holds its value
# =============================================================================

"""Writes a copy of a netlist in which the D pin of the DAC B station's bit 0
takes the flop's own Q, so that the bit never changes after reset."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

pattern = re.compile(r"(\\u_core\.u_edge_b\.station\[0\]\$\S*\s*\(\.Q\((\\\S+) \),(?:[^;]*?))\.D\([^)]*\)", re.S)
text, count = pattern.subn(lambda match: match.group(1) + ".D(" + match.group(2) + " )", text, count=1)
if count != 1:
    sys.exit("hold_station: the DAC B station bit 0 was not found")
open(target, "w").write(text)
print("hold_station: u_core.u_edge_b.station[0] now holds its value")
