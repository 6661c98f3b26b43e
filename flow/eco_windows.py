"""Lists the DRC windows of the die that an ECO touched.

The die is cut into windows of about 10 um, as many columns and rows as 10 um
steps cover it, of equal size (23 by 16 on this die). A window counts when a
cell whose origin lies in it is new or has another master, or when a wire of
a net whose routing changed passes through it. Windows are numbered by
column and row from the die's lower left corner.

usage: eco_windows.py RELEASED.def ECO.def OUT.txt
"""
import math
import re
import sys

WINDOW_UM = 10.0


def read_def(path):
    units = None
    die = None
    cells = {}
    routes = {}
    section = None
    net = None
    text = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'UNITS':
            units = float(words[3])
        elif words[0] == 'DIEAREA':
            numbers = [float(value) for value in re.findall(r'-?\d+', line)]
            die = numbers
        elif words[0] in ('COMPONENTS', 'NETS', 'SPECIALNETS') and section is None:
            section = words[0]
        elif words[0] == 'END' and len(words) > 1 and words[1] == section:
            if net is not None:
                routes[net] = ''.join(text)
                net = None
            section = None
        elif section == 'COMPONENTS' and words[0] == '-':
            placed = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
            cells[words[1]] = (words[2], placed and (int(placed.group(1)), int(placed.group(2))))
        elif section == 'NETS':
            if words[0] == '-':
                if net is not None:
                    routes[net] = ''.join(text)
                net = words[1]
                text = [line]
            elif net is not None:
                text.append(line)
    if units is None or die is None:
        sys.exit(f'{path}: no UNITS or DIEAREA')
    return units, die, cells, routes


def grid(units, die):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM), width, height


def window(x, y, units, die):
    columns, rows, width, height = grid(units, die)
    column = min(columns - 1, max(0, int((x - die[0]) / units / (width / columns))))
    row = min(rows - 1, max(0, int((y - die[1]) / units / (height / rows))))
    return column, row


released_def, eco_def, out_file = sys.argv[1:4]
units, die, released_cells, released_routes = read_def(released_def)
_, _, eco_cells, eco_routes = read_def(eco_def)

touched = {}
cells_new = 0
cells_changed = 0
for name, (master, place) in eco_cells.items():
    if master.startswith(('FILLER', 'TAPCELL')) or place is None:
        continue
    if name not in released_cells:
        cells_new += 1
        reason = 'cell'
    elif released_cells[name][0] != master:
        cells_changed += 1
        reason = 'cell'
    else:
        continue
    touched.setdefault(window(*place, units, die), set()).add(reason)

nets_changed = 0
for name, route in eco_routes.items():
    if released_routes.get(name) == route:
        continue
    nets_changed += 1
    last_x = last_y = None
    # RECT patches give offsets from the point before them, not places
    route = re.sub(r'RECT \( [^)]* \)', '', route)
    for x, y in re.findall(r'\( (-?\d+|\*) (-?\d+|\*)', route):
        last_x = last_x if x == '*' else int(x)
        last_y = last_y if y == '*' else int(y)
        if last_x is None or last_y is None:
            continue
        touched.setdefault(window(last_x, last_y, units, die), set()).add('wire')

columns, rows, width, height = grid(units, die)
with open(out_file, 'w') as out:
    out.write(f'# {cells_new} new cells, {cells_changed} with another master, {nets_changed} nets rerouted\n')
    out.write(f'# {len(touched)} of {columns * rows} windows of {width / columns:.3f} x {height / rows:.3f} um: '
              'column row x_um y_um kinds\n')
    for (column, row), kinds in sorted(touched.items()):
        out.write(f'{column} {row} {column * width / columns:.3f} {row * height / rows:.3f} '
                  f'{",".join(sorted(kinds))}\n')
print(f'{len(touched)} of {columns * rows} windows touched; {cells_new} new cells, '
      f'{cells_changed} with another master, {nets_changed} nets rerouted')
