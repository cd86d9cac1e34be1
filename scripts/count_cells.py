#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1",
    "tri", "wand", "wor", "parameter", "localparam", "defparam", "genvar", "specify",
}
MACROS = ("fakeram", "fakeregfile")
FILL = ("FILLER", "DECAP")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\S+)\s*\(", re.S)


def read_modules(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()

    # escaped names may hold any character, so hide them before splitting statements
    text = re.sub(r"\\\S+", "ESCAPED", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    for match in re.finditer(r"\bmodule\s+([A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        header_end = body.find(";")
        instances = Counter()
        for statement in body[header_end + 1:].split(";"):
            found = INSTANCE.match(statement.strip())
            if found and found.group(1) not in KEYWORDS:
                instances[found.group(1)] += 1
        modules[name] = instances
    return modules


def read_def(path):
    """A placed or routed layout as one module of its components."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise ValueError("no DESIGN or COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} and lists {len(masters)}")
    return {design.group(1): Counter(masters)}


def find_top(modules):
    used = {child for instances in modules.values() for child in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {tops or 'none'}")
    return tops[0]


def flatten(modules, name, scale, leaves):
    for child, count in modules[name].items():
        if child in modules:
            flatten(modules, child, scale * count, leaves)
        else:
            leaves[child] += scale * count


def count(path):
    modules = read_def(path) if path.endswith(".def") else read_modules(path)
    if not modules:
        raise ValueError("no module in the file")
    top = find_top(modules)
    leaves = Counter()
    flatten(modules, top, 1, leaves)

    figures = Counter()
    blocks = Counter()
    for cell, number in leaves.items():
        flavour = CELL.search(cell)
        if cell.startswith(FILL):
            figures["fill"] += number
        elif cell.startswith(MACROS):
            figures["macros"] += number
        elif flavour:
            figures["cells"] += number
            figures[flavour.group(1)] += number
            if cell.startswith(("DFF", "SDF")):
                figures["flops"] += number
            elif cell.startswith("BUF"):
                figures["buffers"] += number
            elif cell.startswith("ICG"):
                figures["clock_gates"] += number
        else:
            blocks[cell] += number
    if figures["cells"] == 0:
        raise ValueError("no standard cell in the netlist")
    return top, figures, blocks


def main():
    parser = argparse.ArgumentParser(
        description="Cell count, SLVT share, flops and buffers of gate netlists or layouts (DEF), without fill.")
    parser.add_argument("netlists", nargs="+", metavar="netlist.v|layout.def")
    parser.add_argument("--slvt-max", type=float, metavar="PERCENT",
                        help="exit 1 if any netlist has a larger SLVT share of its cells")
    args = parser.parse_args()

    rows = []
    failed = False
    for path in args.netlists:
        try:
            rows.append((path,) + count(path))
        except (OSError, ValueError) as error:
            print(f"{path}: {error}", file=sys.stderr)
            failed = True

    print(f"{'level':<12} {'cells':>8} {'slvt':>7} {'lvt':>7} {'flops':>7} {'buffers':>8} {'gates':>6} {'macros':>7}  blocks")
    for path, top, figures, blocks in rows:
        slvt = 100.0 * figures["SL"] / figures["cells"]
        lvt = 100.0 * figures["L"] / figures["cells"]
        listed = " ".join(f"{name} x{number}" for name, number in sorted(blocks.items())) or "-"
        print(f"{top:<12} {figures['cells']:>8} {slvt:>6.1f}% {lvt:>6.1f}% {figures['flops']:>7} "
              f"{figures['buffers']:>8} {figures['clock_gates']:>6} {figures['macros']:>7}  {listed}")
        if args.slvt_max is not None and slvt > args.slvt_max:
            print(f"{path}: SLVT share {slvt:.1f}% is over {args.slvt_max:g}%", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
