#!/usr/bin/env python3
# =============================================================================
# lift_wire.py : routed DEF with one signal wire moved onto TopMetal2
# =============================================================================

"""Writes a copy of a routed DEF in which the first routed signal wire lies
on TopMetal2, the bad input on which the top-layer check must fail."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\nNETS ")
wire = text.index("+ ROUTED", start)
end = text.index("\n", wire)
line = re.sub(r"\+ ROUTED (\S+)", "+ ROUTED TopMetal2", text[wire:end], count=1)
open(target, "w").write(text[:wire] + line + text[end:])
