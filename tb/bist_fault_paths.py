#!/usr/bin/env python3
import argparse
import re
import sys

PARTITION = "cdm_voter"
TOP = "cdm_top"
PARTS = 4

ACCUMULATOR = "RM_IHPSG13_2P_512x32_c2_bm_bist"
LIST = "RM_IHPSG13_1P_256x32_c2_bm_bist"
CATALOG = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# three bins a partition take a table word for each bank
TABLES = {1: "RM_IHPSG13_1P_64x64_c2_bm_bist", 2: "RM_IHPSG13_1P_64x64_c2_bm_bist", 3: "RM_IHPSG13_1P_256x48_c2_bm_bist"}


# memory, macro and a part of the instance name, in the order of the fail bits
def partition_wanted(bins):
    return [(f"accumulator bin {bin}", ACCUMULATOR, f"g_bin[{bin}].") for bin in range(bins)] + \
        [("offset table", TABLES[bins], "u_table.")]


TOP_MEMORIES = [
    ("detection list", LIST, "u_list."),
    ("TRI_LO", CATALOG, "u_tri_lo."),
    ("TRI_HI", CATALOG, "u_tri_hi."),
    ("crater table", CATALOG, "u_crater."),
]

MODULE = re.compile(r"^\s*module\s+(\w+)")
INSTANCE = re.compile(r"^\s*(RM_IHPSG13_\w+|" + PARTITION + r")\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
CORE = re.compile(r"SRAM_\w+_behavioral\w*\s*#\s*\(.*?\)\s*(\w+)\s*\(", re.DOTALL)


def instances(paths):
    found = {}
    for path in paths:
        module = None
        with open(path) as netlist:
            for line in netlist:
                match = MODULE.match(line)
                if match:
                    module = match.group(1)
                    found.setdefault(module, [])
                    continue
                match = INSTANCE.match(line)
                if match and module:
                    found[module].append((match.group(1), match.group(2)))
    return found


def core_names(models):
    names = {}
    for path in models:
        with open(path) as model:
            text = model.read()
        macro = re.search(r"^\s*module\s+(\w+)", text, re.MULTILINE).group(1)
        cores = set(CORE.findall(text))
        if len(cores) != 1:
            raise SystemExit(f"{path}: expected one core instance, found {sorted(cores)}")
        names[macro] = cores.pop()
    return names


def assign(module, members, wanted, errors):
    chosen = []
    claimed = set()
    for memory, macro, part in wanted:
        hits = [name for cell, name in members if cell == macro and part in name]
        if len(hits) != 1:
            errors.append(f"{module}: {memory} ({macro}, name with '{part}') found {len(hits)} times: {hits}")
            chosen.append(None)
            continue
        chosen.append((memory, macro, hits[0]))
        claimed.add(hits[0])
    for cell, name in members:
        if cell.startswith("RM_IHPSG13_") and name not in claimed:
            errors.append(f"{module}: macro {cell} {name} belongs to no memory")
    return chosen


def hierarchical(name):
    # an escaped name ends at white space
    return name + " " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--root", default="dut")
    parser.add_argument("--bins", type=int, choices=sorted(TABLES), default=2)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    found = instances(args.netlist)
    cores = core_names(args.model)
    errors = []
    for module in (TOP, PARTITION):
        if module not in found:
            errors.append(f"module {module} is in none of the netlists")
    if errors:
        raise SystemExit("\n".join(errors))

    parts = {}
    for cell, name in found[TOP]:
        if cell == PARTITION:
            number = re.search(r"(\d+)\D*$", name)
            if number is None or int(number.group(1)) in parts:
                errors.append(f"{TOP}: partition instance {name} has no number of its own")
                continue
            parts[int(number.group(1))] = name
    if sorted(parts) != list(range(PARTS)):
        errors.append(f"{TOP}: partition instances {sorted(parts.values())}, expected {PARTS} numbered 0 to {PARTS - 1}")

    partition_memories = assign(PARTITION, found[PARTITION], partition_wanted(args.bins), errors)
    top_memories = assign(TOP, found[TOP], TOP_MEMORIES, errors)
    for memory in partition_memories + top_memories:
        if memory is not None and memory[1] not in cores:
            errors.append(f"no model given for {memory[1]}")
    if errors:
        raise SystemExit("\n".join(errors))

    paths = []
    for part in range(PARTS):
        for memory, macro, name in partition_memories:
            path = f"{args.root}.{hierarchical(parts[part])}.{hierarchical(name)}.{cores[macro]}"
            paths.append((f"p{part} {memory}", macro, path))
    for memory, macro, name in top_memories:
        paths.append((memory, macro, f"{args.root}.{hierarchical(name)}.{cores[macro]}"))

    # a path, then the hook of a one-port or two-port core on it
    with open(args.output, "w") as output:
        for index, (memory, macro, path) in enumerate(paths):
            hook = "BIST_FAULT_2P" if macro == ACCUMULATOR else "BIST_FAULT_1P"
            output.write(f"`define BIST_FAULT_CORE_{index} {path}\n")
            output.write(f"`{hook}({index}, `BIST_FAULT_CORE_{index})\n")
    for index, (memory, macro, path) in enumerate(paths):
        print(f"{index:2d} {memory:22s} {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
