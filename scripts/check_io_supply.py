#!/usr/bin/env python3
# =============================================================================
# check_io_supply.py : pad ring IOVDD and IOVSS currents and IR drop
# =============================================================================

"""Loads the pad ring with the output pads' average current and holds each
ring segment and I/O supply pad to the DC current limits of the technology
LEF, and each I/O rail to its static IR drop limit.

An output pad draws C V f / 2 from IOVDD for the board load, with f its
toggle rate in the sustained workload, and its Liberty internal energy per
toggle at that load. The same current returns through IOVSS. The ring is the
metal of the abutting pad, filler and corner cells: each cell is one
resistor per rail, its layers joined at both ends, and the supply pads are
ideal sources at their cell's middle.
"""

import argparse
import bisect
import collections
import json
import os
import re
import sys

from check_dc_current import read_limits

# The ring's system is small, and a threaded solver would take every core
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy  # noqa: E402

EDGE = 0.005
CORNERS = ("southeast", "northeast", "northwest", "southwest")

# -----------------------------------------------------------------------------
# Technology and cells
# -----------------------------------------------------------------------------


def read_sheet_resistance(lef_path):
    ohms = {}
    layer = None
    for line in open(lef_path):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:2] == ["RESISTANCE", "RPERSQ"]:
            ohms[layer] = float(words[2])
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    return ohms


def read_pad_cells(lef_paths):
    """{macro: {"class", "size", "pins": {pin: [(layer, x0, y0, x1, y1)]}}} in um."""
    cells = {}
    for lef_path in lef_paths:
        macro = pin = layer = None
        for line in open(lef_path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                cells[macro] = {"class": "", "size": None, "pins": collections.defaultdict(list)}
            elif macro and pin is None and words[0] == "CLASS":
                cells[macro]["class"] = " ".join(words[1:])
            elif macro and words[0] == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and words[0] == "RECT":
                rect = (layer, *map(float, words[1:5]))
                if rect not in cells[macro]["pins"][pin]:
                    cells[macro]["pins"][pin].append(rect)
            elif macro and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:2] == [macro]:
                macro = None
    return {name: cell for name, cell in cells.items() if cell["class"].startswith("PAD") and cell["size"]}


def strips(cell, pin):
    """Rail pieces (layer, width, length) of a pad cell that cross the whole
    cell along the ring. A corner's rails are L-shaped, and each is read from
    its pin on the corner's inner edge, at its depth from the outer corner."""
    width, height = cell["size"]
    pieces = []
    for layer, x0, y0, x1, y1 in cell["pins"].get(pin, []):
        if abs(width - height) < EDGE:
            if x1 >= width - EDGE and x1 - x0 < width / 2:
                pieces.append((layer, y1 - y0, 2 * (width - (y0 + y1) / 2)))
        elif x0 <= EDGE and x1 >= width - EDGE:
            pieces.append((layer, y1 - y0, width))
    return pieces


def bond_side(cell, pin):
    """Pin pieces on a supply pad's outer edge, where its bond pad joins."""
    return [(layer, x1 - x0) for layer, x0, y0, x1, y1 in cell["pins"].get(pin, []) if y0 <= EDGE]


# -----------------------------------------------------------------------------
# Output pad currents
# -----------------------------------------------------------------------------


def read_group(text, head):
    """Bodies of the Liberty groups whose header matches the regex head."""
    bodies = []
    for match in re.finditer(head + r"\s*\{", text):
        depth, index = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if brace is None:
                sys.exit(f"check_io_supply: unbalanced group {match.group(0)}")
            depth += 1 if brace.group(0) == "{" else -1
            index = brace.end()
        bodies.append(text[match.end():index - 1])
    return bodies


def numbers(body, name):
    found = re.search(name + r'\s*\(\s*"([^)]*)"\s*\)', body.replace("\\\n", " "))
    if not found:
        sys.exit(f"check_io_supply: Liberty table without {name}")
    return [[float(value) for value in row.split(",")] for row in re.split(r'"\s*,\s*"', found.group(1))]


