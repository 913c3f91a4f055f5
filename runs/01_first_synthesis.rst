First synthesis on the provisional core
=======================================

Run ``r01``, RTL of commit 7dd37b4, synthesis with the settings of ``flow/config.mk`` and placement on the
provisional 192 x 96 um core.

Synthesis gave 96,318 cells: 45,260 in ``u_main``, 45,350 in ``u_checker`` and 5,708 in the top level, for
12,894 um2 including the 24 macros (1,770 um2). The plan had estimated 48,000 cells. The flops match the plan's
estimate (3,696 a copy), so the difference is in the logic. The twelve 64-to-1 map reads, the four read ports of the
retirement map and about 5,000 buffers a copy that ABC inserts make up most of it. ASAP7 has no wide multiplexer
cell, so each 64-to-1 read of a 7-bit entry maps to about 130 two- and three-input cells.

Global placement could not spread the copies at the plan's density::

    [INFO GPL-0019] Utilization:                    89.863 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density 0.9000.

Legalization then failed inside the main fence::

    [ERROR DPL-0017] cannot place instance u_main/_81328_.

Diagnosis: the provisional core was sized from the plan's cell estimate. At the synthesized area the fences are
90% full before any repair buffer is added.

Fix: the outline is set from the synthesized area at the specification's 43% (record ``02_outline_and_placement``). Nothing
in the RTL was cut or padded.
