#!/usr/bin/env python3
# =============================================================================
# scale_activity.py : workload activity with every toggle rate scaled
# =============================================================================

"""Writes a copy of the sign-off's activity file with each toggle rate
multiplied by a factor, so that every output pad draws that much more
current: the bad input on which the pad ring check must fail."""

import re
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
entry = re.compile(r'^(set "::so::activity\([^)]*\)" \{)(\S+)( \S+\})$')
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        found = entry.match(line.rstrip("\n"))
        if found:
            line = f"{found.group(1)}{float(found.group(2)) * factor:.6g}{found.group(3)}\n"
        writer.write(line)
