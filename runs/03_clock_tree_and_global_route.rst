Clock tree and global route on the frozen outline
=================================================

Run ``r03`` continues ``r02`` (frozen RTL ba1d076, core 259.2 x 129.6 um) through scan stitching, the clock tree and
global routing, with 8 threads.

Scan stitching
--------------

``flow/scan_stitch.tcl`` built the plan's eight chains: three per copy (1,292 or 1,293 flops each), one for the top
level on ``core_clk`` and one of 43 flops on ``reg_clk``, with a buffer tree on ``scan_en`` for its 9,525 loads.
The shift simulation of this netlist (``scripts/gate_sim.sh shift``, Icarus with the kit's cell models) passed on
all eight chains, and the four-state reset run (``scripts/gate_sim.sh reset``) found no unknown control output
after reset.

Clock tree
----------

The 24 SRAM clock pins were set aside before the tree was built and then hung on tree nets ahead of the registers.
The stage's own report::

    cts: slow setup WNS -1.4 TNS -1.5, hold WNS 24.9 TNS 0.0 ps
    cts: fast setup WNS 349.0 TNS 0.0, hold WNS 14.7 TNS 0.0 ps

The SRAM clock pins arrive 51 to 116 ps before the registers' mean at SS and 40 to 81 ps at FF. Eight of the 24
are under the 60 ps that the specification sets at FF (finding B4), so their hold rests on the delay cells that hold repair
added. Hold repair inserted 4,297 buffers (+2.9% area), most of them on scan-data pins between neighbouring flops.

Global route
------------

With signals on M2 to M7, clocks on M4 to M7 and a 0.25 layer adjustment, the first pass overflowed and eleven
extra iterations removed it::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          4944515       1747752           35.35%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1237765 um

Timing on global-route parasitics::

    global_route: slow setup WNS -43.6 TNS -613.2, hold WNS -1.1 TNS -1.1 ps
    global_route: fast setup WNS 317.1 TNS 0.0, hold WNS -30.0 TNS -1180.5 ps

The antenna check found no violation. Setup lost about 42 ps from the tree to global route, and fast-corner hold
about 45 ps. Both are left to the ECO stage on the routed database, since the global route has no overflow and
the setup miss is under 4% of the period. Detailed routing was started on this database.

Structure and crossings
-----------------------

``signoff run --only structure,crossings`` was run with the clock-tree database standing in for the final one.
Structure passed 7 of 7 items. Crossings failed one item::

    fail other/core_rst_n: reg_rst_n: matches no crossing that an earlier entry has not taken

The shift SDC times ``reg_rst_n`` as a synchronous input on ``reg_clk``, so the shift-mode entry that named both
reset pins matched nothing for it. With the entry narrowed to ``core_rst_n``, crossings passed 9 of 9.

Detailed routing
----------------

Detailed routing of this database started at the end of global routing, with 8 threads, and had run for about
1 hour 50 minutes without finishing when the run was stopped. Its log is written in blocks, so no iteration count
was seen. No routed database, GDS, parasitics, power, IR drop, DRC or LVS figure exists yet. The next run repeats
``make final gds`` from this stage.
