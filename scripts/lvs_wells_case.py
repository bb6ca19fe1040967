#!/usr/bin/env python3
"""Smallest case behind the top's open 'lvs' wells item.

The sign-off run of svu_cluster reports n-wells that reach no tap. This script reads the merged GDS of the
top and counts, from the layout alone:
  - the instances of the lane cell in the top cell (the merge keeps the lane as a cell instance or not);
  - the tap cell instances and the merged n-well polygons inside the lane cell;
  - the merged n-well polygons of the flattened top that lie inside the lane outlines.
With --reported N (the count that the wells item gives), it states whether that count equals the n-wells
inside the lane outlines, which is the case when the item counts the lane's wells but none of its taps.

Usage: lvs_wells_case.py GDS [--lane svu_lane] [--reported N]
Exits 1 when the GDS cannot be read, has no single top cell, or holds no instance of the lane cell.
Runs under a Python that has the klayout module ($PYTHON_EXE).
"""
import argparse
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("lvs_wells_case.py: the klayout module is missing (run it with $PYTHON_EXE)")

NWELL = (1, 0)  # ASAP7 layer map: NWELL


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--lane", default="svu_lane")
    parser.add_argument("--reported", type=int)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # klayout raises its own error types
        sys.exit(f"lvs_wells_case.py: cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"lvs_wells_case.py: {args.gds} has {len(tops)} top cells, expected one")
    top = tops[0]
    lane = layout.cell(args.lane)
    if lane is None:
        sys.exit(f"lvs_wells_case.py: {args.gds} has no cell {args.lane}")
    lane_boxes = db.Region()
    instances = 0
    for inst in top.each_inst():
        if inst.cell_index == lane.cell_index():
            lane_boxes.insert(inst.bbox())
            instances += inst.size()
    if instances == 0:
        sys.exit(f"lvs_wells_case.py: the top cell {top.name} holds no instance of {args.lane}")

    nwell = layout.find_layer(*NWELL)
    if nwell is None:
        sys.exit(f"lvs_wells_case.py: {args.gds} has no n-well layer {NWELL[0]}/{NWELL[1]}")
    lane_taps = sum(inst.size() for inst in lane.each_inst()
                    if layout.cell(inst.cell_index).name.startswith("TAPCELL"))
    lane_wells = db.Region(lane.begin_shapes_rec(nwell))
    lane_wells.merge()
    top_taps = sum(inst.size() for inst in top.each_inst()
                   if layout.cell(inst.cell_index).name.startswith("TAPCELL"))
    flat_wells = db.Region(top.begin_shapes_rec(nwell))
    flat_wells.merge()
    inside = flat_wells.inside(lane_boxes).count()

    print(f"top cell {top.name}: {instances} instances of {args.lane}, {top_taps} tap cells of its own")
    print(f"{args.lane} cell: {lane_taps} tap cells, {lane_wells.count()} merged n-well polygons")
    print(f"flattened top: {flat_wells.count()} merged n-well polygons, {inside} of them inside the "
          f"{args.lane} outlines ({inside / instances:.1f} an instance)")
    if args.reported is not None:
        match = args.reported == inside
        print(f"the wells item's count {args.reported} {'equals' if match else 'differs from'} the n-wells "
              f"inside the {args.lane} outlines ({inside})")
        if match:
            print(f"so the item counts every n-well of the {args.lane} instances as untapped, though each "
                  f"instance holds {lane_taps} tap cells in its own layout")


if __name__ == "__main__":
    main()
