#!/usr/bin/env python3
# =============================================================================
# scale_current.py : current file with every segment's current scaled
# =============================================================================

"""Writes a copy of a sign-off current file with each current multiplied by
a factor, the bad input on which the DC current check must fail."""

import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(source) as reader, open(target, "w") as writer:
    writer.write(reader.readline())
    for line in reader:
        fields = line.rstrip("\n").split(",")
        fields[-1] = f"{float(fields[-1]) * factor:.6e}"
        writer.write(",".join(fields) + "\n")
