#!/usr/bin/env -S openroad -python -exit
# Floorplan and scan checks of a placed level

import argparse
import glob
import os
import re
import sys

import odb

LANE = "svu_lane"
TOP = "svu_cluster"
TOP_LAYER = {LANE: "M6", TOP: "M7"}
CHAINS = {LANE: 2, TOP: 16}
LANE_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_MAX_UM = 12.0
BUFFER_PREFIXES = ("BUF", "INV", "HB")

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def um(value):
    return value / dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def wire_in_box(wire, area):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            return False
        if kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            start = previous if previous else (x, y)
            segment = (min(start[0], x) - 1, min(start[1], y) - 1, max(start[0], x) + 1, max(start[1], y) + 1)
            if overlaps(segment, area):
                return True
            previous = (x, y)
        elif kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = None


def signal_mterms(master):
    return [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]


def routing_level(layer_name):
    return tech.findLayer(layer_name).getRoutingLevel()


# Settings of the level's flow
def flow_top_layer(level):
    found = []
    for path in sorted(glob.glob(f"flow/{level}/*.tcl")) + sorted(glob.glob(f"flow/{level}/config.mk")):
        text = open(path).read()
        found += re.findall(r"set_routing_layers[^\n]*-signal\s+\w+-(\w+)", text)
        found += re.findall(r"MAX_ROUTING_LAYER\s*\??=\s*(\w+)", text)
    return found


def check_routing_layers(level):
    limit = TOP_LAYER[level]
    settings = flow_top_layer(level)
    report("flow routing layers", bool(settings) and all(s == limit for s in settings),
           f"top signal layer in flow/{level}: {sorted(set(settings)) or 'not set'}, planned {limit}")
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if shape.getTechLayer().getRoutingLevel() > routing_level(limit):
                    high.append(bterm.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            if guide.getLayer().getRoutingLevel() > routing_level(limit):
                high.append(net.getName())
                break
        wire = net.getWire()
        if wire:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                kind = decoder.next()
                if kind == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer and layer.getType() == "ROUTING" and layer.getRoutingLevel() > routing_level(limit):
                    high.append(net.getName())
                    break
    report("routing layers in the database", not high,
           f"{len(high)} signal pins or nets above {limit}" + (f", first {high[:3]}" if high else ""))
    if level == TOP:
        lane_master = db.findMaster(LANE)
        levels = set()
        for obstruction in lane_master.getObstructions():
            if obstruction.getTechLayer() and obstruction.getTechLayer().getType() == "ROUTING":
                levels.add(obstruction.getTechLayer().getRoutingLevel())
        for mterm in signal_mterms(lane_master):
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer() and shape.getTechLayer().getType() == "ROUTING":
                        levels.add(shape.getTechLayer().getRoutingLevel())
        report("lane abstract layers", bool(levels) and max(levels) <= routing_level(TOP_LAYER[LANE]),
               f"lane pins and obstructions reach M{max(levels) if levels else '?'}, planned {TOP_LAYER[LANE]}")


def check_lane_ports(master, die_y_min=0):
    off_edge = []
    for mterm in signal_mterms(master):
        shapes = [shape for mpin in mterm.getMPins() for shape in mpin.getGeometry() if shape.getTechLayer()]
        if not shapes or min(shape.yMin() for shape in shapes) != die_y_min:
            off_edge.append(mterm.getName())
    report("lane ports on the south edge", not off_edge,
           f"{len(signal_mterms(master)) - len(off_edge)} of {len(signal_mterms(master))} on the south edge"
           + (f", off: {off_edge[:4]}" if off_edge else ""))


def check_halos(macros):
    rows = [box_of(row.getBBox()) for row in block.getRows()]
    missing = []
    for inst in macros:
        halo = inst.getHalo()
        box = box_of(inst.getBBox())
        if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) <= 0:
            missing.append(f"{inst.getName()} has no halo")
            continue
        keep_out = (box[0] - halo.xMin(), box[1] - halo.yMin(), box[2] + halo.xMax(), box[3] + halo.yMax())
        if any(overlaps(keep_out, row) for row in rows):
            missing.append(f"rows inside the keep-out of {inst.getName()}")
    report("halos and keep-outs", bool(macros) and not missing,
           f"{len(macros) - len(missing)} of {len(macros)} macros keep their rows out" + (f", {missing[:3]}" if missing else ""))


