# Hand-off package read-back

import argparse
import csv
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--package", default="build/handoff")
args = parser.parse_args()
package = args.package

LANE = "svu_lane"
TOP = "svu_cluster"
REQUIRED = [
    f"{LANE}/{LANE}.gds", f"{LANE}/{LANE}.lef", f"{LANE}/{LANE}.v",
    *[f"{LANE}/{LANE}_{corner}.lib" for corner in ("SS", "TT", "FF")],
    *[f"{LANE}/{LANE}_{corner}.spef" for corner in ("SS", "TT", "FF")],
    *[f"{LANE}/{LANE}_{mode}.sdc" for mode in ("func", "shift")],
    f"{LANE}/{LANE}_budgets.toml",
    f"{TOP}/{TOP}.gds", f"{TOP}/{TOP}_merged.gds", f"{TOP}/{TOP}.lef", f"{TOP}/{TOP}.v",
    *[f"{TOP}/{TOP}_{corner}.spef" for corner in ("SS", "TT", "FF")],
    *[f"{TOP}/{TOP}_{mode}.sdc" for mode in ("func", "shift")],
    f"{TOP}/router_pin_order.csv",
]

results = []


def report(passed, name, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def path_of(name):
    return os.path.join(package, name)


def missing(names):
    return [name for name in names if not os.path.isfile(path_of(name)) or os.path.getsize(path_of(name)) == 0]


def shorten(items, count=6):
    items = sorted(items)
    text = ", ".join(items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


# Read the pins of a LEF macro, with their direction and the centre of their first shape
def lef_pins(path, centres=None):
    pins = {}
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = "signal"
            elif words[0] == "DIRECTION" and pin:
                pins[pin] = words[1].lower()
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                pins[pin] = "supply"
            elif words[0] == "RECT" and pin and centres is not None and pin not in centres:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                centres[pin] = (round((x1 + x2) / 2, 3), round((y1 + y2) / 2, 3))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macro, pins


# Read the ports of one module of a netlist, one name per bit
def netlist_ports(path, module):
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+?);")
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule", line):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, high, low, names = match.groups()
            for name in names.replace(" ", "").split(","):
                if high is None:
                    ports[name] = direction
                    continue
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    return ports


# Read the pins of a Liberty view, bus members included
def liberty_pins(path):
    pins = {}
    name = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                name = match.group(1)
                pins[name] = None
                continue
            match = re.match(r"^\s*direction\s*:\s*(\w+)", line)
            if match and name is not None and pins[name] is None:
                pins[name] = match.group(1)
    return pins


print(f"== hand-off read-back of {package}", flush=True)

# Check that every file is there and matches the manifest
absent = missing(REQUIRED)
report(not absent, "files", f"{len(REQUIRED) - len(absent)} of {len(REQUIRED)} present"
       + (f", missing or empty: {shorten(absent)}" if absent else ""))

manifest_path = path_of("manifest.rst")
if not os.path.isfile(manifest_path):
    report(False, "manifest", f"{manifest_path} is missing")
else:
    listed = {}
    with open(manifest_path) as manifest:
        for line in manifest:
            match = re.match(r"^\s+\* - ``(\S+)``$", line)
            if match:
                current = match.group(1)
                listed[current] = {}
                field = 0
                continue
            match = re.match(r"^\s+- (.*)$", line)
            if match and listed:
                field += 1
                listed[current][field] = match.group(1).strip("`")
    wrong = []
    for name, fields in listed.items():
        if not os.path.isfile(path_of(name)):
            wrong.append(f"{name} (absent)")
            continue
        digest = hashlib.sha256()
        with open(path_of(name), "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        size = f"{os.path.getsize(path_of(name)):,}"
        if fields.get(1) != size or fields.get(2) != digest.hexdigest():
            wrong.append(f"{name} (size or sha256)")
    unlisted = [name for name in REQUIRED if name not in listed]
    report(not wrong and not unlisted and listed, "manifest",
           f"{len(listed)} files listed" + (f", differing: {shorten(wrong)}" if wrong else "")
           + (f", not listed: {shorten(unlisted)}" if unlisted else ""))

# Read the abstracts
lane_lef = path_of(f"{LANE}/{LANE}.lef")
top_lef = path_of(f"{TOP}/{TOP}.lef")
lane_macro, lane_pins = lef_pins(lane_lef) if os.path.isfile(lane_lef) else (None, {})
top_centres = {}
top_macro, top_pins = lef_pins(top_lef, top_centres) if os.path.isfile(top_lef) else (None, {})

# Open the merged layout and count the lane instances in its top cell
merged = path_of(f"{TOP}/{TOP}_merged.gds")
reference = path_of(f"{TOP}/{TOP}.gds")
try:
    import klayout.db as db
except ImportError as error:
    db = None
    report(False, "klayout", f"the klayout module does not load in {sys.executable}: {error}")

for path, merged_view in ((merged, True), (reference, False)):
    label = "merged GDS" if merged_view else "top GDS"
    if db is None or not os.path.isfile(path):
        report(False, label, f"{path} cannot be read")
        continue
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        report(False, label, f"KLayout cannot read {path}: {error}")
        continue
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != (top_macro or TOP):
        report(False, label, f"top cells {[cell.name for cell in tops]}, expected only {top_macro or TOP}")
        continue
    counts = {}
    for inst in tops[0].each_inst():
        child = layout.cell(inst.cell_index)
        if child.name == lane_macro or child.name.startswith(LANE):
            counts[child.name] = counts.get(child.name, 0) + inst.size()
    lane_cell = layout.cell(lane_macro) if lane_macro else None
    filled = lane_cell is not None and (lane_cell.child_cells() > 0 or not lane_cell.bbox().empty())
    detail = f"opens in KLayout, top cell {tops[0].name}, lane instances {counts or 'none'}"
    good = counts == {lane_macro: 8}
    if merged_view:
        good = good and filled
        detail += ", lane layout included" if filled else ", lane cell empty"
    report(good, label, detail)

# Compare each abstract's pins with its netlist's ports
for macro, pins, netlist, label in ((top_macro, top_pins, path_of(f"{TOP}/{TOP}.v"), "top"),
                                    (lane_macro, lane_pins, path_of(f"{LANE}/{LANE}.v"), "lane")):
    if not macro or not os.path.isfile(netlist):
        report(False, f"{label} LEF against netlist", "LEF or netlist missing")
        continue
    ports = netlist_ports(netlist, macro)
    signals = {name: direction for name, direction in pins.items() if direction != "supply"}
    only_lef = set(signals) - set(ports)
    only_netlist = set(ports) - set(signals)
    turned = [name for name in set(signals) & set(ports) if signals[name] != ports[name]]
    good = ports and not only_lef and not only_netlist and not turned
    report(good, f"{label} LEF against netlist",
           f"{len(signals)} signal pins, {len(ports)} ports"
           + (f", only in the LEF: {shorten(only_lef)}" if only_lef else "")
           + (f", only in the netlist: {shorten(only_netlist)}" if only_netlist else "")
           + (f", direction differs: {shorten(turned)}" if turned else ""))

# Check that the router pin order gives each notch pin where the top abstract has it
order = path_of(f"{TOP}/router_pin_order.csv")
if not os.path.isfile(order) or not top_centres:
    report(False, "router pin order", "pin order or top LEF missing")
else:
    with open(order) as table:
        rows = list(csv.DictReader(table))
    moved = [row["pin"] for row in rows
             if top_centres.get(row["pin"]) != (round(float(row["x_um"]), 3), round(float(row["y_um"]), 3))]
    report(bool(rows) and not moved, "router pin order",
           f"{len(rows) - len(moved)} of {len(rows)} pins where the top LEF has them"
           + (f", elsewhere or absent: {shorten(moved)}" if moved else ""))

# Check that every timing view holds every lane pin
for corner in ("SS", "TT", "FF"):
    view = path_of(f"{LANE}/{LANE}_{corner}.lib")
    if not lane_pins or not os.path.isfile(view):
        report(False, f"lane Liberty {corner}", "view or lane LEF missing")
        continue
    pins = liberty_pins(view)
    absent = set(lane_pins) - set(pins)
    extra = set(pins) - set(lane_pins)
    turned = [name for name, direction in lane_pins.items()
              if direction not in ("supply",) and name in pins and pins[name] != direction]
    report(not absent and not extra and not turned, f"lane Liberty {corner}",
           f"{len(pins)} pins against {len(lane_pins)} in the LEF"
           + (f", missing: {shorten(absent)}" if absent else "")
           + (f", not in the LEF: {shorten(extra)}" if extra else "")
           + (f", direction differs: {shorten(turned)}" if turned else ""))

failed = results.count(False)
if failed:
    print(f"HANDOFF CHECK FAIL: {failed} of {len(results)} checks failed")
    sys.exit(1)
print(f"HANDOFF CHECK PASS: {len(results)} checks passed")
