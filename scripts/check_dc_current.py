#!/usr/bin/env python3
# =============================================================================
# check_dc_current.py : supply grid currents against the LEF's DC limits
# =============================================================================

"""Holds every segment of the supply grid, from the sign-off current files,
to the DC current limits of the technology LEF.

Each line of a current file is one segment between two grid nodes with its
current in amperes. A segment on one layer is a piece of wire: its width is
the extent across the current of the widest supply shape of the net
(special wire, via array, or pin of an SRAM, a pad cell or a bond pad on
that net) that holds both nodes, and its limit is the layer's DCCURRENTDENSITY in
mA per um times that width. A segment between two layers is a via: its
current is summed over the via array that holds the node, and the limit is
the cut layer's DCCURRENTDENSITY in mA per cut times the cuts of the array.
A segment that no shape holds, a line that does not parse or a layer with
no limit fails the check.

The sign-off's voltage files give each node of a core supply. The node
farthest from the net's nominal voltage is held to the IR drop limit, in
percent of the core supply.
"""

import argparse
import collections
import csv
import math
import re
import sys

# -----------------------------------------------------------------------------
# Technology limits
# -----------------------------------------------------------------------------


def read_limits(lef_path):
    limits = {}
    kinds = {}
    cut_above = {}
    layer = None
    previous_routing = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "TYPE":
            kinds[layer] = words[1].rstrip(";")
            if kinds[layer] == "ROUTING":
                previous_routing = layer
            elif kinds[layer] == "CUT" and previous_routing:
                cut_above[previous_routing] = layer
        elif layer and len(words) >= 3 and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
            limits[layer] = float(words[2].rstrip(";"))
        elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    return limits, kinds, cut_above


def read_lef_vias(lef_path, kinds):
    """{via: (cut layer, cuts, width, height, bottom, top)} of the LEF's fixed vias, in um."""
    vias = {}
    name = layer = None
    rects = collections.defaultdict(list)
    for line in open(lef_path):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0].upper() == "VIA" and words[1] != "RULE":
            name, layer, rects = words[1], None, collections.defaultdict(list)
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and layer and words[:1] == ["RECT"]:
            rects[layer].append(tuple(map(float, words[1:5])))
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            cuts = [layer for layer in rects if kinds.get(layer) == "CUT"]
            metals = [layer for layer in rects if kinds.get(layer) == "ROUTING"]
            if len(cuts) == 1 and len(metals) == 2:
                boxes = rects[cuts[0]]
                width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
                height = max(box[3] for box in boxes) - min(box[1] for box in boxes)
                vias[name] = (cuts[0], len(boxes), width, height, metals[0], metals[1])
            name = None
    return vias


# -----------------------------------------------------------------------------
# Supply shapes of the layout
# -----------------------------------------------------------------------------


