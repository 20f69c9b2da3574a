#!/usr/bin/env python3
# =============================================================================
# narrow_rail.py : pad LEF with one ring rail narrowed
# =============================================================================

"""Writes a copy of the pad cells' LEF in which every shape of one supply
pin is narrowed about its middle to a given width across the ring. A
corner's shapes on its top edge are narrowed in x, all others in y. The
shapes on a supply pad's outer edge, where its bond pad joins, are kept."""

import sys

source, target, pin, width = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
size = None
inside = False
lines = []
for line in open(source):
    words = line.replace(";", " ").split()
    if words[:1] == ["SIZE"]:
        size = (float(words[1]), float(words[3]))
    elif words[:2] == ["PIN", pin]:
        inside = True
    elif words[:2] == ["END", pin]:
        inside = False
    elif inside and words[:1] == ["RECT"] and float(words[2]) > 0:
        x0, y0, x1, y1 = map(float, words[1:5])
        if size[0] == size[1] and y1 >= size[1] and y0 > 0:
            middle = (x0 + x1) / 2
            x0, x1 = middle - width / 2, middle + width / 2
        else:
            middle = (y0 + y1) / 2
            y0, y1 = middle - width / 2, middle + width / 2
        line = f"{line[:len(line) - len(line.lstrip())]}RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n"
    lines.append(line)
open(target, "w").write("".join(lines))
