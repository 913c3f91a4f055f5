#!/usr/bin/env python3
# Threshold-voltage mix

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_cells import KIT_CELL, MACRO, PHYSICAL_ONLY, NetlistError, partition, read_cells
from pending_items import Ledger

SLVT_LIMIT_PCT = 28.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or database. A .odb needs "
                                     "openroad -python -exit scripts/vt_mix.py DATABASE")
    parser.add_argument("design", help="synthesized or final netlist (.v), or a database (.odb)")
    parser.add_argument("--top", default="urtica_ren")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
    options = parser.parse_args()

    ledger = Ledger("vt_mix")
    print("vt mix of %s: SLVT at most %.1f%% of standard cells (taps and fill left out)" % (options.design, options.limit), flush=True)
    try:
        cells = read_cells(options.design, options.top)
    except NetlistError as error:
        ledger.report("readable", False, str(error))
        sys.exit(ledger.close())

    # Count each flavour, over the block and per partition
    counts = {}
    for name, cell in cells:
        if MACRO.match(cell) or PHYSICAL_ONLY.match(cell):
            continue
        flavour = FLAVOURS[KIT_CELL.match(cell).group(1)]
        for scope in ("block", partition(name)):
            counts.setdefault(scope, {}).setdefault(flavour, 0)
            counts[scope][flavour] += 1
    if not counts:
        ledger.report("readable", False, "no standard cell in %s" % options.design)
        sys.exit(ledger.close())

    for scope in ("block", "u_main", "u_checker", "top"):
        flavours = counts.get(scope, {})
        total = sum(flavours.values())
        text = ", ".join("%s %d" % (flavour, flavours[flavour]) for flavour in sorted(flavours))
        share = 100.0 * flavours.get("SLVT", 0) / total if total else 0.0
        print("  %-9s %6d cells: %s (SLVT %.1f%%)" % (scope, total, text, share), flush=True)

    block = counts["block"]
    share = 100.0 * block.get("SLVT", 0) / sum(block.values())
    print("FIGURE slvt_share_pct %.2f" % share)
    ledger.report("slvt_share", share <= options.limit, "%.2f%% (at most %.1f%%)" % (share, options.limit))
    sys.exit(ledger.close())


if __name__ == "__main__":
    main()
