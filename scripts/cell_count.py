#!/usr/bin/env python3
# Cell and flop counts

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_cells import COPIES, FLOP, MACRO, PHYSICAL_ONLY, NetlistError, partition, read_cells
from pending_items import Ledger

MACROS_PER_COPY = {"fakeram_32x46": 10, "fakeregfile_32x46": 2}
SCOPES = ("u_main", "u_checker", "top")


def main():
    parser = argparse.ArgumentParser(description="Standard cells, flops and macros per copy. A .odb needs "
                                     "openroad -python -exit scripts/cell_count.py DATABASE")
    parser.add_argument("design", help="synthesized or final netlist (.v), or a database (.odb)")
    parser.add_argument("--top", default="urtica_ren")
    parser.add_argument("--json", help="write the counts to this file")
    options = parser.parse_args()

    ledger = Ledger("cell_count")
    print("cell count of %s: cells, flops and macros per copy, %s in each copy" %
          (options.design, " and ".join("%d %s" % (n, name) for name, n in MACROS_PER_COPY.items())), flush=True)
    try:
        cells = read_cells(options.design, options.top)
    except NetlistError as error:
        ledger.report("readable", False, str(error))
        sys.exit(ledger.close())

    # Count by partition
    counts = {scope: {"cells": 0, "flops": 0, "physical": 0, "macros": {}} for scope in SCOPES}
    for name, cell in cells:
        scope = counts[partition(name)]
        if MACRO.match(cell):
            scope["macros"][cell] = scope["macros"].get(cell, 0) + 1
        elif PHYSICAL_ONLY.match(cell):
            scope["physical"] += 1
        else:
            scope["cells"] += 1
            if FLOP.match(cell):
                scope["flops"] += 1
    total = {key: sum(counts[scope][key] for scope in SCOPES) for key in ("cells", "flops", "physical")}
    for scope in SCOPES:
        entry = counts[scope]
        macros = ", ".join("%d %s" % (n, name) for name, n in sorted(entry["macros"].items())) or "no macros"
        print("  %-9s %6d cells, %5d flops, %s" % (scope, entry["cells"], entry["flops"], macros), flush=True)
    print("  %-9s %6d cells, %5d flops, %d taps and fill" % ("block", total["cells"], total["flops"], total["physical"]))

    ledger.report("cells", total["cells"] > 0, "%d standard cells" % total["cells"])
    for scope in SCOPES:
        expected = MACROS_PER_COPY if scope in COPIES else {}
        ledger.report("macros/%s" % scope, counts[scope]["macros"] == expected,
                      "%s (expected %s)" % (counts[scope]["macros"], expected))
    difference = counts["u_main"]["cells"] - counts["u_checker"]["cells"]
    print("  note: u_main less u_checker: %d cells" % difference)

    for key in ("cells", "flops"):
        print("FIGURE %s %d" % (key, total[key]))
    if options.json:
        with open(options.json, "w") as handle:
            json.dump({"total": total, "partitions": counts}, handle, indent=1)
    sys.exit(ledger.close())


if __name__ == "__main__":
    main()
