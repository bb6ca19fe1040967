#!/usr/bin/env -S openroad -python -exit
# Lane slot assignment by half-perimeter wirelength

import argparse
import os
import sys

import odb

LANE = "svu_lane"
REPEATERS = ("BUF", "INV", "HB")
CLASSES = (("crossbar", ("win_", "wout_")), ("broadcast", ("ub_", "ctl_", "rst_n")), ("status", ("sts_",)),
           ("scan", ("scan_in", "scan_out")))
STREAM_PORTS = ("ld_", "st_")

parser = argparse.ArgumentParser()
parser.add_argument("database")
arguments = parser.parse_args(sys.argv[1:])

if not os.path.isfile(arguments.database):
    sys.exit(f"FAIL slot analysis: {arguments.database} is missing")
db = odb.dbDatabase.create()
db = odb.read_db(db, arguments.database)
if db is None or db.getChip() is None:
    sys.exit(f"FAIL slot analysis: cannot read {arguments.database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"== slot analysis of {arguments.database}", flush=True)


def um(value):
    return value / dbu


def class_of(pin_name):
    for name, prefixes in CLASSES:
        if pin_name.startswith(prefixes):
            return name
    return None


def is_repeater(inst):
    return inst.getMaster().getName().startswith(REPEATERS)


def centre(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return x, y


# Read the lanes, their slots and the pin centres of the lane's own outline
lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == LANE), key=lambda i: i.getName())
if len(lanes) != 8:
    sys.exit(f"FAIL slot analysis: {len(lanes)} instances of {LANE}, expected 8")