def read_macro_pins(lef_paths):
    """{macro: ((width, height), {pin: [(layer, x0, y0, x1, y1)]})} in um."""
    macros = {}
    for lef_path in lef_paths:
        macro = pin = layer = None
        for line in open(lef_path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = [None, collections.defaultdict(list)]
            elif macro and words[0] == "SIZE":
                macros[macro][0] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and words[0] == "RECT":
                macros[macro][1][pin].append((layer, *map(float, words[1:5])))
            elif macro and pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
    return {name: (size, pins) for name, (size, pins) in macros.items() if pins}


def orient(rect, orientation, width, height):
    """A rectangle of a cell, in the placed cell's frame (DEF orientations)."""
    layer, x0, y0, x1, y1 = rect
    moves = {
        "N":  lambda x, y: (x, y),
        "S":  lambda x, y: (width - x, height - y),
        "W":  lambda x, y: (height - y, x),
        "E":  lambda x, y: (y, width - x),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    if orientation not in moves:
        raise ValueError(f"orientation {orientation} not handled")
    (ax, ay), (bx, by) = moves[orientation](x0, y0), moves[orientation](x1, y1)
    return layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def read_def(def_path, macros, lef_vias):
    """Shapes {(net, layer): [(x0, y0, x1, y1)]}, vias {(net, cut): [(box, cuts)]}
    and the instances with a pin on each supply net {net: {instance}}."""
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    vias = dict(lef_vias)
    block = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for entry in re.finditer(r"- (\S+)(.*?);", block.group(1) if block else "", re.S):
        name, body = entry.group(1), entry.group(2)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", body)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", body)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
        if not (layers and cut and spacing and rowcol):
            sys.exit(f"check_dc_current: via {name} does not parse")
        rows, cols = int(rowcol.group(1)), int(rowcol.group(2))
        width = (cols * int(cut.group(1)) + (cols - 1) * int(spacing.group(1))) / scale
        height = (rows * int(cut.group(2)) + (rows - 1) * int(spacing.group(2))) / scale
        vias[name] = (layers.group(2), rows * cols, width, height, layers.group(1), layers.group(3))

    shapes = collections.defaultdict(list)
    via_boxes = collections.defaultdict(list)
    block = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    instance_pins = {}
    cell_pins = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", block.group(1), re.S | re.M):
        net, body = entry.group(1), entry.group(2)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]):
            if instance == "PIN":
                continue
            if instance == "*":
                cell_pins[pin] = net
            else:
                instance_pins[(instance, pin)] = net
        for wire in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)(.*?)(?=NEW |\Z)", body, re.S):
            layer, width, rest = wire.group(1), int(wire.group(2)) / scale, wire.group(3)
            points = [(float(x) / scale if x != "*" else None, float(y) / scale if y != "*" else None)
                      for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)]
            via_name = re.search(r"\)\s+(\S+)\s*$", rest.strip() + " ")
            if via_name and via_name.group(1) in vias and len(points) == 1:
                cut_layer, cuts, via_width, via_height, bottom, top = vias[via_name.group(1)]
                x, y = points[0]
                box = (x - via_width / 2, y - via_height / 2, x + via_width / 2, y + via_height / 2)
                via_boxes[(net, cut_layer)].append((box, cuts))
                # A stack of vias joins its middle layers through the metal
                # that covers each array, which the grid models as wire.
                shapes[(net, bottom)].append(box)
                shapes[(net, top)].append(box)
                continue
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                x1 = x0 if x1 is None else x1
                y1 = y0 if y1 is None else y1
                half = width / 2
                if y0 == y1:
                    shapes[(net, layer)].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                else:
                    shapes[(net, layer)].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))

    members = collections.defaultdict(set)
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in re.finditer(r"- (\S+) (\S+)(.*?);", block.group(1), re.S):
        if entry.group(2) not in macros:
            continue
        size, pins = macros[entry.group(2)]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry.group(3))
        x, y, orientation = int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)
        for pin, rects in pins.items():
            net = instance_pins.get((entry.group(1), pin)) or cell_pins.get(pin)
            if net is None:
                continue
            members[net].add(entry.group(1).replace("\\", ""))
            for rect in rects:
                layer, x0, y0, x1, y1 = orient(rect, orientation, *size)
                shapes[(net, layer)].append((x + x0, y + y0, x + x1, y + y1))
    return shapes, via_boxes, members


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------


BUCKET = 20.0
VIA_REACH = 3.0


