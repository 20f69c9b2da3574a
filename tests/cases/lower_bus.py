#!/usr/bin/env python3
# =============================================================================
# lower_bus.py : routed DEF with one bus's upper wires moved onto Metal4
# =============================================================================

"""Writes a copy of a routed DEF in which every Metal5 and TopMetal1 wire of
the nets on the pins of the named instances lies on Metal4. Where such a
wire crosses an SRAM, the bus then runs through the macro's Metal4
obstruction, the bad input on which the routed part of the bus plan check
must fail. Vias are left as they are."""

import re
import sys

source, target, prefix = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)

pin = re.compile(r"\( (\S+) \S+ \)")
wire = re.compile(r"((?:ROUTED|NEW) )(Metal5|TopMetal1)( \( [^)]* \) \( [^)]* \))")
nets = 0
moved = 0


def lower(entry):
    global nets, moved
    header = re.split(r"\+ (?:USE|ROUTED)", entry, maxsplit=1)[0]
    if not any(name.replace("\\", "").startswith(prefix) for name in pin.findall(header)):
        return entry
    nets += 1
    entry, count = wire.subn(r"\1Metal4\3", entry)
    moved += count
    return entry


body = re.sub(r"\n    - .*?;(?=\n)", lambda match: lower(match.group(0)), text[start:end], flags=re.S)
if moved == 0:
    sys.exit(f"lower_bus: no Metal5 or TopMetal1 wire on the nets of {prefix}*")
open(target, "w").write(text[:start] + body + text[end:])
print(f"lower_bus: {moved} wires of {nets} nets on {prefix}* moved onto Metal4")
