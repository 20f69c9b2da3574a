#!/usr/bin/env python3
# ============================================================================
# break_gate.py : turn one NAND gate into a NOR in a netlist copy
# ============================================================================
"""Writes a copy of NETLIST in which the first two-input NAND of the
register file computes NOR instead, so that the equivalence check must fail."""

import re
import sys


def main():
    netlist, broken = sys.argv[1:3]
    text = open(netlist).read()
    gate = re.compile(r"^(\s*)sg13g2_nand2_1(\s+\\u_core\.u_regs\.)", re.M)
    text, count = gate.subn(r"\1sg13g2_nor2_1\2", text, count=1)
    if count != 1:
        sys.exit(f"break_gate: no NAND gate of the register file in {netlist}")
    open(broken, "w").write(text)
    print("break_gate: one NAND of u_core.u_regs is now a NOR")


if __name__ == "__main__":
    main()
