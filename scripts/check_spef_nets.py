#!/usr/bin/env python3
import re
import sys


def split_nets(path):
    names = {}
    split = []
    nets = 0
    net = None
    section = None
    pins = []
    resistors = []
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                match = re.match(r'^\*(\d+) (\S+)', line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if line.strip():
                    in_map = False
            if line.startswith('*D_NET'):
                net = line.split()[1]
                section = None
                pins = []
                resistors = []
                continue
            if net is None:
                continue
            if line.startswith('*CONN'):
                section = 'conn'
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                nets += 1
                parent = {}

                def root(node):
                    while parent.setdefault(node, node) != node:
                        parent[node] = parent[parent[node]]
                        node = parent[node]
                    return node

                for first, second in resistors:
                    parent[root(first)] = root(second)
                if len(pins) > 1 and len({root(pin) for pin in pins}) > 1:
                    split.append(names.get(net.lstrip('*'), net))
                net = None
            else:
                fields = line.split()
                if section == 'conn' and fields and fields[0] in ('*I', '*P'):
                    pins.append(fields[1])
                elif section == 'res' and len(fields) >= 3:
                    resistors.append((fields[1], fields[2]))
    return nets, split


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: check_spef_nets.py FILE.spef')
    nets, split = split_nets(sys.argv[1])
    if nets == 0:
        sys.exit(f'check_spef_nets: no net read from {sys.argv[1]}')
    if split:
        print(f'check_spef_nets: FAIL, {len(split)} of {nets} nets in pieces: {" ".join(split[:10])}')
        sys.exit(1)
    print(f'check_spef_nets: PASS, {nets} nets, none in pieces')


if __name__ == '__main__':
    main()
