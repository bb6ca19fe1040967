# Broken copy of the hand-off package

import argparse
import os
import re
import shutil
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--package", default="build/handoff")
parser.add_argument("--out", default="build/handoff_negative")
args = parser.parse_args()

LANE = "svu_lane"
TOP = "svu_cluster"
broken = {
    f"{LANE}/{LANE}_TT.spef": "deleted",
    f"{TOP}/{TOP}_merged.gds": "one lane instance taken out of the top cell",
    f"{TOP}/{TOP}.lef": "pin ld_data[7] taken out",
    f"{LANE}/{LANE}_FF.lib": "pin win_data[3] taken out",
}

# Link every file of the good package
if os.path.isdir(args.out):
    shutil.rmtree(args.out)
for folder, _, files in os.walk(args.package):
    for entry in files:
        name = os.path.relpath(os.path.join(folder, entry), args.package)
        if name in broken:
            continue
        os.makedirs(os.path.join(args.out, os.path.dirname(name)), exist_ok=True)
        os.symlink(os.path.abspath(os.path.join(folder, entry)), os.path.join(args.out, name))


def source(name):
    return os.path.join(args.package, name)


def target(name):
    os.makedirs(os.path.join(args.out, os.path.dirname(name)), exist_ok=True)
    return os.path.join(args.out, name)


# Take one lane instance out of the merged layout
layout = db.Layout()
layout.read(source(f"{TOP}/{TOP}_merged.gds"))
top = layout.top_cell()
lane = layout.cell(LANE)
victim = next((inst for inst in top.each_inst() if inst.cell_index == lane.cell_index()), None)
if victim is None:
    sys.exit(f"no {LANE} instance in the merged layout to take out")
victim.delete()
layout.write(target(f"{TOP}/{TOP}_merged.gds"))

# Drop one pin from the top abstract
with open(source(f"{TOP}/{TOP}.lef")) as lef:
    text = lef.read()
text, count = re.subn(r"\n  PIN ld_data\[7\]\n.*?\n  END ld_data\[7\]\n", "\n", text, flags=re.S)
if count != 1:
    sys.exit("pin ld_data[7] not found in the top abstract")
with open(target(f"{TOP}/{TOP}.lef"), "w") as lef:
    lef.write(text)

# Drop one pin group from the fast timing view
with open(source(f"{LANE}/{LANE}_FF.lib")) as liberty:
    text = liberty.read()
start = text.find('pin("win_data[3]")')
if start < 0:
    sys.exit("pin win_data[3] not found in the fast timing view")
depth = 0
end = text.index("{", start)
while True:
    if text[end] == "{":
        depth += 1
    elif text[end] == "}":
        depth -= 1
        if depth == 0:
            break
    end += 1
with open(target(f"{LANE}/{LANE}_FF.lib"), "w") as liberty:
    liberty.write(text[:start] + text[end + 1:])

for name, change in broken.items():
    print(f"broken {name}: {change}")
