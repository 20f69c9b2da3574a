#!/usr/bin/env python3
# ============================================================================
# plot.py : map of the spares that revision 4 uses and their nets
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict


def read_def(path):
    """Places of the components and the pins of each net."""
    units = 1000
    places = {}
    masters = {}
    nets = defaultdict(list)
    section = None
    statement = ''
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', text)
            if match:
                units = int(match.group(1))
            if text.startswith('COMPONENTS'):
                section = 'components'
                continue
            if text.startswith('NETS'):
                section = 'nets'
                continue
            if text.startswith('END COMPONENTS') or text.startswith('END NETS'):
                section = None
                continue
            if section == 'components':
                match = re.match(r'- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text)
                if match:
                    name, master, x, y = match.groups()
                    places[name] = (int(x) / units, int(y) / units)
                    masters[name] = master
            elif section == 'nets':
                statement += ' ' + text
                if text.endswith(';'):
                    head = statement.split('+')[0]
                    fields = head.split()
                    if len(fields) > 1 and fields[0] == '-':
                        for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
                            nets[fields[1]].append((instance, pin))
                    statement = ''
    return places, masters, nets


def main():
    parser = argparse.ArgumentParser(description='map of the spares that revision 4 uses and their nets')
    parser.add_argument('def_file')
    parser.add_argument('spare_use')
    parser.add_argument('svg_file')
    args = parser.parse_args()

    places, masters, nets = read_def(args.def_file)
    used = {}
    with open(args.spare_use) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        for line in stream:
            row = dict(zip(header, line.rstrip('\n').split('\t')))
            used[row['spare']] = row['item']
    if not used or not places:
        print('plot: nothing to draw')
        return 1

    # Every pin on a net of a used spare, drawn as a line from the spare
    lines = []
    touched = set()
    outputs = {'X', 'Y', 'Q', 'L_LO', 'L_HI'}
    for net, pins in nets.items():
        drivers = [name for name, pin in pins if pin in outputs]
        for spare, pin in pins:
            if spare not in used:
                continue
            # A spare output reaches every load, a spare input its driver
            if pin in outputs:
                others = [name for name, other_pin in pins if other_pin not in outputs]
            else:
                others = drivers
            for name in others:
                if name != spare and name in places:
                    lines.append((places[spare], places[name]))
                    touched.add(name)

    xs = [places[name][0] for name in list(used) + list(touched)]
    ys = [places[name][1] for name in list(used) + list(touched)]
    margin = 30.0
    x0, x1 = min(xs) - margin, max(xs) + margin
    y0, y1 = min(ys) - margin, max(ys) + margin
    size = 800.0
    scale = size / max(x1 - x0, y1 - y0)

    def point(x, y):
        return (x - x0) * scale, (y1 - y) * scale

    parts = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d" font-family="DejaVu Sans" font-size="11">'
             % (size, size), '<rect width="%d" height="%d" fill="#ffffff"/>' % (size, size)]
    for name, (x, y) in places.items():
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            continue
        master = masters[name]
        if master.startswith('RM_IHPSG13'):
            continue
        if name.startswith('spare_') and name not in used:
            left, top = point(x, y)
            parts.append('<rect x="%.1f" y="%.1f" width="3" height="3" fill="#e0a0a0"/>' % (left, top))
        elif re.match(r'sg13g2_s?dfrbpq?_', master):
            left, top = point(x, y)
            parts.append('<rect x="%.1f" y="%.1f" width="1.5" height="1.5" fill="#b0b0b0"/>' % (left, top))
    for start, end in lines:
        (ax, ay), (bx, by) = point(*start), point(*end)
        parts.append('<line x1="%.1f" y1="%.1f" x2="%.1f" y2="%.1f" stroke="#1f5fbf" stroke-width="1"/>'
                     % (ax, ay, bx, by))
    for name in touched:
        left, top = point(*places[name])
        if name not in used:
            parts.append('<circle cx="%.1f" cy="%.1f" r="3" fill="#1f5fbf"/>' % (left, top))
    for name, item in used.items():
        left, top = point(*places[name])
        parts.append('<rect x="%.1f" y="%.1f" width="8" height="8" fill="#c0392b"/>' % (left - 4, top - 4))
        parts.append('<text x="%.1f" y="%.1f" fill="#000000">%s</text>' % (left + 6, top - 4, item))
    parts.append('</svg>')
    with open(args.svg_file, 'w') as stream:
        stream.write('\n'.join(parts) + '\n')
    print('plot: %d spares used, %d cells of revision 3 on their nets, area %.0f to %.0f um by %.0f to %.0f um'
          % (len(used), len(touched - set(used)), x0, x1, y0, y1))
    return 0


if __name__ == '__main__':
    sys.exit(main())
