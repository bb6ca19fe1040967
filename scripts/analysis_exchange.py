# Exchange path at the ends of the L's legs

import argparse
import csv
import glob
import gzip
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lane-netlist", required=True)
parser.add_argument("--cluster-netlist", required=True)
parser.add_argument("--paths", required=True, help="paths.csv of the flat func SS timing run")
parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lib/NLDM"))
parser.add_argument("--lanes", default="u_lane3,u_lane6,u_lane7")
parser.add_argument("--limit", type=int, default=8, help="cycles allowed by requirement 5")
args = parser.parse_args()

TOP = "svu_cluster"
LANE = "svu_lane"
RAM = "fakeram7_256x32"

for path in (args.lane_netlist, args.cluster_netlist, args.paths):
    if not os.path.isfile(path):
        sys.exit(f"FAIL exchange analysis: {path} is missing")
print(f"== exchange analysis: {args.lane_netlist}, {args.cluster_netlist}, {args.paths}", flush=True)

# Read the output pins of every cell from the timing libraries
outputs = {}
libraries = sorted(glob.glob(os.path.join(args.liberty, "*_SS_*.lib*"))) + \
    sorted(glob.glob(os.path.join(args.liberty, f"{RAM}.lib")))
for path in libraries:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        cell = pin = None
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*output", line):
                outputs[cell].add(re.sub(r"\[\d+\]$", "", pin))
if RAM not in outputs:
    sys.exit(f"FAIL exchange analysis: no timing view of {RAM} under {args.liberty}")
print(f"cell output pins read from {len(libraries)} libraries", flush=True)


# Parse a flat gate-level netlist into modules of ports, buses and instances
def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    return re.findall(r"\\\S+|\d+'[bhd][0-9a-fA-FxzXZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;.:=]", text)


def parse(path):
    with open(path) as netlist:
        words = tokens(netlist.read())
    modules = {}
    position = 0

    def expression():
        nonlocal position
        word = words[position]
        if word == "{":
            position += 1
            parts = []
            while words[position] != "}":
                if words[position] == ",":
                    position += 1
                    continue
                parts.extend(expression())
            position += 1
            return parts
        position += 1
        name = word[1:] if word.startswith("\\") else word
        if position < len(words) and words[position] == "[":
            name = f"{name}[{words[position + 1]}]"
            position += 3
            return [("bit", name)]
        if re.match(r"\d+'", word):
            return [("constant", word)]
        return [("name", name)]

    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        name = words[position + 1]
        module = {"ports": {}, "buses": {}, "instances": [], "assigns": []}
        modules[name] = module
        while words[position] != ";":
            position += 1
        position += 1
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if words[position] == "[":
                    width = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while words[position] != ";":
                    if words[position] != ",":
                        signal = words[position].lstrip("\\")
                        if width:
                            module["buses"][signal] = width
                        if word != "wire":
                            module["ports"][signal] = word
                    position += 1
                position += 1
            elif word == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                module["assigns"].append((left, right))
                position += 1
            else:
                master = word
                instance = words[position + 1].lstrip("\\")
                position += 3
                pins = {}
                while words[position] != ")":
                    if words[position] == ".":
                        pin = words[position + 1]
                        position += 3
                        pins[pin] = expression() if words[position] != ")" else []
                        position += 1
                    else:
                        position += 1
                position += 2
                module["instances"].append((master, instance, pins))
        position += 1
    return modules


