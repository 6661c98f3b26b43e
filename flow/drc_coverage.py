"""Tells which of an ECO's windows the sign-off DRC runs have drawn.

Each DRC run leaves one GDS clip a window in its drc folder. The clip keeps
whole shapes that reach into its window, so the window is taken as the cell
of the grid that holds the centre of the clip's first-metal shapes. A window
over an SRAM has none, and there the layer whose shapes span the smallest box
stands in. The ECO's windows come from eco_windows.py.

usage: drc_coverage.py WINDOWS.txt OUT.txt RUN_FOLDER...
"""
import glob
import re
import sys

import klayout.db as db

FIRST_METAL = (21, 0)

windows_file, out_file = sys.argv[1:3]
runs = sys.argv[3:]

touched = {}
columns = rows = None
width = height = None
for line in open(windows_file):
    if line.startswith('#'):
        size = re.search(r'of (\d+) windows of ([0-9.]+) x ([0-9.]+) um', line)
        if size:
            width, height = float(size.group(2)), float(size.group(3))
        continue
    column, row, _, _, kinds = line.split()
    touched[(int(column), int(row))] = kinds
if width is None:
    sys.exit(f'{windows_file}: no window size')

drawn = {}
for run in runs:
    clips = glob.glob(f'{run}/drc/window*.gds')
    if not clips:
        sys.exit(f'{run}: no window clips')
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        boxes = {}
        for layer in layout.layer_indexes():
            region = db.Region(layout.top_cell().begin_shapes_rec(layer))
            if not region.is_empty():
                info = layout.get_info(layer)
                boxes[(info.layer, info.datatype)] = region.bbox().to_dtype(layout.dbu)
        if not boxes:
            sys.exit(f'{clip}: no shapes')
        box = boxes.get(FIRST_METAL) or min(boxes.values(), key=lambda b: b.width() * b.height())
        centre = ((box.left + box.right) / 2, (box.bottom + box.top) / 2)
        key = (int(centre[0] // width), int(centre[1] // height))
        drawn.setdefault(key, set()).add(run.rstrip('/').split('/')[-1])

covered = sorted(key for key in touched if key in drawn)
missed = sorted(key for key in touched if key not in drawn)
with open(out_file, 'w') as out:
    out.write(f'# {len(drawn)} windows drawn by {len(runs)} runs; '
              f'{len(covered)} of {len(touched)} ECO windows covered\n')
    for key in sorted(touched):
        runs_here = ','.join(sorted(drawn.get(key, []))) or '-'
        out.write(f'{key[0]} {key[1]} {touched[key]} {runs_here}\n')
cells = [key for key in touched if 'cell' in touched[key]]
print(f'{len(drawn)} windows drawn by {len(runs)} runs; {len(covered)} of {len(touched)} ECO windows covered, '
      f'{sum(1 for key in cells if key in drawn)} of {len(cells)} with new or changed cells')
