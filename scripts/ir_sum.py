#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def read_drops(path, nominal):
    """{instance: (worst drop in volts, x, y)} from a voltage file of the power grid analysis."""
    worst = {}
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise ValueError(f"{path} holds no node")
    for row in rows:
        instance = row["Instance"].replace("\\", "")
        drop = abs(float(row["Voltage"]) - nominal)
        if instance not in worst or drop > worst[instance][0]:
            worst[instance] = (drop, row["X location"], row["Y location"])
    return worst


def partition_instances(netlist, module):
    pattern = re.compile(rf"^\s*{re.escape(module)}\s+\\?(\S+)\s*\(", re.MULTILINE)
    return pattern.findall(open(netlist).read())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-ir", required=True, help="folder of the top's NET.voltage.csv files")
    parser.add_argument("--partition-ir", required=True, help="folder of the partition's NET.voltage.csv files")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition", required=True, help="module of the partition")
    parser.add_argument("--rail", action="append", required=True, help="NET=VOLTS, the nominal voltage of a rail")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the measured power")
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--table", help="CSV file of the sums, written when every rail and instance was read")
    arguments = parser.parse_args()

    failures = 0
    unread = 0
    rows = []
    try:
        instances = partition_instances(arguments.top_netlist, arguments.partition)
    except OSError as error:
        print(f"FAIL: {error}")
        return 1
    if not instances:
        print(f"FAIL: no instance of {arguments.partition} in {arguments.top_netlist}")
        return 1

    for rail in arguments.rail:
        net, _, volts = rail.partition("=")
        stem = re.sub(r"[^\w.!-]", "_", net)
        try:
            top = read_drops(f"{arguments.top_ir}/{stem}.voltage.csv", float(volts))
            inside = read_drops(f"{arguments.partition_ir}/{stem}.voltage.csv", float(volts))
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL: {net}: {error}")
            failures += 1
            unread += 1
            continue
        inner_drop, inner_x, inner_y = max(inside.values())
        inner_at = next(name for name, value in inside.items() if value[0] == inner_drop)

        # the static drops are linear in the current, so the two levels add and scale with the power
        for instance in instances:
            if instance not in top:
                print(f"FAIL: {net}: the top's analysis has no node on {instance}")
                failures += 1
                unread += 1
                continue
            outer_drop, outer_x, outer_y = top[instance]
            measured = 1e3 * (outer_drop + inner_drop)
            scaled = arguments.scale * measured
            ok = scaled <= arguments.limit_mv
            failures += not ok
            print(f"{'pass' if ok else 'FAIL'}: {instance} {net}: {1e3 * outer_drop:.2f} mV at its pins ({outer_x}, {outer_y})"
                  f" + {1e3 * inner_drop:.2f} mV inside at {inner_at} ({inner_x}, {inner_y})"
                  f" = {measured:.2f} mV at the measured power, {scaled:.2f} mV at {arguments.scale:g} times it"
                  f" (limit {arguments.limit_mv:g} mV)")
            rows.append([instance, net, f"{1e3 * outer_drop:.3f}", outer_x, outer_y, f"{1e3 * inner_drop:.3f}", inner_at,
                         inner_x, inner_y, f"{measured:.3f}", f"{scaled:.3f}", f"{arguments.limit_mv:g}",
                         "pass" if ok else "FAIL"])

    if arguments.table and not unread:
        with open(arguments.table, "w", newline="") as stream:
            table = csv.writer(stream)
            table.writerow(["instance", "rail", "top_drop_mv", "top_x_um", "top_y_um", "partition_drop_mv",
                            "partition_worst_at", "partition_x_um", "partition_y_um", "sum_mv",
                            f"sum_at_{arguments.scale:g}_times_mv", "limit_mv", "verdict"])
            table.writerows(rows)

    print("IR SUM FAIL" if failures else "IR SUM PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
