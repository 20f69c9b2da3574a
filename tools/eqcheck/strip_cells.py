#!/usr/bin/env python3
# ============================================================================
# strip_cells.py : netlist copy without the drawn-only cells
# ============================================================================
"""Copies a structural netlist and leaves out every instance of the cells
whose names match PATTERN. The layout adds drawn-only cells that the RTL
lacks and that eqcheck cannot pair, and none of them holds logic."""

import re
import sys


def main():
    source, target, pattern = sys.argv[1:4]
    cell = re.compile(r"^\s*(" + pattern + r")\s+\S+\s*\(.*?\);\s*\n", re.S | re.M)
    text, count = cell.subn("", open(source).read())
    open(target, "w").write(text)
    print(f"strip_cells: {count} instances of {pattern} left out of {target}")


if __name__ == "__main__":
    main()
