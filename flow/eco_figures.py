#!/usr/bin/env python3
"""Figures of an ECO layout against its start, from the two final DEFs."""

import re
import sys

PLACEMENT = re.compile(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)')
UNPLACED = re.compile(r'- (\S+) (\S+)')
CONNECTION = re.compile(r'\( (\S+) (\S+) \)')


def read_def(path):
    """Components as name: (master, x, y, orient); nets as name: (pins, wires)."""
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if section is None:
                if text.startswith('COMPONENTS '):
                    section = 'cells'
                elif text.startswith('NETS '):
                    section = 'nets'
                continue
            if text.startswith('END '):
                section = None
                continue
            statement.append(text)
            if not text.endswith(';'):
                continue
            entry = ' '.join(statement)
            statement = []
            if section == 'cells':
                match = PLACEMENT.match(entry)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
                else:
                    name, master = UNPLACED.match(entry).groups()
                    cells[name] = (master, None, None, None)
            else:
                head, _, routing = entry.partition('+ ROUTED')
                name = head.split()[1]
                pins = frozenset(CONNECTION.findall(head.split(' + ')[0]))
                wires = frozenset(piece.strip(' ;') for piece in routing.split(' NEW ')) if routing else frozenset()
                nets[name] = (pins, wires)
    return cells, nets


def is_filler(master):
    return master.startswith(('FILLER', 'DECAP'))


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: eco_figures.py START_DEF ECO_DEF')
    start_cells, start_nets = read_def(sys.argv[1])
    eco_cells, eco_nets = read_def(sys.argv[2])
    if not start_cells or not eco_cells:
        sys.exit('eco_figures: a DEF without components')

    added = sorted(name for name in eco_cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in eco_cells)
    kept = [name for name in eco_cells if name in start_cells]
    resized = sorted(name for name in kept if start_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in kept if start_cells[name][1:] != eco_cells[name][1:])

    common = [name for name in eco_nets if name in start_nets]
    reconnected = sorted(name for name in common if start_nets[name][0] != eco_nets[name][0])
    rewired = sorted(name for name in common
                     if start_nets[name][0] == eco_nets[name][0] and start_nets[name][1] != eco_nets[name][1])
    nets_added = sorted(name for name in eco_nets if name not in start_nets)
    nets_removed = sorted(name for name in start_nets if name not in eco_nets)

    def split(names, cells):
        fillers = sum(1 for name in names if is_filler(cells[name][0]))
        return f'{len(names)} ({len(names) - fillers} logic, {fillers} fillers)'

    print(f'start  {sys.argv[1]}')
    print(f'eco    {sys.argv[2]}')
    print()
    print(f'{"figure":<16} {"count"}')
    print(f'{"cells_added":<16} {split(added, eco_cells)}')
    print(f'{"cells_removed":<16} {split(removed, start_cells)}')
    print(f'{"cells_resized":<16} {len(resized)}')
    print(f'{"cells_moved":<16} {len(moved)}')
    print(f'{"nets_rerouted":<16} {len(nets_added) + len(reconnected) + len(rewired)} '
          f'({len(nets_added)} new, {len(reconnected)} with other pins, {len(rewired)} with the same pins)')
    print(f'{"nets_removed":<16} {len(nets_removed)}')

    lists = [
        ('logic cells added', [name for name in added if not is_filler(eco_cells[name][0])]),
        ('logic cells removed', [name for name in removed if not is_filler(start_cells[name][0])]),
        ('cells resized', resized),
        ('cells moved', moved),
        ('nets with other pins', reconnected),
        ('nets rerouted with the same pins', rewired),
        ('nets removed', nets_removed),
    ]
    for title, names in lists:
        print()
        print(f'{title}: {len(names)}')
        for name in names:
            print(f'  {name}')

    if resized or moved:
        print()
        print(f'ECO FIGURES FAIL: {len(moved)} cells of the start moved, {len(resized)} resized')
        sys.exit(1)
    print()
    print('ECO FIGURES PASS: no cell of the start moved or resized')


if __name__ == '__main__':
    main()
