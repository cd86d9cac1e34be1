#!/usr/bin/env python3
"""Judges the output samples of a four-state reset simulation and fails on an unknown control output."""
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import flavour_wrappers, read_ports  # noqa: E402

# control outputs carry a handshake or a flag that another block acts on, data outputs are 0 while not
# valid, and scan_out follows the chains and is only reported
CLASSES = {
    "hudson_lsu": {
        "control": ["req_ready", "ld_valid", "miss_valid", "fill_ready", "evict_valid", "apb_pready",
                    "apb_pslverr"],
        "data": ["ld_data", "ld_id", "miss_addr", "miss_size", "miss_store", "miss_id", "miss_port",
                 "miss_lines", "evict_addr", "evict_data", "apb_prdata"],
        "other": ["scan_out"],
    },
    "lsu_req": {
        "control": ["req_ready", "apb_pready", "apb_pslverr", "slot_new_0", "slot_new_1", "slot_new_2",
                    "rel_bank", "rel_replay", "fill_go", "mreq_valid"],
        "data": ["apb_prdata", "mreq_addr", "mreq_size", "mreq_store", "mreq_id", "mreq_port", "mreq_lines"],
        "slot": ["slot_bus_0", "slot_bus_1", "slot_bus_2"],
        "other": ["scan_out"],
    },
    "lsu_bank": {
        "control": ["ok_out", "res_valid", "out_served", "out_complete", "out_miss", "out_row1", "vic_valid",
                    "vic_present", "vic_line_valid", "vic_dirty", "bank_ready"],
        "data": ["res_data", "res_id", "vic_tag", "vic_share"],
        "other": ["scan_out"],
    },
}

# a slot bus position is captured only under its slot_new bit and may hold a stale record otherwise,
# so each 179-bit record is judged only in the cycles where its bit is 1
SLOT_BITS = 179
SLOT_QUALIFIER = {"slot_bus_0": "slot_new_0", "slot_bus_1": "slot_new_1", "slot_bus_2": "slot_new_2"}
KINDS = ("control", "data", "slot", "other")

SAMPLE = re.compile(r"^SAMPLE (\d+) (\S+) ([01]) (.*)$")
FIELD = re.compile(r"^(\w+)=([01xzXZ]+)$")


def classes_of(arguments, ports):
    outputs = {name: width for name, (direction, width) in ports.items() if direction == "output"}
    if arguments.control:
        classes = {"control": arguments.control, "data": arguments.data or [], "other": arguments.other or []}
    elif arguments.top in CLASSES:
        classes = CLASSES[arguments.top]
    else:
        sys.exit(f"reset_check: no output classes for {arguments.top}; give --control")
    problems = []
    listed = {}
    for kind, names in classes.items():
        for name in names:
            if name not in outputs:
                problems.append(f"{name} ({kind}) is not an output of {arguments.top}")
            listed[name] = kind
    for name in outputs:
        if name not in listed:
            problems.append(f"output {name} has no class")
    if not any(kind == "control" for kind in listed.values()):
        problems.append("no control output")
    return outputs, listed, problems


class Finding:
    def __init__(self):
        self.samples = 0
        self.first = None
        self.last = None
        self.bits = set()


def read_log(path, outputs, problems):
    """Yields (run, cycle, phase, values) for every checked sample; ill-formed logs add problems."""
    lines = Path(path).read_text(errors="replace").splitlines()
    begins = [line for line in lines if line.startswith("RESET_CHECK BEGIN")]
    ends = [line for line in lines if line.startswith("RESET_CHECK END")]
    if len(begins) != 1:
        problems.append(f"{path}: {len(begins)} begin lines, expected 1")
        return
    run = begins[0].split(maxsplit=2)[2]
    if len(ends) != 1:
        problems.append(f"{path}: the simulation did not reach its end")
    samples = 0
    checked = 0
    faults = []
    for number, line in enumerate(lines, 1):
        if not line.startswith("SAMPLE"):
            continue
        samples += 1
        match = SAMPLE.match(line)
        if not match:
            faults.append(f"{path}:{number}: sample not parsed")
            continue
        values = {}
        for field in match.group(4).split():
            parsed = FIELD.match(field)
            if parsed:
                values[parsed.group(1)] = parsed.group(2).lower()
            else:
                faults.append(f"{path}:{number}: field '{field[:40]}' not parsed")
        missing = sorted(set(outputs) - set(values))
        extra = sorted(set(values) - set(outputs))
        wrong = sorted(name for name in values if name in outputs and len(values[name]) != outputs[name])
        if missing or extra or wrong:
            faults.append(f"{path}:{number}: missing {missing}, not outputs {extra}, wrong width {wrong}")
            continue
        if match.group(3) == "1":
            checked += 1
            yield run, int(match.group(1)), match.group(2), values
    problems.extend(faults[:5])
    if len(faults) > 5:
        problems.append(f"{path}: {len(faults) - 5} more ill-formed samples")
    if checked == 0:
        problems.append(f"{path}: no checked sample in {samples} samples")


