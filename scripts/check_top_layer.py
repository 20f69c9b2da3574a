#!/usr/bin/env python3
# =============================================================================
# check_top_layer.py : no routed signal wire above the signal top layer
# =============================================================================

"""Reads the NETS section of a routed DEF and fails on any wire or via of a
signal or clock net on a layer above the signal top layer. Pins of the pad
cells and bond pads are cell metal, not wires, and are not in that section."""

import re
import sys

def_path, top_layer, above = sys.argv[1], sys.argv[2], sys.argv[3].split(",")
text = open(def_path).read()
block = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
if not block:
    sys.exit(f"check_top_layer: {def_path} has no NETS section")

nets = 0
routed = 0
found = []
for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", block.group(2), re.S | re.M):
    nets += 1
    name, body = entry.group(1), entry.group(2)
    if "ROUTED" in body:
        routed += 1
    layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body))
    if layers & set(above):
        found.append(f"{name} on {', '.join(sorted(layers & set(above)))}")
if nets != int(block.group(1)):
    sys.exit(f"check_top_layer: {nets} nets read of the {block.group(1)} that the DEF declares")
if routed == 0:
    sys.exit("check_top_layer: no routed net in the DEF")
if found:
    print(f"FAIL check_top_layer: {len(found)} nets routed above {top_layer}, first {found[0]}")
    sys.exit(1)
print(f"PASS check_top_layer: {routed} routed nets, none above {top_layer}")
