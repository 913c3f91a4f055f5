First routed database of the frozen design
==========================================

Run ``r04`` rebuilt the frozen RTL (ba1d076) from the committed scripts of commit bcca4c4 onward, through
placement, scan stitching, the clock tree, global routing with repair, detailed routing, finishing, the GDS and
the whole ``signoff`` run. Every stage before detailed routing ran on 8 threads, detailed routing on 14.

Placement, scan and clock tree
------------------------------

Placement ended at +11.0 ps of setup slack at SS with ideal clocks (run r02, on the scripts before two later
commits, had +20.7 ps). Scan stitching built the same eight chains as run r03 (1,292 or 1,293 flops in each
copy's three, 1,726 in the top's ``core_clk`` chain and 43 on ``reg_clk``). The clock-tree stage's own report::

    cts: slow setup WNS 7.2 TNS 0.0, hold WNS 25.6 TNS 0.0 ps
    cts: fast setup WNS 349.1 TNS 0.0, hold WNS 14.8 TNS 0.0 ps

Hold repair added 4,302 buffers. The SRAM clock pins of ``u_checker`` arrive 92 to 117 ps before the registers'
mean at SS and 70 to 82 ps at FF. Those of ``u_main`` arrive 52 to 94 ps early at SS and 41 to 70 ps at FF, and
eleven of its twelve macros are under the 60 ps at FF that the specification asks for. The tap search finds no
earlier tree net near the ``u_main`` macros, so their hold rests on delay cells (finding B4).

Global route
------------

Global routing is now a stage of its own, which repairs on global-route parasitics before detailed routing. The
congestion after the first pass and eleven extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              873665        440921           50.47%             0 /  0 /  0
    M3             1154508        557575           48.30%             0 /  0 /  0
    M4              890490        345847           38.84%             0 /  0 /  0
    Total          4944517       1751134           35.42%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1239252 um

Slack through the stage::

    global_route: slow setup WNS -42.6 TNS -670.3, hold WNS 8.4 TNS 0.0 ps
    global_route: fast setup WNS 320.2 TNS 0.0, hold WNS -23.1 TNS -276.0 ps
    global_route_repair_timing: slow setup WNS 5.5 TNS 0.0, hold WNS 18.1 TNS 0.0 ps
    global_route_repair_timing: fast setup WNS 320.2 TNS 0.0, hold WNS 10.2 TNS 0.0 ps

``repair_design`` added 66 buffers on 33 nets, setup repair resized 29 cells and added 11 buffers, and hold
repair added 85 buffers. 41 pins still broke the 320 ps slew limit on global-route parasitics. Most of them are
loads of BUFx2 cells in ``u_checker`` that drive ten gates over 40 to 70 um, and four are output buffers of the
constant dispatch pins, whose single TIELO cell drives 19 loads across 190 um of the south strip. The ECO stage
splits every multi-load tie net and repairs slew on extracted parasitics.

Detailed routing
----------------

The first detailed routing of this database, on 12 threads, took 74 minutes for its first pass and ended it
with 76,629 violations, most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    EOL                  0   6030      0   1303      0    692
    Metal Spacing       90   2283      0   4408      0   1067
    Short                0   7422    305   2135     46   1265
    eolKeepOut           0  29133      0   4222      0   3452

Its second pass took 9.4 minutes for the first 10%, which put a clean route beyond the time set for this run. It was
stopped, and routing was repeated with ``ROUTE_END_ITER=0 ROUTE_THREADS=14 ECO_REPAIR=0`` so that a routed
database exists in this run. That database is routed but not clean, and the ECO stage passed it on unchanged.

Its first pass took 55 minutes on 14 threads and stopped with the same 76,629 violations. The router's report
(``route_drc.rpt``) lists 48,052 markers after its post-processing. Antenna checks found nothing (the kit has
no antenna rules). Finishing placed fillers of both flavours after a first attempt stopped with::

    [ERROR DPL-0050] No fillers found for SLVTN.

Timing on extracted parasitics, the stage's own report::

    final: slow setup WNS -44.4 TNS -328.1, hold WNS 17.5 TNS 0.0 ps
    final: fast setup WNS 317.3 TNS 0.0, hold WNS 2.6 TNS 0.0 ps
    finish: macro input hold at slow, worst 91.2 ps at u_checker/u_fp_freelist.u_ram.u_ram/waddr_in[4], 1504 pins
    finish: macro input hold at fast, worst 7.1 ps at u_checker/u_checkpoint_store.g_macro[8].u_ram.u_ram/wd_in[7], 1504 pins

Setup lost 50 ps against global route, about what run r03 lost from the tree to global route. The worst path
runs from the FP free list's bypass flag through the rename selects into an output-queue entry of ``u_checker``
(``runs/reports/r04_final_timing.txt``). An INVx1 drives six loads at 244 ps of slew on it, and the capture clock
arrives 62 ps before the launch clock. Both are ECO material, which this run skipped. Every macro input holds at
both corners, the closest by 7.1 ps at FF (finding B4).

The GDS was streamed from the final DEF with the kit's cell layouts (144 cells, the SRAMs as black boxes), and
the layout picture in the README shows its M3 and M4.

Findings
--------

M2 carries half the global-route demand (50.5% of its derated resources at an adjustment of 0.25), and most of
the router's violations are M2 end-of-line keep-outs and shorts. The next run raises the global-route
adjustment of M2 and M3 so that more of the short wires go up to M4 and M5, and judges the change by the first
pass's violation count and time before routing to the end.
