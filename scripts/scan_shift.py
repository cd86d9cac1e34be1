#!/usr/bin/env python3
"""Shift test of a level's stitched scan chains, written as a testbench for its placed netlist."""
import argparse
import random
import re
import sys
from pathlib import Path

CHECKED_CYCLES = 128


def read_chains(path, offset):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            index, clock, length, scan_in, scan_out, inverted = fields[1:7]
            chains.append({"index": int(index), "clock": clock, "length": int(length),
                           "scan_in": scan_in, "scan_out": scan_out, "inverted": int(inverted), "flops": []})
        elif chains:
            chains[-1]["flops"].append((fields[0], int(fields[1])))
        else:
            sys.exit(f"{path}: a flop comes before the first chain")
    for position, chain in enumerate(chains):
        if chain["index"] != position or chain["scan_in"] != f"scan_in[{position}]" \
                or chain["scan_out"] != f"scan_out[{position}]":
            sys.exit(f"{path}: chain {chain['index']} is out of order or names other ports")
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            sys.exit(f"{path}: chain {position} gives {chain['length']} flops and lists {len(chain['flops'])}")
        if chain["inverted"] != chain["length"] % 2:
            sys.exit(f"{path}: chain {position} of {chain['length']} flops says inverted {chain['inverted']}")
    if not chains:
        sys.exit(f"{path}: no chains")
    for chain in chains:
        chain["bit"] = offset + chain["index"]
    return chains


def read_ports(netlists, top):
    ports = None
    cells = set()
    for netlist in netlists:
        text = Path(netlist).read_text()
        cells |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", text, re.M))
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not match:
            continue
        ports = {}
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), re.M):
            width = int(msb) - int(lsb) + 1 if msb else 1
            for name in names.split(","):
                ports[name.strip()] = (direction, width)
    if ports is None:
        sys.exit(f"no netlist holds the module {top}")
    return ports, cells


# the kit models RVT cells only, so each LVT or SLVT cell becomes a wrapper around its RVT twin
def flavour_wrappers(models, cells):
    headers = {}
    for model in models:
        text = Path(model).read_text()
        for name, body in re.findall(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", text, re.M):
            headers[name] = [port.strip() for port in body.split(",") if port.strip()]
    directions = {}
    for model in models:
        text = Path(model).read_text()
        for name, body in re.findall(r"^module\s+(\w+)\b(.*?)^endmodule", text, re.M | re.S):
            directions[name] = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[name][port.strip()] = direction
    lines = []
    for cell in sorted(cells):
        rvt = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if rvt not in headers:
            sys.exit(f"the kit's models have no {rvt} for {cell}")
        ports = headers[rvt]
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {directions[rvt][port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {rvt} twin ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


def testbench(top, ports, chains, seed):
    count = len(chains)
    cycles = max(chain["length"] for chain in chains) + CHECKED_CYCLES
    clocks = sorted({chain["clock"] for chain in chains})
    for name in clocks + ["scan_en", "scan_in", "scan_out"]:
        if name not in ports:
            sys.exit(f"{top} has no port {name}")
    scan_width = ports["scan_in"][1]
    bits = [chain["bit"] for chain in chains]
    if ports["scan_out"][1] != scan_width or len(set(bits)) != count or max(bits) >= scan_width:
        sys.exit(f"{top}: scan ports of {scan_width} and {ports['scan_out'][1]} bits for chains at bits {bits}")

    generator = random.Random(seed)
    stimulus = [generator.getrandbits(count) for _ in range(cycles)]
    digits = (count + 3) // 4

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(chain["inverted"]) for chain in chains)
    lines.append(f"  localparam int BIT [CHAINS] = '{{{', '.join(str(bit) for bit in bits)}}};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};")
    lines.append("  localparam logic [CHAINS-1:0] STIMULUS [CYCLES] = '{")
    lines.append(",\n".join(f"    {count}'h{value:0{digits}x}" for value in stimulus))
    lines.append("  };")
    lines.append("")
    lines.append("  logic clock = 1'b0;")
    lines.append(f"  logic [{scan_width - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{scan_width - 1}:0] scan_out;")
    lines.append("")
    lines.append("  // 100 MHz shift clock on every domain")
    lines.append("  always #5 clock = ~clock;")
    lines.append("")

    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    lines.append("""  // each scan_out is checked just before the edge that shifts in stimulus[cycle]
  int errors = 0;
  int compared = 0;
  initial begin
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[BIT[chain]] = STIMULUS[0][chain];
    end
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = STIMULUS[cycle - LENGTH[chain]][chain] ^ INVERTED[chain];
          compared++;
          if (scan_out[BIT[chain]] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("scan_out[%0d], cycle %0d: %b, expected %b", BIT[chain], cycle, scan_out[BIT[chain]], expected);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[BIT[chain]] = STIMULUS[cycle][chain];
      end
    end
    if (errors > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d bits differ", errors, compared);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits", CHAINS, compared);
    end
    $finish;
  end

endmodule""")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True, help="the level's netlist and its partitions'")
    parser.add_argument("--chains", nargs="+", required=True,
                        help="chain lists, each as FILE or FILE@BIT with BIT its first scan port bit at the level")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = []
    for entry in arguments.chains:
        path, _, offset = entry.partition("@")
        chains += read_chains(path, int(offset or 0))
    ports, cells = read_ports(arguments.netlists, arguments.top)
    (out / "flavours.v").write_text(flavour_wrappers(arguments.models, cells))
    (out / "scan_shift_tb.sv").write_text(testbench(arguments.top, ports, chains, arguments.seed))
    lengths = [chain["length"] for chain in chains]
    print(f"scan_shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {len(cells)} cells wrapped")


if __name__ == "__main__":
    main()
