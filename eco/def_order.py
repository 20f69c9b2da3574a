#!/usr/bin/env python3
# ============================================================================
# def_order.py : order each net's wiring so that every branch joins
# ============================================================================

# A DEF reader joins a NEW path to the wire only at a point that an earlier
# path of the net has placed. After an incremental route the database writes
# some branches ahead of the path they start on, and a tool that reads the
# DEF then sees the net split (the sign-off's extraction reported "partial
# parasitics" on such a tie net of revision 3). The paths are written again
# so that each starts on a point already placed; the shapes do not change.
# Only the nets named in the list are written again.

import argparse
import re
import sys

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def path_points(path):
    """Points of one path statement, with '*' resolved."""
    points = []
    x = y = None
    for match in POINT.finditer(path):
        px, py = match.groups()
        x = x if px == '*' else int(px)
        y = y if py == '*' else int(py)
        points.append((x, y))
    return points


def reversed_segment(text):
    """A two-point wire segment written from its other end, or None."""
    match = re.match(r'^(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)\s*$', text)
    if not match:
        return None
    layer, x1, y1, x2, y2 = match.groups()
    x2 = x1 if x2 == '*' else x2
    y2 = y1 if y2 == '*' else y2
    return '%s ( %s %s ) ( %s %s )' % (layer, x2, y2, '*' if x1 == x2 else x1, '*' if y1 == y2 else y1)


def order_paths(paths):
    """Paths in an order in which each starts at a point placed before,
    with two-point segments turned round where their far end is placed."""
    placed = set()
    ordered = []
    joined = True
    left = list(paths)
    first = left.pop(0)
    ordered.append(first)
    placed.update(path_points(first['text']))
    while left:
        for index, path in enumerate(left):
            points = path_points(path['text'])
            if not points or points[0] in placed:
                break
            turned = reversed_segment(path['text'])
            if turned and path_points(turned)[0] in placed:
                left[index] = {'text': turned}
                break
        else:
            # No path joins: the next one in its order goes on
            index = 0
            joined = False
        path = left.pop(index)
        ordered.append(path)
        placed.update(path_points(path['text']))
    return ordered, joined


def split_paths(statement):
    """The head of a net statement, its paths and its tail."""
    match = re.search(r'\+ ROUTED ', statement)
    if not match:
        return None
    head = statement[:match.start()]
    body = statement[match.end():]
    tail_match = re.search(r'\s\+ (?!ROUTED)\w', body)
    tail = ''
    if tail_match:
        tail = body[tail_match.start():]
        body = body[:tail_match.start()]
    parts = re.split(r'\s+NEW\s+', body.strip().rstrip(';').strip())
    return head, [{'text': part.strip()} for part in parts if part.strip()], tail


def main():
    parser = argparse.ArgumentParser(description="order each net's wiring so that every branch joins")
    parser.add_argument('def_file')
    parser.add_argument('--nets', required=True, help='file with the names of the nets to order')
    args = parser.parse_args()
    with open(args.nets) as stream:
        selected = {line.strip() for line in stream if line.strip()}

    with open(args.def_file) as stream:
        lines = stream.readlines()

    out = []
    index = 0
    in_nets = False
    moved = 0
    unjoined = []
    while index < len(lines):
        line = lines[index]
        if line.startswith('NETS '):
            in_nets = True
            out.append(line)
            index += 1
            continue
        if line.startswith('END NETS'):
            in_nets = False
        if not in_nets or not line.lstrip().startswith('- '):
            out.append(line)
            index += 1
            continue

        # One net statement, up to its semicolon
        block = [line]
        while not block[-1].rstrip().endswith(';'):
            index += 1
            block.append(lines[index])
        index += 1
        statement = ''.join(block)
        split = split_paths(statement)
        if split is None:
            out.extend(block)
            continue
        head, paths, tail = split
        name = head.split()[1]
        if name not in selected:
            out.extend(block)
            continue
        ordered, joined = order_paths(paths)
        if not joined:
            unjoined.append(name)
        if [path['text'] for path in ordered] == [path['text'] for path in paths]:
            out.extend(block)
            continue
        moved += 1
        text = head + '+ ROUTED ' + ordered[0]['text']
        for path in ordered[1:]:
            text += '\n      NEW ' + path['text']
        text += (tail.rstrip().rstrip(';').rstrip() if tail else '') + ' ;\n'
        out.append(text)

    with open(args.def_file, 'w') as stream:
        stream.writelines(out)
    print('def_order: %d of %d listed nets written again in joining order' % (moved, len(selected)))
    for name in unjoined:
        print('def_order: net %s has a path that joins no earlier point' % name)
    return 0


if __name__ == '__main__':
    sys.exit(main())
