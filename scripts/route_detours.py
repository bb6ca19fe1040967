# Signal nets routed far round in a routed cluster database
# Lists each signal net whose detailed route is longer than twice the half-perimeter of its pins' bounding
# box plus 100 um, longest detour first, with its length on M2 and M3. The global route stage checks clock
# nets so (flow/svu_cluster/clock_routes.tcl); this report looks at the signal nets of any routed stage.
# Usage: openroad -no_init -exit -python scripts/route_detours.py DATABASE [COUNT]
import sys

import odb
from openroad import Design, Tech


def routed_length(net):
    """Routed length of a net's wires by layer, in um, or None for a net without wires."""
    wire = net.getWire()
    if wire is None:
        return None
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    lengths = {}
    while walker.getNextPath(path):
        while walker.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            lengths[layer] = lengths.get(layer, 0.0) + max(shape.getDX(), shape.getDY()) / 1000.0
    return lengths


def pin_points(net):
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            points.append((x / 1000.0, y / 1000.0))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2000.0, (box.yMin() + box.yMax()) / 2000.0))
    return points


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: route_detours.py DATABASE [COUNT]")
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 40
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    checked = 0
    unrouted = 0
    found = []
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        points = pin_points(net)
        if len(points) < 2:
            continue
        checked += 1
        lengths = routed_length(net)
        if lengths is None:
            unrouted += 1
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        half_perimeter = max(xs) - min(xs) + max(ys) - min(ys)
        routed = sum(lengths.values())
        if routed > 2 * half_perimeter + 100:
            low = lengths.get("M2", 0.0) + lengths.get("M3", 0.0)
            found.append((routed - half_perimeter, net.getName(), half_perimeter, routed, low))
    if not checked:
        sys.exit("no signal net with two pins or more in " + sys.argv[1])
    found.sort(reverse=True)
    print("signal nets checked %d, without wires %d, routed over 2 x half-perimeter + 100 um: %d"
          % (checked, unrouted, len(found)))
    for _, name, half_perimeter, routed, low in found[:count]:
        print("%-40s half-perimeter %6.1f um, routed %6.1f um, on M2 and M3 %6.1f um"
              % (name, half_perimeter, routed, low))


main()
