==============================
Urtica-REN integration guide
==============================

Urtica-REN (``urtica_ren``) is the register rename unit that sits between decode and dispatch in each core of the
SoC. It renames one group of up to four micro-ops per cycle onto 7-bit physical tags and offers the group to
dispatch four cycles later at the earliest. Two identical renamers run in lockstep, the checker two cycles behind
the main copy, and a compare unit raises ``flush_req`` when they diverge. The block is one flat hard macro of
263.52 x 131.76 um on ASAP7 with 24 SRAM macros inside, built for 800 MHz at SS. All pins are on the south edge,
where the block abuts the dispatch spine.

Two revisions are delivered. They have the same outline, pins, fences and macro placement, so you can plan the
core around the base and exchange the views later.

======== ================================================================ =======================================
Revision Contents                                                         Built from
======== ================================================================ =======================================
base     Renaming, checkpoints, lockstep compare and recovery.            ``rtl/``
         ``decode_move`` is not read and ``dispatch_eliminated`` is low.
final    The base with integer move elimination.                          ``rtl/`` with the patches in ``eco/``
                                                                          applied to a copy
======== ================================================================ =======================================

Views
=====

The pin-order file and the source constraints are committed. The other views are built from the checkout by the
Makefile and are not committed.

=============== ====================================================== ================== =========
View            File                                                   Target             Source
=============== ====================================================== ================== =========
Pin order       ``flow/pin_order.txt``                                 ``make pin-order`` committed
Constraints     ``constraints/func.sdc``, ``constraints/shift.sdc``                       committed
GDS             ``build/flow/final.gds``                               ``make gds``       built
Netlist         ``build/flow/views/urtica_ren.v``                      ``make views``     built
LEF abstract    ``build/flow/views/urtica_ren.lef``                    ``make views``     built
SDC, ``func``   ``build/flow/views/urtica_ren.sdc``                    ``make views``     built
SDC, ``shift``  ``build/flow/views/urtica_ren_shift.sdc``              ``make views``     built
Liberty         ``build/flow/views/urtica_ren_<corner>.lib``           ``make views``     built
SPEF            ``build/flow/views/urtica_ren_<corner>.spef``          ``make views``     built
Sign-off report ``build/signoff/urtica_ren/report.json``               ``make signoff``   built
=============== ====================================================== ================== =========

``make views`` starts from the routed database and first runs any flow stage whose inputs have changed, so on a
clean checkout it runs the whole flow, which takes hours. The corners in the file names are those of the kit's
libraries.

======== ====== ============= ===============
Name     Corner Conditions    Used for
======== ====== ============= ===============
slow     SS     0.63 V, 100 C setup and hold
typical  TT     0.70 V, 25 C  power
fast     FF     0.77 V, 0 C   hold
======== ====== ============= ===============

Each Liberty file is a timing model of the routed block at one corner, with the clock tree's delay inside its
arcs. The kit has one extraction rule set, so the three
SPEF files hold the same parasitics. The netlist leaves out tap and filler cells, which the GDS contains. The
SRAMs are black boxes in the GDS, because the kit's ``fakeram_32x46`` and ``fakeregfile_32x46`` have no layout.
The abstract blocks each layer that the block uses across its whole area, so route nothing of yours over it.

``urtica_ren.sdc`` is written from the routed database. Its port delays refer to the clock pin of the register
nearest the mean clock arrival, and it carries no driving cells, because your drivers apply at the next level.
``urtica_ren_shift.sdc`` is a copy of ``constraints/shift.sdc``, which finds the mean arrival itself with the SDC
procedures of the ``signoff`` command, so it must be read where that command is installed.

The final revision is built by ``make drop-gds`` and ``make drop-views``, which run the same stages on the patched
RTL in ``build/flow/final_revision``, and its sign-off run is ``make drop-signoff``, whose report goes to
``build/signoff/urtica_ren_final/``. Its views exist only once those targets have run, and the README states how
far the final revision has got.

Pins
====

All 444 pins are on the south edge, on M5, 0.024 x 0.48 um each and centred on M5 tracks (0.048 um pitch). The
floorplan places them in the order of ``flow/pin_order.txt``, which lists them west to east with the span that
each belongs to. Each bus runs from bit 0 in the west, and the buses are packed lane-major (interface
specification, section Encodings and bus packing), so each lane's bits sit together under the spine. The file is
generated by ``flow/pin_order.py``, and CI fails when the two disagree. Coordinates are on the die, whose origin
is its south-west corner.

====== ============== ==== ==================================
Span   x (um)         Pins Spacing
====== ============== ==== ==================================
west   3.2 to 126.7   286  9 or 10 tracks (0.43 or 0.48 um)
centre 128.8 to 134.7 4    about 2 um
east   136.8 to 260.3 154  16 or 17 tracks (0.77 or 0.82 um)
====== ============== ==== ==================================

