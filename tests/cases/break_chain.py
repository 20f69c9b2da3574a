#!/usr/bin/env python3
# ============================================================================
# break_chain.py : cut one scan chain in a copy of a netlist
# ============================================================================
"""Writes a copy of NETLIST in which the middle flop of chain 2 takes its
scan input from a constant, so that the scan shift simulation must fail."""

import re
import sys

CHAIN = "2"


def main():
    netlist, flops, broken = sys.argv[1:4]
    members = [line.split("\t") for line in open(flops).read().splitlines()[1:]]
    chain = [name for number, _, name in members if number == CHAIN]
    if not chain:
        sys.exit(f"break_chain: chain {CHAIN} is not in {flops}")
    victim = chain[len(chain) // 2].replace("\\", "")

    text = open(netlist).read()
    cell = re.compile(r"(\\" + re.escape(victim) + r"\s*\()(.*?)(\);)", re.S)
    found = cell.search(text)
    if not found:
        sys.exit(f"break_chain: {victim} is not in {netlist}")
    pins, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", found.group(2))
    if count != 1:
        sys.exit(f"break_chain: {victim} has no SCD pin")
    open(broken, "w").write(text[:found.start(2)] + pins + text[found.end(2):])
    print(f"break_chain: {victim} of chain {CHAIN} now shifts in 0")


if __name__ == "__main__":
    main()
