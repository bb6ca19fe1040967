#!/usr/bin/env -S openroad -python -exit
# SLVT share of each level

import argparse
import os
import sys

import odb

LIMIT_PCT = 28.0
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")

parser = argparse.ArgumentParser()
parser.add_argument("databases", nargs="+", metavar="LEVEL=DATABASE")
arguments = parser.parse_args(sys.argv[1:])

results = []
for argument in arguments.databases:
    level, _, path = argument.partition("=")
    print(f"counting {level} in {path}", flush=True)
    if not os.path.isfile(path):
        print(f"FAIL {level}: {path} is missing", flush=True)
        results.append(False)
        continue
    database = odb.read_db(odb.dbDatabase.create(), path)
    block = database.getChip().getBlock() if database and database.getChip() else None
    if block is None:
        print(f"FAIL {level}: {path} holds no block", flush=True)
        results.append(False)
        continue

    # Count standard cells that carry logic
    # Taps, fill, decap and diodes have no signal pin or a physical class, and macros and lanes are blocks.
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.getType().startswith("CORE") or master.getType() in PHYSICAL:
            continue
        if not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
            continue
        cells += 1
        slvt += master.getName().endswith("_ASAP7_75t_SL")
    if not cells:
        print(f"FAIL {level}: no standard cell found in {path}", flush=True)
        results.append(False)
        continue
    share = 100.0 * slvt / cells
    passed = share <= LIMIT_PCT
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {level}: {slvt} SLVT of {cells} standard cells, {share:.1f}% "
          f"(limit {LIMIT_PCT:.0f}%)", flush=True)

failed = results.count(False)
print(f"{'PASS' if not failed else 'FAIL'} slvt share: {len(results) - failed} of {len(results)} levels within {LIMIT_PCT:.0f}%",
      flush=True)
sys.exit(1 if failed else 0)
