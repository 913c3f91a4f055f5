Record 18: the final revision's first layout runs and two of its late paths
===========================================================================

The final revision (the move-elimination patches of ``eco/`` on the base RTL) runs the base's flow scripts
unchanged in ``build/flow/final_revision`` (``make drop-synth``, ``drop-place`` and on). This record holds its
first run to global route, the two RTL changes that its paths called for, and the placements after them.

Run r19: the first run to global route
--------------------------------------

Run r19 ran the flow of commit 297e36c on the patches of commit abd6ec5, on 12 threads, beside the closing run r18
(record 17). Its databases were lost with the machine before this record was written; the figures below are the
stages' own log lines as read during the run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Figures
   * - Placement
     - 16,104 um² (48%), worst slack -2.1 ps with ideal clocks (the base: +32.2 ps, run r16)
   * - Clock tree
     - SS setup -35.2 ps; hold +3.5 ps (the corner of that figure was not noted)
   * - Global route, first round
     - no overflow, M2 64% and M3 62% used; SS setup WNS -94.8 ps, TNS -4,214.7 ps; SS hold +4.6 ps, FF hold
       +12.8 ps

The second repair round was stopped, since it ran beside run r18's detailed route and left the machine no free
memory. The worst endpoints at the first round were of two kinds:

- the clock gate enables of the shared-tag entries in ``u_checker`` (``u_shared_tags.g_entry[3,4,5,1].u_entry_gate.u_icg/ENA``,
  -94.8 to -68.2 ps). Each enable was the entry's write, which depends on the move decision (``add``) outside a
  walk and on the walk's 32 tag compares during one, and a clock gate's enable has to be ready earlier than a
  flip-flop's input, at a clock pin that sits early in the tree;
- the free lists' row write counts (``u_checker/u_fp_freelist.write_count[0..2]``,
  ``u_main/u_int_freelist.write_count[0..2]``, -85.4 to -65.4 ps). In the final revision a fill ends with a
  partial row once every free tag has been gathered, and the test for that shifted the gathered tags into the
  128-bit rebuild mask (by the chunk that the gather reads) and ANDed the result, behind the gather's ranking.
  The fill's end also waited for the gather's count.

These are the two places where the final revision adds logic at the end of an existing path. Neither path is in
the base.

The changes (commit 9211a7a)
----------------------------

- Shared-tag entries: each gate now opens from registered state only, for the lowest invalid entry outside a walk
  and for the two entries at the walk count during one. An entry whose gate opens without a write loads a value
  that is never read, because an entry's tag and branch reference are read only while it is valid, and the walk
  fills the cleared table in order, so the entries at and above the walk count are invalid. This is a change of
  function inside the table (invalid entries load other values), not at the ports; the bench's table checks (D1a
  to D1c, D3a, D3b, and the per-cycle check that every integer tag is free once or held with k - 1 entries) pass
  on it.
- Free list: the mask is complete after a gather exactly when every chunk other than the two it reads is full and
  those two held no more than the eight tags it takes. The fullness of the other chunks is worked out from the
  registered mask for each of the 16 chunks the gather may read, and the gather selects one of them and compares
  its own count with 8. The fill's end no longer waits for the gather's count: when every tag is taken no chunk
  holds a free tag, so the gather is empty in that cycle anyway.

The free list's new version was checked against the old by Yosys on the module alone (macro wrapper and clock
gate as black boxes): ``equiv_make``, ``equiv_simple -seq 5``, ``equiv_status -assert`` proved all 1,938
equivalence points. The same script on a copy with ``<= 8`` changed to ``< 8`` left one point unproven and
failed. The shared-tag table is not equivalent by construction and was not put through it.

A first version of the free-list change counted the free tags with an adder tree and compared the count with the
gather's. It was not committed: run r21 showed it 2,606 cells larger than the committed version.

``signoff run signoff/urtica_ren_final.toml --only lock,design,bench`` on the committed patch: 16 of 16 bench
items, ``bench_eliminated_moves`` 2,355, ``restore_cycles`` 4, ``recovery_cycles`` 30. ``--only coverage,mutants`` on
the same patch: lines 99.76% (832 of 834; not ``urn_recovery.sv`` lines 85 and 86), branches 99.36% (311 of 313; not
``urn_recovery.sv`` line 85 and the walk count's saturation at 8 in ``urn_shared_tags.sv``, which only a corrupt
map reaches), mutants 29 of 30 and control mutants 20 of 20. The survivor is the base's (the copy's
``in_ready`` without its ``busy`` term, README, Known weaknesses).

Runs r21 and r22: placement
---------------------------

