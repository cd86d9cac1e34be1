#!/usr/bin/env python3
import argparse
import ast
import re
import subprocess
import sys
import tomllib
from pathlib import Path

FIELDS = ("clock_pins", "port_pins", "slew_max_ps", "latency_min_ps", "latency_mean_ps",
          "latency_max_ps", "skew_ps", "all_mean_ps", "offset_from_mean_ps")


def read_limits(path):
    """Kit, the functional period of each clock and any clock slew bar that the file tightens."""
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    periods = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if "func" in clock.get("modes", ["func"]) and "period_ns" in clock:
            periods.setdefault(clock["name"], clock["period_ns"])
    if not periods:
        raise ValueError(f"{path}: no clock period for the func mode")
    if "kit" not in limits:
        raise ValueError(f"{path}: no kit")
    return limits["kit"], periods, limits.get("limits", {}).get("clock_slew_ps")


def default_slew_limit(kit, command):
    """The sign-off command's own bar, for a limits file that does not tighten it."""
    try:
        text = subprocess.run([command, "help", "limits"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise ValueError(f"can't read the sign-off bars: {error}") from error
    found = re.search(r"^clock_slew_ps = (\{.*?\}|[\d.]+)", text, re.M)
    if not found:
        raise ValueError("the sign-off bars name no clock_slew_ps")
    value = ast.literal_eval(found.group(1))
    if isinstance(value, dict):
        value = value.get(kit, value.get("*"))
    if not isinstance(value, (int, float)):
        raise ValueError(f"no clock_slew_ps for kit {kit}")
    return float(value)


def read_figures(path):
    level = None
    rows = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["level"] and len(words) == 2:
            level = words[1]
        elif words[:1] == ["clock"]:
            pairs = dict(zip(words[::2], words[1::2]))
            if pairs.get("port_pins") == "0":
                continue
            try:
                row = {name: float(pairs[name]) for name in FIELDS}
            except (KeyError, ValueError) as error:
                raise ValueError(f"{path}: unreadable line '{line}'") from error
            row.update(clock=pairs["clock"], kind=pairs.get("kind", "flops"), pin=pairs.get("worst_slew_pin", "-"))
            rows.append(row)
    if level is None or not rows:
        raise ValueError(f"{path}: no level or no clock figures")
    return level, rows


def main():
    parser = argparse.ArgumentParser(description="Clock figures at the port registers against the limits file.")
    parser.add_argument("figures", nargs="+", help="files written by clock_figures.tcl")
    parser.add_argument("--limits-dir", default="signoff")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    failed = False
    for path in args.figures:
        try:
            level, rows = read_figures(path)
            kit, periods, slew_limit = read_limits(Path(args.limits_dir) / f"{level}.limits.toml")
            source = "limits file"
            if slew_limit is None:
                slew_limit = default_slew_limit(kit, args.signoff)
                source = "sign-off default"
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"clock_figures: {error}", file=sys.stderr)
            failed = True
            continue
        lines.append(f"{level}: clock-pin slew limit {slew_limit:g} ps at the typical corner ({source}), figures at SS")
        lines.append(f"  {'clock':<6} {'kind':<7} {'port pins':>9} {'slew':>7} {'insertion min/mean/max':>24} "
                     f"{'skew':>7} {'of period':>9} {'off mean':>9}")
        for row in rows:
            if row["clock"] not in periods:
                print(f"clock_figures: {level}: no period for clock {row['clock']} in the limits file", file=sys.stderr)
                failed = True
                continue
            period_ps = periods[row["clock"]] * 1000.0
            over = " over" if row["slew_max_ps"] > slew_limit else ""
            lines.append(
                f"  {row['clock']:<6} {row['kind']:<7} {int(row['port_pins']):>9} {row['slew_max_ps']:>5.1f}ps"
                f" {row['latency_min_ps']:>7.1f}/{row['latency_mean_ps']:.1f}/{row['latency_max_ps']:.1f}ps"
                f" {row['skew_ps']:>5.1f}ps {100 * row['skew_ps'] / period_ps:>8.1f}% {row['offset_from_mean_ps']:>7.1f}ps"
                f"{over}")
        lines.append(f"  worst slew at {max(rows, key=lambda row: row['slew_max_ps'])['pin']}")

    text = "\n".join(lines)
    print(text)
    if args.out and lines:
        Path(args.out).write_text(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
