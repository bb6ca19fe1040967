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
WORDS_PER_PASS = 512
OP_EXCHANGE = 3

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
    """Sort the testbench's lines into gates, pass starts and bank accesses."""
    gates = {}
    starts = defaultdict(list)
    accesses = defaultdict(list)
    done = False
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "G" and len(fields) == 4:
            gates[int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "S" and len(fields) == 6:
            cycle, lane, op, t0, side = (int(value) for value in fields[1:])
            if op == OP_EXCHANGE:
                starts[lane].append((cycle, t0, side))
        elif fields[0] in ("R", "W") and len(fields) == 6:
            cycle, lane, bank, word = (int(value) for value in fields[1:5])
            data = int(fields[5], 16) if re.fullmatch(r"[0-9a-f]{8}", fields[5]) else None
            accesses[lane].append((fields[0], cycle, (word << 2) | bank, data))
        elif line.startswith("EXCHANGE TB DONE"):
            done = True
        elif line.startswith("EXCHANGE TB FAIL"):
            raise CheckError(line)
        elif re.match(r"^[GSRW] ", line):
            raise CheckError(f"unparsed line: {line}")
    if not done:
        raise CheckError("the testbench did not finish")
    return gates, starts, accesses


def passes_of(lane, starts, accesses):
    """Split a lane's accesses into its exchange passes."""
    passes = []
    for index, (cycle, local_bit, side) in enumerate(starts[lane]):
        end = starts[lane][index + 1][0] if index + 1 < len(starts[lane]) else float("inf")
        reads = [(c, a, d) for kind, c, a, d in accesses[lane] if kind == "R" and cycle <= c < end]
        writes = [(c, a, d) for kind, c, a, d in accesses[lane] if kind == "W" and cycle <= c < end]
        passes.append({"start": cycle, "bit": local_bit, "side": side, "reads": reads, "writes": writes})
    return passes


def measure(gates, starts, accesses):
    """Match every read with the partner's write of the same word."""
    lanes = sorted(starts)
    if lanes != list(range(8)):
        raise CheckError(f"exchange passes seen in lanes {lanes}, expected all 8")
    passes = {lane: passes_of(lane, starts, accesses) for lane in lanes}
    counts = {len(passes[lane]) for lane in lanes}
    if counts != {2 * len(gates)} or not gates:
        raise CheckError(f"{counts} exchange passes a lane for {len(gates)} gates, expected two a gate")

    latencies = defaultdict(list)
    problems = []
    for number in range(2 * len(gates)):
        gate_t1 = gates[number // 2][1]
        for lane in lanes:
            partner = lane ^ (1 << gate_t1)
            own = passes[lane][number]
            other = passes[partner][number]
            if len(own["reads"]) != WORDS_PER_PASS or len(own["writes"]) != WORDS_PER_PASS:
                problems.append(f"pass {number} lane {lane}: {len(own['reads'])} reads and "
                                f"{len(own['writes'])} writes, expected {WORDS_PER_PASS} each")
            written = defaultdict(list)
            for cycle, address, data in other["writes"]:
                written[data].append((cycle, address))
            for cycle, address, data in own["reads"]:
                if data is None:
                    problems.append(f"pass {number}: lane {lane} reads an unknown word at local index {address}")
                    continue
                matches = written.get(data, [])
                if len(matches) != 1:
                    problems.append(f"pass {number}: word {data:08x} read by lane {lane} at local index {address} "
                                    f"is written {len(matches)} times in lane {partner}")
                    continue
                write_cycle, write_address = matches[0]
                if write_cycle <= cycle:
                    problems.append(f"pass {number}: word {data:08x} from lane {lane} is written in lane {partner} "
                                    f"{cycle - write_cycle} cycles before it is read")
                    continue
                if write_address != address ^ (1 << own["bit"]):
                    problems.append(f"pass {number}: word {data:08x} from lane {lane} index {address} lands at "
                                    f"lane {partner} index {write_address}")
                latencies[(lane, partner)].append(write_cycle - cycle)
    return latencies, problems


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

        gates, starts, accesses = parse(lines)
        latencies, problems = measure(gates, starts, accesses)
    except CheckError as error:
        print(f"EXCHANGE-LATENCY FAIL: {error}", flush=True)
        return 1
    except Exception as error:
        print(f"EXCHANGE-LATENCY FAIL: {type(error).__name__}: {error}", flush=True)
        return 1

    # Report every lane pair
    print(f"{'lane':>4} {'partner':>7} {'words':>6} {'min':>4} {'max':>4}")
    for (lane, partner), values in sorted(latencies.items()):
        print(f"{lane:>4} {partner:>7} {len(values):>6} {min(values):>4} {max(values):>4}")
    for problem in problems[:10]:
        print("problem: " + problem)
    if len(problems) > 10:
        print(f"problem: {len(problems) - 10} more")

    every = [value for values in latencies.values() for value in values]
    if not every:
        print("EXCHANGE-LATENCY FAIL: no word was matched", flush=True)
        return 1
    figure = f"{len(every)} words over {len(latencies)} lane pairs, {min(every)} to {max(every)} cycles"
    over = sum(1 for value in every if value > args.limit)
    if problems or over:
        print(f"EXCHANGE-LATENCY FAIL: {figure}, {over} over the limit of {args.limit}, "
              f"{len(problems)} other problems", flush=True)
        return 1
    print(f"EXCHANGE-LATENCY PASS: {figure}, limit {args.limit}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
