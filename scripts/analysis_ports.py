# Stream and status port slack from flat timing

import argparse
import csv
import os
import re
import sys

GROUPS = (
    ("load stream in", "input", r"^ld_(valid|last|data\[\d+\])$"),
    ("load stream out", "output", r"^ld_ready$"),
    ("store stream in", "input", r"^st_ready$"),
    ("store stream out", "output", r"^st_(valid|last|data\[\d+\])$"),
    ("status link in", "input", r"^stat_ready$"),
    ("status link out", "output", r"^stat_(valid|data\[\d+\])$"),
)

parser = argparse.ArgumentParser()
parser.add_argument("--timing", required=True, help="flat timing folder, with func_SS and func_FF")
args = parser.parse_args()
print(f"== port slack from {args.timing}", flush=True)

# Collect the worst slack of each group, check and corner
worst = {}
for corner in ("SS", "FF"):
    # Each port's own worst path (flat_timing.tcl), since paths.csv keeps only each endpoint's worst
    path = os.path.join(args.timing, f"func_{corner}", "port_paths.csv")
    if not os.path.isfile(path):
        sys.exit(f"FAIL port slack: {path} is missing")
    with open(path) as paths:
        for row in csv.DictReader(paths):
            for name, direction, pattern in GROUPS:
                port = row["startpoint"] if direction == "input" else row["endpoint"]
                if re.match(pattern, port):
                    key = (name, row["check"], corner)
                    value = float(row["slack_ps"])
                    if key not in worst or value < worst[key][0]:
                        worst[key] = (value, row["startpoint"], row["endpoint"])

print(f"{'ports':<18}{'check':<7}{'corner':<8}{'slack ps':>9}  worst path")
missing = 0
for name, _, _ in GROUPS:
    for check, corner in (("setup", "SS"), ("hold", "SS"), ("hold", "FF")):
        if (name, check, corner) not in worst:
            print(f"{name:<18}{check:<7}{corner:<8}{'none':>9}")
            missing += 1
            continue
        value, start, end = worst[(name, check, corner)]
        print(f"{name:<18}{check:<7}{corner:<8}{value:9.1f}  {start} -> {end}")
if missing:
    print(f"FAIL port slack: {missing} groups have no timed path")
    sys.exit(1)
print("PASS port slack: every stream and status group timed")
