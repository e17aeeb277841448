#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_lengths(report):
    lengths = {}
    for line in Path(report).read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def count_cells(netlist, cell_pattern, spare_prefix):
    # A spare flop whose clock is still on its tie net is counted apart, and one that a
    # change has put on a clock is counted with the chained flops.
    pattern = re.compile(r"^\s*(" + cell_pattern + r")\s+\\?(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    count = 0
    spares = 0
    with open(netlist) as text:
        for match in pattern.finditer(text.read()):
            clock = re.search(r"\.CLK\(\s*\\?(\S+?)\s*\)", match.group(3))
            if not clock:
                sys.exit(f"scan shift: FAIL, no clock pin on {match.group(2)} in {netlist}")
            if match.group(2).startswith(spare_prefix) and clock.group(1).startswith(spare_prefix + "tie_"):
                spares += 1
            else:
                count += 1
    return count, spares


def main():
    parser = argparse.ArgumentParser(description="argument file for the scan shift simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain lengths from scan stitching")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-cells", default=r"sg13g2_sdfrbpq_\d+")
    parser.add_argument("--spare-prefix", default="spare_", help="spare flops, which stay off the chains while unused")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lengths = read_lengths(args.report)
    missing = [chain for chain in range(args.chains) if chain not in lengths]
    if missing:
        sys.exit(f"scan shift: FAIL, no length for chains {missing} in {args.report}")

    # every scan flop of the netlist but the spares must lie on a reported chain
    flops, spares = count_cells(args.netlist, args.scan_cells, args.spare_prefix)
    if flops != sum(lengths.values()):
        sys.exit(f"scan shift: FAIL, {flops} scan flops in {args.netlist}, "
                 f"{sum(lengths.values())} in the chains of {args.report}")

    arguments = [f"-v {model}" for model in args.models]
    arguments += [args.netlist, args.testbench]
    arguments += [f"+chain_length{chain}={lengths[chain]}" for chain in range(args.chains)]
    arguments.append(f"+pattern_seed={args.seed}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift.f").write_text("\n".join(arguments) + "\n")

    print(f"scan shift: {args.chains} chains, {flops} scan flops, "
          f"lengths {min(lengths.values())} to {max(lengths.values())}, {spares} spare flops apart")


if __name__ == "__main__":
    main()
