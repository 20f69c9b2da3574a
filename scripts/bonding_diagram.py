#!/usr/bin/env python3
# =============================================================================
# bonding_diagram.py : QFN-88 bonding diagram from the final DEF
# =============================================================================

import argparse
import ast
import math
import os
import re
import sys

# -----------------------------------------------------------------------------
# Package
# -----------------------------------------------------------------------------

# Outline assumed for the QFN-88, in um, with the die centred in the body.
# No package drawing is held in the project.
LEADS        = 88
SIDES        = ("south", "east", "north", "west")
BODY         = 10000
LEAD_PITCH   = 400
LEAD_LENGTH  = 400
LEAD_WIDTH   = 200
UNBONDED     = 2
SUPPLY_RAILS = ("vdd", "vss", "iovdd", "iovss")

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

IMAGE_WIDTH   = 2400
LABEL_SPACE   = 2300
TITLE_SPACE   = 800
CAPTION_SPACE = 1100
WIRE_WIDTH    = 12

COLOURS = {
    "body":        (0xf3f3f1, 0x505050),
    "lead":        (0xd9a441, 0x8a6420),
    "lead_open":   (0xffffff, 0x9a9a9a),
    "die":         (0xe6ebf1, 0x5a6470),
    "pad_cell":    (0xbfc5cc, 0x9aa1a8),
    "signal":      (0xc99a06, 0x6e5400),
    "vdd":         (0xd03a2e, 0xd03a2e),
    "iovdd":       (0xec8a1c, 0xec8a1c),
    "vss":         (0x2f5fb0, 0x2f5fb0),
    "iovss":       (0x2a9d8f, 0x2a9d8f),
    "text":        (0x202020, 0x202020),
    "text_grey":   (0x808080, 0x808080),
    "marker":      (0x202020, 0x202020),
}


def fail(message):
    print(f"FAIL {message}")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError(f"{path} has no rectangular DIEAREA")
    die = tuple(int(value) for value in die.groups())

    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no COMPONENTS section")
    placed = re.compile(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|COVER) "
                        r"\( (-?\d+) (-?\d+) \) (\w+)", re.M)

    # Outline of every pad ring cell and bond pad, in DEF units
    cells = {}
    for name, master, x, y, orient in placed.findall(text, start, end):
        if master not in sizes:
            continue
        width, height = (round(size * scale) for size in sizes[master])
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = int(x), int(y)
        cells[name] = (master, (x, y, x + width, y + height))
    return scale, die, cells


def read_pad_order(path):
    """Pad order of each edge from the table of the interface specification."""
    lines = open(path).read().splitlines()
    header = next((index for index, line in enumerate(lines)
                   if re.match(r"Edge\s+Pads in order\s*$", line)), None)
    if header is None:
        raise ValueError(f"{path} has no pad order table")

    rows, edge = {}, None
    for line in lines[header + 2:]:
        if line.startswith("==="):
            break
        match = re.match(r"(South|East|North|West)\s+(.*)", line)
        if match:
            edge = match.group(1).lower()
            rows[edge] = match.group(2)
        elif edge and line.strip():
            rows[edge] += " " + line.strip()

    order = {}
    for edge, row in rows.items():
        count = re.search(r"\((\d+) pads\)\s*$", row)
        if not count:
            raise ValueError(f"pad order of the {edge} edge has no pad count")
        row = row[:count.start()].strip().rstrip(",")
        pads, base, rail_count = [], None, {}
        for token in (token.strip() for token in row.split(",")):
            bus = re.fullmatch(r"``(\w+)?\[(\d+)\]``(?: to ``\[(\d+)\]``)?", token)
            plain = re.fullmatch(r"``(\w+)``", token)
            if bus:
                base = bus.group(1) or base
                if base is None:
                    raise ValueError(f"bit without a bus name in the {edge} edge: {token}")
                first = int(bus.group(2))
                last = int(bus.group(3)) if bus.group(3) else first
                step = 1 if last >= first else -1
                pads += [f"{base}[{bit}]" for bit in range(first, last + step, step)]
            elif plain:
                pads.append(plain.group(1))
            elif token in SUPPLY_RAILS:
                index = rail_count.get(token, 0)
                rail_count[token] = index + 1
                pads.append(f"{token}_{edge[0]}{index}")
            else:
                raise ValueError(f"unparsed entry in the {edge} edge: {token!r}")
        if len(pads) != int(count.group(1)):
            raise ValueError(f"{edge} edge lists {len(pads)} pads but states {count.group(1)}")
        order[edge] = pads
    if sorted(order) != sorted(SIDES):
        raise ValueError(f"pad order table gives the edges {sorted(order)}")
    return order


