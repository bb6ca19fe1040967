#!/usr/bin/env python3
"""Exchange latency of requirement 5, measured in RTL simulation."""

import argparse
import json
import re
import shutil
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import PLATFORM, ROOT, CheckError, run, say  # noqa: E402

KIT_SEQUENTIAL = PLATFORM / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
OP_QUAD = 5
SLOTS = 256
SENT_PER_SLOT = 3

# Lane stages that the pins do not show: the win_ input register into the tile register, and the result
# buffer into the wout_ output register (specification, section QUAD pass)
TILE_REGISTER_STAGE = 1
RESULT_BUFFER_STAGE = 1

# Quad distance of each phase of a slot, for components read in phases 0 to 2 and results on wout_ in 0 to 2
READ_DISTANCE = {0: 1, 1: 2, 2: 3}
RESULT_DISTANCE = {0: 3, 1: 1, 2: 2}

# One more register on the crossbar's word path, for the negative run
EXTRA_STAGE = [
    ("  logic [7:0][31:0] in_data_q;\n",
     "  logic [7:0][31:0] in_data_q;\n  logic [7:0]       late_valid_q;\n  logic [7:0][31:0] late_data_q;\n"),
    ("      in_valid_q <= '0;\n", "      in_valid_q <= '0;\n      late_valid_q <= '0;\n"),
    ("      in_valid_q <= wout_valid;\n", "      late_valid_q <= wout_valid;\n      in_valid_q <= late_valid_q;\n"),
    ("    in_data_q <= wout_data;\n", "    late_data_q <= wout_data;\n    in_data_q <= late_data_q;\n"),
]


def design_files():
    return [ROOT / path for path in json.loads((ROOT / "designs/svu_cluster.json").read_text())["files"]]


def add_stage(work):
    """Copy the RTL with one extra register stage in the crossbar."""
    copy = work / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    files = []
    for source in design_files():
        target = copy / source.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        text = source.read_text()
        if source.name == "svu_xbar.sv":
            for old, new in EXTRA_STAGE:
                if old not in text:
                    raise CheckError(f"cannot add the stage: '{old.strip()}' not found in {source}")
                text = text.replace(old, new, 1)
            say(f"copied {source.relative_to(ROOT)} with one more register on the lane word path")
        target.write_text(text)
        files.append(target)
    return files