Both ran ``make drop-synth`` and ``FLOW_THREADS=4 make drop-place`` on the flow of commit d56c6a4, beside the closing
run r20's stages before its detailed route. Placement at 4 threads is not the pinned 12, so these databases are for
judging only; the final revision's layout run has to be made again at 12.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - Run r19 (old patch)
     - Run r21 (adder tree)
     - Run r22 (commit 9211a7a)
   * - Cells after synthesis (``cell_count.py``)
     - 116,353 (synthesis report)
     - 118,287
     - 115,681
   * - Cell area after placement
     - 16,104 um² (48%)
     - 16,321 um² (49%)
     - 16,048 um² (48%)
   * - Worst setup slack at placement
     - -2.1 ps
     - +23.5 ps
     - +13.5 ps
   * - Shared-tag gate enables among the 40 worst endpoints
     - yes (the worst)
     - none
     - none

Run r22's worst endpoints at placement (``report_checks -format end`` on the placed database with placement
parasitics, SS) are the integer free list's staging register in ``u_checker`` (``staged_tag[2][3]`` +13.5 ps,
then ``staged_tag[2][4..6]``, ``[3][3..6]``) and its write counts (+27.0 to +29.0 ps). The worst path runs from
``scan_chunk[0]`` through the chunk window, the first-chunk select, the rank adders and the compaction into
``staged_tag``: the fill's gather, which the final revision does not change. The base's placement in run r20 has
the same kind of endpoint worst (``u_checker/u_int_freelist.staged_tag[7][3]``, +32.2 ps), so after the two changes
the final revision is some 19 ps behind the base on a path they share, at a different thread count. Whether that
is closed by the repair rounds at global route, as the base's is, has not been run yet.

Run r22's clock tree (``make cts`` of the final revision's build on 4 threads, the stage's own report): SS setup
-6.1 ps (TNS -32.3 ps), SS hold -17.4 ps (TNS -87.1 ps), FF hold +0.7 ps, against run r20's -8.6 ps (TNS -18.4 ps),
+6.4 ps and +13.3 ps for the base. Hold is repaired at global route in both.

Its global route on 4 threads, before the first repair round (the stage's own report): SS setup -179.7 ps (TNS
-130,222.5 ps), SS hold -40.2 ps, FF hold -29.9 ps, against run r20's -156.2 ps (TNS -35,205.5 ps), -71.7 ps and
-73.4 ps for the base. The stage was stopped in its repair when run r20's detailed route started, since the route
needs the machine's memory, and it saved no database. Its worst setup is 23.5 ps behind the base's, but its TNS is
3.7 times the base's: more endpoints fail before repair than in the base, which placement's figures did not show.
The stage's end-point list (5 per group) names ``u_checker/u_output_queue.g_entry[0,1].entry_q[48]``, ``[62]`` and
``[55]`` (-179.7 to -159.6 ps), where the base's worst before repair are ``u_main/u_retire_map.parity_error``
(-156.2 ps), ``u_main/u_int_freelist.first_held[3]`` and ``u_main/u_fp_freelist.mapped`` bits. By the output queue's
packing (lane valid bits, then the twelve 7-bit source tags), bits 48, 55 and 62 are bit 2 of lane 2's three source
tags: the in-group forwarding into later lanes' sources, which in the final revision can carry an eliminated move's
tag, itself read from the map by the move's source (the new path of the specification's section Rename stage,
estimated there at 565 ps). The stage was stopped before its paths were reported.

A diagnosis session afterwards (the stage's own global route from run r22's clock-tree database, on 4 threads,
then ``report_checks`` at SS; not a flow stage, and it saved nothing) gave the same 30 worst endpoints' slacks and
the paths. They are lane 2's forwarded source tags in ``u_checker/u_output_queue``, the speculative map entries
(``u_rename_stage.g_entry[N].entry_q``) of both copies and the free lists' read enables (-157.7 ps). The worst path
does not start at the map read: it starts at ``u_checker/u_shared_tags.entry_valid[2]`` and runs through the
table's room signal (the AND of the eight valid bits, 223 ps with its buffer, 554 to 777 ps) into the
eliminate decision, which then selects between the two sets of allocation results for every lane through buffer
trees of fanout 10 (777 to 1,799 ps). Its launch clock is also 46.8 ps later than the capture clock (476.2 ps
against 429.4 ps). The specification's D1 fix asks for the decision to be judged from a registered count; the room
signal is computed from registered valid bits, but not registered itself. A room flag registered from the valid
bits' next state gives the same decision a cycle's flop and takes about five gate levels off this path, and is the
next change to try.

Global-route usage is the base's within 1.3 points on every layer (M2 63.9% against 63.3%, M3 61.4%
against 60.1%), with no overflow in either.

What is open
------------

- The final revision's clock tree, global route, detailed route, ECO, views and ``signoff`` run, at the pinned 12
  threads. Its detailed route needs the machine alone (the base's peaked at 45.3 GB of 47).
