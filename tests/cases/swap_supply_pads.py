#!/usr/bin/env python3
# =============================================================================
# swap_supply_pads.py : DEF with one rail's supply pads taken out
# =============================================================================

"""Writes a copy of a DEF in which every pad cell of one master, such as
sg13g2_IOPadIOVdd, is replaced by another of the same size, so that the ring
stays closed but that rail has no supply pad left."""

import re
import sys

source, target, master, replacement = sys.argv[1:5]
text = open(source).read()
text, count = re.subn(rf"^(\s*- \S+ ){re.escape(master)}( )", rf"\g<1>{replacement}\g<2>", text, flags=re.M)
if count == 0:
    sys.exit(f"swap_supply_pads: no {master} in {source}")
open(target, "w").write(text)