def pin_side(inst):
    box = box_of(inst.getBBox())
    centers = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            centers.append((x, y))
    if not centers:
        return "none"
    x = sum(c[0] for c in centers) / len(centers)
    y = sum(c[1] for c in centers) / len(centers)
    sides = {"south": y - box[1], "north": box[3] - y, "west": x - box[0], "east": box[2] - x}
    return min(sides, key=sides.get)


def check_top_floorplan():
    die = box_of(block.getDieArea())
    router = ((die[0] + die[2]) // 2, (die[1] + die[3]) // 2, die[2], die[3])
    lanes = [inst for inst in block.getInsts() if inst.getMaster().getName() == LANE]
    report("lane count", len(lanes) == 8, f"{len(lanes)} instances of {LANE}")

    # Orientation: a lane on the die's south edge faces north (MX), every other lane faces south (R0)
    wrong = []
    for inst in lanes:
        box = box_of(inst.getBBox())
        planned = ("MX", "north") if box[1] == die[1] else ("R0", "south")
        actual = (inst.getOrient(), pin_side(inst))
        if actual != planned:
            wrong.append(f"{inst.getName()} {actual[0]} ports {actual[1]}, planned {planned[0]}")
    report("lane orientations", not wrong, "every lane faces a channel" if not wrong else "; ".join(wrong))

    # Slots: four in the south row, two in the west columns of the rows above, none in the router quarter
    boxes = {inst.getName(): box_of(inst.getBBox()) for inst in lanes}
    south = [n for n, b in boxes.items() if b[1] == die[1]]
    west = [n for n, b in boxes.items() if b[1] != die[1] and b[2] <= router[0]]
    report("lane slots", len(south) == 4 and len(west) == 4,
           f"{len(south)} lanes in the south row, {len(west)} west of the router above it")

    # Channels between neighboring lanes, and the one along the router
    gaps = []
    for a, box_a in boxes.items():
        east = [b for n, b in boxes.items() if b[0] >= box_a[2] and b[1] < box_a[3] and box_a[1] < b[3]]
        north = [b for n, b in boxes.items() if b[1] >= box_a[3] and b[0] < box_a[2] and box_a[0] < b[2]]
        if east:
            gaps.append((f"{a} east", min(b[0] for b in east) - box_a[2]))
        if north:
            gaps.append((f"{a} north", min(b[1] for b in north) - box_a[3]))
    widest = max(gaps, key=lambda g: g[1])
    report("channel widths", all(um(g) <= CHANNEL_MAX_UM + 1e-6 for _, g in gaps),
           f"{len(gaps)} channels, widest {um(widest[1]):.3f} um ({widest[0]}), limit {CHANNEL_MAX_UM} um")
    beside = [b for b in boxes.values() if b[2] <= router[0] and b[1] < router[3] and router[1] < b[3]]
    along = router[0] - max(b[2] for b in beside) if beside else None
    report("channel along the router", along is not None and along == round(CHANNEL_MAX_UM * dbu),
           f"{um(along):.3f} um, planned exactly {CHANNEL_MAX_UM} um" if along is not None else "no lane beside the router")

    # Router quarter: no cells, rows, wires or straps; blocked for placement and on every layer to M7
    inside = [i.getName() for i in block.getInsts() if overlaps(box_of(i.getBBox()), router)]
    rows = [r.getName() for r in block.getRows() if overlaps(box_of(r.getBBox()), router)]
    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            shapes += sum(1 for shape in swire.getWires() if overlaps(box_of(shape), router))
        # A guide is a whole routing cell, so only a cell that lies inside the quarter counts
        for guide in net.getGuides():
            box = box_of(guide.getBox())
            shapes += box[0] >= router[0] and box[1] >= router[1] and box[2] <= router[2] and box[3] <= router[3]
        wire = net.getWire()
        if wire and wire_in_box(wire, router):
            shapes += 1
    covered = {o.getBBox().getTechLayer().getRoutingLevel() for o in block.getObstructions()
               if o.getBBox().getTechLayer() and box_of(o.getBBox()) == router}
    needed = set(range(1, routing_level("M7") + 1))
    blocked = any(box_of(b.getBBox()) == router and not b.isSoft() for b in block.getBlockages())
    report("router quarter empty", not inside and not rows and not shapes,
           f"{len(inside)} instances, {len(rows)} rows, {shapes} wires or straps inside "
           f"({um(router[0]):.3f}, {um(router[1]):.3f}) to ({um(router[2]):.3f}, {um(router[3]):.3f})")
    report("router quarter blocked", blocked and needed <= covered,
           f"placement blockage {'present' if blocked else 'missing'}, routing obstructions on "
           f"{len(needed & covered)} of {len(needed)} layers M1 to M7")

    # Pins on their planned edges
    def edge_of(bterm):
        box = box_of(bterm.getBBox())
        if box[3] == router[1] and router[0] <= box[0] and box[2] <= router[2]:
            return "notch south"
        if box[2] == router[0] and router[1] <= box[1] and box[3] <= router[3]:
            return "notch west"
        if box[0] == die[0]:
            return "west"
        if box[2] == die[2]:
            return "east"
        if box[1] == die[1]:
            return "south"
        if box[3] == die[3]:
            return "north"
        return "inside"

    plan = [(r"ld_.*|clk|rst_n", "notch south"), (r"st_.*", "notch west"), (r"stat_.*", "west"), (r"scan_.*", "east")]
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = re.sub(r"\[\d+\]$", "", bterm.getName())
        wanted = next((edge for pattern, edge in plan if re.fullmatch(pattern, name)), None)
        if wanted is None or edge_of(bterm) != wanted:
            misplaced.append(f"{bterm.getName()} on {edge_of(bterm)}, planned {wanted}")
    clock = block.findBTerm("clk")
    corner_distance = um(box_of(clock.getBBox())[0] - router[0]) if clock else None
    report("top pins on planned edges", not misplaced,
           "streams on the notch, status link west, scan east" if not misplaced else "; ".join(misplaced[:4]))
    report("clock pin near the notch corner", corner_distance is not None and 0 <= corner_distance <= 10.0,
           f"clk {corner_distance:.3f} um from the corner, limit 10 um" if corner_distance is not None else "no clk")


def check_lane_floorplan():
    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    center = (die[0] + die[2]) / 2
    banks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report("bank count", len(banks) == 4, f"{len(banks)} macros")
    wrong = []
    for inst in banks:
        box = box_of(inst.getBBox())
        side = pin_side(inst)
        facing = "east" if (box[0] + box[2]) / 2 < center else "west"
        if side != facing:
            wrong.append(f"{inst.getName()} {inst.getOrient()} pins {side}, planned {facing}")
    west = sum(1 for i in banks if (i.getBBox().xMin() + i.getBBox().xMax()) / 2 < center)
    report("bank orientations", not wrong and west == 2,
           f"{west} banks west and {len(banks) - west} east, pins facing the logic" if not wrong else "; ".join(wrong))
    check_halos(banks)

    # Ports of the block itself
    off_edge = [b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")
                and b.getBBox().yMin() != die[1]]
    report("lane ports on the south edge", not off_edge,
           f"{len(block.getBTerms())} ports, {len(off_edge)} off the south edge" + (f", {off_edge[:4]}" if off_edge else ""))

    # Utilization at the floorplan, from the scan-inserted database with its taps
    floorplan = re.sub(r"[^/]*\.odb$", "2_scan.odb", arguments.database)
    early = odb.read_db(odb.dbDatabase.create(), floorplan)
    if early is None:
        report("lane utilization", False, f"{floorplan} not readable")
        return
    early_block = early.getChip().getBlock()
    core = box_of(early_block.getCoreArea())
    area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in early_block.getInsts())
    utilization = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    report("lane utilization", abs(utilization - LANE_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.2f}% at the floorplan, planned {LANE_UTILIZATION}% +/- {UTILIZATION_TOLERANCE} points")


# Scan chains by netlist traversal
def chain_sinks(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and re.fullmatch(r"scan_out\[\d+\]", bterm.getName()):
                found.append(("port", bterm))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster()
            pin = iterm.getMTerm().getName()
            if master.isBlock() and re.fullmatch(r"scan_in\[\d+\]", pin):
                found.append(("lane", iterm))
            elif pin == "SI" and master.getName().startswith("SDF"):
                found.append(("flop", iterm))
            elif master.getName().startswith(BUFFER_PREFIXES):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet():
                        pending.append(output.getNet())
    return found


def check_scan(level):
    chains = 0
    covered = set()
    lanes_used = []
    problems = []
    starts = [b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())]
    for start in sorted(starts, key=lambda b: int(re.search(r"\d+", b.getName()).group())):
        index = re.search(r"\d+", start.getName()).group()
        net = start.getNet()
        flops = 0
        lanes = []
        ahead = None
        end = None
        for _ in range(200000):
            if net is None:
                problems.append(f"chain {index} breaks after {flops} flops")
                break
            sinks = chain_sinks(net)
            if len(sinks) != 1:
                problems.append(f"chain {index} has {len(sinks)} successors after {flops} flops")
                break
            kind, sink = sinks[0]
            if kind == "port":
                end = sink.getName()
                break
            if kind == "flop":
                inst = sink.getInst()
                if inst.getName() in covered:
                    problems.append(f"chain {index} loops at {inst.getName()}")
                    break
                covered.add(inst.getName())
                flops += 1
                outputs = [i for i in inst.getITerms() if i.isOutputSignal() and i.getNet()]
                net = outputs[0].getNet() if outputs else None
            else:
                lane_chain = re.search(r"\d+", sink.getMTerm().getName()).group()
                lanes.append(f"{sink.getInst().getName()}/{lane_chain}")
                ahead = flops
                net = sink.getInst().findITerm(f"scan_out[{lane_chain}]").getNet()
        if end is None:
            continue
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
            continue
        if level == TOP and (len(lanes) != 1 or flops == 0):
            problems.append(f"chain {index} has {flops} top flops and lanes {lanes}")
            continue
        # Keep scan_in[2k+c] on lane k's chain c as in the RTL, with the top's share after the lane
        expected = f"u_lane{int(index) // 2}/{int(index) % 2}"
        if level == TOP and (lanes[0] != expected or ahead != 0):
            problems.append(f"chain {index} reaches {lanes[0]} after {ahead} top flops, expected {expected} first")
            continue
        lanes_used += lanes
        chains += 1
    scan_flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDF")}
    missing = scan_flops - covered
    distinct_lanes = len(set(lanes_used)) == len(lanes_used)
    report("scan chains", chains == CHAINS[level] and not problems and distinct_lanes,
           f"{chains} of {CHAINS[level]} chains continuous from scan_in to scan_out"
           + (f", {problems[:3]}" if problems else ""))
    report("scan flops on chains", bool(scan_flops) and not missing,
           f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on a chain")


parser = argparse.ArgumentParser()
parser.add_argument("level", choices=[LANE, TOP])
parser.add_argument("database")
arguments = parser.parse_args(sys.argv[1:])

print(f"checking {arguments.level} in {arguments.database}", flush=True)
db = odb.dbDatabase.create()
try:
    if not os.path.isfile(arguments.database):
        raise FileNotFoundError(arguments.database)
    db = odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
except Exception as error:
    report("database", False, f"{arguments.database} not readable: {error}")
else:
    level = arguments.level
    if level == TOP:
        lanes = [inst for inst in block.getInsts() if inst.getMaster().getName() == LANE]
        steps = [("floorplan", check_top_floorplan),
                 ("halos", lambda: check_halos(lanes)),
                 ("lane ports", lambda: check_lane_ports(db.findMaster(LANE)))]
    else:
        steps = [("floorplan", check_lane_floorplan)]
    steps += [("routing layers", lambda: check_routing_layers(level)), ("scan", lambda: check_scan(level))]
    for name, step in steps:
        try:
            step()
        except Exception as error:
            report(name, False, f"the check stopped: {error!r}")

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
