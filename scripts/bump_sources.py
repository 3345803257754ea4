#!/usr/bin/env python3
"""Copy the bump feed points that the top's power grid stage writes into the
[power] table of signoff/ese_top.toml (write), or fail when they differ
(check)."""

import ast
import re
import sys

GENERATED = "build/ese_top/bump_sources.toml"
CONFIG = "signoff/ese_top.toml"
PATTERN = re.compile(r"sources\.(VDD|VSS) = \[(.*?)\n\]", re.S)


def read_points(text):
    points = {}
    for net, body in PATTERN.findall(text):
        points[net] = [tuple(point) for point in ast.literal_eval("[" + body + "]")]
    return points


def format_points(points):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points[net]), 4):
            row = points[net][start:start + 4]
            lines.append("  " + " ".join(f'["{layer}", {x}, {y}],' for layer, x, y in row))
        lines.append("]")
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in ("check", "write"):
        sys.exit("usage: bump_sources.py check|write")
    with open(GENERATED) as handle:
        generated = read_points(handle.read())
    with open(CONFIG) as handle:
        config = handle.read()
    committed = read_points(config)
    for net in ("VDD", "VSS"):
        if not generated.get(net):
            sys.exit(f"{GENERATED} has no {net} points")
        if not committed.get(net):
            sys.exit(f"{CONFIG} has no sources.{net}")

    if sys.argv[1] == "check":
        for net in ("VDD", "VSS"):
            if committed[net] != generated[net]:
                sys.exit(f"{CONFIG}: sources.{net} differ from {GENERATED} "
                         f"({len(committed[net])} against {len(generated[net])} points); "
                         "run scripts/bump_sources.py write")
        print(f"bump sources: {len(generated['VDD'])} VDD and {len(generated['VSS'])} VSS points match")
        return

    start = PATTERN.search(config).start()
    end = list(PATTERN.finditer(config))[-1].end()
    with open(CONFIG, "w") as handle:
        handle.write(config[:start] + format_points(generated) + config[end:])
    print(f"bump sources written to {CONFIG}")


if __name__ == "__main__":
    main()
