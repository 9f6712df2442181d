import csv
import sys

# the nodes of one partition instance move away from the rail in the top's analysis
path, instance, volts = sys.argv[1], sys.argv[2], sys.argv[3]
with open(path, newline="") as stream:
    rows = list(csv.reader(stream))
column = rows[0].index("Voltage")
hits = [row for row in rows[1:] if row[0] == instance]
if not hits:
    sys.exit(f"no node of {instance} in {path}")
for row in hits:
    row[column] = volts
with open(path, "w", newline="") as stream:
    csv.writer(stream, lineterminator="\n").writerows(rows)
print(f"{instance} at {volts} V in {path}")
