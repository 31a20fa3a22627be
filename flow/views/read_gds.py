# ============================================================================
# read_gds.py : read the merged GDS back in KLayout
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument('gds')
parser.add_argument('--top', required=True)
parser.add_argument('--block', required=True)
parser.add_argument('--die', nargs=2, type=float, required=True, metavar=('WIDTH', 'HEIGHT'))
args = parser.parse_args()


def fail(message):
    print(f'FAIL readback gds {args.gds}: {message}')
    sys.exit(1)


layout = db.Layout()
try:
    layout.read(args.gds)
except Exception as fault:
    fail(str(fault).splitlines()[0])

tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f'top cells {tops}')
top = layout.cell(args.top)
box = top.dbbox()
if abs(box.width() - args.die[0]) > 1 or abs(box.height() - args.die[1]) > 1:
    fail(f'{box.width():.3f} x {box.height():.3f} um, the die is {args.die[0]} x {args.die[1]} um')

# The partition's own layout must have been merged, not left as an empty cell.
block = layout.cell(args.block)
if block is None or block.bbox().empty() or block.child_cells() == 0:
    fail(f'{args.block} is missing or empty')

layers = [layout.get_info(index) for index in layout.layer_indexes()]
print(f'readback gds: top {args.top}, {box.width():.3f} x {box.height():.3f} um, '
      f'{layout.cells()} cells, {len(layers)} layers, {args.block} with {block.child_cells()} cell masters')
