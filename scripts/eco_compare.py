#!/usr/bin/env python3

import argparse
import hashlib
import re


def read_def(path, skip):
    cells = {}
    nets = {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                name, master = fields[1], fields[2]
                if re.match(skip, master):
                    continue
                place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", stripped)
                cells[name] = (master, place.groups() if place else None)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    text = []
                if current is not None:
                    text.append(stripped)
                    if stripped.endswith(";"):
                        routing = " ".join(text)
                        routing = routing[routing.find("+ ROUTED"):] if "+ ROUTED" in routing else ""
                        nets[current] = hashlib.sha1(routing.encode()).hexdigest()
                        current = None
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--skip", default=r"sg13g2_fill_")
    arguments = parser.parse_args()
    start_cells, start_nets = read_def(arguments.start, arguments.skip)
    final_cells, final_nets = read_def(arguments.final, arguments.skip)

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    kept = set(start_cells) & set(final_cells)
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in kept if start_cells[name][1] != final_cells[name][1])
    new_nets = set(final_nets) - set(start_nets)
    rerouted = sorted(name for name in set(final_nets) & set(start_nets) if final_nets[name] != start_nets[name])

    print(f"cells added: {len(added)}")
    print(f"cells removed: {len(removed)}")
    print(f"cells resized: {len(resized)}")
    print(f"cells moved: {len(moved)}")
    print(f"nets new: {len(new_nets)}")
    print(f"nets removed: {len(set(start_nets) - set(final_nets))}")
    print(f"nets rerouted: {len(rerouted)}")
    for label, names in (("resized", resized), ("moved", moved)):
        for name in names[:20]:
            print(f"{label}: {name} {start_cells[name]} -> {final_cells[name]}")


if __name__ == "__main__":
    main()