def read_first_pins(path):
    """First package pin of each side, from the pad list generator's own table."""
    tree = ast.parse(open(path).read())
    for node in ast.walk(tree):
        if isinstance(node, ast.Assign) and any(
                isinstance(target, ast.Name) and target.id == "first_pin" for target in node.targets):
            return ast.literal_eval(node.value)
    raise ValueError(f"{path} has no first_pin table")


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def lead_outline(side, offset, centre, scale):
    """Lead rectangle and its inner tip, for a lead at offset along its side,
    counted counter-clockwise."""
    cx, cy = centre
    half, length, width = BODY * scale // 2, LEAD_LENGTH * scale, LEAD_WIDTH * scale // 2
    inner = half - length
    if side == "south":
        box = (cx + offset - width, cy - half, cx + offset + width, cy - inner)
        tip = (cx + offset, cy - inner)
    elif side == "east":
        box = (cx + inner, cy + offset - width, cx + half, cy + offset + width)
        tip = (cx + inner, cy + offset)
    elif side == "north":
        box = (cx - offset - width, cy + inner, cx - offset + width, cy + half)
        tip = (cx - offset, cy + inner)
    else:
        box = (cx - half, cy - offset - width, cx - inner, cy - offset + width)
        tip = (cx - inner, cy - offset)
    return box, tip


def orientation(a, b, c):
    value = (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])
    return (value > 0) - (value < 0)


def on_segment(a, b, point):
    return (min(a[0], b[0]) <= point[0] <= max(a[0], b[0])
            and min(a[1], b[1]) <= point[1] <= max(a[1], b[1]))


def segments_cross(first, second):
    """Exact test on integer coordinates. Touching and overlapping count."""
    p1, p2 = first
    q1, q2 = second
    o1, o2 = orientation(p1, p2, q1), orientation(p1, p2, q2)
    o3, o4 = orientation(q1, q2, p1), orientation(q1, q2, p2)
    if o1 != o2 and o3 != o4:
        return True
    return ((o1 == 0 and on_segment(p1, p2, q1)) or (o2 == 0 and on_segment(p1, p2, q2))
            or (o3 == 0 and on_segment(q1, q2, p1)) or (o4 == 0 and on_segment(q1, q2, p2)))


def nearest_edge(point, die):
    x, y = point
    distances = {"south": y - die[1], "east": die[2] - x, "north": die[3] - y, "west": x - die[0]}
    return min(distances, key=distances.get)


def pad_kind(name):
    rail = re.fullmatch(r"(vdd|vss|iovdd|iovss)_[nesw]\d+", name)
    return rail.group(1) if rail else "signal"


# -----------------------------------------------------------------------------
# Bonding
# -----------------------------------------------------------------------------

