#!/usr/bin/env python3
# =============================================================================
# break_bonding.py : DEF with two bond pads swapped or one renamed
# =============================================================================

import re
import sys


def main():
    source, target, mode, first, second = sys.argv[1:6]
    text = open(source).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    section = text[start:end]

    if mode not in ("swap", "rename"):
        sys.exit(f"break_bonding: unknown mode {mode}")
    names = {first: second, second: first} if mode == "swap" else {first: second}
    pattern = re.compile(r"^(\s*- IO_BOND_u_pad_)(" + "|".join(map(re.escape, names)) + r") ", re.M)
    section, count = pattern.subn(lambda match: match.group(1) + names[match.group(2)] + " ", section)
    if count != len(names):
        sys.exit(f"break_bonding: {count} of the bond pads {sorted(names)} found in {source}")
    open(target, "w").write(text[:start] + section + text[end:])


if __name__ == "__main__":
    main()