def internal_energy(liberty_path, macro, load_pf, rail):
    """Internal energy per output toggle in pJ at the board load, the larger
    at any input slew of the table, averaged over rise and fall."""
    text = open(liberty_path).read()
    units = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text)
    cells = read_group(text, r"\bcell\s*\(\s*\"?" + re.escape(macro) + r"\"?\s*\)")
    if not units or not cells:
        sys.exit(f"check_io_supply: {liberty_path} has no cell {macro} in pF")
    pads = read_group(cells[0], r"\bpin\s*\(\s*\"?pad\"?\s*\)")
    energies = []
    for block in read_group(pads[0] if pads else "", r"\binternal_power\s*\(\s*\)"):
        if not re.search(r"related_pg_pin\s*:\s*\"?" + rail + r"\"?\s*;", block):
            continue
        for edge in ("rise_power", "fall_power"):
            table = read_group(block, r"\b" + edge + r"\s*\([^)]*\)")
            if not table:
                sys.exit(f"check_io_supply: {macro} has no {edge} on {rail}")
            loads = numbers(table[0], "index_2")[0]
            if not loads[0] <= load_pf <= loads[-1]:
                sys.exit(f"check_io_supply: {load_pf} pF lies outside the {macro} table")
            upper = min(bisect.bisect_left(loads, load_pf), len(loads) - 1)
            lower = max(upper - 1, 0)
            share = 0.0 if upper == lower else (load_pf - loads[lower]) / (loads[upper] - loads[lower])
            energies.append(max(row[lower] + share * (row[upper] - row[lower]) for row in numbers(table[0], "values")))
    if len(energies) != 2:
        sys.exit(f"check_io_supply: {macro} pin pad has no internal power on {rail}")
    return sum(energies) / 2


def read_activity(path):
    rates = {}
    for line in open(path):
        found = re.match(r'set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}', line)
        if found:
            rates[found.group(1).replace("\\", "")] = float(found.group(2))
        elif line.startswith("set "):
            sys.exit(f"check_io_supply: {path} line does not parse: {line.strip()[:80]}")
    return rates


def signoff_figure(report_json, name):
    try:
        return float(json.load(open(report_json))["checks"]["power"]["figures"][name]["value"])
    except (OSError, ValueError, KeyError, TypeError):
        sys.exit(f"check_io_supply: {report_json} gives no power figure {name}")


def read_window(bench_log, report_json):
    figures = dict(re.findall(r"^FIGURE (workload_start_ns|workload_end_ns) (\S+)", open(bench_log).read(), re.M))
    if len(figures) != 2:
        sys.exit(f"check_io_supply: {bench_log} gives no workload window")
    run_ns = signoff_figure(report_json, "workload_ns")
    window_ns = float(figures["workload_end_ns"]) - float(figures["workload_start_ns"])
    if not 0 < window_ns <= run_ns:
        sys.exit(f"check_io_supply: window of {window_ns} ns in a run of {run_ns} ns")
    return run_ns, window_ns


# -----------------------------------------------------------------------------
# Pad ring
# -----------------------------------------------------------------------------


def read_ring(def_path, cells):
    """Ring cells in counter-clockwise order from the south-west corner, and
    the net of each output pad's pad pin."""
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)

    placed = []
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in re.finditer(r"- (\S+) (\S+)(.*?);", block.group(1), re.S):
        name, macro = entry.group(1), entry.group(2)
        if macro not in cells:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry.group(3))
        x, y, orientation = int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)
        width, height = cells[macro]["size"]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        placed.append({"name": name, "macro": macro, "box": (x, y, x + width, y + height)})

    sides = collections.defaultdict(list)
    for cell in placed:
        x0, y0, x1, y1 = cell["box"]
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        if abs((x1 - x0) - (y1 - y0)) < EDGE:
            side = ("south" if cy < middle[1] else "north") + ("west" if cx < middle[0] else "east")
        elif (x1 - x0) < (y1 - y0):
            side = "south" if cy < middle[1] else "north"
        else:
            side = "west" if cx < middle[0] else "east"
        cell["side"] = side
        sides[side].append(cell)

    order = [("south", 0, False), ("southeast", 0, False), ("east", 1, False), ("northeast", 0, False),
             ("north", 0, True), ("northwest", 0, False), ("west", 1, True), ("southwest", 0, False)]
    ring = []
    for side, axis, backwards in order:
        if side in CORNERS and len(sides[side]) != 1:
            sys.exit(f"check_io_supply: {len(sides[side])} corner cells at the {side}")
        for cell in sorted(sides[side], key=lambda cell: cell["box"][axis], reverse=backwards):
            ring.append(cell)

    outputs = {}
    drivers = {cell["name"] for cell in placed if cells[cell["macro"]]["class"] == "PAD OUTPUT"}
    for section in ("SPECIALNETS", "NETS"):
        nets = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets.group(1) if nets else "", re.S | re.M):
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.group(2).split("+")[0]):
                if instance in drivers and pin == "pad":
                    outputs[instance] = entry.group(1).replace("\\", "")
    if drivers - set(outputs):
        sys.exit(f"check_io_supply: no net on the pad pin of {sorted(drivers - set(outputs))[0]}")
    return ring, outputs


