#!/usr/bin/env python3
"""Chain lengths of one level for the scan shift testbench, from the stitch report."""

import argparse
import re
import sys


def parse_range(text):
    chains = set()
    for part in filter(None, text.split(",")):
        first, _, last = part.partition("-")
        chains.update(range(int(first), int(last or first) + 1))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="scan_chains.rpt of the level")
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--chains", required=True, type=int, help="width of scan_in and scan_out")
    parser.add_argument("--through", default="", type=parse_range,
                        help="chains that only cross this level to a partition, such as 0-15")
    parser.add_argument("--out", required=True, help="plusarg file")
    args = parser.parse_args()

    # Report rows: chain, clock, flops, wire
    lengths = {}
    with open(args.report) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 4 and fields[0].isdigit() and fields[2].isdigit():
                lengths[int(fields[0])] = int(fields[2])
    if not lengths:
        sys.exit(f"chain_lengths: no chains in {args.report}")

    # Every scan flop of the netlist must be on a reported chain
    with open(args.netlist) as netlist:
        flops = len(re.findall(r"^\s*SDFH\w+\s", netlist.read(), re.M))
    if flops != sum(lengths.values()):
        sys.exit(f"chain_lengths: {args.netlist} has {flops} scan flops, "
                 f"the chains of {args.report} hold {sum(lengths.values())}")

    lines = []
    for chain in range(args.chains):
        if chain in lengths and chain in args.through:
            sys.exit(f"chain_lengths: chain {chain} is both stitched here and passed through")
        if chain in lengths:
            lines.append(f"+chain{chain}_length={lengths[chain]}")
        elif chain in args.through:
            lines.append(f"+chain{chain}_length=0")
        else:
            sys.exit(f"chain_lengths: chain {chain} is not in {args.report}")
    extra = sorted(set(lengths) - set(range(args.chains)))
    if extra:
        sys.exit(f"chain_lengths: {args.report} lists chains {extra} beyond scan_out[{args.chains - 1}]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"chain_lengths: {len(lengths)} chains, {flops} scan flops, {args.out}")


if __name__ == "__main__":
    main()
