#!/usr/bin/env python3
"""Counts the cells that each ECO adds to a routed layout, and the base cells it moves or removes.

Cells are told apart by name: the patch cells carry their ECO's prefix (eco_a_, eco_b_), and the new
flops keep their RTL names. Fill is counted apart, since it is taken out and placed again. A new cell
that belongs to no ECO, or an ECO over its limit, fails.
"""
import argparse
import re
import sys

ECOS = {
    "A": re.compile(r"^(eco_a_|u_slots\.store_(wait|turn))"),
    "B": re.compile(r"^(eco_b_|u_apb\.(one_slot_reg|u_one_slot_sync\.))"),
}
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;")


def read_components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.strip().startswith("- "):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"eco_count: unread component line in {path}: {line.strip()}")
                name, master, x, y, orient = match.groups()
                cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if not cells:
        sys.exit(f"eco_count: {path} has no placed components")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the frozen layout's DEF")
    parser.add_argument("--patched", required=True, help="the ECO revision's DEF")
    parser.add_argument("--max-added", type=int, default=200)
    parser.add_argument("--max-moved", type=int, default=500)
    args = parser.parse_args()

    base = read_components(args.base)
    patched = read_components(args.patched)
    fill = re.compile(r"^FILLER")

    added = {eco: [] for eco in ECOS}
    unknown = []
    for name in sorted(set(patched) - set(base)):
        if fill.match(name):
            continue
        owners = [eco for eco, pattern in ECOS.items() if pattern.match(name)]
        if len(owners) == 1:
            added[owners[0]].append(name)
        else:
            unknown.append(name)

    moved = [name for name in base if name in patched and not fill.match(name) and base[name][1:] != patched[name][1:]]
    resized = [name for name in base if name in patched and not fill.match(name) and base[name][0] != patched[name][0]]
    removed = [name for name in base if name not in patched and not fill.match(name)]
    fill_base = sum(1 for name in base if fill.match(name))
    fill_patched = sum(1 for name in patched if fill.match(name))

    for eco in ECOS:
        flops = sum(1 for name in added[eco] if not name.startswith("eco_"))
        print(f"ECO {eco}: {len(added[eco])} cells added ({flops} flops)")
    print(f"base cells moved: {len(moved)}, resized: {len(resized)}, removed: {len(removed)}")
    print(f"fill cells: {fill_base} in the base, {fill_patched} after the patch")

    failures = []
    for eco in ECOS:
        if len(added[eco]) > args.max_added:
            failures.append(f"ECO {eco} adds {len(added[eco])} cells, over {args.max_added}")
        if not added[eco]:
            failures.append(f"ECO {eco} adds no cell")
    if len(moved) > args.max_moved:
        failures.append(f"{len(moved)} base cells moved, over {args.max_moved}")
    if removed:
        failures.append(f"{len(removed)} base cells removed, for example {removed[:3]}")
    if unknown:
        failures.append(f"{len(unknown)} new cells belong to no ECO, for example {unknown[:3]}")
    for failure in failures:
        print(f"eco_count: {failure}")
    if failures:
        sys.exit(1)
    print("eco_count: PASS")


if __name__ == "__main__":
    main()
