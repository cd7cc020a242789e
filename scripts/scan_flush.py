#!/usr/bin/env python3
"""Run the scan flush bench on a netlist with the chain lengths of the stitching stage, and judge it."""

import argparse
import re
import subprocess
import sys
import time
from collections import defaultdict

SCAN_FLOP = re.compile(r"^\s*sky130_fd_sc_hd__s(e)?df\w*\s+\\?(\S+)", re.M)


def read_chains(path):
    chains = defaultdict(list)
    for line in open(path):
        fields = line.split()
        if len(fields) != 4:
            continue
        index, position, _, name = fields
        chains[int(index)].append((int(position), name.replace("\\", "")))
    for index, flops in chains.items():
        positions = sorted(position for position, _ in flops)
        if positions != list(range(len(flops))):
            sys.exit(f"{path}: chain {index} has gaps or repeats in its positions")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the simulation, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("no simulation command")

    chains = read_chains(args.chains)
    if sorted(chains) != list(range(5)):
        sys.exit(f"{args.chains}: expected chains 0 to 4, found {sorted(chains)}")

    # every scan flop of the netlist is on exactly one chain
    in_netlist = set(match.group(2) for match in SCAN_FLOP.finditer(open(args.netlist).read()))
    on_chains = [name for flops in chains.values() for _, name in flops]
    missing = sorted(set(on_chains) - in_netlist)
    unchained = sorted(in_netlist - set(on_chains))
    if missing or unchained or len(on_chains) != len(set(on_chains)):
        print(f"chains and netlist differ: {len(missing)} chained flops missing from the netlist "
              f"{missing[:3]}, {len(unchained)} scan flops on no chain {unchained[:3]}, "
              f"{len(on_chains) - len(set(on_chains))} repeated")
        return 1

    lengths = ",".join(str(len(chains[index])) for index in range(5))
    start = time.monotonic()
    with open(args.log, "w") as log:
        code = subprocess.run(command + [f"+lengths={lengths}"], stdout=log, stderr=subprocess.STDOUT).returncode
    wall = time.monotonic() - start

    text = open(args.log).read()
    rows = re.findall(r"^CHAIN .*$", text, re.M)
    for row in rows:
        print(row)
    passed = code == 0 and len(rows) == 5 and re.search(r"^SCAN FLUSH PASS$", text, re.M) \
        and "SCAN FLUSH FAIL" not in text
    print(f"scan flush: {len(on_chains)} scan flops in {len(chains)} chains (lengths {lengths}), "
          f"{'pass' if passed else 'FAIL'}, exit code {code}, wall {wall:.1f} s, log {args.log}")
    if not passed:
        for line in re.findall(r"^(?:chain \d+: .*|.*SCAN FLUSH FAIL.*|.*[Ee]rror.*)$", text, re.M)[:8]:
            print("    " + line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