================= ======================================================================= ==== ======
Group             Ports, west to east                                                     Pins Span
================= ======================================================================= ==== ======
Dispatch          ``dispatch_valid`` to ``dispatch_eliminated``, then ``dispatch_ready``  160  west
Decode            ``decode_ready``, then ``decode_valid`` to ``decode_move``              126  west
Clocks and resets ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``                4    centre
Retire            ``retire_valid``, ``retire_dst_arch``, ``retire_dst_tag``               56   east
Resolve           ``resolve_valid``, ``resolve_mispredict``, ``resolve_ckpt_id``          7    east
Flush and fault   ``flush_req``, ``fault_uncorrectable``                                  2    east
Register port     ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,   71   east
                  ``reg_rdata``
Scan              ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``                   18   east
================= ======================================================================= ==== ======

The dispatch pins lie under the main copy, and the decode inputs end near the centre, where their nets fan out to
both copies. Keep your side of the spine in the same order to avoid crossing the buses in the channel.

Clocks
======

============ ======== ========= ============================================================
Clock        ``func`` ``shift`` Used by
============ ======== ========= ============================================================
``core_clk`` 1.25 ns  10 ns     all functional ports
``reg_clk``  10 ns    10 ns     register port and scan chain 7, asynchronous to ``core_clk``
============ ======== ========= ============================================================

Uncertainty is 40 ps for setup and 8 ps for hold on both clocks in both modes, and the timing carries 5% on-chip
variation (10% on the SRAMs, whose one typical view serves all corners). ``core_clk`` enters at the centre of
the south edge and drives one tree for both copies and the top logic. The tree is held to the targets of the
specification, section Clock tree.

====================================================== =======
Clock tree target, at SS on the routed block           Limit
====================================================== =======
Insertion delay to the latest flop                     450 ps
Skew among the flops of one copy                       100 ps
Skew among all flops of the block                      120 ps
====================================================== =======

Your branch of ``core_clk`` to the block's clock pin must be shorter than the branches to your registers by
the block's insertion delay, so that both sides see the edge together. The port budgets count from the mean clock
arrival at the block's registers, so any difference that remains comes out of them. The measured insertion delay
and skew are in the README, with the run that gave them.

Constraints
===========

The block is timed in two modes, each with its own SDC.

========= ======================================================================= =====================
Mode      Held                                                                    Free
========= ======================================================================= =====================
``func``  ``scan_en`` = 0, ``scan_mode`` = 0                                      ``scan_in``
``shift`` ``scan_en`` = 1, ``scan_mode`` = 1, ``core_rst_n`` = 1, ``reg_rst_n`` = 1 all functional inputs
========= ======================================================================= =====================

An input budget is the part of the cycle that you may use after the clock edge, and an output budget is the part
that your receiver may need before the next edge. Each input is driven by a ``BUFx2_ASAP7_75t_L`` and each output
loads 5 fF. All minimum delays are 0.

============================================================ ============ ========================== ==========
Ports                                                        Clock        ``func``                   ``shift``
============================================================ ============ ========================== ==========
``decode_*`` inputs                                          ``core_clk`` in 500 ps                  in 4 ns
``decode_ready``                                             ``core_clk`` out 500 ps                 out 4 ns
``dispatch_*`` outputs                                       ``core_clk`` out 625 ps                 out 4 ns
``dispatch_ready``                                           ``core_clk`` in 625 ps                  in 4 ns
``retire_*``                                                 ``core_clk`` in 680 ps                  in 4 ns
``resolve_*``                                                ``core_clk`` in 625 ps                  in 4 ns
``flush_req``, ``fault_uncorrectable``                       ``core_clk`` out 560 ps                 out 4 ns
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``      ``reg_clk``  in 4 ns                    in 4 ns
``reg_ack``, ``reg_rdata``                                   ``reg_clk``  out 4 ns                   out 4 ns
``scan_en``, ``scan_mode``                                   ``core_clk`` held at 0                  in 4 ns
``scan_in``, ``scan_out`` (chain 7 on ``reg_clk``)           ``core_clk`` 4 ns, hold only            4 ns
``core_rst_n``                                               ``core_clk`` at most 1 ns from the pin  in 4 ns
``reg_rst_n``                                                ``reg_clk``  at most 5 ns from the pin  in 4 ns
============================================================ ============ ========================== ==========

The resets and the paths between ``reg_clk`` and ``core_clk`` have no hold check, and each crossing is bounded to
1.25 ns. Each exception in the SDC files states its reason beside it.

Power
=====

