#!/usr/bin/env python3
# ============================================================================
# plot.py : map of the spare groups over the core
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict


def read_def(path):
    """Die, core rows, SRAMs and registers of a placed DEF."""
    units = 1000
    die = None
    macros = []
    registers = []
    in_components = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', text)
            if match:
                units = int(match.group(1))
            match = re.match(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
            if match:
                die = [int(value) / units for value in match.groups()]
            if text.startswith('COMPONENTS'):
                in_components = True
                continue
            if text.startswith('END COMPONENTS'):
                break
            if not in_components:
                continue
            match = re.match(r'- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text)
            if not match:
                continue
            name, master, x, y = match.groups()
            x, y = int(x) / units, int(y) / units
            if master.startswith('RM_IHPSG13'):
                macros.append((x, y))
            elif re.match(r'sg13g2_s?dfrbpq?_', master) and not name.startswith('spare_'):
                registers.append((x, y))
    return die, macros, registers


def main():
    parser = argparse.ArgumentParser(description='map of the spare groups over the core')
    parser.add_argument('def_file')
    parser.add_argument('spare_cells')
    parser.add_argument('svg_file')
    args = parser.parse_args()

    die, macros, registers = read_def(args.def_file)
    if die is None or not macros:
        print('plot: no die or SRAM in %s' % args.def_file)
        return 1

    groups = defaultdict(list)
    origins = {}
    with open(args.spare_cells) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        for line in stream:
            row = dict(zip(header, line.rstrip('\n').split('\t')))
            groups[row['group']].append((float(row['x_um']), float(row['y_um'])))
            origins[row['group']] = row['origin']
    if not groups:
        print('plot: no spare cells in %s' % args.spare_cells)
        return 1

    # SRAM outline of the kit's 512x64 macro, drawn from its placed corner
    sram_width, sram_height = 784.48, 191.34
    scale = 800.0 / (die[2] - die[0])
    size = 800

    def point(x, y):
        return (x - die[0]) * scale, size - (y - die[1]) * scale

    parts = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">' % (size, size),
             '<rect width="%d" height="%d" fill="#ffffff"/>' % (size, size)]
    for x, y in macros:
        left, top = point(x, y + sram_height)
        parts.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="#c8dcc8" stroke="#5a785a"/>'
                     % (left, top, sram_width * scale, sram_height * scale))
    for x, y in registers:
        left, top = point(x, y)
        parts.append('<rect x="%.1f" y="%.1f" width="1.2" height="1.2" fill="#9a9a9a"/>' % (left, top))
    for group, places in sorted(groups.items()):
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        left, top = point(x, y)
        colour = '#c0392b' if origins[group] == 'grid' else '#1f5fbf'
        parts.append('<circle cx="%.1f" cy="%.1f" r="6" fill="%s"/>' % (left, top, colour))
    parts.append('</svg>')
    with open(args.svg_file, 'w') as stream:
        stream.write('\n'.join(parts) + '\n')
    print('plot: %d groups, %d registers, %d SRAMs' % (len(groups), len(registers), len(macros)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