def parse(lines):
    """Sort the testbench's lines into gates, pass starts, bank accesses and port words."""
    gates = {}
    starts = defaultdict(list)
    accesses = defaultdict(list)
    words = defaultdict(list)
    done = False
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "G" and len(fields) == 4:
            gates[int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "S" and len(fields) == 7:
            cycle, lane, op, t0, side, slot = (int(value) for value in fields[1:])
            if op == OP_QUAD:
                starts[lane].append((cycle, side | slot << 1))
        elif fields[0] in ("R", "W") and len(fields) == 6:
            cycle, lane, bank, word = (int(value) for value in fields[1:5])
            data = int(fields[5], 16) if re.fullmatch(r"[0-9a-f]{8}", fields[5]) else None
            accesses[lane].append((fields[0], cycle, (word << 2) | bank, data))
        elif fields[0] in ("O", "I") and len(fields) == 4:
            data = int(fields[3], 16) if re.fullmatch(r"[0-9a-f]{8}", fields[3]) else None
            words[int(fields[2])].append((fields[0], int(fields[1]), data))
        elif line.startswith("EXCHANGE TB DONE"):
            done = True
        elif line.startswith("EXCHANGE TB FAIL"):
            raise CheckError(line)
        elif re.match(r"^[GSRWOI] ", line):
            raise CheckError(f"unparsed line: {line}")
    if not done:
        raise CheckError("the testbench did not finish")
    return gates, starts, accesses, words


def passes_of(lane, starts, accesses, words):
    """Split a lane's accesses and port words into its QUAD passes."""
    passes = []
    for index, (cycle, position) in enumerate(starts[lane]):
        end = starts[lane][index + 1][0] if index + 1 < len(starts[lane]) else float("inf")
        within = [entry for entry in accesses[lane] if cycle <= entry[1] < end]
        seen = [entry for entry in words[lane] if cycle <= entry[1] < end]
        passes.append({
            "start": cycle,
            "position": position,
            "reads": [(c, a, d) for kind, c, a, d in within if kind == "R"],
            "writes": [(c, a, d) for kind, c, a, d in within if kind == "W"],
            "out": [(c, d) for kind, c, d in seen if kind == "O"],
            "in": [(c, d) for kind, c, d in seen if kind == "I"],
        })
    return passes


def lane_mask(distance, t0, t1):
    return (1 << t0 if distance & 1 else 0) | (1 << t1 if distance & 2 else 0)


def measure(gates, starts, accesses, words):
    """Follow every component from its bank read to the computing lane, and every result row from that lane
    to its bank write."""
    lanes = sorted(starts)
    if lanes != list(range(8)):
        raise CheckError(f"QUAD passes seen in lanes {lanes}, expected all 8")
    passes = {lane: passes_of(lane, starts, accesses, words) for lane in lanes}
    counts = {len(passes[lane]) for lane in lanes}
    if counts != {len(gates)} or not gates:
        raise CheckError(f"{counts} QUAD passes a lane for {len(gates)} gates, expected one a gate")

    component = defaultdict(list)
    result = defaultdict(list)
    problems = []
    expected = SLOTS * SENT_PER_SLOT
    for number in range(len(gates)):
        t0, t1 = gates[number]
        for lane in lanes:
            own = passes[lane][number]
            start = own["start"]
            position = (lane >> t0 & 1) | (lane >> t1 & 1) << 1
            if own["position"] != position:
                problems.append(f"pass {number} lane {lane}: quad position {own['position']} at the pins, "
                                f"expected {position}")
            if len(own["reads"]) != 4 * SLOTS or len(own["writes"]) != 4 * SLOTS:
                problems.append(f"pass {number} lane {lane}: {len(own['reads'])} reads and {len(own['writes'])} "
                                f"writes, expected {4 * SLOTS} each")
            if own["reads"] and own["reads"][0][0] != start + 3:
                problems.append(f"pass {number} lane {lane}: first read {own['reads'][0][0] - start} cycles after "
                                f"ctl_start, expected 3")

            # Component leg: bank read to the win_ pin of the lane that computes the tile
            sent = 0
            for cycle, address, data in own["reads"]:
                phase = (cycle - start - 3) % 8
                if phase not in READ_DISTANCE:
                    continue
                sent += 1
                partner = lane ^ lane_mask(READ_DISTANCE[phase], t0, t1)
                if data is None:
                    problems.append(f"pass {number}: lane {lane} reads an unknown word at local index {address}")
                    continue
                arrivals = [c for c, d in passes[partner][number]["in"] if d == data and c > cycle]
                if len(arrivals) != 1:
                    problems.append(f"pass {number}: word {data:08x} read by lane {lane} at local index {address} "
                                    f"reaches the win_ pin of lane {partner} {len(arrivals)} times")
                    continue
                latency = arrivals[0] - cycle + 1 + TILE_REGISTER_STAGE
                component[(lane, partner)].append(latency)
            if sent != expected:
                problems.append(f"pass {number} lane {lane}: {sent} components sent, expected {expected}")

            # Result leg: wout_ pin of the computing lane to the bank write of the lane that holds the row
            received = 0
            for cycle, data in own["out"]:
                phase = (cycle - start - 3) % 8
                if phase not in RESULT_DISTANCE:
                    continue
                received += 1
                partner = lane ^ lane_mask(RESULT_DISTANCE[phase], t0, t1)
                slot = (cycle - start - 3) // 8 - (3 if phase == 0 else 2)
                target = 4 * slot + position
                writes = [(c, a) for c, a, d in passes[partner][number]["writes"] if d == data and c > cycle]
                if len(writes) != 1:
                    problems.append(f"pass {number}: result {data:08x} from lane {lane} is written "
                                    f"{len(writes)} times in lane {partner}")
                    continue
                write_cycle, write_address = writes[0]
                if write_address != target:
                    problems.append(f"pass {number}: result {data:08x} from lane {lane} lands at lane {partner} "
                                    f"index {write_address}, expected {target}")
                result[(lane, partner)].append(write_cycle - cycle + RESULT_BUFFER_STAGE)
            if received != expected:
                problems.append(f"pass {number} lane {lane}: {received} result rows sent, expected {expected}")
    return component, result, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=int, default=8, help="cycles allowed from bank read to partner bank write")
    parser.add_argument("--extra-stage", action="store_true",
                        help="simulate an RTL copy with one more crossbar register (must fail)")
    parser.add_argument("--out", default="build/checks/exchange")
    args = parser.parse_args()

    work = ROOT / args.out
    work.mkdir(parents=True, exist_ok=True)
    try:
        sources = add_stage(work) if args.extra_stage else design_files()
        if not KIT_SEQUENTIAL.is_file():
            raise CheckError(f"no cell model file {KIT_SEQUENTIAL}")
        sources += [ROOT / "sim/fakeram7_256x32.sv", KIT_SEQUENTIAL]
        image = work / "sim.vvp"
        run(["iverilog", "-g2012", "-o", image, "-s", "exchange_latency_tb", *sources,
             ROOT / "tb/exchange_latency_tb.sv"], work / "iverilog.log", 600)
        started = time.time()
        lines = run(["vvp", "-n", image], work / "sim.log", 1800,
                    echo=lambda line: line.startswith(("G ", "status", "EXCHANGE")) or
                    (line.startswith("S ") and line.split()[2] == "0"))
        say(f"simulated in {time.time() - started:.0f} s")

        gates, starts, accesses, words = parse(lines)
        component, result, problems = measure(gates, starts, accesses, words)
    except CheckError as error:
        print(f"EXCHANGE-LATENCY FAIL: {error}", flush=True)
        return 1
    except Exception as error:
        print(f"EXCHANGE-LATENCY FAIL: {type(error).__name__}: {error}", flush=True)
        return 1

    # Report every lane pair
    say("component leg: bank read to the partner's tile register; result leg: result buffer to the partner's "
        "bank write")
    print(f"{'lane':>4} {'partner':>7} {'words':>6} {'component':>9} {'result':>6}")
    for pair in sorted(set(component) | set(result)):
        legs = [f"{min(values)}-{max(values)}" if values else "none"
                for values in (component.get(pair, []), result.get(pair, []))]
        count = len(component.get(pair, [])) + len(result.get(pair, []))
        print(f"{pair[0]:>4} {pair[1]:>7} {count:>6} {legs[0]:>9} {legs[1]:>6}")
    for problem in problems[:10]:
        print("problem: " + problem)
    if len(problems) > 10:
        print(f"problem: {len(problems) - 10} more")

    every = [value for legs in (component, result) for values in legs.values() for value in values]
    if not every:
        print("EXCHANGE-LATENCY FAIL: no word was matched", flush=True)
        return 1
    first = [value for values in component.values() for value in values]
    second = [value for values in result.values() for value in values]
    spans = [f"{min(values)} to {max(values)} cycles" if values else "no word" for values in (first, second)]
    figure = (f"{len(every)} words over {len(set(component) | set(result))} lane pairs, component leg {spans[0]}, "
              f"result leg {spans[1]}")
    over = sum(1 for value in every if value > args.limit)
    if problems or over:
        print(f"EXCHANGE-LATENCY FAIL: {figure}, {over} over the limit of {args.limit}, "
              f"{len(problems)} other problems", flush=True)
        return 1
    print(f"EXCHANGE-LATENCY PASS: {figure}, limit {args.limit}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
