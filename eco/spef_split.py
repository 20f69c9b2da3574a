#!/usr/bin/env python3
# ============================================================================
# spef_split.py : nets whose parasitic network falls apart
# ============================================================================

import argparse
import re
import sys


def split_nets(path):
    """Nets whose pins are not joined by the resistors of their network."""
    names = {}
    split = []
    nets = 0
    section = None
    net = None
    pins = []
    edges = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                match = re.match(r'^\*(\d+)\s+(\S+)', text)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if not text:
                    continue
                section = None
            if text.startswith('*D_NET'):
                net = text.split()[1].lstrip('*')
                pins = []
                edges = []
                section = None
                continue
            if net is None:
                continue
            if text in ('*CONN', '*CAP', '*RES'):
                section = text
                continue
            if text == '*END':
                parent = {}

                def root(node):
                    while parent.setdefault(node, node) != node:
                        parent[node] = parent[parent[node]]
                        node = parent[node]
                    return node

                for first, second in edges:
                    parent[root(first)] = root(second)
                if len(pins) > 1 and len({root(pin) for pin in pins}) > 1:
                    split.append(names.get(net, net))
                nets += 1
                net = None
                section = None
                continue
            fields = text.split()
            if section == '*CONN' and fields and fields[0] in ('*I', '*P'):
                pins.append(fields[1])
            elif section == '*RES' and len(fields) >= 3:
                edges.append((fields[1], fields[2]))
    return nets, split


def main():
    parser = argparse.ArgumentParser(description='nets whose parasitic network falls apart')
    parser.add_argument('spef')
    parser.add_argument('--list', required=True, help='file for the names of the split nets')
    args = parser.parse_args()
    nets, split = split_nets(args.spef)
    if nets == 0:
        print('spef_split: no net read from %s' % args.spef)
        return 1
    with open(args.list, 'w') as stream:
        for name in split:
            stream.write(name + '\n')
    print('spef_split: %d of %d nets split' % (len(split), nets))
    for name in split:
        print('spef_split: %s' % name)
    return 0


if __name__ == '__main__':
    sys.exit(main())
