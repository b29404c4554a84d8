#!/usr/bin/env python3
# ============================================================================
# scan_lengths.py: chain lengths from the stitch reports
# ============================================================================
# Prints one +lengthN=FLOPS plusarg for each chain. A top chain that starts in
# a partition chain ("u_engine0 chain 1" among its sections) also counts that
# chain's flops from the partition's report. Lockup latches pass data within
# the cycle, so they add nothing to a length in cycles.

import argparse
import re
import sys

HEADER  = re.compile(r"^chain\s+flops\s+lockups\s")
ROW     = re.compile(r"^(\d+)\s+(\d+)\s+(\d+)\s+[\d.]+\s+\S+\s+\S+\s+(.*)$")
SECTION = re.compile(r"^(\S+) chain (\d+)$")


def read_report(path):
    chains = {}
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    if not lines or not HEADER.match(lines[0]):
        raise ValueError(f"{path}: no chain table header")
    for line in lines[1:]:
        match = ROW.match(line)
        if not match:
            raise ValueError(f"{path}: unparsed line: {line}")
        chain = int(match.group(1))
        if chain in chains:
            raise ValueError(f"{path}: chain {chain} listed twice")
        sections = [part.strip() for part in match.group(4).split(",")]
        chains[chain] = (int(match.group(2)), sections)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--partition", help="report of the partition that the chains pass through")
    args = parser.parse_args()

    try:
        chains = read_report(args.report)
        partition = read_report(args.partition) if args.partition else {}
    except (OSError, ValueError) as error:
        sys.exit(f"scan_lengths: {error}")

    if sorted(chains) != list(range(args.chains)):
        sys.exit(f"scan_lengths: {args.report} lists chains {sorted(chains)}, expected 0 to {args.chains - 1}")

    plusargs = []
    for chain in range(args.chains):
        flops, sections = chains[chain]
        length = flops
        for section in sections:
            match = SECTION.match(section)
            if not match:
                continue
            index = int(match.group(2))
            if index not in partition:
                sys.exit(f"scan_lengths: chain {chain} passes partition chain {index}, which no partition report lists")
            length += partition[index][0]
        if length == 0:
            sys.exit(f"scan_lengths: chain {chain} is empty")
        plusargs.append(f"+length{chain}={length}")
    print(" ".join(plusargs))


if __name__ == "__main__":
    main()
