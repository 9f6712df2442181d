#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

parser = argparse.ArgumentParser(description="current into each supply tap, from the IR run's branch currents")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--currents", required=True, help="NET.current.csv of the sign-off IR run")
parser.add_argument("--net", required=True)
parser.add_argument("--report", required=True, help="report.json of the sign-off run, for its power")
parser.add_argument("--volts", type=float, required=True)
parser.add_argument("--output")
args = parser.parse_args()

# tap pins of the net, in microns
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
taps = []
for pin in pins.split(";\n"):
    if not re.search(rf"\+ NET {args.net}\b", pin):
        continue
    for layer, x1, y1, x2, y2, status, x, y in re.findall(
            r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", pin):
        box = [(int(x) + int(x1)) / units, (int(y) + int(y1)) / units, (int(x) + int(x2)) / units, (int(y) + int(y2)) / units]
        taps.append((layer, box))
if not taps:
    sys.exit(f"FAIL: no tap pin of {args.net} in {args.def_file}")


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# a branch with one end on the tap's shape and the other off it carries current out of the tap
currents = [0.0] * len(taps)
rows = 0
for row in csv.DictReader(open(args.currents)):
    rows += 1
    ends = [(row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"])),
            (row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]))]
    for index, (layer, box) in enumerate(taps):
        on = [end[0] == layer and inside(box, end[1], end[2]) for end in ends]
        if on[0] != on[1]:
            currents[index] += abs(float(row["Current"]))
if rows == 0:
    sys.exit(f"FAIL: {args.currents} holds no branch")

power_mw = json.load(open(args.report))["figures"].get("power_mw")
if power_mw is None:
    sys.exit(f"FAIL: {args.report} gives no power")
expected = power_mw / args.volts
total = sum(currents) * 1000
lines = ["tap,layer,x_um,y_um,width_um,height_um,current_ma,share_pct"]
for (layer, box), current in zip(taps, currents):
    lines.append(f"{args.net}.{len(lines)},{layer},{(box[0] + box[2]) / 2:.2f},{(box[1] + box[3]) / 2:.2f},"
                 f"{box[2] - box[0]:.2f},{box[3] - box[1]:.2f},{current * 1000:.2f},{100 * current * 1000 / total:.1f}")
print("\n".join(lines))
print(f"{args.net}: {total:.2f} mA through {len(taps)} taps, {expected:.2f} mA expected from {power_mw:.2f} mW")
if abs(total - expected) > 0.02 * expected:
    sys.exit(f"FAIL: the taps' currents add to {total:.2f} mA, not the {expected:.2f} mA of the run's power")
if args.output:
    open(args.output, "w").write("\n".join(lines) + "\n")
