#!/usr/bin/env python3
import argparse
import math
import re
import subprocess
import sys
import tomllib
from pathlib import Path

BUMP_PITCH = 50.0
PAD = 16.0
LAYER = "M9"

# each rail's bump array, moved from the VDD one by this much in x and y
RAIL_SHIFT = {"VDD": 0.0, "VSS": BUMP_PITCH / 2}


def read_outline(flow_dir):
    script = (f"source {flow_dir}/top_outline.tcl\n"
              f"source {flow_dir}/hudson_lsu.tcl\n"
              'puts "$top_width $top_height $notch_x $notch_y $core_margin"\n')
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"tclsh could not read the outline: {result.stderr.strip()}")
    width, height, notch_x, notch_y, margin = map(float, result.stdout.split())
    return {"width": width, "height": height, "notch_x": notch_x, "notch_y": notch_y, "margin": margin}


def read_straps(pdn_script):
    text = Path(pdn_script).read_text()
    found = re.search(rf"add_pdn_stripe\s+-grid\s+core\s+-layer\s+{LAYER}\s+(.*)", text)
    if not found:
        sys.exit(f"{pdn_script}: no {LAYER} stripe in the core grid")
    options = dict(re.findall(r"-(\w+)\s+([\d.]+)", found.group(1)))
    try:
        straps = {key: float(options[key]) for key in ("width", "spacing", "pitch", "offset")}
    except KeyError as missing:
        sys.exit(f"{pdn_script}: the {LAYER} stripe has no -{missing.args[0]}")

    # pdngen starts each strap group with ground unless the grid says otherwise
    grid = re.search(r"define_pdn_grid\s+-name\s+core\b[^\n]*", text)
    straps["first"] = "VDD" if grid and "-starts_with POWER" in grid.group(0) else "VSS"
    return straps


def strap_columns(outline, straps):
    """Centre x and the y extent of every strap of each rail, from the core's corner."""
    margin = outline["margin"]
    second = "VDD" if straps["first"] == "VSS" else "VSS"
    shift = {straps["first"]: 0.0, second: straps["width"] + straps["spacing"]}
    columns = {}
    for rail in RAIL_SHIFT:
        columns[rail] = []
        x = margin + straps["offset"] + shift[rail]
        while x <= outline["width"] - margin:
            low = margin if x >= outline["notch_x"] + margin else outline["notch_y"] + margin
            columns[rail].append((round(x, 4), low, outline["height"] - margin))
            x += straps["pitch"]
    return columns


def pad_fits(outline, x, y):
    half = PAD / 2
    if x - half < 0 or y - half < 0 or x + half > outline["width"] or y + half > outline["height"]:
        return False
    return not (x - half < outline["notch_x"] and y - half < outline["notch_y"])


def pads_of(outline, origin_x, origin_y):
    pads = []
    for rail, shift in RAIL_SHIFT.items():
        start_x = (origin_x + shift) % BUMP_PITCH
        start_y = (origin_y + shift) % BUMP_PITCH
        for column in range(math.ceil(outline["width"] / BUMP_PITCH) + 1):
            for row in range(math.ceil(outline["height"] / BUMP_PITCH) + 1):
                x, y = start_x + column * BUMP_PITCH, start_y + row * BUMP_PITCH
                if pad_fits(outline, x, y):
                    pads.append((rail, round(x, 4), round(y, 4)))
    return pads


def straps_under(columns, rail, x, y):
    """Straps of the pad's rail whose centre line runs under the pad."""
    half = PAD / 2
    return [column for column in columns[rail]
            if abs(column[0] - x) <= half and column[1] < y + half and column[2] > y - half]


def margin_of(columns, pads):
    """Least distance from a strap's centre line to its pad's edge; negative if a pad has none."""
    least = PAD / 2
    for rail, x, y in pads:
        distances = [abs(column[0] - x) for column in straps_under(columns, rail, x, y)]
        least = min(least, PAD / 2 - min(distances) if distances else -1.0)
    return least