def joins(before, after):
    """Whether two ring cells abut, edge to edge."""
    a, b = before["box"], after["box"]
    overlap_x = min(a[2], b[2]) - max(a[0], b[0])
    overlap_y = min(a[3], b[3]) - max(a[1], b[1])
    return overlap_x >= -EDGE and overlap_y >= -EDGE and max(overlap_x, overlap_y) > EDGE


# -----------------------------------------------------------------------------
# Solve
# -----------------------------------------------------------------------------


def solve_rail(ring, cells, pin, ohms, loads):
    """Node drops (V) and branch currents (A) of one rail.

    Nodes 2i and 2i+1 are the start and middle of cell i. A branch is
    (node, node, cell index, conductance)."""
    count = len(ring)
    branches = []
    gaps = []
    for index, cell in enumerate(ring):
        pieces = strips(cells[cell["macro"]], pin)
        conductance = sum(width / (ohms[layer] * length) for layer, width, length in pieces)
        if conductance > 0:
            following = 2 * ((index + 1) % count)
            branches.append((2 * index, 2 * index + 1, index, 2 * conductance))
            if joins(cell, ring[(index + 1) % count]):
                branches.append((2 * index + 1, following, index, 2 * conductance))
            else:
                gaps.append(f"{cell['name']} to {ring[(index + 1) % count]['name']}")
        else:
            gaps.append(f"{cell['name']} carries no {pin} rail")

    sources = {2 * index + 1 for index, cell in enumerate(ring) if bond_side(cells[cell["macro"]], pin)}
    neighbours = collections.defaultdict(list)
    for a, b, _, _ in branches:
        neighbours[a].append(b)
        neighbours[b].append(a)
    reached = set(sources)
    frontier = list(sources)
    while frontier:
        node = frontier.pop()
        for other in neighbours[node]:
            if other not in reached:
                reached.add(other)
                frontier.append(other)
    unfed = [ring[node // 2]["name"] for node in loads if node not in reached and loads[node] > 0]

    unknown = sorted(node for node in reached if node not in sources)
    position = {node: row for row, node in enumerate(unknown)}
    matrix = numpy.zeros((len(unknown), len(unknown)))
    vector = numpy.zeros(len(unknown))
    for a, b, _, conductance in branches:
        for near, far in ((a, b), (b, a)):
            if near in position:
                matrix[position[near], position[near]] += conductance
                if far in position:
                    matrix[position[near], position[far]] -= conductance
    for node, amperes in loads.items():
        if node in position:
            vector[position[node]] += amperes
    drop = dict.fromkeys(reached, 0.0)
    if unknown:
        for node, volts in zip(unknown, numpy.linalg.solve(matrix, vector)):
            drop[node] = volts
    currents = [(a, b, index, conductance * (drop.get(a, 0.0) - drop.get(b, 0.0)))
                for a, b, index, conductance in branches if a in reached]
    feeds = {node: 0.0 for node in sources}
    for a, b, _, amperes in currents:
        if a in feeds:
            feeds[a] -= amperes
        if b in feeds:
            feeds[b] += amperes
    return drop, currents, feeds, gaps, unfed


def share(pieces, amperes, ohms, limits):
    """{layer: fraction of its DC limit} of a current split over parallel
    pieces (layer, width, length) by their conductance."""
    total = sum(width / (ohms[layer] * length) for layer, width, length in pieces)
    ratios = {}
    for layer, width, length in pieces:
        part = abs(amperes) * 1000.0 * width / (ohms[layer] * length) / total
        ratios[layer] = max(ratios.get(layer, 0.0), part / (limits[layer] * width))
    return ratios


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--pad-lef", required=True)
    parser.add_argument("--liberty", required=True, help="typical Liberty of the pad cells")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--activity", required=True, help="activity of the workload run, per port")
    parser.add_argument("--bench-log", required=True, help="log of that run, with the workload window")
    parser.add_argument("--signoff-report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--power-table", help="instances.tsv of that run, for the power comparison")
    parser.add_argument("--free-running", default="", help="outputs that toggle through the whole run")
    parser.add_argument("--board-load-pf", type=float, default=10.0)
    parser.add_argument("--io-volts", type=float, default=3.3)
    parser.add_argument("--ir-limit-pct", type=float, default=3.0)
    parser.add_argument("--ir-report", required=True)
    arguments = parser.parse_args()

    limits, _, _ = read_limits(arguments.tech_lef)
    ohms = read_sheet_resistance(arguments.tech_lef)
    cells = read_pad_cells([arguments.pad_lef])
    ring, outputs = read_ring(arguments.def_path, cells)
    rates = read_activity(arguments.activity)
    run_ns, window_ns = read_window(arguments.bench_log, arguments.signoff_report)
    free_running = set(filter(None, arguments.free_running.split(",")))
    if not outputs:
        sys.exit("check_io_supply: no output pad in the DEF")
    if free_running - set(outputs.values()):
        sys.exit(f"check_io_supply: {sorted(free_running - set(outputs.values()))[0]} is no output port")
    for layer in {piece[0] for cell in cells.values() for pin in ("iovdd", "iovss") for piece in strips(cell, pin)}:
        if layer not in ohms or layer not in limits:
            sys.exit(f"check_io_supply: layer {layer} has no sheet resistance or DC limit in the LEF")

    # Output pad currents
    print("I/O supply: output pads")
    print(f"  board load {arguments.board_load_pf:g} pF at {arguments.io_volts:g} V; workload window "
          f"{window_ns:.1f} ns of a {run_ns:.1f} ns run")
    print(f"  {'pad':24s} {'port':16s} {'run /s':>10s} {'window /s':>10s} {'load mA':>8s} {'internal mA':>11s} {'total mA':>8s}")
    farad = arguments.board_load_pf * 1e-12
    energy_pj = {}
    loads = {}
    total_run_watts = 0.0
    total_internal_watts = 0.0
    for index, cell in enumerate(ring):
        if cell["name"] not in outputs:
            continue
        port = outputs[cell["name"]]
        if port not in rates:
            sys.exit(f"check_io_supply: the activity has no rate for {port}")
        if cell["macro"] not in energy_pj:
            energy_pj[cell["macro"]] = internal_energy(arguments.liberty, cell["macro"], arguments.board_load_pf, "iovdd")
        run_rate = rates[port]
        rate = run_rate if port in free_running else run_rate * run_ns / window_ns
        load_amperes = farad * arguments.io_volts * rate / 2
        internal_amperes = energy_pj[cell["macro"]] * 1e-12 * rate / arguments.io_volts
        loads[2 * index + 1] = load_amperes + internal_amperes
        total_run_watts += farad * arguments.io_volts ** 2 * run_rate / 2
        total_internal_watts += energy_pj[cell["macro"]] * 1e-12 * run_rate
        print(f"  {cell['name']:24s} {port:16s} {run_rate:10.4g} {rate:10.4g} {1000 * load_amperes:8.3f} "
              f"{1000 * internal_amperes:11.3f} {1000 * (load_amperes + internal_amperes):8.3f}")
    total = sum(loads.values())
    print(f"  {len(loads)} output pads draw {1000 * total:.2f} mA from IOVDD and return it through IOVSS")
    for macro, energy in energy_pj.items():
        print(f"  {macro}: {energy:.3f} pJ internal energy per toggle on iovdd at {arguments.board_load_pf:g} pF")

    # Power of the whole run against the sign-off's
    if arguments.power_table:
        switching = internal = 0.0
        lines = open(arguments.power_table).read().splitlines()
        if lines[:1] and lines[0].split("\t")[:4] != ["instance", "cell", "internal_w", "switching_w"]:
            sys.exit(f"check_io_supply: {arguments.power_table} has not the columns of a power table")
        for line in lines[1:]:
            fields = line.split("\t")
            if fields[0] in outputs:
                internal += float(fields[2])
                switching += float(fields[3])
        pad_mw = signoff_figure(arguments.signoff_report, "pad_power_mw")
        if switching == 0.0:
            sys.exit(f"check_io_supply: {arguments.power_table} has no output pad")
        print("I/O supply: power of the whole run")
        print(f"  C V^2 f / 2 of the board load   {1000 * total_run_watts:9.3f} mW, sign-off output pad switching {1000 * switching:9.3f} mW")
        print(f"  Liberty internal energy         {1000 * total_internal_watts:9.3f} mW, sign-off output pad internal  {1000 * internal:9.3f} mW")
        print(f"  sign-off pad_power_mw           {pad_mw:9.3f} mW")

    # Ring and supply pads
    failures = 0
    rows = []
    for net, pin in (("IOVDD", "iovdd"), ("IOVSS", "iovss")):
        drop, currents, feeds, gaps, unfed = solve_rail(ring, cells, pin, ohms, loads)
        print(f"I/O supply: net {net}: {len(ring)} ring cells, {len(feeds)} supply pads")
        if gaps:
            failures += 1
            print(f"  FAIL ring open at {len(gaps)} places, first {gaps[0]}")
        if not feeds or unfed:
            failures += 1
            print(f"  FAIL {len(unfed) if feeds else len(loads)} output pads reach no {net} supply pad"
                  + (f", first {unfed[0]}" if unfed else ""))
            rows.append((net, len(feeds), total, None, ""))
            continue

        worst = {}
        for a, b, index, amperes in currents:
            macro = ring[index]["macro"]
            pieces = strips(cells[macro], pin)
            for layer, ratio in share(pieces, amperes, ohms, limits).items():
                if ratio > worst.get(layer, (0.0,))[0]:
                    worst[layer] = (ratio, f"{1000 * abs(amperes):.3f} mA through {ring[index]['name']}")
        for layer, (ratio, where) in sorted(worst.items(), key=lambda item: -item[1][0]):
            verdict = "PASS" if ratio <= 1.0 else "FAIL"
            failures += verdict == "FAIL"
            print(f"  {verdict} ring {layer:10s} {100 * ratio:7.2f} % of the DC limit, worst {where}")

        for node, amperes in sorted(feeds.items(), key=lambda item: -abs(item[1])):
            cell = ring[node // 2]
            pieces = [(layer, width, 1.0) for layer, width in bond_side(cells[cell["macro"]], pin)]
            ratios = share(pieces, amperes, ohms, limits)
            ratio = max(ratios.values())
            layers = ", ".join(layer for layer in ratios if ratios[layer] >= ratio * (1 - 1e-9))
            verdict = "PASS" if ratio <= 1.0 else "FAIL"
            failures += verdict == "FAIL"
            print(f"  {verdict} pad  {cell['name']:18s} {1000 * abs(amperes):8.3f} mA, {100 * ratio:6.2f} % of the DC limit on {layers}")

        node = max(drop, key=lambda node: drop[node])
        volts = drop[node]
        cell = ring[node // 2]
        where = f"{cell['name']} ({(cell['box'][0] + cell['box'][2]) / 2:.1f}, {(cell['box'][1] + cell['box'][3]) / 2:.1f})"
        percent = 100 * volts / arguments.io_volts
        verdict = "PASS" if percent <= arguments.ir_limit_pct else "FAIL"
        failures += verdict == "FAIL"
        print(f"  {verdict} static IR drop {1000 * volts:.3f} mV, {percent:.4f} % of {arguments.io_volts:g} V "
              f"(at most {arguments.ir_limit_pct:g} %), worst at {where}")
        rows.append((net, len(feeds), total, volts, where))

    with open(arguments.ir_report, "w") as report:
        report.write("Static IR drop of the pad ring supplies at the sustained workload\n")
        report.write(f"Pad ring of {arguments.def_path}, activity {arguments.activity}\n\n")
        report.write(f"{'Rail':6s} {'Supply pads':>11s} {'Current mA':>10s} {'Drop mV':>8s} {'Drop %':>7s} {'Limit %':>7s}  Worst node\n")
        for net, pads, amperes, volts, where in rows:
            if volts is None:
                report.write(f"{net:6s} {pads:11d} {1000 * amperes:10.2f} {'-':>8s} {'-':>7s} {arguments.ir_limit_pct:7.1f}  not solved\n")
            else:
                report.write(f"{net:6s} {pads:11d} {1000 * amperes:10.2f} {1000 * volts:8.3f} "
                             f"{100 * volts / arguments.io_volts:7.4f} {arguments.ir_limit_pct:7.1f}  {where}\n")

    print("FAIL check_io_supply" if failures else "PASS check_io_supply: pad ring within its DC limits and IR drop")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
