#!/usr/bin/env python3
"""Expected shift behaviour of each scan chain, as plusargs for the shift bench."""

import argparse
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def fail(message):
    print(f"CHECK FAIL scan plan: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if line.startswith("chain "):
                if len(fields) != 4 or not fields[1].isdigit() or not fields[3].isdigit():
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                current = int(fields[1])
                chains[current] = {"domain": fields[2], "count": int(fields[3]), "members": []}
            elif line.startswith("  ") and current is not None and len(fields) == 1:
                chains[current]["members"].append(fields[0].replace("\\", ""))
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    return chains


def read_masters(path, wanted):
    masters = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                if name in wanted:
                    masters[name] = match.group(1)
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the stitched layout")
    parser.add_argument("--out", required=True, help="plusargs file for the shift bench")
    options = parser.parse_args()

    chains = read_chains(options.chains)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{options.chains} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

    wanted = {name for chain in chains.values() for name in chain["members"]}
    masters = read_masters(options.netlist, wanted)

    plusargs = [f"+chains={CHAINS}"]
    for index in range(CHAINS):
        chain = chains[index]
        members = chain["members"]
        if not members:
            fail(f"chain {index} is empty")
        if len(members) != chain["count"]:
            fail(f"chain {index} names {len(members)} flops under a count of {chain['count']}")
        if len(set(members)) != len(members):
            fail(f"chain {index} lists a flop twice")

        # A falling-edge flop takes its predecessor's new value in the same
        # shift cycle, so a chain that ends in them shows each bit one cycle
        # early.
        edges = []
        for name in members:
            if name not in masters:
                fail(f"chain {index}: {name} is not in {options.netlist}")
            match = SCAN_FLOP.match(masters[name])
            if not match:
                fail(f"chain {index}: {name} is a {masters[name]}, not a scan flop")
            edges.append(match.group(1))
        falling = edges.count("L")
        if "L" in edges and edges.index("L") < len(edges) - falling:
            fail(f"chain {index}: a rising-edge flop follows a falling-edge one")
        latency = len(members) - (1 if falling else 0)

        # Every scan flop has QN only, so each one inverts the bit it passes on
        invert = len(members) % 2
        plusargs += [f"+chain{index}_length={len(members)}", f"+chain{index}_latency={latency}",
                     f"+chain{index}_invert={invert}"]
        print(f"chain {index}: {chain['domain']}, {len(members)} flops ({falling} on the falling edge), "
              f"{latency} shifts, {'inverting' if invert else 'not inverting'}")

    with open(options.out, "w") as out:
        out.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
