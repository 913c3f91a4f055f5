"""Attribute the detailed router's M1 and M2 markers to the cells under them, per master.

Usage: openroad -no_splash -exit -python scripts/marker_cells.py PLACED.odb ROUTE_DRC.rpt [MIN_COUNT]

A report tool for run records, not a check. Each marker on M1 or M2 is given to the cell whose outline holds its
centre; the report lists, per master with at least MIN_COUNT instances (default 40), its instance count, its
markers, the markers an instance and its share of all markers over cells, most markers an instance first. Markers
on higher layers, and markers over no cell (channels, macro edges), are counted apart. It fails on a report with
no marker, or on a marker entry that it cannot read.
"""
import bisect
import collections
import re
import sys

import odb

ENTRY = re.compile(r"violation type: ([^\n]+)\n\s+srcs:[^\n]*\n\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) "
                   r"on Layer (\S+)(?:\n|$)")


def main(db_path, report_path, min_count):
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows = collections.defaultdict(list)
    count = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER")):
            continue
        box = inst.getBBox()
        rows[box.yMin()].append((box.xMin(), box.xMax(), master.getName()))
        count[master.getName()] += 1
    for row in rows.values():
        row.sort()
    row_starts = sorted(rows)

    text = open(report_path).read()
    entries = ENTRY.findall(text)
    if not entries:
        sys.exit("marker_cells: no marker in the report")
    if len(entries) != text.count("violation type:"):
        sys.exit(f"marker_cells: read {len(entries)} of {text.count('violation type:')} marker entries")

    hits = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    upper = 0
    outside = 0
    for kind, x0, y0, x1, y1, layer in entries:
        if layer not in ("M1", "M2"):
            upper += 1
            continue
        x = int((float(x0) + float(x1)) / 2 * dbu)
        y = int((float(y0) + float(y1)) / 2 * dbu)
        index = bisect.bisect_right(row_starts, y) - 1
        master = None
        if index >= 0:
            row = rows[row_starts[index]]
            position = bisect.bisect_right(row, (x, float("inf"), "")) - 1
            if position >= 0 and row[position][0] <= x <= row[position][1]:
                master = row[position][2]
        if master is None:
            outside += 1
            continue
        hits[master] += 1
        kinds[master][kind] += 1

    total = sum(hits.values())
    print(f"# {len(entries)} markers: {total} on M1 and M2 over cells, {outside} on M1 and M2 over no cell, "
          f"{upper} on M3 and above")
    print(f"# masters with at least {min_count} instances, most markers an instance first")
    print(f"{'master':34s} {'cells':>7s} {'markers':>8s} {'a cell':>7s} {'share':>6s}  main kinds")
    for master in sorted(count, key=lambda name: -hits[name] / count[name]):
        if count[master] < min_count:
            continue
        top = ", ".join(f"{kind} {number}" for kind, number in kinds[master].most_common(2))
        print(f"{master:34s} {count[master]:7d} {hits[master]:8d} {hits[master] / count[master]:7.3f} "
              f"{100.0 * hits[master] / total:5.1f}%  {top}")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) == 4 else 40)