The block's supply pins are its M9 straps. VDD and VSS run in pairs across the whole die height, 1.6 um wide and
1.6 um apart, one pair every 21.6 um, and the abstract gives their exact positions. Below them M8 runs across the
block, M5 to M7 carry the core grid's straps and M1 and M2 the rails. No signal of the block uses M8 or M9.
Connect your grid to each M9 strap.

The static drop inside the block must stay within 3% of the supply on each rail, counted from the M9 pins. This
is the block's own share. The drop of the SoC grid down to the M9 pins adds to it, so your grid may add at most
the chip's total budget less those 3%. Whether the block meets its share is stated in the README.

The 24 SRAM macros take their supply from a macro grid inside the block (M5 and M7 straps over each macro, tied into
the core grid), so they need no connection from you. The drop limit counts 0.5 mW for each macro. The macros draw
more than that on the sustained workload, and that estimate is given with the block's total power in the README.
Size your grid from the total power, not from the drop limit's macro figure.

Resets, register port and scan
==============================

Each reset pin is active low and asynchronous, and is synchronized in its own domain by two flops before the logic
uses it as a synchronous reset. In ``scan_mode`` both pins bypass their synchronizers. Keep the clock running
while a reset is held.

============== =================== ===========================================================================
Pin            Hold low for        Resets
============== =================== ===========================================================================
``core_rst_n`` 4 ``core_clk``      Both copies, the top-level core logic and all registers. After release both
               cycles              copies rebuild from the reset mapping, and ``decode_ready`` rises about 27
                                   cycles after the pin rises. Retires and resolves are ignored from the reset
                                   until the cycle before ``decode_ready`` rises.
``reg_rst_n``  4 ``reg_clk``       The ``reg_clk`` side of the register port only. The registers keep their
               cycles              values and the core keeps running.
============== =================== ===========================================================================

What each reset does to an access in progress is given in the specification, section Reset of one domain.

The register port is a four-phase request and acknowledge on ``reg_clk``, with a 4-bit address and 32-bit data.
An access typically takes 5 to 6 ``reg_clk`` cycles to acknowledge, and no fixed latency is promised. The
registers hold the lockstep enable, fault injection into the checker and the divergence counters (interface
specification, section Register port). The lockstep enable resets to 1, so checking is on from reset.

Full scan uses 8 chains, each with one bit of ``scan_in`` and ``scan_out``. The clock gates take ``scan_en`` as
their test enable.

====== ============ ================================================
Chains Clock        Flops
====== ============ ================================================
0 to 2 ``core_clk`` ``u_main``, in three stripes from west to east
3 to 5 ``core_clk`` ``u_checker``, in three stripes from west to east
6      ``core_clk`` the top logic
7      ``reg_clk``  the ``reg_clk`` side of the register port
====== ============ ================================================

In ``shift`` both clocks run at 10 ns and each chain shifts on the clock of its flops. The scan flops pass the bit
at their scan input to the next flop inverted, so a chain with an odd number of flops inverts. The stitching stage
prints the length and polarity of each chain and writes the order and polarity of each flop to
``build/flow/scan_chains.txt``. The flop count is in the README.

Retire rule and move elimination
================================

An op taken at dispatch in cycle t must not retire before cycle t+6 (interface specification, section Retire).
The rule holds in both revisions. A group that differs between the copies at the dispatch pins raises
``flush_req`` four cycles later, and an earlier retire would write a faulty tag into both retirement maps, where
the recovery would keep it. While ``flush_req`` is high, retires are applied only in its first two cycles, and
``retire_valid`` must stay low from the third until ``flush_req`` falls. Flush each op that has not retired by
the second cycle, and restart decode after the last retired op (interface specification, section Flush and fault).

In the final revision the rule matters most for eliminated moves, which need no execution and could otherwise
reach the head of your reorder buffer within a cycle or two. The final revision waits for the core's approval
of this retire-side change.

To enable move elimination, drive ``decode_move[l]`` high for each lane that decode flags as an integer register
move. The base revision ignores these pins, and the final revision with ``decode_move`` tied low behaves as the
base. At most one lane of a group is eliminated, the lowest eligible one, and only while the shared-tag table has
room. Which lanes are eligible is given in the specification, section Eligible moves.

``dispatch_eliminated[l]`` is set on a lane whose move was eliminated. That lane's ``dispatch_dst_tag`` is the tag
of its source 0 and no new tag was taken, so issue nothing for it. The tag becomes ready when the producer of the
source writes it, and no write comes from the move. The move still retires like any other op, with the tag that it
was given at dispatch. In the base revision ``dispatch_eliminated`` is always low.

Known misses
============

Until a revision signs off, each check that still fails stands in ``signoff/pending`` with its figure and cause.
The README gives the status of each revision, the measured results against each target and the run that produced
them. Take figures from those two files, since they change with each run.