def bits(module, name):
    if name in module["buses"]:
        high, low = module["buses"][name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def expand(module, parts):
    found = []
    for kind, name in parts:
        found.extend(bits(module, name) if kind == "name" else [name] if kind == "bit" else [None])
    return found


lane_module = parse(args.lane_netlist).get(LANE)
top_module = parse(args.cluster_netlist).get(TOP)
if lane_module is None or top_module is None:
    sys.exit(f"FAIL exchange analysis: module {LANE} or {TOP} not found in the netlists")

# Flatten both levels into one graph of nets and cell pins
parent = {}


def find(net):
    while parent.get(net, net) != net:
        parent[net] = parent.get(parent[net], parent[net])
        net = parent[net]
    return net


def join(first, second):
    first, second = find(first), find(second)
    if first != second:
        parent[second] = first


cells = {}
for master, instance, pins in top_module["instances"]:
    if master == LANE:
        for pin, parts in pins.items():
            for inner, outer in zip(bits(lane_module, pin), expand(top_module, parts)):
                if outer is not None:
                    join(outer, f"{instance}/{inner}")
        for lane_master, lane_instance, lane_pins in lane_module["instances"]:
            connections = {pin: [f"{instance}/{net}" if net else None for net in expand(lane_module, parts)]
                           for pin, parts in lane_pins.items()}
            cells[f"{instance}/{lane_instance}"] = (lane_master, connections)
        for left, right in lane_module["assigns"]:
            for a, b in zip(expand(lane_module, left), expand(lane_module, right)):
                if a and b:
                    join(f"{instance}/{a}", f"{instance}/{b}")
    else:
        cells[instance] = (master, {pin: expand(top_module, parts) for pin, parts in pins.items()})
for left, right in top_module["assigns"]:
    for a, b in zip(expand(top_module, left), expand(top_module, right)):
        if a and b:
            join(a, b)

loads = {}
for name, (master, connections) in cells.items():
    for pin, nets in connections.items():
        if pin in outputs.get(master, ()):
            continue
        for index, net in enumerate(nets):
            if net:
                loads.setdefault(find(net), []).append((name, pin, index, len(nets)))
print(f"flat graph: {len(cells)} cells, {len(loads)} nets with loads", flush=True)


def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF"))


def out_nets(name):
    master, connections = cells[name]
    return [find(net) for pin, nets in connections.items() if pin in outputs.get(master, ()) for net in nets if net]


def pin_name(name, pin, index, width):
    return f"{name}/{pin}" if width == 1 else f"{name}/{pin}[{width - 1 - index}]"


# Walk the logic between registers: each register, or a bank's read port, reaches registers and bank writes
fanout_cache = {}


def reach(name):
    if name in fanout_cache:
        return fanout_cache[name]
    found = set()
    nets = list(out_nets(name))
    if cells[name][0] == RAM:
        nets = [find(net) for net in cells[name][1].get("rd_out", []) if net]
    seen = set(nets)
    while nets:
        net = nets.pop()
        for load, pin, index, width in loads.get(net, []):
            master = cells[load][0]
            if is_register(master):
                if pin == "D":
                    found.add((load, pin_name(load, pin, index, width)))
            elif master == RAM:
                if pin == "wd_in":
                    found.add((load, pin_name(load, pin, index, width)))
            elif not master.startswith("ICG"):
                for net_out in out_nets(load):
                    if net_out not in seen:
                        seen.add(net_out)
                        nets.append(net_out)
    fanout_cache[name] = found
    return found


# Read the flat slack of every endpoint
slack = {}
with open(args.paths) as paths:
    for row in csv.DictReader(paths):
        if row["check"] == "setup":
            slack[row["endpoint"]] = (float(row["slack_ps"]), row["startpoint"])


def banks(lane):
    return sorted(name for name, (master, _) in cells.items() if master == RAM and name.startswith(lane + "/"))


# Trace the shortest register chain from a lane's banks to its partner's bank writes
def trace(lane, partner):
    start = banks(lane)
    targets = set(banks(partner))
    levels = [set(start)]
    seen = set(start)
    edges = {}
    for depth in range(1, 16):
        following = set()
        hits = set()
        for name in levels[-1]:
            for reached, endpoint in reach(name):
                edges.setdefault(reached, set()).add((name, endpoint))
                if reached in targets:
                    hits.add(reached)
                elif is_register(cells[reached][0]) and reached not in seen:
                    following.add(reached)
        if hits:
            # Keep only the registers that lead to the hit bank writes
            stages = [hits]
            for level in reversed(levels[1:]):
                stages.insert(0, {source for name in stages[0] for source, _ in edges.get(name, ()) if source in level})
            stages.insert(0, {source for name in stages[0] for source, _ in edges.get(name, ()) if source in levels[0]})
            return stages, edges
        seen |= following
        levels.append(following)
    return None, edges


lanes = args.lanes.split(",")
failed = 0
print()
for lane in lanes:
    index = int(re.sub(r"\D", "", lane))
    for bit in range(3):
        partner = f"u_lane{index ^ (1 << bit)}"
        stages, edges = trace(lane, partner)
        if stages is None:
            print(f"FAIL {lane} to {partner}: no register chain from the banks to the partner's bank writes")
            failed += 1
            continue
        registers = len(stages) - 2
        cycles = registers + 1
        print(f"{lane} -> {partner}: {registers} registers between bank read and partner bank write, "
              f"{cycles} cycles (limit {args.limit})")
        worst = None
        for step in range(1, len(stages)):
            sources = stages[step - 1]
            endpoints = [endpoint for name in stages[step] for source, endpoint in edges.get(name, ())
                         if source in sources]
            timed = [(slack[e][0], e, slack[e][1]) for e in endpoints if e in slack]
            if not timed:
                print(f"  stage {step}: {len(stages[step])} cells, no flat timing found for its endpoints")
                failed += 1
                continue
            value, endpoint, startpoint = min(timed)
            on_path = startpoint.rsplit("/", 1)[0] in sources
            worst = value if worst is None else min(worst, value)
            example = sorted(stages[step])[0]
            print(f"  stage {step}: {len(stages[step]):3d} cells (e.g. {example}), worst flat setup {value:7.1f} ps at "
                  f"{endpoint}" + ("" if on_path else f", worst path from {startpoint}"))
        print(f"  worst flat setup along the path: {worst:.1f} ps")
        if cycles > args.limit:
            print(f"FAIL {lane} -> {partner}: {cycles} cycles, over the limit of {args.limit}")
            failed += 1
print()
if failed:
    print(f"FAIL exchange analysis: {failed} findings")
    sys.exit(1)
print(f"PASS exchange analysis: every traced pair within {args.limit} cycles")
