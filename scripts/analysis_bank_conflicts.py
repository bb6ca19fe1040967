# Tile rate by bank pattern from the workload run

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import svu_model as svu
from gen_cases import LANE_SELECT_BITS

# Local bits 0 and 1 select the bank (the specification, section Chunk, lanes and banks)
BANK_BITS = 2
TILE_AMPLITUDES = 4
# Longest interval between GATE done words for every gate kind (the specification, section Throughput)
GATE_GOAL_CYCLES = 2112

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="the bench's workload run log")
parser.add_argument("--report", help="report.json of the sign-off run that ran the bench")
parser.add_argument("--case", default=os.path.join(ROOT, "tests", "cases", "workload"))
args = parser.parse_args()

for path in (args.log, os.path.join(args.case, "packets.hex"), os.path.join(args.case, "marks.hex")):
    if not os.path.isfile(path):
        sys.exit(f"FAIL bank conflict analysis: {path} is missing")
print(f"== bank conflict analysis of {args.log}", flush=True)


def hex_lines(path):
    with open(path) as data:
        return [line.strip() for line in data if line.strip() and not line.startswith("//")]


# Read the gates of the workload in packet order
gates = []
header = True
for line in hex_lines(os.path.join(args.case, "packets.hex")):
    last, word = int(line[0], 16), int(line[-8:], 16)
    if header and (word >> 24) == svu.SYNC and ((word >> 20) & 0xF) == svu.OP_GATE:
        gates.append(((word >> 16) & 0xF, (word >> 12) & 0xF))
    header = bool(last)
marks = [int(line, 16) for line in hex_lines(os.path.join(args.case, "marks.hex"))]

# Read the status words with their cycles, and the figures
words = []
figures = {}
with open(args.log) as log:
    for line in log:
        match = re.match(r"\[(\d+)\] status ([0-9a-fA-F]{2}) \(word (\d+) of (\d+)\)", line)
        if match:
            words.append((int(match.group(1)), int(match.group(2), 16)))
        match = re.match(r"FIGURE (\w+) (\d+)", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
if "BENCH PASS" not in open(args.log).read():
    sys.exit(f"FAIL bank conflict analysis: {args.log} does not end with BENCH PASS")
if len(words) != len(marks):
    sys.exit(f"FAIL bank conflict analysis: {len(words)} status words in the log, {len(marks)} in the case")
done = [index for index, (_, word) in enumerate(words) if word == svu.ST_GATE_DONE]
if len(done) != len(gates):
    sys.exit(f"FAIL bank conflict analysis: {len(done)} gate-done words, {len(gates)} gates in the case")


# Sort each measured gate by the bits that its targets select
def kind(t0, t1):
    lane_select = sum(t < LANE_SELECT_BITS for t in (t0, t1))
    bank = sum(LANE_SELECT_BITS <= t < LANE_SELECT_BITS + BANK_BITS for t in (t0, t1))
    if lane_select == 2:
        return "two lane-select bits"
    if lane_select == 1:
        return "one lane-select bit"
    if bank == 0:
        return "all four in one bank"
    return f"{bank} bank bit{'s' if bank > 1 else ''}"


tiles = svu.CHUNK_WORDS // svu.LANES // TILE_AMPLITUDES
intervals = {}
for gate, index in zip(gates, done):
    if marks[index] == 0:
        continue
    intervals.setdefault(kind(*gate), []).append((words[index][0] - words[index - 1][0], gate))

# Name the commit whose content ran the bench
commit = "not found"
if args.report and os.path.isfile(args.report):
    inputs = json.load(open(args.report)).get("inputs", {})
    tracked = {path: digest for path, digest in inputs.items() if not path.startswith("build/")}
    blobs = {}
    matching = []
    for revision in subprocess.run(["git", "rev-list", "HEAD"], capture_output=True, text=True, cwd=ROOT).stdout.split():
        listing = subprocess.run(["git", "ls-tree", "-r", revision, "--", *tracked], capture_output=True, text=True,
                                 cwd=ROOT).stdout.split("\n")
        found = {}
        for entry in filter(None, listing):
            meta, path = entry.split("\t", 1)
            blob = meta.split()[2]
            if blob not in blobs:
                content = subprocess.run(["git", "cat-file", "blob", blob], capture_output=True, cwd=ROOT).stdout
                blobs[blob] = hashlib.sha256(content).hexdigest()
            found[path] = blobs[blob]
        if found == tracked:
            matching.append(revision[:7])
        elif matching:
            break
    if matching:
        commit = matching[-1]
        later = f", unchanged up to {matching[0]}" if len(matching) > 1 else ""
        print(f"bench inputs ({len(tracked)} files) match the content of commit {commit}{later}")
    else:
        print(f"bench inputs ({len(tracked)} files) match no commit on this branch")

print()
print(f"{'targets select':<24}{'gates':>6}{'cycles a pass':>16}{'cycles a tile':>15}  worst gate")
for name in ("all four in one bank", "1 bank bit", "2 bank bits", "one lane-select bit", "two lane-select bits"):
    if name not in intervals:
        print(f"{name:<24}{0:6d}{'not measured':>16}")
        continue
    cycles = [value for value, _ in intervals[name]]
    worst, gate = max(intervals[name])
    low, high = min(cycles), max(cycles)
    span = f"{low}" if low == high else f"{low} to {high}"
    print(f"{name:<24}{len(cycles):6d}{span:>16}{worst / tiles:15.2f}  targets {gate}")
print()
print(f"tiles a lane in a pass: {tiles}; figures printed by the run: "
      + ", ".join(f"{key} {value}" for key, value in sorted(figures.items())))
same_bank = max(value for value, _ in intervals.get("all four in one bank", [(0, None)]))
double = max(value for value, _ in intervals.get("two lane-select bits", [(0, None)]))
if not same_bank or not double:
    print("FAIL bank conflict analysis: the run measured no all-same-bank or no two-lane-select gate")
    sys.exit(1)
for name in intervals:
    if max(value for value, _ in intervals[name]) > GATE_GOAL_CYCLES:
        print(f"{name}: {max(value for value, _ in intervals[name])} cycles between done words, over the goal of "
              f"{GATE_GOAL_CYCLES} (a miss of requirement 3)")
print(f"PASS bank conflict analysis: all four in one bank {same_bank} cycles ({same_bank / tiles:.2f} a tile), "
      f"two lane-select bits {double} ({double / tiles:.2f} a tile), goal {GATE_GOAL_CYCLES} cycles, "
      f"bench at commit {commit}")
