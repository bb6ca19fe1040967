#!/usr/bin/env python3
# Lane input slack flat against the top's slack through the lane's timing view
# For each lane input pin, the flat slack (make flat-timing, flat/MODE_CORNER/ports.csv) less the slack that
# the top's sign-off run reads at the pin through the view (timing/MODE/CORNER/sta.tsv of its output
# folder). A negative difference means the view is kinder than flat timing. Prints the count, least,
# median and largest difference for hold and setup.
import argparse
import csv
import statistics
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--flat", required=True, help="flat/MODE_CORNER/ports.csv of make flat-timing")
parser.add_argument("--view", required=True, help="timing/MODE/CORNER/sta.tsv of the top's sign-off run")
arguments = parser.parse_args()

try:
    flat = {f"{row['instance']}/{row['port']}": row for row in csv.DictReader(open(arguments.flat))}
    lines = open(arguments.view).read().splitlines()
except (OSError, KeyError) as error:
    sys.exit(f"FAIL view against flat: {error}")
failed = False
for side, column in (("min", "hold_slack_ps"), ("max", "setup_slack_ps")):
    view = {}
    for line in lines:
        fields = line.split("\t")
        if len(fields) > 5 and fields[0] == "slack" and fields[1] == side and fields[5].startswith("u_lane"):
            view[fields[5]] = 1000 * float(fields[4])
    differences = [float(flat[pin][column]) - slack for pin, slack in view.items()
                   if pin in flat and flat[pin][column] not in ("untimed", "constant")]
    if not differences:
        print(f"FAIL view against flat: no lane input pin with a {side} slack on both sides")
        failed = True
        continue
    kind = "hold" if side == "min" else "setup"
    print(f"{kind}: {len(differences)} lane input pins, flat less view from {min(differences):.1f} ps, "
          f"median {statistics.median(differences):.1f} ps, to {max(differences):.1f} ps")
sys.exit(1 if failed else 0)
