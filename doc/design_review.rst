=========================
Urtica-REN design review
=========================

The plan was reviewed against the requirements alone, three ways (ordinary operation, limits, errors and mode
changes, and budgets), by working concrete cases through it, and each finding below was shown with a failing case.
The plan was then fixed, and the fixes are part of the specification. A result reads "planned" until the run that
covers the finding has been made. Bench results are from ``signoff run --only bench`` on the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 29 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - O1
     - ``dispatch_ready`` drops for one cycle behind a plain registered pin stage. The group on the pins is
       overwritten and its tags never return, and holding it instead makes the compared streams differ.
     - high
     - Two-entry pin stage advanced on the live pin, R3 popped on a registered ready, a pin stage per copy, and
       the compare taken after both pin stages.
     - Bench backpressure (random and single-cycle ready drops in mid-stream, every group delivered once, no
       flush), and ten isolated one-cycle drops in the sustained workload, each costing one dispatch cycle and at
       most one cycle of ``decode_ready``
     - passes (bench, frozen RTL)
   * - O2
     - A group loaded into the pin stage in the mispredict cycle r is taken at r+1, and its tags are given out
       again after the head rewinds.
     - high
     - A live mispredict on the resolve pins clears the held and incoming groups, in both pin stages.
     - Bench mispredict (``dispatch_ready`` low at r and high at r+1, with the tag-ownership check)
     - passes (bench, frozen RTL)
   * - O3
     - An 8-tag head buffer after a group with three destinations of a class has no room for a row, and groups with
       four destinations then pass every other cycle.
     - medium
     - Rows of 6 tags, a 12-tag head buffer, and the row read decided with the cycle's pop count.
     - Bench workload (groups with three and four destinations of one class, rate 100%)
     - passes, rate 100% (bench, frozen RTL)
   * - O4
     - With a branch in lane 1, a head saved after the group leaks the tags of lanes 2 and 3, and one saved before
       it hands out lane 0's live tag twice.
     - high
     - Each checkpoint saves each class's head at the branch lane.
     - Bench mispredict (branches in every lane with writes on both sides, every tag mapped, free or in flight
       exactly once)
     - passes (bench, frozen RTL)
   * - L1
     - A mispredict at m+1 reaches the checker after the rebuild and loads a checkpoint over the rebuilt map, so
       the copies leave recovery different.
     - high
     - Resolves and decode transfers dropped from m at T0 and in both delay stages, stream from m+5, and the stream
       aborts any restore.
     - Bench recovery (a mismatch with resolves at m-1, m and m+1, one with a checkpoint parity error)
     - passes (bench, frozen RTL)
   * - L2
     - An upset in the main retirement map after the source was chosen is streamed into both copies, which then
       agree on a wrong mapping.
     - high
     - Both copies stream, each entry is picked by its parity, only an entry bad in both is uncorrectable, and
       parity is checked again on arrival.
     - Bench parity (injected retirement-map errors in the main copy, in the checker, and in one entry of both)
     - passes (bench, frozen RTL)
   * - L3
     - A wrong-path group is offered in the cycle after a mispredict (O2 seen from the interface rule).
     - high
     - As O2.
     - Bench mispredict, as for O2
     - passes (bench, frozen RTL)
   * - L4
     - A core reset while an acknowledge crosses to ``reg_clk`` gives a one-cycle ``reg_ack`` with reset data or a
       torn word.
     - medium
     - The core side's acknowledge and read data clear only once the synchronized request is low, and a request
       during core reset waits.
     - Bench resets and regport (a core reset at each cycle after an acknowledge, and an access in the first
       cycle after each reset)
     - passes (bench, frozen RTL)
   * - L5
     - An injection written right after reset or a recovery lands in a masked idle cycle and is never seen, so a
       start-up self-test fails.
     - medium
     - The mask ends two cycles after ``decode_ready`` rises, and an injection waits while the compare is masked,
       shown pending in ``STATUS``.
     - Bench lockstep (an injection right after reset and after a recovery with decode idle, counted once in
       ``MISMATCH_COUNT``)
     - passes (bench, frozen RTL)
   * - B1
     - Ten checkpoint macros with pin channels need about 142 um in one row against a 92 um fence.
     - high
     - Two rows of five along each fence's north edge, about 66 x 31 um, pins facing channels of at least 6 um.
     - Floorplan check (macros in their fence, legal, pin channels) and global route at the macro channels
     - passes on the placed design (run r02)
   * - B2
     - With the copies as hard partitions, about 445 nets cross the south strip east of the centre against about
       355 tracks.
     - high
     - Flat block with fenced regions, XORs beside the checker's outputs, pins ordered with dispatch under
       ``u_main`` and the inputs at the centre.
     - Global route with no overflow on the trial placement
     - passes, no overflow on the frozen design (run r04)
   * - B3
     - Partitions holding 90% of the content in 80% of the area run near 49% for 43% over the die.
     - medium
     - The flat floorplan gives the partitions' channels to the fences, at about 46% with the die at 43%.
     - Utilization script, per fence and over the die
     - passes, die 43.6%, fences 45.2% (run r02)
   * - B4
     - A 50 ps SRAM clock offset at SS is about 28 ps at FF, which leaves 0 to 5 ps of hold after derates.
     - medium
     - Offset of at least 60 ps at FF (about 100 ps at SS), checked at both corners, and the rest fixed with delay
       cells.
     - Hold at SS and FF on every macro input after the clock tree
     - passes with delay cells, worst 91.2 ps at SS and 7.1 ps at FF on extracted parasitics (run r04)

