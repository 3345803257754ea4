#!/usr/bin/env python3
"""Order of the top's chain segments, traced from a final netlist, as a
reStructuredText table for the run records.

Usage: chain_order.py TILE_NETLIST TOP_NETLIST
"""

import sys

from scan_chain_trace import Netlist, TILE_CHAINS, TOP_CHAINS, trace


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    tile = Netlist(sys.argv[1], "ese_tile")
    tile_chains = [trace(tile, chain)[:2] for chain in range(TILE_CHAINS)]
    top = Netlist(sys.argv[2], "ese_top")

    rows = []
    for chain in range(TOP_CHAINS):
        length, _, flops, tile_hops = trace(top, chain, tile_chains)
        rows.append((str(chain), flops[0].lstrip("\\"), flops[-1].lstrip("\\"), str(len(flops)), str(length), " ".join(tile_hops)))

    header = ("chain", "first flop", "last top flop", "top flops", "length", "then")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
