# =============================================================================
# wide_space_cases.py : final GDS with line pairs below the die
# =============================================================================

"""Writes a copy of a final GDS with ten pairs of lines added below the die,
the bad input of the check of metal space beside wide lines:

  TopMetal2 (TM2.bR: 5 um beside a line wider than 5 um, over 50 um)
  A  two 10 um lines, 4 um apart over 100 um         breaks the rule
  B  a 3 um line 4 um beside a 10 um one, 100 um     breaks the rule
  C  two 3 um lines, 4 um apart over 100 um          keeps it (neither is wide)
  D  two 10 um lines, 5 um apart over 100 um         keeps it
  E  two 10 um lines, 4 um apart over 40 um          keeps it (short run)

  Metal2 (M2.e: 0.24 um beside a line wider than 0.39 um, over 1 um)
  F  two 0.5 um lines, 0.22 um apart over 2 um       breaks the rule
  G  a 0.2 um line 0.22 um beside a 0.5 um one, 2 um breaks the rule
  H  two 0.2 um lines, 0.22 um apart over 2 um       keeps it (neither is wide)
  I  two 0.5 um lines, 0.24 um apart over 2 um       keeps it
  J  two 0.5 um lines, 0.22 um apart over 0.8 um     keeps it (short run)

The check must report A, B, F and G and nothing else. Prints each pair that
breaks a rule as 'expect RULE X0 X1', its x range, for the Makefile to match.

Run as klayout -b -r wide_space_cases.py -rd in_gds=IN.gds -rd top_name=TOP
-rd out_gds=OUT.gds"""

import sys

import pya as db

for name in ("in_gds", "top_name", "out_gds"):
    if name not in globals():
        sys.exit(f"wide_space_cases: -rd {name}=... is missing")

layout = db.Layout()
layout.read(in_gds)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"wide_space_cases: {in_gds} has no cell {top_name}")
box = top.dbbox()

# layer, rule, first y, x step; then name, first line's width, second
# line's width, space, run, breaks the rule
groups = [((134, 0), "TM2.bR", box.bottom - 80.0, 100.0,
           [("A", 10.0, 10.0, 4.0, 100.0, True),
            ("B", 10.0, 3.0, 4.0, 100.0, True),
            ("C", 3.0, 3.0, 4.0, 100.0, False),
            ("D", 10.0, 10.0, 5.0, 100.0, False),
            ("E", 10.0, 10.0, 4.0, 40.0, False)]),
          ((10, 0), "M2.e", box.bottom - 120.0, 10.0,
           [("F", 0.5, 0.5, 0.22, 2.0, True),
            ("G", 0.5, 0.2, 0.22, 2.0, True),
            ("H", 0.2, 0.2, 0.22, 2.0, False),
            ("I", 0.5, 0.5, 0.24, 2.0, False),
            ("J", 0.5, 0.5, 0.22, 0.8, False)])]

for (number, datatype), rule, y0, step, cases in groups:
    layer = layout.layer(number, datatype)
    x0 = box.left + 100.0
    for name, first, second, space, run, breaks in cases:
        top.shapes(layer).insert(db.DBox(x0, y0, x0 + run, y0 + first))
        top.shapes(layer).insert(db.DBox(x0, y0 + first + space, x0 + run, y0 + first + space + second))
        if breaks:
            print(f"expect {rule} {x0:.2f} {x0 + run:.2f}")
        x0 += run + step

layout.write(out_gds)