A second reading of the plan against the requirements gave five more cases. Each was checked on the
specification and, where the part is built, by a bench test on the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 20 12

   * - ID
     - Case
     - Rule or fix
     - Test
     - Result
   * - S1
     - In the final revision a recovery that neither rebuilds nor keeps the shared-tag table either frees a tag
       that a second register still maps, or never frees the tags of flushed moves.
     - The rebuild clears the table and refills it from the duplicate tags in the streamed retirement map, and
       writes every free tag (up to 104 in 18 rows). Specification, section Move elimination.
     - Planned with the final revision (moves retired or flushed before a recovery)
     - not built yet
   * - S2
     - A dispatch unit that raises ``dispatch_ready`` only in answer to ``dispatch_valid`` hangs if the unit
       waits for a ready before it offers a group.
     - ``dispatch_valid`` never waits for ``dispatch_ready``, because the pin stage's own registered room pops
       R3. Interface specification, section Dispatch.
     - Bench dispatch_handshake
     - passes (bench, frozen RTL)
   * - S3
     - Groups held in R3 and T4 at m could still be handed to dispatch during the flush and retired later with
       tags that the rebuild frees.
     - Both pin stages are emptied from m and held empty while ``flush_req`` is high, and the copies' queues are
       emptied at m+5. Interface specification, section Flush and fault.
     - Bench assertion in every run (no ``dispatch_valid`` while ``flush_req`` is high) and a recovery with
       full queues and ``dispatch_ready`` high
     - passes (bench, frozen RTL)
   * - S4
     - An op that retires within a few cycles of dispatch, such as an eliminated move, can write a faulty tag
       into both retirement maps before ``flush_req`` rises, and the recovery then restores the fault.
     - An op taken at dispatch in cycle t retires in t+6 or later. Interface specification, section Retire.
     - Bench assertion on the bench's own retire timing, and the final revision's case in the specification
     - rule added, bench keeps it
   * - S5
     - A 12-tag head buffer whose row arrives two cycles after the read stalls a group of four destinations
       after groups of one, four and four, with the list far from empty.
     - The row is used in the cycle it leaves the macro and the read is decided with the cycle's pop count, so
       12 tags suffice. Specification, section Free list.
     - Bench head_refill (1, 4, 4, 4 and mixed patterns per class, no stall allowed)
     - passes (bench, frozen RTL)

