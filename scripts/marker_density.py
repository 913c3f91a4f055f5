"""Relate the detailed router's markers to local cell density and signal-pin density, in 5 um bins.

Usage: openroad -no_splash -exit -python scripts/marker_density.py ROUTED.odb ROUTE_DRC.rpt

A report tool for run records, not a check: it prints the mean marker count of the bins in each density class and
passes no judgement. Bins that a macro touches are left out. It fails on a report with no marker, or with a bbox
line that it cannot read.
"""
import collections
import re
import sys

import odb

BIN = 5.0
DENSITY_CLASSES = [(0.0, 0.4), (0.4, 0.5), (0.5, 0.6), (0.6, 0.7), (0.7, 10.0)]
PIN_CLASSES = [(0, 6), (6, 8), (8, 10), (10, 12), (12, 14), (14, 1000)]


def key(x, y):
    return (int(x // BIN), int(y // BIN))


def main(db_path, report_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    area = collections.Counter()
    pins = collections.Counter()
    macro_bins = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        x0, y0, x1, y1 = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
        if master.isBlock():
            for i in range(int(x0 // BIN), int(x1 // BIN) + 1):
                for j in range(int(y0 // BIN), int(y1 // BIN) + 1):
                    macro_bins.add((i, j))
            continue
        if master.getName().startswith(("TAPCELL", "FILLER")):
            continue
        bin_key = key((x0 + x1) / 2, (y0 + y1) / 2)
        area[bin_key] += (x1 - x0) * (y1 - y0)
        pins[bin_key] += sum(1 for iterm in inst.getITerms()
                             if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"))

    markers = collections.Counter()
    total = 0
    with open(report_path) as report:
        for line in report:
            text = line.strip()
            if not text.startswith("bbox"):
                continue
            found = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$", text)
            if not found:
                sys.exit(f"marker_density: cannot read {text!r}")
            x = (float(found.group(1)) + float(found.group(3))) / 2
            y = (float(found.group(2)) + float(found.group(4))) / 2
            markers[key(x, y)] += 1
            total += 1
    if total == 0:
        sys.exit(f"marker_density: no marker in {report_path}")

    keys = [k for k in area if k not in macro_bins]
    counted = sum(markers[k] for k in keys)
    print(f"# {total} markers, {counted} of them in {len(keys)} {BIN:g} um bins outside the macros")

    def table(title, metric, classes, unit):
        print(title)
        for low, high in classes:
            chosen = [k for k in keys if low <= metric(k) < high]
            if not chosen:
                continue
            count = sum(markers[k] for k in chosen)
            print(f"  {low:g} to {high:g} {unit}: {len(chosen)} bins, {count} markers, "
                  f"{count / len(chosen):.1f} a bin")

    table("cell density", lambda k: area[k] / (BIN * BIN), DENSITY_CLASSES, "of the bin")
    table("signal pins", lambda k: pins[k] / (BIN * BIN), PIN_CLASSES, "per um2")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
