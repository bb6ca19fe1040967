# Cluster layout with the lane as a cell reference

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--merged", required=True)
parser.add_argument("--lane-cell", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the merged layout
layout = db.Layout()
layout.read(args.merged)
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    sys.exit(f"FAIL {args.merged} has {len(tops)} top cells ({', '.join(tops)}), expected 1")
lane = layout.cell(args.lane_cell)
if lane is None:
    sys.exit(f"FAIL {args.merged} has no cell {args.lane_cell}")

# Empty the lane cell and drop what only it used
# The instances keep their cell name, so the lane's own GDS fills them when the two are merged.
lane.prune_subcells()
lane.clear()
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    sys.exit(f"FAIL emptying {args.lane_cell} left {len(tops)} top cells ({', '.join(tops)})")
instances = sum(1 for inst in layout.top_cell().each_inst() if inst.cell_index == lane.cell_index())
layout.write(args.out)
print(f"wrote {args.out}: top cell {tops[0]}, {instances} instances of the empty cell {args.lane_cell}, "
      f"{layout.cells()} cells")
