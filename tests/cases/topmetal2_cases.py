# =============================================================================
# topmetal2_cases.py : final GDS with five TopMetal2 line pairs below the die
# =============================================================================

"""Writes a copy of a final GDS with five pairs of TopMetal2 lines added below
the die, the bad input of the TopMetal2 wide-space check (TM2.bR):

  A  two 10 um lines, 4 um apart over 100 um     breaks the rule
  B  a 3 um line 4 um beside a 10 um one, 100 um breaks the rule
  C  two 3 um lines, 4 um apart over 100 um      keeps it (neither is wide)
  D  two 10 um lines, 5 um apart over 100 um     keeps it
  E  two 10 um lines, 4 um apart over 40 um      keeps it (short run)

The check must report A and B and nothing else. Prints the x range of each
pair that breaks the rule, as 'expect NAME X0 X1', for the Makefile to match.

Run as klayout -b -r topmetal2_cases.py -rd in_gds=IN.gds -rd top_name=TOP
-rd out_gds=OUT.gds"""

import sys

import pya as db

for name in ("in_gds", "top_name", "out_gds"):
    if name not in globals():
        sys.exit(f"topmetal2_cases: -rd {name}=... is missing")

layout = db.Layout()
layout.read(in_gds)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"topmetal2_cases: {in_gds} has no cell {top_name}")
layer = layout.layer(134, 0)
box = top.dbbox()
y0 = box.bottom - 80.0

# name, first line's width, second line's width, space, run, breaks the rule
cases = [("A", 10.0, 10.0, 4.0, 100.0, True),
         ("B", 10.0, 3.0, 4.0, 100.0, True),
         ("C", 3.0, 3.0, 4.0, 100.0, False),
         ("D", 10.0, 10.0, 5.0, 100.0, False),
         ("E", 10.0, 10.0, 4.0, 40.0, False)]
x0 = box.left + 100.0
for name, first, second, space, run, breaks in cases:
    top.shapes(layer).insert(db.DBox(x0, y0, x0 + run, y0 + first))
    top.shapes(layer).insert(db.DBox(x0, y0 + first + space, x0 + run, y0 + first + space + second))
    if breaks:
        print(f"expect {name} {x0:.2f} {x0 + run:.2f}")
    x0 += run + 100.0

layout.write(out_gds)