def check(arguments):
    ports, _ = read_ports(arguments.netlists, arguments.top)
    outputs, classes, problems = classes_of(arguments, ports)
    findings = {}
    stale = {}
    checked = 0
    runs = []
    for path in arguments.logs:
        for run, cycle, phase, values in read_log(path, outputs, problems):
            if run not in runs:
                runs.append(run)
            checked += 1
            for name, value in values.items():
                unknown = {len(value) - 1 - bit for bit, digit in enumerate(value) if digit in "xz"}
                if unknown and classes.get(name) == "slot":
                    qualifier = values[SLOT_QUALIFIER[name]]
                    judged = {bit for bit in unknown if qualifier[len(qualifier) - 1 - bit // SLOT_BITS] == "1"}
                    if not judged:
                        stale[name] = stale.get(name, 0) + 1
                    unknown = judged
                if not unknown:
                    continue
                finding = findings.setdefault(name, Finding())
                finding.samples += 1
                finding.bits |= unknown
                place = f"{run}/{phase} cycle {cycle}"
                finding.first = finding.first or place
                finding.last = place

    counts = {kind: sum(1 for name in outputs if classes.get(name) == kind) for kind in KINDS}
    bits = {kind: sum(outputs[name] for name in outputs if classes.get(name) == kind) for kind in KINDS}
    shares = ", ".join(f"{counts[kind]} {kind} of {bits[kind]} bits" for kind in KINDS if counts[kind])
    print(f"reset_check {arguments.top}: {len(outputs)} outputs ({shares}), {checked} samples checked in "
          f"runs {', '.join(runs) or 'none'}")
    for name in sorted(stale):
        print(f"  slot X/Z in stale records only: {name}, in {stale[name]} of {checked} samples (not judged)")
    failed = bool(problems)
    for problem in problems:
        print(f"  error: {problem}")
    for kind in KINDS:
        for name in sorted(findings):
            if classes.get(name) != kind:
                continue
            finding = findings[name]
            print(f"  {kind} X/Z: {name}, {len(finding.bits)} of {outputs[name]} bits, in {finding.samples} of "
                  f"{checked} samples, first at {finding.first}, last at {finding.last}")
            if kind in ("control", "slot") or (kind == "data" and arguments.data_x == "fail"):
                failed = True
    print(f"RESET CHECK {'FAIL' if failed else 'PASS'}: {arguments.top}")
    return 1 if failed else 0


def wrappers(arguments):
    cells = set()
    for netlist in arguments.netlists:
        cells |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", Path(netlist).read_text(), re.M))
    Path(arguments.out).write_text(flavour_wrappers(arguments.models, cells))
    print(f"reset_check: {len(cells)} cells wrapped")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("check", help="judge the samples of one level")
    command.add_argument("--top", required=True)
    command.add_argument("--netlists", nargs="+", required=True, help="netlists, one of which holds the top")
    command.add_argument("--logs", nargs="+", required=True, help="simulation logs, one a run")
    command.add_argument("--control", nargs="+", help="control outputs, in place of the level's own classes")
    command.add_argument("--data", nargs="+")
    command.add_argument("--other", nargs="+")
    command.add_argument("--data-x", choices=["fail", "report"], default="fail",
                         help="whether an unknown data output fails the check")
    command.set_defaults(function=check)

    command = commands.add_parser("wrappers", help="RVT twins for the LVT and SLVT cells of netlists")
    command.add_argument("--netlists", nargs="+", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(function=wrappers)

    arguments = parser.parse_args()
    return arguments.function(arguments)


if __name__ == "__main__":
    sys.exit(main())
