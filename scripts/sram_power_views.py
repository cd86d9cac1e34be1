#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
POWER_GROUP = re.compile(r"\b(internal_power|leakage_power)\s*\([^)]*\)\s*\{")
CELL_LEAKAGE = re.compile(r"(\bcell_leakage_power\s*:\s*)([^;]+)(;)")
VALUES = re.compile(r"(\bvalues\s*\()([^)]*)(\))")
VALUE = re.compile(r"(\bvalue\s*:\s*)([^;]+)(;)")


def group_end(text, brace):
    depth = 0
    index = brace
    while index < len(text):
        if text.startswith("/*", index):
            index = text.index("*/", index) + 2
            continue
        if text[index] == '"':
            index = text.index('"', index + 1) + 1
            continue
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError(f"unbalanced group at offset {brace}")


def power_groups(text):
    position = 0
    for match in POWER_GROUP.finditer(text):
        if match.start() >= position:
            position = group_end(text, match.end() - 1)
            yield match.start(), position


def split_power(text):
    """The text outside power groups, and the groups themselves."""
    outside, groups, position = [], [], 0
    for start, end in power_groups(text):
        outside.append(text[position:start])
        groups.append(text[start:end])
        position = end
    outside.append(text[position:])
    return outside, groups


def zero_group(group):
    group = VALUES.sub(lambda match: match.group(1) + NUMBER.sub("0", match.group(2)) + match.group(3), group)
    return VALUE.sub(lambda match: match.group(1) + "0" + match.group(3), group)


def power_view(text):
    outside, groups = split_power(text)
    zeroed = [zero_group(group) for group in groups]
    view = outside[0] + "".join(group + rest for group, rest in zip(zeroed, outside[1:]))
    view, leakages = CELL_LEAKAGE.subn(lambda match: match.group(1) + "0" + match.group(3), view)
    return view, len(groups), leakages


def problems(source, view):
    # judged line by line, apart from the patterns that made the view
    zeroed_line = re.compile(r'(values\s*\(\s*)?"0(, 0)*"\s*(,\s*\\|\)\s*;?)?|(cell_leakage_power|value)\s*:\s*0\s*;')
    source_lines, view_lines = source.splitlines(), view.splitlines()
    if len(source_lines) != len(view_lines):
        return ["the number of lines changed"]
    found = []
    for number, (before, after) in enumerate(zip(source_lines, view_lines), 1):
        if before == after:
            continue
        if NUMBER.sub("#", before) != NUMBER.sub("#", after) or not zeroed_line.fullmatch(after.strip()):
            found.append(f"line {number} changed beyond a power figure")
    energies = [number for group in split_power(view)[1] for match in VALUES.finditer(group)
                for number in NUMBER.findall(match.group(2))]
    if any(float(number) != 0.0 for number in energies):
        found.append("an internal energy is not zero")
    if any(float(number) != 0.0 for _, value, _ in CELL_LEAKAGE.findall(view) for number in NUMBER.findall(value)):
        found.append("a leakage figure is not zero")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("liberty", nargs="+", type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    failed = False
    for source_path in args.liberty:
        source = source_path.read_text()
        if not re.match(r"\s*library\s*\(", source):
            print(f"{source_path}: not a Liberty library", file=sys.stderr)
            failed = True
            continue

        view, groups, leakages = power_view(source)

        # a renamed group in a later kit would otherwise pass through with its energies
        found = problems(source, view)
        if groups == 0 or leakages == 0:
            found.append(f"{groups} power groups and {leakages} leakage figures, expected some of both")
        if found:
            print(f"{source_path}: " + "; ".join(found), file=sys.stderr)
            failed = True
            continue

        header = (f"/* Power view of the kit's {source_path.name}, written by scripts/sram_power_views.py.\n"
                  "   Internal energies and leakage are zero, because sign-off adds each SRAM's whole power\n"
                  "   to every instance. Pins, arcs and timing tables are the kit's. */\n")
        target = args.out / source_path.name
        target.write_text(header + view)
        print(f"{target}: {groups} power groups and {leakages} leakage figures set to zero")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
