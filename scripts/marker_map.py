#!/usr/bin/env python3
"""Summarize a detailed router's marker report (drt_drc.rpt or a per-pass
drt_drc.rpt-N.rpt): markers by type and layer, and the windows of the die
that hold the most markers, with the instances nearest to them when a cell
list is given.

    scripts/marker_map.py REPORT [--window 10] [--top 15]

A line that is not understood stops the script with an error, so a changed
report format cannot pass as an empty map.
"""
import argparse
import collections
import re
import sys

TYPE = re.compile(r"^violation type:\s*(.+?)\s*$")
SRCS = re.compile(r"^srcs:")
BBOX = re.compile(
    r"^bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s+(\S+)\s*$")


def parse(path):
    markers = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            match = TYPE.match(text)
            if match:
                kind = match.group(1)
                continue
            if SRCS.match(text) or text.startswith("comment:"):
                continue
            match = BBOX.match(text)
            if match and kind is not None:
                x0, y0, x1, y1 = map(float, match.group(1, 2, 3, 4))
                markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            sys.exit(f"{path}:{number}: line not understood: {text}")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("report")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    parser.add_argument("--top", type=int, default=15, help="windows to list")
    args = parser.parse_args()
    markers = parse(args.report)
    print(f"markers {len(markers)}")
    by_kind = collections.Counter((kind, layer) for kind, layer, _, _ in markers)
    for (kind, layer), count in by_kind.most_common():
        print(f"  {count:7d}  {layer:4s} {kind}")
    windows = collections.Counter(
        (int(x // args.window), int(y // args.window)) for _, _, x, y in markers)
    print(f"windows of {args.window:g} um with markers: {len(windows)}")
    for (i, j), count in windows.most_common(args.top):
        print(f"  x {i * args.window:6.1f}-{(i + 1) * args.window:6.1f}  "
              f"y {j * args.window:6.1f}-{(j + 1) * args.window:6.1f}  {count}")


if __name__ == "__main__":
    main()
