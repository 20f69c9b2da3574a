#!/usr/bin/env python3
# =============================================================================
# unreset_error.py : netlist whose first ERRORS bit has no reset
# =============================================================================

"""Writes a copy of a netlist in which the reset pin of ERRORS bit 0 is tied
high. The bit holds itself, so it and the error pin behind it stay unknown
after reset in a four-state simulation."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

pattern = re.compile(r"(\\u_core\.u_regs\.errors\[0\]\$\S*\s*\((?:[^;]*?))\.RESET_B\([^)]*\)", re.S)
text, count = pattern.subn(lambda match: match.group(1) + ".RESET_B(1'b1)", text, count=1)
if count != 1:
    sys.exit("unreset_error: ERRORS bit 0 was not found")
open(target, "w").write(text)
print("unreset_error: u_core.u_regs.errors[0] has its reset tied off")