master = lanes[0].getMaster()
width, height = master.getWidth(), master.getHeight()
pins = {}
for mterm in master.getMTerms():
    boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry() if box.getTechLayer()]
    if boxes and mterm.getSigType() not in ("POWER", "GROUND"):
        pins[mterm.getName()] = ((min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) // 2,
                                 (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) // 2)
slots = {lane.getName(): (lane.getBBox().xMin(), lane.getBBox().yMin(), lane.getOrient()) for lane in lanes}


def place(slot, pin):
    x, y, orient = slot
    px, py = pins[pin]
    if orient in ("MY", "R180"):
        px = width - px
    if orient in ("MX", "R180"):
        py = height - py
    return x + px, y + py


# Check the pin placement model against the placed lanes
off = 0
for lane in lanes:
    for iterm in lane.getITerms():
        name = iterm.getMTerm().getName()
        if name not in pins:
            continue
        box = iterm.getBBox()
        x, y = place(slots[lane.getName()], name)
        if abs(x - (box.xMin() + box.xMax()) // 2) > 1 or abs(y - (box.yMin() + box.yMax()) // 2) > 1:
            off += 1
if off:
    sys.exit(f"FAIL slot analysis: {off} placed lane pins differ from the slot model")
print(f"slot model matches the placed lane pins ({len(pins)} pins a lane)", flush=True)


# Collapse each lane pin's net through the repeaters into the pins that the route must join
# Repeaters are rebuilt for any arrangement, so only registers, logic, ports and lane pins stay as ends.
def collapse(start_net):
    ends = []
    nets = [start_net]
    seen_nets = {start_net.getId()}
    seen_repeaters = set()
    while nets:
        net = nets.pop()
        for bterm in net.getBTerms():
            ends.append(("port", bterm.getName(), None))
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().getName() == LANE:
                ends.append(("lane", inst.getName(), iterm.getMTerm().getName()))
            elif is_repeater(inst):
                if inst.getId() in seen_repeaters:
                    continue
                seen_repeaters.add(inst.getId())
                for other in inst.getITerms():
                    other_net = other.getNet()
                    if other_net is None or other.getSigType() in ("POWER", "GROUND"):
                        continue
                    if other_net.getId() not in seen_nets:
                        seen_nets.add(other_net.getId())
                        nets.append(other_net)
            else:
                ends.append(("cell", inst.getName(), centre(iterm)))
    return ends, seen_nets


logical = []
visited = set()
for lane in lanes:
    for iterm in lane.getITerms():
        name = iterm.getMTerm().getName()
        net = iterm.getNet()
        if name not in pins or class_of(name) is None or net is None or net.getId() in visited:
            continue
        ends, nets = collapse(net)
        visited |= nets
        kinds = {class_of(pin) for kind, _, pin in ends if kind == "lane"}
        logical.append((sorted(kinds)[0], ends))

port_positions = {}
for bterm in block.getBTerms():
    found, x, y = bterm.getFirstPinLocation()
    port_positions[bterm.getName()] = (x, y)


def hpwl(ends, arrangement):
    xs, ys = [], []
    for kind, name, detail in ends:
        if kind == "lane":
            x, y = place(arrangement[name], detail)
        elif kind == "port":
            x, y = port_positions[name]
        else:
            x, y = detail
        xs.append(x)
        ys.append(y)
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


# Count the nets of each kind on the placed top
counts = {}
for kind, ends in logical:
    counts[kind] = counts.get(kind, 0) + 1
stream = [net for net in block.getNets() if any(b.getName().startswith(STREAM_PORTS) for b in net.getBTerms())]
stream_length = 0
for net in stream:
    points = [centre(iterm) for iterm in net.getITerms()] + [port_positions[b.getName()] for b in net.getBTerms()]
    stream_length += (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))
print("nets on the placed top, repeaters collapsed:")
for kind, _ in CLASSES:
    print(f"  {kind:<10} {counts.get(kind, 0):5d} nets")
print(f"  {'stream':<10} {len(stream):5d} nets at the ld_ and st_ ports, {um(stream_length):,.0f} um HPWL, "
      f"the same in every arrangement")


# Build the alternatives
def with_orient(arrangement, names, orient):
    changed = dict(arrangement)
    for name in names:
        x, y, _ = changed[name]
        changed[name] = (x, y, orient)
    return changed


def swapped(arrangement, pairs):
    changed = dict(arrangement)
    for first, second in pairs:
        changed[first], changed[second] = arrangement[second], arrangement[first]
    return changed


rows = sorted({y for x, y, orient in slots.values()})
south = sorted((name for name, slot in slots.items() if slot[1] == rows[0]), key=lambda n: slots[n][0])
middle = sorted((name for name, slot in slots.items() if slot[1] == rows[1]), key=lambda n: slots[n][0])
north = sorted((name for name, slot in slots.items() if slot[1] == rows[2]), key=lambda n: slots[n][0])
ends_south = south[-2:]
alternatives = [
    ("chosen", "as placed: " + ", ".join(f"{n} {slots[n][2]}" for n in sorted(slots)), slots),
    ("no mirror", "every lane R0, so the south row's ports face the die's south edge",
     with_orient(slots, south, "R0")),
    ("middle row up", f"{' and '.join(middle)} MX, ports into the channel of the north row",
     with_orient(slots, middle, "MX")),
    ("leg ends swapped", f"{ends_south[0]} and {ends_south[1]} trade slots with {north[0]} and {north[1]}",
     swapped(slots, list(zip(ends_south, north)))),
    ("south row reversed", "the south row's lanes in the opposite column order",
     swapped(slots, list(zip(south[:2], reversed(south[2:]))))),
]

# Move the top's ends of each kind to their common centre, which no lane numbering favours
common = {}
for kind, _ in CLASSES:
    points = [detail for net_kind, ends in logical if net_kind == kind for end_kind, _, detail in ends
              if end_kind == "cell"]
    if points:
        common[kind] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
neutral = []
for kind, ends in logical:
    moved = [(end_kind, name, common[kind]) if end_kind == "cell" else (end_kind, name, detail)
             for end_kind, name, detail in ends]
    neutral.append((kind, moved))


# Sum the half-perimeters of each kind for each arrangement
def compare(title, nets):
    print()
    print(title)
    print(f"{'arrangement':<20}" + "".join(f"{kind + ' um':>16}" for kind, _ in CLASSES) + f"{'total um':>12}"
          + f"{'longest crossbar um':>22}")
    totals = {}
    for name, description, arrangement in alternatives:
        sums = {kind: 0 for kind, _ in CLASSES}
        longest = 0
        for kind, ends in nets:
            length = hpwl(ends, arrangement)
            sums[kind] += length
            if kind == "crossbar":
                longest = max(longest, length)
        totals[name] = sum(sums.values())
        change = 100.0 * (totals[name] - totals["chosen"]) / totals["chosen"] if name != "chosen" else 0.0
        print(f"{name:<20}" + "".join(f"{um(sums[kind]):16,.0f}" for kind, _ in CLASSES)
              + f"{um(totals[name]):12,.0f}{um(longest):22,.1f}  {change:+.1f}%")
    return totals


# Show each lane's crossbar nets where it stands
print()
print(f"{'lane':<10}{'slot':>22}{'crossbar nets':>15}{'mean um':>10}{'longest um':>12}")
for lane in lanes:
    name = lane.getName()
    lengths = [hpwl(ends, slots) for kind, ends in logical
               if kind == "crossbar" and any(end[0] == "lane" and end[1] == name for end in ends)]
    x, y, orient = slots[name]
    print(f"{name:<10}{f'({um(x):.2f}, {um(y):.2f}) {orient}':>22}{len(lengths):15d}"
          f"{um(sum(lengths) / len(lengths)):10.1f}{um(max(lengths)):12.1f}")
print()
for name, description, arrangement in alternatives:
    print(f"{name:<20} {description}")
placed = compare("Top cells where they were placed for the chosen arrangement:", logical)
centred = compare("Top cells of each kind at their common centre:", neutral)
print()
best = min(placed, key=placed.get)
best_centred = min(centred, key=centred.get)
print(f"PASS slot analysis: chosen {um(placed['chosen']):,.0f} um, lowest {best} {um(placed[best]):,.0f} um; "
      f"with common centres chosen {um(centred['chosen']):,.0f} um, lowest {best_centred} "
      f"{um(centred[best_centred]):,.0f} um")
