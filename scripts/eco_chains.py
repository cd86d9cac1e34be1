#!/usr/bin/env python3
"""Writes the scan chain list of a patched layout.

Each line of the inserts file names a base flop and the new flop that now follows it in its chain.
The new flop inverts like every stage, so it holds the complement of the base flop's polarity, every
later flop of that chain changes polarity, and the chain's output changes too.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--inserts", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inserts = {}
    with open(args.inserts) as handle:
        for line in handle:
            if line.strip():
                before, new = line.replace("\\", "").split()
                inserts[before] = new

    header = []
    chains = []
    with open(args.chains) as handle:
        for line in handle:
            if line.startswith("#"):
                header.append(line)
            elif line.startswith("chain "):
                fields = line.split()
                chains.append({"fields": fields, "flops": []})
            elif line.strip():
                name, polarity = line.split()
                chains[-1]["flops"].append([name, int(polarity)])
            else:
                sys.exit(f"eco_chains: unread line {line!r}")

    placed = set()
    for chain in chains:
        flops = []
        flip = 0
        for name, polarity in chain["flops"]:
            flops.append([name, polarity ^ flip])
            if name in inserts:
                flops.append([inserts[name], 1 - (polarity ^ flip)])
                placed.add(name)
                flip ^= 1
        chain["flops"] = flops
        fields = chain["fields"]
        fields[3] = str(len(flops))
        fields[6] = str(int(fields[6]) ^ flip)

    missing = set(inserts) - placed
    if missing:
        sys.exit(f"eco_chains: {len(missing)} base flops are in no chain: {sorted(missing)[:3]}")

    with open(args.out, "w") as handle:
        handle.writelines(header)
        for chain in chains:
            handle.write(" ".join(chain["fields"]) + "\n")
            for name, polarity in chain["flops"]:
                handle.write(f"  {name} {polarity}\n")
    print(f"eco_chains: {len(inserts)} flops added to {args.out}")


if __name__ == "__main__":
    main()
