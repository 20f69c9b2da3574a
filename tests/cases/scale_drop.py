#!/usr/bin/env python3
# =============================================================================
# scale_drop.py : sign-off voltage file with every node's drop scaled
# =============================================================================

"""Writes a copy of a sign-off voltage file in which each node's distance
from the nominal voltage is multiplied by a factor, the bad input on which
the core IR drop check must fail."""

import sys

source, target, nominal, factor = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
with open(source) as reader, open(target, "w") as writer:
    writer.write(reader.readline())
    for line in reader:
        fields = line.rstrip("\n").split(",")
        fields[-1] = f"{nominal + (float(fields[-1]) - nominal) * factor:.6f}"
        writer.write(",".join(fields) + "\n")