def build_bonding(args, def_file):
    sizes = read_lef_sizes(args.lef)
    scale, die, cells = read_def(def_file, sizes)
    order = read_pad_order(args.spec)
    first_pin = read_first_pins(args.pin_table)
    centre = ((die[0] + die[2]) // 2, (die[1] + die[3]) // 2)
    failures = 0

    # Leads and their pins
    per_side = LEADS // len(SIDES)
    expected = {side: 1 + index * per_side for index, side in enumerate(SIDES)}
    if first_pin != expected:
        fail(f"leads: the pin table gives first pins {first_pin}, a QFN-{LEADS} with "
             f"{per_side} a side needs {expected}")
        return None, 1
    leads = {}
    for side in SIDES:
        for index in range(per_side):
            offset = round((index - (per_side - 1) / 2) * LEAD_PITCH * scale)
            box, tip = lead_outline(side, offset, centre, scale)
            leads[first_pin[side] + index] = {"side": side, "box": box, "tip": tip, "pad": None}

    for side in SIDES:
        pads = order[side]
        if len(pads) > per_side:
            fail(f"leads: the {side} edge has {len(pads)} pads for {per_side} leads")
            failures += 1
        for index, name in enumerate(pads[:per_side]):
            leads[first_pin[side] + index]["pad"] = name

    open_leads = sorted(pin for pin, lead in leads.items() if lead["pad"] is None)
    if len(leads) != LEADS or len(open_leads) != UNBONDED:
        fail(f"leads: {len(leads)} leads with {len(open_leads)} unbonded {open_leads}, "
             f"{LEADS} leads with exactly {UNBONDED} unbonded required")
        failures += 1

    # Bond pads of the DEF against the pins
    bond_pads = {name[len("IO_BOND_u_pad_"):]: outline
                 for name, (_, outline) in cells.items() if name.startswith("IO_BOND_u_pad_")}
    if not bond_pads:
        fail(f"pads: no bond pad (IO_BOND_u_pad_*) found in {def_file}")
        return None, 1
    pin_of = {}
    for pin, lead in sorted(leads.items()):
        if lead["pad"] is None:
            continue
        key = lead["pad"].replace("[", "_").replace("]", "")
        if key in pin_of:
            fail(f"pads: pad {key} is given to pins {pin_of[key]} and {pin}")
            failures += 1
            continue
        pin_of[key] = pin
        lead["key"] = key
        if key not in bond_pads:
            fail(f"pads: pin {pin} ({lead['pad']}) has no bond pad IO_BOND_u_pad_{key} in the DEF")
            failures += 1
    for key in sorted(set(bond_pads) - set(pin_of)):
        fail(f"pads: bond pad IO_BOND_u_pad_{key} has no package pin")
        failures += 1

    # One straight wire from each bonded lead's tip to its pad's centre
    wires = []
    for pin, lead in sorted(leads.items()):
        key = lead.get("key")
        if key not in bond_pads:
            continue
        x0, y0, x1, y1 = bond_pads[key]
        pad_centre = ((x0 + x1) // 2, (y0 + y1) // 2)
        edge = nearest_edge(pad_centre, die)
        if edge != lead["side"]:
            fail(f"wires: pin {pin} ({lead['pad']}) on the {lead['side']} side goes to a pad "
                 f"on the {edge} edge")
            failures += 1
        lead["pad_box"] = bond_pads[key]
        wires.append((pin, (lead["tip"], pad_centre)))

    for index, (pin, segment) in enumerate(wires):
        for other, other_segment in wires[index + 1:]:
            if segments_cross(segment, other_segment):
                fail(f"wires: pin {pin} ({leads[pin]['pad']}) and pin {other} "
                     f"({leads[other]['pad']}) cross")
                failures += 1

    bonding = {"scale": scale, "die": die, "centre": centre, "cells": cells,
               "leads": leads, "open_leads": open_leads, "wires": wires}
    return bonding, failures


def wire_figures(bonding):
    """Length in mm and angle to the pad normal in degrees, with the pin, of
    every wire."""
    scale, leads = bonding["scale"], bonding["leads"]
    lengths, angles = [], []
    normals = {"south": (0, -1), "east": (1, 0), "north": (0, 1), "west": (-1, 0)}
    for pin, ((x0, y0), (x1, y1)) in bonding["wires"]:
        dx, dy = x0 - x1, y0 - y1
        length = math.hypot(dx, dy)
        normal = normals[leads[pin]["side"]]
        angle = math.degrees(math.acos((dx * normal[0] + dy * normal[1]) / length))
        lengths.append((length / scale / 1000, pin))
        angles.append((angle, pin))
    return lengths, angles


def report(bonding):
    lengths, angles = wire_figures(bonding)
    longest, shortest, widest = max(lengths), min(lengths), max(angles)
    print(f"NOTE wire length {shortest[0]:.2f} mm (pin {shortest[1]}) to {longest[0]:.2f} mm "
          f"(pin {longest[1]}), largest angle to the pad normal {widest[0]:.1f} deg (pin {widest[1]})")


def compare_longest(bonding, args):
    """The longest wire beside the longest of the reference layout, which has
    the same package and pad order, as failures and a caption line."""
    longest = max(wire_figures(bonding)[0])
    mine = f"longest wire {longest[0]:.2f} mm (pin {longest[1]})"
    unknown = f"Longest wire {longest[0]:.2f} mm (pin {longest[1]}), {args.reference_name}'s is not known."
    if not os.path.isfile(args.reference_def):
        print(f"FAIL {mine}, {args.reference_name}'s is not known: {args.reference_def} is not built")
        return 1, unknown
    try:
        reference, failures = build_bonding(args, args.reference_def)
    except (OSError, ValueError, SyntaxError, AttributeError) as error:
        reference, failures = None, error
    if failures:
        reason = f"{failures} faults" if isinstance(failures, int) else failures
        print(f"FAIL {mine}, {args.reference_name}'s is not known: {args.reference_def} does not bond ({reason})")
        return 1, unknown
    theirs = max(wire_figures(reference)[0])
    against = f"{args.reference_name}'s {theirs[0]:.2f} mm (pin {theirs[1]})"
    print(f"NOTE {mine}, {against}, {1000 * (longest[0] - theirs[0]):+.0f} um")
    return 0, f"Longest wire {longest[0]:.2f} mm (pin {longest[1]}), {against}."


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

def draw(bonding, output, die_name, note=None):
    import klayout.db as db
    import klayout.lay as lay

    scale, die, cells = bonding["scale"], bonding["die"], bonding["cells"]
    cx, cy = bonding["centre"]
    view = lay.LayoutView()
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("bonding")
    view.select_cell(top.cell_index(), index)

    # One layer per style, each drawn over those before it
    layers = {}
    for number, style in enumerate(("body", "lead", "lead_open", "die", "pad_cell", "wire_signal",
                                    "wire_vdd", "wire_iovdd", "wire_vss", "wire_iovss", "signal",
                                    "vdd", "iovdd", "vss", "iovss", "marker", "text", "text_grey")):
        layers[style] = layout.layer(number + 1, 0)

    def shapes(style):
        return top.shapes(layers[style])

    font = db.TextGenerator.default_generator()
    um = scale

    def text(string, cap_height):
        return font.text(string.upper(), layout.dbu, cap_height / 0.7)

    def put(pieces, angle, anchor, align):
        """Lays (string, style, cap height) pieces on one baseline, turns them
        by angle and moves them so that the side of their bounding box named
        by align touches anchor."""
        placed, x = [], 0
        for string, style, cap in pieces:
            region = text(string, cap)
            placed.append((region.moved(x, 0), style))
            x += region.bbox().width() + round(0.9 * cap * um)
        turn = db.ICplxTrans(1.0, angle, False, 0, 0)
        box = db.Box()
        for region, _ in placed:
            box += region.transformed(turn).bbox()
        ax, ay = anchor
        dx = {"left": ax - box.left, "right": ax - box.right}.get(align, ax - box.center().x)
        dy = {"bottom": ay - box.bottom, "top": ay - box.top}.get(align, ay - box.center().y)
        move = db.ICplxTrans(1.0, angle, False, dx, dy)
        for region, style in placed:
            shapes(style).insert(region.transformed(move))

    # Package body and leads
    half = BODY * um // 2
    shapes("body").insert(db.Box(cx - half, cy - half, cx + half, cy + half))
    for pin, lead in bonding["leads"].items():
        shapes("lead" if lead["pad"] else "lead_open").insert(db.Box(*lead["box"]))

    # Die, pad ring and bond pads
    shapes("die").insert(db.Box(*die))
    for name, (_, outline) in cells.items():
        if not name.startswith("IO_BOND_"):
            shapes("pad_cell").insert(db.Box(*outline))
    for pin, lead in bonding["leads"].items():
        if lead.get("pad_box"):
            shapes(pad_kind(lead["key"])).insert(db.Box(*lead["pad_box"]))

    # Wires
    for pin, (tip, pad_centre) in bonding["wires"]:
        path = db.Path([db.Point(*tip), db.Point(*pad_centre)], WIRE_WIDTH * um)
        shapes("wire_" + pad_kind(bonding["leads"][pin]["key"])).insert(path)

    # Pin and signal at each lead, the pin next to the lead
    gap, cap = 150 * um, 140
    sides = {"south": (90, "top", (0, -1)), "north": (90, "bottom", (0, 1)),
             "east": (0, "left", (1, 0)), "west": (0, "right", (-1, 0))}
    for pin, lead in bonding["leads"].items():
        angle, align, (nx, ny) = sides[lead["side"]]
        box = lead["box"]
        anchor_x = {1: box[2] + gap, -1: box[0] - gap}.get(nx, (box[0] + box[2]) // 2)
        anchor_y = {1: box[3] + gap, -1: box[1] - gap}.get(ny, (box[1] + box[3]) // 2)
        if lead["pad"]:
            kind = pad_kind(lead["key"])
            signal = (lead["pad"] if kind == "signal" else kind, "text" if kind == "signal" else kind, cap)
        else:
            signal = ("not bonded", "text_grey", cap)
        number = (str(pin), "text" if lead["pad"] else "text_grey", cap)
        pieces = [number, signal] if align in ("bottom", "left") else [signal, number]
        put(pieces, angle, (anchor_x, anchor_y), align)

    # Pin numbers on the die, over each bond pad's own pad cell
    for pin, lead in bonding["leads"].items():
        if not lead.get("pad_box"):
            continue
        cell = cells.get("u_pad_" + lead["key"])
        x0, y0, x1, y1 = cell[1] if cell else lead["pad_box"]
        angle = 90 if lead["side"] in ("south", "north") else 0
        put([(str(pin), "text", 58)], angle, ((x0 + x1) // 2, (y0 + y1) // 2), "centre")

    # Unbonded leads crossed out, and the pin 1 marker
    for pin in bonding["open_leads"]:
        x0, y0, x1, y1 = bonding["leads"][pin]["box"]
        for a, b in (((x0, y0), (x1, y1)), ((x0, y1), (x1, y0))):
            shapes("marker").insert(db.Path([db.Point(*a), db.Point(*b)], 20 * um))
    corner = (cx - half + 400 * um, cy - half + 400 * um)
    shapes("marker").insert(db.Polygon.ellipse(db.Box(corner[0] - 130 * um, corner[1] - 130 * um,
                                                      corner[0] + 130 * um, corner[1] + 130 * um), 64))
    put([("pin 1", "text", 110)], 0, (corner[0] + 200 * um, corner[1]), "left")

    # Die name and size
    # A name longer than the chip's is set smaller to stay on the die
    put([(die_name, "text", 150 * min(1.0, 12 / len(die_name)))], 0, (cx, cy + 150 * um), "centre")
    size = f"{(die[2] - die[0]) / um / 1000:.2f} x {(die[3] - die[1]) / um / 1000:.2f} mm die"
    put([(size, "text_grey", 100)], 0, (cx, cy - 150 * um), "centre")

    # Title, legend and caption
    field_half = half + LABEL_SPACE * um
    left, right = cx - field_half, cx + field_half
    bottom, top_edge = cy - field_half - CAPTION_SPACE * um, cy + field_half + TITLE_SPACE * um
    put([(f"{die_name} bonding diagram, QFN-88, top view", "text", 240)], 0,
        (cx, top_edge - 450 * um), "centre")

    legend_x, legend_y = cx + half + 300 * um, cy + half + 1650 * um
    entries = (("signal", "signal"), ("vdd", "vdd"), ("vss", "vss"), ("iovdd", "iovdd"),
               ("iovss", "iovss"), ("lead_open", "not bonded"))
    for row, (style, label) in enumerate(entries):
        y = legend_y - row * 260 * um
        shapes(style).insert(db.Box(legend_x, y - 80 * um, legend_x + 160 * um, y + 80 * um))
        put([(label, "text", 110)], 0, (legend_x + 260 * um, y), "left")

    caption = ("Straight wires from each lead tip to the centre of its bond pad, die centred in the body.",
               f"Package outline assumed: {BODY / 1000:.1f} x {BODY / 1000:.1f} mm body, "
               f"{LEAD_PITCH / 1000:.2f} mm pitch, {LEAD_LENGTH / 1000:.2f} mm leads. Die and leads to scale.")
    if note:
        caption += (note,)
    for row, line in enumerate(caption):
        put([(line, "text", 120)], 0, (left + 300 * um, bottom + (850 - 230 * row) * um), "left")
    put([("generated by scripts/bonding_diagram.py from the final DEF", "text_grey", 90)], 0,
        (right - 300 * um, bottom + 180 * um), "right")

    # Styles, in the order of the layers
    for style, layer in layers.items():
        fill, frame = COLOURS.get(style, COLOURS.get(style[len("wire_"):], (0, 0)))
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    field = db.DBox(left / um, bottom / um, right / um, top_edge / um)
    height = round(IMAGE_WIDTH * field.height() / field.width())
    view.save_image_with_options(output, IMAGE_WIDTH, height, 0, 3, 0, field, False)
    return height


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--pin-table", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--name", default="Angelica-SEQ", help="die name in the picture")
    parser.add_argument("--reference-def", help="final DEF of a layout in the same package, whose longest wire is given beside")
    parser.add_argument("--reference-name", default="the chip")
    args = parser.parse_args()

    try:
        bonding, failures = build_bonding(args, args.def_file)
    except (OSError, ValueError, SyntaxError, AttributeError) as error:
        fail(f"input: {error}")
        return 1
    if failures:
        print(f"FAIL bonding: {failures} faults, no picture written")
        return 1

    report(bonding)
    note = None
    if args.reference_def:
        failures, note = compare_longest(bonding, args)
    try:
        height = draw(bonding, args.output, args.name, note)
    except ImportError as error:
        fail(f"picture: {error}")
        return 1
    bonded = LEADS - len(bonding["open_leads"])
    unbonded = ", ".join(str(pin) for pin in bonding["open_leads"])
    print(f"PASS bonding: {bonded} wires from {LEADS} leads, pins {unbonded} unbonded, no two wires cross")
    print(f"bonding_diagram: {args.output} ({IMAGE_WIDTH} x {height} px)")
    if failures:
        print(f"FAIL bonding: the longest wire is not compared with {args.reference_name}'s")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