The review also worked through the in-group dependency check, two retiring lanes on one register, checkpoint
release, the input queue, the two-cycle input delay, the port count against the south edge (444 pins on 192 um),
the port budgets at both corners, the allocation loop (estimated at about 650 ps of about 1,170 ps, which the layout did not bear out, as the
specification's section Pipeline gives) and the restore bound
(renaming in r+3 or r+4 against r+5), and found them holding.

Review of the first full pass
=============================

The first routed database and its sign-off run were reviewed against the specification's rules and the copied
limits. Three findings changed the flow's inputs before the next layout run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 20 12

   * - ID
     - Finding
     - Fix
     - Test or run
     - Result
   * - C1
     - ``NUM_CHECKPOINTS`` stayed at 32, although the rule picks the setting whose synthesized count comes
       nearest the planned size, and 24 comes nearer (102,392 against 103,288 cells).
     - Set to 24 in the RTL, model, generated cases and bench. The macros keep their 32 rows. Specification,
       sections Level and regions and Checkpoint store.
     - Bench exhaust (stall at exactly 24 live checkpoints, IDs 21 to 20 across the wrap, a mispredict of ID 23
       with every ID live) and the checkpoint_wrap case; synthesis of run r05
     - passes; 102,392 cells (r05)
   * - C2
     - The die was 263.52 x 133.92 um (1.968:1), while the specification asks for a 2:1 outline, and the
       integrator sees the die.
     - Side margins of 2.16 um and top and bottom margins of 1.08 um give a 263.52 x 131.76 um die around the
       frozen core. The macros keep their places on the M4 track grid. Specification, section Outline.
     - ``scripts/check_floorplan.py`` (die ratio), shown failing on the old die by ``prove_checks_fail.sh``
     - passes on the placed database of run r05
   * - C3
     - The README's layout picture showed the GDS's M3 and M4, in which the fences, macros and channel could not
       be told apart.
     - ``scripts/layout_picture.py`` draws the fences, macros, cell density by fence and the pins.
     - The generator fails on a missing database, an empty fence or a missing macro
     - done

Finding B4 (every SRAM clock at least 60 ps early at FF) is now measured by ``scripts/clock_tree.py`` against the
flops' mean arrival, each pin taken midway between its early and late arrival. On the routed database of run r05,
8 of 28 macro clock pins lead by less than 60 ps (least 47.8 ps), while every macro input holds at FF by at
least 18.9 ps. It stays open in ``signoff/pending`` with the clock tree's skew. On run r06's capped route the least
lead was 66.8 ps (pass); on run r11's clean route, with the ECO round skipped, it is 59.4 ps on 3 of 28 pins, all in
``u_checker`` (misses by 0.6 ps; open in ``signoff/pending``), while the finishing stage reads every macro input
holding at FF by at least 33.2 ps (``runs/11_first_full_route.rst``). On run r12's route, stopped after the router's
pass 10, it is 59.5 ps on 2 of 28 pins, ``u_checker``'s checkpoint macros 2 and 1 (misses by 0.5 ps), and every
macro input holds at FF by at least 42.9 ps (``runs/12_repair_before_route.rst``). On run r13's route, stopped during the
router's pass 23, the least lead is 61.7 ps at FF (pass), every macro input holds at FF by at least 45.9 ps in the
finishing stage, and the pending row is removed (``runs/13_south_strip_square.rst``). Like the timing figures, this
holds for a route that is not finished. On run r16's clean route it was 57.5 ps on 4 of 28 pins, ``u_checker``'s
checkpoint macros 6 and 7 among them (fails), with no pending row. The ECO's clock step (``flow/clock_eco.tcl``)
swaps the clock buffer of an SRAM that leads by less than 64 ps to SLVT, and on run r17, whose database passed ``signoff``,
the least lead is 62.4 ps at FF (pass), with every SRAM input holding at FF by at least 52.1 ps in the finishing
stage (``runs/16_router_patches.rst``).

Review of the final revision
============================

The specification's plan for move elimination was reviewed against the base as built. Four faults were shown
with concrete sequences, and the plan, the interface specification and the model were fixed before the RTL. Each
finding has cases in the specification's test list for the final revision, and the final revision's bench runs
them (run ``moves`` and the per-cycle checks in every run, ``signoff run --only bench`` on the patched RTL, seed 1,
and seeds 2 to 7 outside sign-off).

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 20 12

   * - ID
     - Fault
     - Fix
     - Test
     - Result
   * - D1
     - The shared-tag table counted tags, not owners. Two moves ``mv x11, x10`` in successive groups, a chain
       ``mv x2, x1`` then ``mv x3, x2``, or a rebuild of a tag held by three registers each freed a tag that a
       register still mapped.
     - One entry per eliminated move. A retire whose replaced tag has an entry removes the oldest such entry and
       frees nothing, a mispredict removes the entries of younger moves, and the rebuild writes k - 1 entries for
       a tag held by k registers. A move is eliminated only while an entry is free, judged from the table's
       valid bits at the start of the cycle. Specification, section Move elimination.
     - D1a, D1b (all six orders), D1c, and a per-cycle check that every integer tag is free exactly once or held
       by k owners with k - 1 entries
     - passes
   * - D2
     - ``dispatch_eliminated`` was outside the lockstep compare, so an upset that marks an op as eliminated in
       one copy would be dispatched unexecuted without a mismatch.
     - The four bits are group fields of the compared vector (bits 161:158), through R3, both pin stages and the
       delay line, and fault injection reaches them. Interface specification, section Lockstep compare.
     - D2 (target 1 at bits 158 to 161, target 0 at bits 120 to 123)
     - passes
   * - D3
     - The planned case "a flushed move's tag is free after the rebuild" was wrong, since the source still holds
       the tag.
     - Split into D3a (the source's producer retired: the tag stays the source's and is freed once by the retire
       that replaces it) and D3b (producer flushed too: the tag is free after the rebuild).
     - D3a, D3b
     - passes
   * - D4
     - The planned case retired a move at t+6 after a dispatch fault in t, which breaks the retire rule (retires
       stop from m+2) and cannot be injected at the pins.
     - The move is flushed, older ops retire in m and m+1 (by m+1, the last cycle in which retires are applied),
       and ``retire_valid`` is low from m+2.
     - D4, with injection target 0 on the move's flag in the checker as the fault, because no pin or target
       reaches the main copy's dispatch output
     - passes, with that stand-in
   * - S1
     - Second review: a recovery must rebuild the shared-tag table.
     - The rebuild walk writes the table (D1).
     - D1c, D3a, D3b
     - passes
   * - S4
     - Second review: no retire before t+6.
     - Interface specification, section Retire.
     - Per-op assertion in every run, eliminated moves included
     - passes

Minor points: two retire lanes that replace both owners of one tag in one cycle apply the table in lane order
(case M1), and the interface specification's table of concurrent requests gains that row, a rename that adds an
entry in the cycle in which a retire is checked, and a mispredict drop that meets a retire clear. Recovery stays
at 30 cycles (bench), because each free list streams into its own macro. The allocation loop's reserve with the
table is derived in the specification, section Move elimination.

Two weaknesses of the bench remain. D2 catches eliminated bits that are left out of the compare, but not a
compare that keeps the injected flip and drops the real exclusive-or of those bits, because no input at the pins
makes the copies differ in the eliminated bits alone. Under back-pressure the pins bound a group's rename cycle
only to a window, and where a retire frees an entry inside it the bench takes the elimination decision from the
pins (up to 196 of 1,304 candidates in run ``backpressure``, none in ``workload`` and ``moves``).
