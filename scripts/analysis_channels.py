#!/usr/bin/env -S openroad -python -exit
# Routed track use at the channel cuts

import argparse
import os
import re
import sys

import odb

LANE = "svu_lane"

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--spec", default="doc/spec.rst")
arguments = parser.parse_args(sys.argv[1:])

if not os.path.isfile(arguments.database):
    sys.exit(f"FAIL channel analysis: {arguments.database} is missing")
db = odb.dbDatabase.create()
db = odb.read_db(db, arguments.database)
if db is None or db.getChip() is None:
    sys.exit(f"FAIL channel analysis: cannot read {arguments.database}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
print(f"== channel analysis of {arguments.database}", flush=True)


def um(value):
    return value / dbu


# Read the estimate of each cut from the specification's wire table
estimates = {}
with open(arguments.spec) as spec:
    text = spec.read()
table = re.search(r"list-table:: Wires at each cut.*?\n\n(.*?)\n\n", text, re.S)
if not table:
    sys.exit(f"FAIL channel analysis: no table 'Wires at each cut' in {arguments.spec}")
usable = re.search(r"usable share is taken as (\d+)%", text)
if not usable:
    sys.exit(f"FAIL channel analysis: no usable track share in {arguments.spec}")
usable = int(usable.group(1)) / 100.0
for row in re.split(r"\n\s+\* - ", "\n" + table.group(1))[2:]:
    cells = [cell.strip() for cell in re.split(r"\n\s+- ", row)]
    estimates[cells[0]] = (cells[1], cells[2])

# Find the lane slots, the channels between them and the router quarter
lanes = [inst for inst in block.getInsts() if inst.getMaster().getName() == LANE]
if len(lanes) != 8:
    sys.exit(f"FAIL channel analysis: {len(lanes)} instances of {LANE}, expected 8")
width, height = lanes[0].getMaster().getWidth(), lanes[0].getMaster().getHeight()
columns = sorted({lane.getBBox().xMin() for lane in lanes})
rows = sorted({lane.getBBox().yMin() for lane in lanes})
die = block.getDieArea()
router = None
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.xMax() == die.xMax() and box.yMax() == die.yMax():
        router = (box.xMin(), box.yMin())
if router is None or len(columns) != 4 or len(rows) != 3:
    sys.exit(f"FAIL channel analysis: router quarter {router}, {len(columns)} lane columns, {len(rows)} lane rows")
router_x, router_y = router
column_gap = (columns[0] + width, columns[1])
router_gap = (columns[1] + width, router_x)
channel_a = (rows[0] + height, rows[1])
channel_b = (rows[1] + height, rows[2])


# The hub's cells start at the lane halo above the south row, so the cut below the hub runs inside the halo,
# where only wires to and from the lane pins and through routes cross.
halo_box = lanes[0].getHalo()
halo = halo_box.yMax() if halo_box else 0


def middle(span):
    return (span[0] + span[1]) // 2


# Lay a line across the channel at each cut: (name in the specification, axis of the line, position, span)
# A vertical line counts the wires that run east and west through it, a horizontal one those that run north
# and south.
cuts = [
    ("channel A, between columns 0 and 1", "x", middle(column_gap), channel_a),
    ("channel A, at the hub's west end", "x", router_x, channel_a),
    ("channel B, between columns 0 and 1", "x", middle(column_gap), channel_b),
    ("channel B, at the channel beside the router", "x", router_gap[0], channel_b),
    ("channel between columns 0 and 1, rows middle to north", "y", rows[1] + height // 2, column_gap),
    ("channel beside the router, at the notch corner", "y", router_y, router_gap),
    ("channel A below the hub", "y", rows[0] + height + halo // 2, (router_x, columns[3] + width)),
]
unknown = [name for name, *_ in cuts if name not in estimates]
if unknown:
    sys.exit(f"FAIL channel analysis: cuts not in the specification's wire table: {unknown}")


# Decode the routed segments of every signal and clock net
def segments(net):
    wire = net.getWire()
    if wire is None:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            return
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            previous = None
        elif kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            layer = decoder.getLayer()
            if previous and previous[2] == layer.getName() and (x, y) != previous[:2]:
                yield layer.getName(), previous[0], previous[1], x, y
            previous = (x, y, layer.getName())
        elif kind in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA) and previous:
            previous = (previous[0], previous[1], decoder.getLayer().getName())


crossings = {name: {} for name, *_ in cuts}
lengths = {}
routed_nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    routed_nets += net.getWire() is not None
    for layer, x1, y1, x2, y2 in segments(net):
        lengths[layer] = lengths.get(layer, 0) + abs(x2 - x1) + abs(y2 - y1)
        for name, axis, position, (low, high) in cuts:
            if axis == "x" and y1 == y2 and low <= y1 <= high and min(x1, x2) < position < max(x1, x2):
                crossings[name][layer] = crossings[name].get(layer, 0) + 1
            if axis == "y" and x1 == x2 and low <= x1 <= high and min(y1, y2) < position < max(y1, y2):
                crossings[name][layer] = crossings[name].get(layer, 0) + 1
print(f"routed signal and clock nets: {routed_nets}")
print("routed length by layer: " + ", ".join(f"{layer} {um(length):,.0f} um" for layer, length in sorted(lengths.items())))


# Count the tracks that cross each cut, on the layers that the top routes on
def tracks(axis, low, high):
    found = {}
    for grid in block.getTrackGrids():
        layer = grid.getTechLayer()
        if layer.getType() != "ROUTING" or layer.getName() not in lengths:
            continue
        # east-west wires sit on the y grid, north-south wires on the x grid
        positions = grid.getGridY() if axis == "x" else grid.getGridX()
        preferred = "HORIZONTAL" if axis == "x" else "VERTICAL"
        if layer.getDirection() == preferred:
            found[layer.getName()] = sum(1 for p in positions if low <= p <= high)
    return found


print()
print(f"{'cut':<55}{'span um':>9}{'tracks':>8}{'routed':>8}{'use':>7}{'of usable':>11}{'estimate':>10}  routed by layer")
failed = 0
for name, axis, position, (low, high) in cuts:
    available = tracks(axis, low, high)
    routed = sum(crossings[name].values())
    total = sum(available.values())
    share = 100.0 * routed / total if total else float("nan")
    estimate = estimates[name][1]
    layers = ", ".join(f"{layer} {count}/{available.get(layer, 0)}" for layer, count in sorted(crossings[name].items()))
    print(f"{name:<55}{um(high - low):9.2f}{total:8d}{routed:8d}{share:6.0f}%{share / usable:10.0f}%{estimate:>10}  {layers}")
    failed += total == 0
print()
print("tracks: preferred-direction tracks across the cut on the layers that hold routed wires; routed: signal and clock")
print("segments that cross it")
print(f"(a layer shows routed/tracks, wrong-way segments against 0); of usable: against the specification's usable share")
print(f"of {usable:.0%}; estimate: the specification's wire count")
if failed:
    print(f"FAIL channel analysis: {failed} cuts have no tracks")
    sys.exit(1)
print(f"PASS channel analysis: {len(cuts)} cuts measured")
