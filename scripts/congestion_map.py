"""Print a global router's congestion report as a map of overflow in 10 um bins.

Usage: python3 scripts/congestion_map.py CONGESTION.rpt [TITLE]

A report tool for run records, not a check: it sums the overflow of the report's gcells (the file that
`global_route -congestion_report_file` writes) into 10 um bins of the die, north at the top, and prints the totals by
direction. It fails on a report with no congestion entry, or with an entry whose overflow or bbox it cannot read.
"""
import collections
import re
import sys

BIN_UM = 10.0
ENTRY = re.compile(r"violation type: (\w+) congestion\n(.*?)(?=violation type:|\Z)", re.S)
OVERFLOW = re.compile(r"comment: capacity:\d+ usage:\d+ overflow:(\d+)")
BBOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def main(path, title):
    with open(path) as handle:
        text = handle.read()
    entries = ENTRY.findall(text)
    if not entries:
        sys.exit("congestion_map: no congestion entry in %s" % path)
    if text.count("violation type:") != len(entries):
        sys.exit("congestion_map: %d entries in %s, %d read" % (text.count("violation type:"), path, len(entries)))
    by_bin = collections.Counter()
    by_direction = collections.Counter()
    for direction, body in entries:
        overflow = OVERFLOW.search(body)
        box = BBOX.search(body)
        if not overflow or not box:
            sys.exit("congestion_map: unreadable entry in %s: %s" % (path, body[:200]))
        x0, y0, x1, y1 = (float(v) for v in box.groups())
        amount = int(overflow.group(1))
        by_bin[(int((x0 + x1) / 2 // BIN_UM), int((y0 + y1) / 2 // BIN_UM))] += amount
        by_direction[direction] += amount
    columns = max(x for x, _ in by_bin) + 1
    rows = max(y for _, y in by_bin) + 1
    print("%s: %d gcells, overflow %d (%s), in %g um bins" % (
        title, len(entries), sum(by_direction.values()),
        ", ".join("%s %d" % item for item in sorted(by_direction.items())), BIN_UM))
    for row in range(rows - 1, -1, -1):
        print("%5d " % (row * BIN_UM) + " ".join("%4d" % by_bin.get((col, row), 0) for col in range(columns)))
    print("y/x   " + " ".join("%4d" % (col * BIN_UM) for col in range(columns)))


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else sys.argv[1])
