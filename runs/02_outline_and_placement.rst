Outline and first placement at the frozen RTL
=============================================

Run ``r02``, RTL of commit ba1d076 (the frozen RTL), synthesis as in ``r01``.

Cell count
----------

Synthesis gave 103,288 cells (48,790 in ``u_main``, 48,857 in ``u_checker``, 5,641 in the top level) and
13,591 um2 with the macros. A second synthesis with ``NUM_CHECKPOINTS`` at 24 gave 102,392 cells (13,452 um2),
896 cells fewer. The checkpoints are rows of the ten checkpoint macros, which keep their size at every setting,
so the count only moves the head-pointer flops and their selects. Neither setting comes near the 48,000 cells of
the plan, and 24 would cut a quarter of the branch depth for 0.9% of the cells, so ``NUM_CHECKPOINTS`` stays at
the planned 32. The count is within the specification's size bar (1.5 times 96,000 cells).

Outline
-------

The scan swap replaces 9,525 ``DFFHQNx1`` (0.2916 um2) by ``SDFHx1`` (0.3645 um2), which adds 694 um2. Standard
cells after scan and the macros take 14,285 um2. At 43% this needs 33,221 um2, so a 2:1 core of 257.8 x 128.9 um.
Rows and the M4 pin tracks share a 2.16 um grid, so the core is 259.2 x 129.6 um (33,592 um2), which gives 42.5%.
The 52,000-cell drop adds about 8% of cells in the copies' allocation loop (about 1,000 um2), which gives about
45.5% in the same outline.

Placement
---------

This run used the placement scripts as they stood before two later commits: ``place.tcl`` now lifts the scan-mode
case analysis around ``repair_design`` so that the scan-enable net is buffered there (run r03 buffered it at scan
stitching instead), and ``setup.tcl`` now puts repair buffers named into a copy in that copy's fence. The CI run of
the committed scripts placed the same netlist legally and passed the floorplan check (43.1% at the start).

Floorplan, power grid, scan swap, global placement and repair ran with 8 threads. After global placement the
worst slack at SS was -313 ps, almost all of it on unbuffered high-fanout nets. After ``repair_design``,
legalization in the fences and one round of ``repair_timing``::

    worst slack max 20.7
    tns max 0.0

The worst path is inside a copy (core_clk group, 20.7 ps). Every cell lies inside its fence. The placed design
has 104,332 cells (49,003 in ``u_main``, 49,156 in ``u_checker``, 6,173 in the top level), 15,432 of them SLVT
(14.8%), and 44% utilization over the core.

========================== ================== ======================
figure                     r01 (192 x 96 um)  r02 (259.2 x 129.6 um)
========================== ================== ======================
cells                      96,318             103,288
fence utilization          90%                about 45%
placement                  DPL-0017           legal
WNS at SS after repair     not reached        +20.7 ps
========================== ================== ======================