def middle_of_best(scores):
    """The middle of the longest run of best scores, so that the choice is not at a cliff."""
    best = max(score for _, score in scores)
    runs, run = [], []
    for value, score in scores:
        if score == best:
            run.append(value)
        else:
            runs.append(run)
            run = []
    runs.append(run)
    longest = max(runs, key=len)
    return longest[len(longest) // 2]


def rail_counts(pads):
    counts = [sum(1 for rail, _, _ in pads if rail == name) for name in RAIL_SHIFT]
    return min(counts), sum(counts)


def choose_origin(outline, straps):
    # x sets which straps lie under the pads, y only how many pads fit
    steps = [step / 100 for step in range(int(BUMP_PITCH * 100))]
    tall = dict(outline, notch_x=0.0, notch_y=0.0)
    tall_columns = strap_columns(tall, straps)
    origin_x = middle_of_best([(x, round(margin_of(tall_columns, pads_of(tall, x, 0.0)), 3)) for x in steps])
    # the rail with fewer pads sets the drop
    origin_y = middle_of_best([(y, rail_counts(pads_of(outline, origin_x, y))) for y in steps])
    return origin_x, origin_y


def sources_of(columns, straps, pads):
    width = straps["width"]
    sources = {rail: [] for rail in RAIL_SHIFT}
    for rail, x, y in pads:
        segments = []
        for centre, low, high in straps_under(columns, rail, x, y):
            # squares of the strap's width, end to end along the part under the pad
            start = max(low, y - PAD / 2) + width / 2
            end = min(high, y + PAD / 2) - width / 2
            count = max(1, math.ceil((end - start) / width - 1e-9) + 1)
            step = (end - start) / (count - 1) if count > 1 else 0.0
            segments += [[LAYER, centre, round(start + index * step, 3)] for index in range(count)]
        sources[rail].append(((x, y), segments))
    return sources


def toml_lines(sources, origin):
    lines = [f"# {PAD:g} um bump pads, VDD at ({origin[0]:.2f}, {origin[1]:.2f}) in {BUMP_PITCH:g} um steps and VSS moved "
             f"{RAIL_SHIFT['VSS']:g} um in x and y.",
             f"# The points tile the {LAYER} straps under each pad. Written by scripts/top_power_sources.py, which --check compares."]
    for rail, pads in sources.items():
        lines.append(f"sources.{rail} = [")
        for (x, y), points in pads:
            text = ", ".join(f'["{layer}", {px:g}, {py:g}]' for layer, px, py in points)
            lines.append(f"  {text},  # pad at ({x:g}, {y:g})")
        lines.append("]")
    return lines


def compare(config, sources):
    with open(config, "rb") as handle:
        committed = tomllib.load(handle).get("power", {}).get("sources", {})
    wanted = {rail: [point for _, points in pads for point in points] for rail, pads in sources.items()}
    differences = []
    for rail in sorted(set(committed) | set(wanted)):
        have, want = committed.get(rail, []), wanted.get(rail, [])
        same = len(have) == len(want) and all(
            a[0] == b[0] and abs(a[1] - b[1]) < 1e-6 and abs(a[2] - b[2]) < 1e-6 for a, b in zip(have, want))
        if not same:
            differences.append(f"{rail}: {config} has {len(have)} points, the outline gives {len(want)}"
                               + ("" if len(have) != len(want) else " at other places"))
    return differences


def read_def_straps(def_path):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    boxes, net = {}, None
    for line in section.splitlines():
        if named := re.match(r"\s*-\s+(\S+)", line):
            net = named.group(1)
        wire = re.search(rf"(?:ROUTED|NEW)\s+{LAYER}\s+(\d+)\s.*?\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
        if not wire or net is None:
            continue
        half, x1, y1 = int(wire.group(1)) / 2, int(wire.group(2)), int(wire.group(3))
        x2 = x1 if wire.group(4) == "*" else int(wire.group(4))
        y2 = y1 if wire.group(5) == "*" else int(wire.group(5))
        box = (min(x1, x2) - half * (y1 != y2), min(y1, y2) - half * (x1 != x2),
               max(x1, x2) + half * (y1 != y2), max(y1, y2) + half * (x1 != x2))
        boxes.setdefault(net, []).append(tuple(value / units for value in box))
    return boxes


def off_wire(def_path, sources):
    boxes = read_def_straps(def_path)
    missed = []
    for rail, pads in sources.items():
        for (x, y), points in pads:
            for _, px, py in points:
                if not any(left <= px <= right and low <= py <= high for left, low, right, high in boxes.get(rail, [])):
                    missed.append(f"{rail} ({px:g}, {py:g}) under the pad at ({x:g}, {y:g})")
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--origin", nargs=2, type=float, metavar=("X", "Y"),
                        help="centre of a VDD pad; by default the one that keeps straps furthest inside the pads")
    parser.add_argument("--check", metavar="CONFIG", help="fail unless the configuration holds these sources")
    parser.add_argument("--def", dest="def_path", metavar="DEF", help="fail unless every point lies on its rail's wire")
    args = parser.parse_args()

    outline = read_outline(args.flow_dir)
    straps = read_straps(f"{args.flow_dir}/pdn_top.tcl")
    columns = strap_columns(outline, straps)
    origin = tuple(args.origin) if args.origin else choose_origin(outline, straps)
    pads = pads_of(outline, *origin)

    bare = [f"{rail} pad at ({x:g}, {y:g})" for rail, x, y in pads if not straps_under(columns, rail, x, y)]
    if bare:
        print("no strap of its rail under " + ", ".join(bare), file=sys.stderr)
        return 1

    sources = sources_of(columns, straps, pads)
    counts = ", ".join(f"{len(found)} {rail}" for rail, found in sources.items())
    print(f"{counts} pads, straps at least {margin_of(columns, pads):.2f} um inside their pads' edges", file=sys.stderr)

    failed = []
    if args.check:
        failed += compare(args.check, sources)
    if args.def_path:
        failed += off_wire(args.def_path, sources)
    if failed:
        print("\n".join(failed[:20]), file=sys.stderr)
        if len(failed) > 20:
            print(f"and {len(failed) - 20} more", file=sys.stderr)
        return 1
    if not args.check:
        print("\n".join(toml_lines(sources, origin)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