class ShapeIndex:
    """Boxes of one net and layer, found by the buckets of a coarse grid."""

    def __init__(self, boxes):
        self.buckets = collections.defaultdict(list)
        for box in boxes:
            for ix in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                for iy in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                    self.buckets[(ix, iy)].append(box)

    def near(self, x, y):
        return self.buckets.get((int(x // BUCKET), int(y // BUCKET)), [])


class ViaIndex(ShapeIndex):
    """Via arrays (box, cuts) of one net and cut layer, by grid bucket."""

    def __init__(self, entries):
        self.buckets = collections.defaultdict(list)
        for entry in entries:
            box = entry[0]
            for ix in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                for iy in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                    self.buckets[(ix, iy)].append(entry)


def holds(box, x, y, slack=0.002):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def check_net(net, current_file, shapes, via_boxes, limits, kinds, cut_above, report):
    worst = {}
    unmatched = []
    via_current = collections.defaultdict(float)
    rows = 0
    with open(current_file) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            sys.exit(f"check_dc_current: {current_file} has no header of seven columns")
        for row in reader:
            if len(row) != 7:
                sys.exit(f"check_dc_current: {current_file} line {reader.line_num} does not parse")
            layer0, x0, y0, layer1, x1, y1, amperes = row
            x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
            milliamperes = abs(float(amperes)) * 1000.0
            rows += 1
            if layer0 == layer1:
                index = shapes.get((net, layer0))
                boxes = index.near(x0, y0) + index.near(x1, y1) if index else []
                across = (lambda box: box[3] - box[1]) if abs(x1 - x0) >= abs(y1 - y0) else (lambda box: box[2] - box[0])
                widths = [across(box) for box in boxes if holds(box, x0, y0) and holds(box, x1, y1)]
                if not widths:
                    # A segment across two abutting shapes, such as a pad cell's
                    # pin and its bond pad, takes the narrower of the two
                    first = [across(box) for box in boxes if holds(box, x0, y0)]
                    second = [across(box) for box in boxes if holds(box, x1, y1)]
                    if first and second:
                        widths = [min(max(first), max(second))]
                if not widths:
                    unmatched.append(f"{layer0} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
                    continue
                if layer0 not in limits:
                    sys.exit(f"check_dc_current: layer {layer0} has no DC limit in the LEF")
                width = max(widths)
                ratio = milliamperes / (limits[layer0] * width)
                if ratio > worst.get(layer0, (0.0, ""))[0]:
                    worst[layer0] = (ratio, f"{milliamperes:.3f} mA at ({x0:.1f}, {y0:.1f}), width {width:.2f} um")
            else:
                lower = layer0 if layer0 in cut_above and cut_above[layer0] else layer1
                cut = cut_above.get(layer0) or cut_above.get(layer1)
                index = via_boxes.get((net, cut))
                # The grid may join a via to a node of the wire beside it, so
                # either end of the segment may lie on the array
                candidates = [entry for entry in (index.near(x0, y0) if index else []) if holds(entry[0], x0, y0)]
                candidates += [entry for entry in (index.near(x1, y1) if index else []) if holds(entry[0], x1, y1)]
                if not candidates and index:
                    # A few segments join a node a strap's width away from
                    # the array, which then takes them
                    candidates = [entry for entry in index.near(x1, y1) + index.near(x0, y0)
                                  if holds(entry[0], x1, y1, VIA_REACH) or holds(entry[0], x0, y0, VIA_REACH)]
                if not candidates:
                    unmatched.append(f"{cut} ({x0:.3f}, {y0:.3f})")
                    continue
                via_current[(cut, candidates[0])] += milliamperes
    for (cut, (box, cuts)), milliamperes in via_current.items():
        if cut not in limits:
            sys.exit(f"check_dc_current: cut layer {cut} has no DC limit in the LEF")
        ratio = milliamperes / (limits[cut] * cuts)
        if ratio > worst.get(cut, (0.0, ""))[0]:
            worst[cut] = (ratio, f"{milliamperes:.3f} mA through {cuts} cuts at ({(box[0] + box[2]) / 2:.1f}, {(box[1] + box[3]) / 2:.1f})")
    report.append((net, rows, worst, unmatched))


def read_drop(net, nominal, voltage_file, members):
    """Worst node of a sign-off voltage file: (drop in V, where, nodes). Every
    instance with a pin on the net must have a node, so that a file cut
    short fails."""
    try:
        with open(voltage_file) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"check_dc_current: {error}")
    if not text.endswith("\n"):
        sys.exit(f"check_dc_current: {voltage_file} ends inside a line")
    reader = csv.reader(text.splitlines())
    if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        sys.exit(f"check_dc_current: {voltage_file} has not the header of a voltage file")
    worst = (-1.0, "")
    nodes = 0
    seen = set()
    for row in reader:
        try:
            instance, terminal, layer, x, y, volts = row
            drop = abs(float(volts) - nominal)
            if not math.isfinite(drop):
                raise ValueError(volts)
            where = f"{instance}/{terminal} ({float(x):.2f}, {float(y):.2f})"
        except ValueError:
            sys.exit(f"check_dc_current: {voltage_file} line {reader.line_num} does not parse")
        nodes += 1
        seen.add(instance.replace("\\", ""))
        if drop > worst[0]:
            worst = (drop, where)
    missing = sorted(members - seen)
    if nodes == 0 or missing:
        sys.exit(f"check_dc_current: {voltage_file} is incomplete, {len(missing)} instances on {net} have no node"
                 + (f", first {missing[0]}" if missing else ""))
    return worst[0], worst[1], nodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", required=True, help="LEF of the SRAM, the pad cells or the bond pad")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--current", action="append", default=[], help="NET=FILE, once for each supply net")
    parser.add_argument("--voltage", action="append", nargs=3, default=[], metavar=("NET", "VOLTS", "FILE"),
                        help="a net's nominal voltage and sign-off voltage file")
    parser.add_argument("--supply-volts", type=float, default=1.2)
    parser.add_argument("--ir-limit-pct", type=float, default=3.0)
    arguments = parser.parse_args()
    if not arguments.current and not arguments.voltage:
        parser.error("give --current or --voltage")

    limits, kinds, cut_above = read_limits(arguments.tech_lef)
    macros = read_macro_pins(arguments.macro_lef)
    shapes, via_boxes, members = read_def(arguments.def_path, macros, read_lef_vias(arguments.tech_lef, kinds))
    shapes = {key: ShapeIndex(boxes) for key, boxes in shapes.items()}
    via_boxes = {key: ViaIndex(entries) for key, entries in via_boxes.items()}

    failures = 0
    if arguments.voltage:
        print("Static IR drop of the core supplies, as the sign-off solved them")
    for net, nominal, path in arguments.voltage:
        drop, where, nodes = read_drop(net, float(nominal), path, members.get(net, set()))
        percent = 100.0 * drop / arguments.supply_volts
        verdict = "PASS" if percent <= arguments.ir_limit_pct else "FAIL"
        failures += verdict == "FAIL"
        print(f"  {verdict} {net:6s} {1000.0 * drop:7.3f} mV, {percent:.4f} % of {arguments.supply_volts:g} V "
              f"(at most {arguments.ir_limit_pct:g} %), worst of {nodes} nodes at {where}")

    report = []
    for entry in arguments.current:
        net, _, path = entry.partition("=")
        check_net(net, path, shapes, via_boxes, limits, kinds, cut_above, report)

    if report:
        print("DC current of the core supply grid, pad pins and ring")
    for net, rows, worst, unmatched in report:
        print(f"net {net}: {rows} segments")
        for layer, (ratio, where) in sorted(worst.items(), key=lambda item: -item[1][0]):
            verdict = "PASS" if ratio <= 1.0 else "FAIL"
            failures += verdict == "FAIL"
            print(f"  {verdict} {layer:10s} {100.0 * ratio:7.2f} % of the DC limit, worst {where}")
        if unmatched:
            failures += 1
            print(f"  FAIL {len(unmatched)} segments on no supply shape, first {unmatched[0]}")
    passed = ["every supply segment within its DC limit"] if arguments.current else []
    passed += ["every core supply within its IR drop"] if arguments.voltage else []
    print("FAIL check_dc_current" if failures else f"PASS check_dc_current: {' and '.join(passed)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
