#!/usr/bin/env python3
# Allocation loop setup slack

import argparse
import math
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_tree import Unreadable, corner_libraries, tcl
from pending_items import Ledger

GROUPS = {
    "map_flops": ["u_main/u_rename_stage.g_entry[*].entry_q*", "u_checker/u_rename_stage.g_entry[*].entry_q*"],
    "head_buffer": ["u_*/u_int_freelist.head_tag*", "u_*/u_int_freelist.head_slot*", "u_*/u_int_freelist.head_count*",
                    "u_*/u_fp_freelist.head_tag*", "u_*/u_fp_freelist.head_slot*", "u_*/u_fp_freelist.head_count*"],
}

# One line per data pin of the matched registers: pin and late slack. Only the D pin counts, because the scan
# input's setup check times the chain, not the loop.
ENDPOINTS = r"""
proc loop_endpoints {patterns} {
  set lines {}
  foreach cell [get_cells -quiet $patterns] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "D"} continue
      lappend lines "[get_full_name $pin]\t[get_property $pin slack_max]"
    }
  }
  return [join $lines "\n"]
}

proc loop_worst_path {pin} {
  set path [find_timing_paths -path_delay max -to [get_pins $pin]]
  return [get_full_name [get_property $path startpoint]]
}
"""

ledger = Ledger("loop_slack")


def load(options):
    for path, what in ((options.database, "database"), (options.sdc, "constraints")):
        if not os.path.exists(path):
            raise Unreadable("no %s at %s" % (what, path))
    if options.spef_dir:
        spef = os.path.join(options.spef_dir, "urtica_ren_slow.spef")
        if not os.path.exists(spef):
            raise Unreadable("no SS SPEF at %s" % spef)
    tech = Tech()
    for path in corner_libraries("slow"):
        tech.readLiberty(path)
    design = Design(tech)
    design.readDb(options.database)
    block = design.getBlock()
    if block is None:
        raise Unreadable("%s holds no block" % options.database)

    # Propagate clocks on a routed database, and on an estimated one once the clock port feeds a tree rather than
    # the clock pins themselves
    port = block.findBTerm(options.clock)
    if port is None or port.getNet() is None:
        raise Unreadable("no clock port %s" % options.clock)
    tree = bool(options.spef_dir) or not any(iterm.getMTerm().getSigType() == "CLOCK" for iterm in port.getNet().getITerms())

    # Annotate the extracted parasitics, or estimate them as the flow's stages do
    if options.spef_dir:
        tcl(design, "read_spef {%s}" % spef)
        source = spef
    else:
        tcl(design, "source {%s}" % os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "setRC.tcl"))
        if tree:
            tcl(design, "set_wire_rc -clock -layer M5")
        if tcl(design, "grt::have_routes") == "1":
            tcl(design, "set_routing_layers -signal M2-M7 -clock M4-M7")
            tcl(design, "estimate_parasitics -global_routing")
            source = "wires estimated from the global route"
        else:
            tcl(design, "estimate_parasitics -placement")
            source = "wires estimated from placement"

    # Read the functional constraints
    if tree:
        tcl(design, "set ::clock_tree_built 1")
    tcl(design, "read_sdc {%s}" % options.sdc)
    if tree:
        tcl(design, "set_propagated_clock [all_clocks]")
    return tech, design, source, "propagated" if tree else "ideal, no clock tree yet"


def measure(design, name, patterns, options):
    scale = float(tcl(design, "sta::unit_scale time")) / 1e-12
    lines = tcl(design, "loop_endpoints {%s}" % " ".join(patterns)).splitlines()
    ledger.report("endpoints/%s" % name, bool(lines), "%d register data pins match %s" % (len(lines), " ".join(patterns)))
    if not lines:
        return

    # Slack of every endpoint
    slacks = []
    unread = []
    for line in lines:
        pin, value = line.split("\t")
        try:
            slack = scale * float(value)
        except ValueError:
            slack = math.nan
        if math.isfinite(slack):
            slacks.append((slack, pin))
        else:
            unread.append("%s (%s)" % (pin, value))
    ledger.report("slacks/%s" % name, not unread, "%d of %d endpoints without a setup slack%s"
                  % (len(unread), len(lines), (": " + ", ".join(unread[:4])) if unread else ""))
    if not slacks:
        return

    # Worst path and the endpoints under the limit
    worst, endpoint = min(slacks)
    startpoint = tcl(design, "loop_worst_path {%s}" % endpoint)
    print("  %s: %d endpoints, worst slack %.1f ps" % (name, len(slacks), worst), flush=True)
    print("    startpoint %s" % startpoint, flush=True)
    print("    endpoint   %s" % endpoint, flush=True)
    print("FIGURE loop_slack_%s_ps %.1f" % (name, worst), flush=True)
    if options.min_slack is not None:
        under = sum(1 for slack, _ in slacks if slack < options.min_slack)
        ledger.report(name, under == 0, "%d of %d endpoints under %.1f ps, worst %.1f ps at %s from %s"
                      % (under, len(slacks), options.min_slack, worst, endpoint, startpoint))


def main():
    parser = argparse.ArgumentParser(description="Worst setup slack at SS into the allocation loop's registers. "
                                     "Run as: openroad -no_splash -exit -python scripts/loop_slack.py DATABASE --spef-dir VIEWS")
    parser.add_argument("database")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--spef-dir", help="folder with urtica_ren_slow.spef")
    source.add_argument("--estimate", action="store_true", help="estimate wires from the global route or placement")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--min-slack", type=float, help="ps, least setup slack of every endpoint")
    parser.add_argument("--map-flops", nargs="+", default=GROUPS["map_flops"], help="instance patterns of the map flops")
    parser.add_argument("--head-buffer", nargs="+", default=GROUPS["head_buffer"], help="instance patterns of the head buffer")
    options = parser.parse_args()

    # A run without a limit judges no margin, so no row of signoff/pending can match its items
    if options.min_slack is None:
        ledger.rows.clear()

    print("allocation loop setup slack of %s at SS" % options.database, flush=True)
    try:
        # Hold on to the technology, whose deletion would take the timer down with it
        tech, design, source, clocks = load(options)
        print("  parasitics: %s" % source, flush=True)
        print("  clocks: %s" % clocks, flush=True)
        tcl(design, ENDPOINTS)
        measure(design, "map_flops", options.map_flops, options)
        measure(design, "head_buffer", options.head_buffer, options)
    except Unreadable as error:
        ledger.report("readable", False, str(error))
    except Exception as error:
        ledger.report("crash", False, "%s: %s" % (type(error).__name__, error))

    sys.exit(ledger.close())


if __name__ == "__main__":
    main()
