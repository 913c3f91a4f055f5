=========================
Urtica-REN specification
=========================

Urtica-REN is the register rename unit of an out-of-order core. Every cycle it takes one group of up to four
micro-ops from decode, renames their sources and destinations onto 7-bit physical tags (128 per class, one class
for the 32 integer and one for the 32 FP registers) and hands the group to dispatch. For ASIL-D the block holds two
identical renamers. The checker runs two cycles behind the main copy on the same inputs, a compare unit checks
their outputs every cycle, and a divergence flushes the core's pipeline and rebuilds both copies from their
retirement maps. The block is built on ASAP7 for 800 MHz at SS (0.63 V, 100 C).

The ports, the protocol and the registers are specified in the interface specification. Every figure in this
document is an estimate, worked out from the arithmetic shown or from the kit's views, and measured results are
added with the run that produced them.

Level and regions
=================

The block is implemented flat as one sign-off level, ``urtica_ren``. The two copies stay as hierarchy in the
netlist and are placed in fenced regions, so every net can still route over a fence. This matters for the buses
that fan out from the south edge to both copies and for the compare buses that span the block.

.. list-table::
   :header-rows: 1
   :widths: 14 16 34 16 20

   * - Instance
     - Module
     - Region
     - Cells (estimate)
     - Macros
   * - ``u_main``
     - ``urn_renamer``
     - west fence
     - 21,500
     - 10 ``fakeram_32x46``, 2 ``fakeregfile_32x46``
   * - ``u_checker``
     - ``urn_renamer``
     - east fence
     - 21,500
     - the same
   * - top logic
     - ``urtica_ren``
     - south strip and centre channel
     - 5,000
     - none

The base revision has 102,392 cells after synthesis and 24 macros. The plan's first estimate was 48,000 cells;
the synthesized count is about twice that, because ASAP7 has no wide multiplexer cell and each of the twelve map
reads and four retirement-map reads becomes a tree of small cells (section Outline). The final revision adds integer
move elimination inside the allocation loop of each copy (about 8% more cells, as 52,000 is to 48,000) and is built
from an RTL patch with the same outline, fences, pins and macro placement. Buffers that repair and clock-tree synthesis add to a copy's nets join that copy's fence
before each legalization.

The counts above are those of the sizing runs. Since run r09 the flow keeps synthesis and repair off the AND-OR
and OR-AND cells whose single-finger pins carried most of the detailed router's markers, and maps with ORFS's
area script (``flow/dont_use.txt`` and ``flow/config.mk``, run record 09). The base then synthesizes to 108,446
cells and 13,491 um² with the macros, and starts placement at 42.8% of the core, 44.3% and 44.4% of the fences.

``NUM_CHECKPOINTS`` sets the checkpoint count. The accepted range is 24 to 32 and the design uses 24, the setting
whose synthesized cell count comes nearest the planned size. Checkpoint IDs are 5 bits wide at every setting, and
the ten checkpoint macros keep their 32 rows.

Rename model
============

The model follows Pipelined and Out-of-Order Execution (the passages on register renaming in the Tomasulo
algorithm and on state snapshots) and Séquencement et exécution, section on superscalar pipelines (the MIPS R10000
decode and rename stage). The physical register file is merged, so an architectural register and its renamed
copies share one tag space per class, and no separate commit copy of the data exists.

Each copy holds four structures.

* The speculative map holds the current tag of each of the 64 architectural registers (448 bits of flops). A group
  reads it through 12 read ports and writes up to four entries.
* Each class has a free list, a circular FIFO of tags. Renaming pops new tags at the head and retiring pushes old
  tags at the tail.
* A checkpoint is a copy of the speculative map after a branch, plus the two free-list heads at that point. A
  mispredict restores both and so returns every tag allocated after the branch to its free list.
* The retirement map holds the committed tag of each architectural register. A retiring op replaces its
  register's entry and frees the tag it replaces.

A destination always gets a new tag, integer register 0 included. Sources take the tag of the youngest earlier
lane of the same group that writes the same register, otherwise the speculative map entry. The exact behaviour at
the ports (tag order, checkpoint IDs, what a mispredict discards) is given in the interface specification,
section Rename behaviour, and the reference model in the testbench implements it.

Per class, the 128 tags are always split between three sets: the 32 tags in the retirement map, the tags
allocated to ops that have not retired, and the free tags (on the list, or freed and on their way to the tail).
This split bounds the free-list size in section Free list.

Pipeline
========

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Stage
     - Where
     - Work
   * - T0
     - top
     - I/O flops capture decode, retire, resolve and ``dispatch_ready`` every cycle. T0 feeds ``u_main`` and the
       checker's two-stage delay line.
   * - R1
     - copy
     - Input queue of decode groups, 4 entries. The in-group dependency check and the per-class destination
       counts are computed as a group is written and kept with it.
   * - R2
     - copy
     - Rename: 12 map reads, in-group selects, free-list pop of up to four tags per class, checkpoint allocation,
       map write. The next group reads the map that this one wrote.
   * - R3
     - copy
     - Output queue, 2 entries, popped on ``out_ready``. The checkpoint staging register is written into the ten
       macros.
   * - T4
     - top
     - Dispatch pin stage, 2 entries, advanced on the live ``dispatch_ready`` pin and cleared by a live mispredict
       on the resolve pins. The checker has its own pin stage on the delayed inputs.

A group taken at the decode pins in cycle t is in T0 at the end of t, written into R1 at the end of t+1, renamed
in t+2, held in R3 in t+3, loaded into T4 at the end of t+3 and valid at the dispatch pins in t+4. The decode to
dispatch latency is therefore 4 cycles, and a group reaches the pins 2 cycles after it is renamed.

R2 renames a group only when each class's head buffer holds at least the group's destinations of that class that
take a new tag, a checkpoint is free if the group has a branch, and R3 has room. Otherwise the group waits in R1.

The allocation loop (map flops, read muxes, bypass from the previous group, in-group selects, pop from the
head buffer flops, map write) closes in one cycle. It must keep at least 100 ps of setup margin at SS in the base
revision, because the final revision adds a second forwarding level on the same path. About 1,170 ps are
available (1,250 ps less 40 ps uncertainty and the flop's setup and clock-to-Q). Laid out, the loop's cells and
wires take nearly all of it once the clock tree's skew counts, because the free lists' fetch flop, where its worst
paths start, is clocked 40 to 60 ps after the map flops. The flow therefore holds the loop's registers to the reserve
in every repair, and the base's layout keeps +109.2 ps at SS on the loop (run r27).

Queue depths
------------

The input queue is sized from the ``decode_ready`` round trip. The copy's ``in_ready`` is registered in the top to
drive ``decode_ready``, and a transfer at the pins reaches the copy one cycle later through T0. In cycle c, with n
groups held at the start of c, the groups that can still arrive without a further grant are:

* the group arriving in c (``in_valid``, taken at the pins in c-1 and granted by ``in_ready`` in c-2),
* the group arriving in c+1, granted by the copy's ``in_ready`` in c-1 (g, a register),
* the group arriving in c+2, which this ``in_ready`` grants.

With no pop counted, ``in_ready`` = (n + ``in_valid`` + g + 1 <= depth). Every term comes from a register or from
T0, so the rename stall stays off the path into the ``decode_ready`` register. At full rate a group is written at
the end of each cycle and renamed in the next, so n = 1 and ``in_valid`` = g = 1 in every cycle. Full rate then
needs depth >= 4, and 4 entries are used (4 x 173 bits, the group and its dependency results). After a single
rename stall the held groups drain within a cycle, so a stall of one cycle holds ``in_ready`` low for at most one
cycle.

The output queue is sized from the ``out_ready`` round trip. ``out_ready`` is a top register that is high when the
two-entry pin stage will hold at most one group at the end of the cycle, counting the live ``dispatch_ready``, so
the pin stage never overflows. R2 checks for room in R3 from R3's registered count only, which keeps ``out_ready``
out of the allocation loop. At full rate R3 holds one group at the start of every cycle (renamed in the cycle
before and popped in this one), so R2 needs depth >= 2 to keep renaming, and 2 entries are used (2 x 154 bits).
A one-cycle drop of ``dispatch_ready`` then costs one cycle at dispatch and one rename cycle, and nothing more.

Units
=====

Every unit is one module in one file in ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Contents
   * - ``urtica_ren``
     - Top: the units below, the reset synchronizers and both copies.
   * - ``urn_io_stage``
     - T0, the I/O flops under the input pins. Drops decode transfers and resolves while ``flush_req`` is high,
       and retires and resolves during the reset rebuild.
   * - ``urn_delay_line``
     - The checker's two input stages, with the input-bit injection.
   * - ``urn_pin_stage``
     - T4, one per copy.
   * - ``urn_compare``
     - Two-cycle delay of the main copy's compared vector, the XORs, the output-bit injection and the registered
       reduction.
   * - ``urn_recovery``
     - Recovery sequencer, rebuild select, ``decode_ready`` and the compare mask.
   * - ``urn_registers``, ``urn_event_counter``
     - Registers and counters, core side of the register port.
   * - ``urn_reg_port``
     - ``reg_clk`` side of the register port.
   * - ``urn_renamer``
     - One copy: the units below and their connections.
   * - ``urn_input_queue``
     - R1, 4 entries, ``in_ready``, and the in-group dependency check on entry.
   * - ``urn_rename_stage``
     - Speculative map, 12 reads, in-group selects, allocation, map write, checkpoint staging data.
   * - ``urn_freelist``
     - One class: free-list macro, head buffer of 12 tags, tail buffer with masked row writes, head restore from a
       checkpoint, rebuild of the free rows.
   * - ``urn_output_queue``
     - R3, 2 entries.
   * - ``urn_checkpoint_store``
     - Allocation and release of checkpoint IDs, staging register, ten checkpoint macros, head pointers in flops,
       restore and its parity check.
   * - ``urn_retire_map``
     - Retirement map with parity, four retiring lanes, freed tags, stream and rebuild ports.
   * - ``urn_shared_tags``
     - Final revision only: the shared-tag table, the lane-order check of the freed integer tags, the
       mispredict drop and the rebuild walk (section Move elimination).
   * - ``urn_checkpoint_ram``, ``urn_freelist_ram``
     - Wrappers of ``fakeram_32x46`` and ``fakeregfile_32x46``.
   * - ``urn_clock_gate``, ``urn_sync``, ``urn_reset_sync``
     - Wrappers of the ICG cell, the two-flop synchronizer and the reset synchronizer.
   * - ``urn_reset_set``, ``urn_reset_clear``
     - Reset gates of the retirement map's parity bits, kept as modules through synthesis (section Clocks, resets
       and modes).

Memories
========

Checkpoint store
----------------

A checkpoint holds the 448-bit map after the branch's own lane. It is spread over ten single-port
``fakeram_32x46`` macros, one row per checkpoint ID, so rows 24 to 31 are never written or read. Macro k holds
map bits 45k to 45k+44 in row bits 44:0 and even parity in bit 45, so macro 9 holds bits 405 to 447 and two zero
bits. The map is computed in R2 into a 448-bit
staging register and written into the ten macros in R3. A branch reaches dispatch two cycles after R2, one cycle
after its write, so a resolve never names a checkpoint whose write is still pending. A restore read in the same
cycle as a staging write wins and the write is dropped, since that write belongs to a checkpoint the mispredict
releases.

The heads of both free lists at the branch lane are kept per checkpoint in flops (24 x 2 x 8 bits), so a restore
has them in its first cycle. The head at the branch lane is the group's starting head plus the class's
destinations in lanes 0 up to and including the branch lane. Saving it at a group boundary instead would leak the
tags of the lanes after the branch or hand out a live tag twice.

IDs are allocated in order and wrap from 23 to 0. A correct resolve marks its checkpoint released, and the oldest
pointer passes released checkpoints, so an ID is reused only after every older one is released. A branch group
waits in R1 while all 24 IDs are allocated and not reclaimed. A mispredict releases its checkpoint and every
younger one by moving the allocation pointer back.

Free list
---------

Each class has one ``fakeregfile_32x46`` (1R1W with a bit write mask). A row holds 6 tags of 7 bits in bits 41:0,
slot s at row s/6 and position s%6, and bits 45:42 are zero. The list has 32 x 6 = 192 slots. Head and tail are
8-bit slot indices modulo 192.

The tail never overwrites a slot that a restore can still rewind to. A restore rewinds the head to the head saved
in a checkpoint that is not yet released, and the oldest such checkpoint has the lowest saved head. While that
branch is unresolved, no younger op can retire, so none of the tags allocated after the saved head has been freed
again, and each tag between the saved head and the tail is there once. None of them is in the retirement map, so
at most 128 - 32 = 96 tags per class lie between the oldest saved head and the tail, counting the tags still on
their way to the tail. 192 slots are twice that, so the tail stays at least 96 slots behind the oldest saved head.

The head buffer holds 12 tags in flops, and only these tags count as available for the stall check. Each cycle it
pops the group's tags in lane order and takes the row that the macro shows if the whole row fits after that pop,
then reads the next row in the same cycle. A row that does not fit stays on the macro's output, since the macro
holds read data until its next read, so the read enable of each cycle depends on that cycle's pop count. The size
follows from two cases.

* Sustained rate. When a row does not fit, the buffer holds more than C - 6 tags after the pop, so at least C - 5
  for the next group. When it does fit, the buffer holds at least 6. Four tags per cycle therefore need
  C - 5 >= 4, or C >= 9. With the earlier 8-tag buffer, a group with three destinations of a class followed by two
  with four leaves 3 tags and stalls a list that is far from empty.
* Restore. The buffer is emptied and refilled from the restored head by two reads in a row, which bring at most
  6 + 6 tags when the head is row aligned. With C = 12 both rows always fit, and the buffer holds at least
  12 - 5 = 7 tags once both have arrived. Renaming resumes with the first row alone when it holds enough tags.

Reserving room when the read is issued, instead of when the row arrives, would need C >= 13, because the buffer
must then assume no pop in the cycle the row arrives. With 12 tags that rule stalls a group of four destinations
after groups of one, four and four. C = 12 is used with the rule above (2 x 12 x 7 = 168 flops per copy).

The free-list read enable is the one macro input that arrives late in the cycle, after the allocation loop (see
section SRAM clock offset).

A tail buffer collects the freed tags (up to four per cycle per class, in retire lane order) and writes each cycle
as many as fit into the tail row, using the write mask, so no tag waits for a full row. A freed tag reaches the
head buffer no earlier than about four cycles after its retire, so a list that runs short stalls renaming even
while retires free tags. When the list holds fewer tags than the head buffer can take, a row that reaches past the
tail is only partly valid, and the partly valid row is read again once the tail has written it. A read of a row
that is written in the same cycle returns old data, and the design never uses that data.

After reset and after every rebuild each list holds the 96 tags that are not in the retirement map, in ascending
order, at slots 0 to 95 (head 0, tail 96). After reset these are tags 32 to 127.

Retirement map
--------------

The retirement map holds 64 entries of {parity, tag} with even parity, 512 flops, reset to tag i%32 for entry i.
Up to four lanes retire per cycle in lane order. Each replaces its register's entry and frees the previous tag,
and when two lanes write one register, the later lane frees the earlier lane's tag. A parity error on an entry
read for freeing starts a recovery. The map also streams its entries to the top and takes rebuild entries during a
recovery (section Recovery).

Storage per copy
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Storage
     - Flops
     - Macros
   * - Input queue, 4 x 173 bits
     - 692
     -
   * - Speculative map, 64 x 7
     - 448
     -
   * - Checkpoint staging register
     - 448
     -
   * - Checkpoint heads, 24 x 2 x 8
     - 384
     -
   * - Checkpoint maps, 10 macros of 32 rows of 46 bits, 24 rows used
     -
     - 10 ``fakeram_32x46``
   * - Retirement map, 64 x 8
     - 512
     -
   * - Free lists: head buffers, tail buffers, pointers
     - about 320
     - 2 ``fakeregfile_32x46``
   * - Rebuild marks, 2 x 128
     - 256
     -
   * - Output queue, 2 x 154 bits
     - 308
     -
   * - Control (checkpoint pointers and released bits, restore and rebuild state)
     - about 100
     -
   * - Total (estimate)
     - about 3,500
     - 12

The top holds about 1,750 flops (estimate): T0 (185), the checker delay line (2 x 185), two pin stages
(2 x 310), the two-cycle delay of the main copy's compared vector (2 x 158), and the register block, sequencer
and rebuild select (about 250).

Restore
=======

A mispredict resolve at the pins in cycle r restores the map and both heads from checkpoint c. The main copy sees
the resolve in r+1. The checker does the same two cycles later.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - r
     - The resolve is at the pins. The pin stage drops the groups it holds and the group arriving from R3, except a
       group taken at the pins in r. The decode transfer of cycle r is discarded.
   * - r+1
     - The copy sees the resolve. ``out_valid`` is low and every group in R1, R2 and R3 is discarded. The ten macros
       are read at row c, the saved heads come from flops, the allocation pointer returns to c, and each free list
       empties its head buffer and moves its read pointer to the restored head. Decode may send the first
       correct-path group.
   * - r+2
     - The map is loaded from the macros and the parity of each row is checked. Each free list reads its first
       head row. The first correct-path group reaches R1.
   * - r+3
     - Each free list takes its first row and reads the second. The first correct-path group is renamed if the
       first row of each list holds enough tags for it.
   * - r+4
     - Each free list takes its second row. The group is renamed now if it was not renamed in r+3. The limit is
       r+5.
   * - r+5 or r+6
     - The group is valid at the dispatch pins (``restore_cycles`` = 3 or 4).

A mispredict on an older checkpoint during r+1 to r+3 restarts the sequence from its own resolve cycle. Retires and
frees continue throughout. A parity error on a restored row starts a recovery, also when an older mispredict
restarts the restore in r+1 to r+3.

Lockstep and compare
====================

Every input that ``u_main`` sees in cycle t reaches ``u_checker`` in t+2 through two register stages in the top,
so the checker sees the same sequence two cycles later. The checker has its own pin stage, advanced on the delayed
``dispatch_ready`` and cleared by the delayed resolve. After reset, after a rebuild and in any idle cycle a copy
changes no state, so the checker's two extra idle cycles keep the copies equal.

The compare takes the main pin stage's outputs two cycles late and the checker pin stage's outputs: every dispatch
field except ``dispatch_eliminated``, the copy's ``in_ready``, and each copy's two parity-error flags (158 bits,
packed as given for the ``INJECT`` register in the interface specification). The final revision compares
``dispatch_eliminated`` as well (section Move elimination). The group fields are compared only
in cycles in which either copy offers a group, because an empty entry keeps stale data that a recovery can leave
different in the two copies. The flip of injection target 1 is applied after that gating, so an injected bit is
compared in the cycle it is applied, whether or not a group is offered. The XORs sit beside the checker's
outputs, and only their reduction crosses the channel, into a register. A registered mismatch in cycle m-1 sets
``flush_req`` at the end of that cycle, so m is the first cycle with ``flush_req`` high. The copies'
parity-error flags are registered in the same way and start a recovery also when the compare is disabled.

The compare is masked from m (and from reset) until two cycles after ``decode_ready`` rises, because both copies
leave a rebuild in the same cycle and the checker's outputs differ from the delayed main outputs for those two
cycles. It is also masked while the ``CTRL`` lockstep enable is 0.

Recovery
========

Recovery runs in both copies at once, commanded by the top's sequencer. Cycle m is the first cycle with
``flush_req`` high, and m-1 is the compared divergence, the cycle in which the registered mismatch or parity flag
starts the recovery.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - m
     - ``flush_req`` is high and ``decode_ready`` low. Both pin stages are emptied. Decode transfers and resolves
       are dropped at T0 and in both checker delay stages from here on, and retires still pass.
   * - m+1
     - Last cycle in which the core may retire.
   * - m+2, m+4
     - The main copy, then the checker, applies the last retire. Both retirement maps are final after m+4.
   * - m+5
     - ``rebuild_start`` to both copies aborts any restore, empties the queues, releases every checkpoint and stops
       renaming.
   * - m+5 to m+8
     - Both copies stream their 64 entries with parity, 16 per cycle, integer first. The top takes each entry from
       the main copy unless its parity is bad, then from the checker. An entry bad in both raises
       ``fault_uncorrectable``.
   * - m+6 to m+9
     - Both copies receive the picked entries, check their parity, write them into the speculative and retirement
       maps and mark the mapped tags.
   * - m+8 to m+25
     - Each copy writes 16 rows of free tags per class, integer from m+8 and FP from m+10. The final revision
       writes up to 18 integer rows (section Move elimination).
   * - m+26, m+27
     - Head buffers are fetched, two rows per class.
   * - m+28
     - Both copies report ready (``rebuild_busy`` low).
   * - m+29
     - ``flush_req`` falls and ``decode_ready`` rises.
   * - m+31
     - The compare is unmasked.

``recovery_cycles`` is then (m+29) - (m-1) = 30, against the limit of 38, which leaves 8 cycles of margin. The
row writes dominate. Fetching the head rows as soon as rows 0 and 1 are written would save two cycles.

Streaming from both copies and checking parity per entry means that an upset in either retirement map after the
divergence is still corrected, and only an entry bad in both copies is uncorrectable. Parity is checked again on
arrival. A parity error reported from m+7 on can only come from an arriving rebuild entry, and it restarts the
stream at step m+5 with ``flush_req`` still high, so the entry is streamed again and picked by its parity. An
error reported before m+7 comes from a restore or from freeing old state, both of which the stream replaces, and
is ignored. The sequencer ends a recovery no earlier than m+12, which leaves room for the error of the last
arriving entry.

``fault_uncorrectable`` stays high until a core reset. The unit then stays halted with ``flush_req`` high,
``decode_ready`` low and ``dispatch_valid`` low, and the register port still works.

After a core reset the same rebuild runs from the reset retirement map (register i of each class on tag i), from
the step at m+5 on, with ``flush_req`` low. ``decode_ready`` rises about 27 cycles after the reset pin is released
(estimate, two of them in the synchronizer).

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``core_clk``
     - ``core_clk``
     - 1.25 ns
     - 10 ns
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns

Uncertainty is 40 ps for setup and 8 ps for hold on every clock in both modes. Setup is signed off at SS, and hold
at SS and FF, with 5% derates. No clock is divided.

The modes are ``func`` (``scan_en`` = 0, ``scan_mode`` = 0) and ``shift`` (``scan_en`` = 1, ``scan_mode`` = 1).
Clock gates (ICG cells behind ``urn_clock_gate``) gate every register bank with an enable, and their test enable is
``scan_en``.

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins. Each is synchronized in its own
domain by ``urn_reset_sync`` and used as a synchronous reset, because the ASAP7 scan flops have no asynchronous
reset. In ``scan_mode`` the pin bypasses the synchronizer.

The parity bit of each retirement map entry takes its reset through a gate of its own (``urn_reset_set`` or
``urn_reset_clear``, by the bit's reset value), which synthesis keeps as a module. The fault injection flips that
bit, so its next state holds its own state in both polarities, and synthesis merged the reset into that logic as
``w | ~w``. Real gates give the reset value, but a four-state simulation of the netlist cannot, and the unknown
reached ``decode_ready``. This is the second change to the base RTL after freeze. It adds 62 cells to the
synthesized netlist.

The register port crosses between the domains with a four-phase handshake. ``reg_req`` is captured on
``reg_clk`` and crosses to ``core_clk`` on a two-flop synchronizer while the address and data are held. The
registers live in the core domain. The core side's acknowledge crosses back the same way, with the read data held
in a core register while it is high, and the ``reg_clk`` side drives ``reg_ack`` and ``reg_rdata``.

Reset of one domain
-------------------

A core reset alone resets both copies, the top's core logic, the sequencer and the registers. While it lasts and
until the reset rebuild ends, ``decode_ready`` is low, ``dispatch_valid``, ``flush_req`` and
``fault_uncorrectable`` are low, and retires and resolves are ignored. T0 drops them while the sequencer is
active with ``flush_req`` low, which ends in the cycle before ``decode_ready`` rises, so a retire or resolve in
the cycle in which ``decode_ready`` rises acts. A register request that arrives during the
core reset waits with ``reg_ack`` low and is served once the reset ends. A handshake already acknowledged when the
core reset arrives completes with the data it captured, because the core side's acknowledge and read-data register
clear only once the synchronized request is low.

A register port reset alone resets the ``reg_clk`` side: the request capture, the acknowledge synchronizer and the
``reg_ack`` and ``reg_rdata`` flops. The registers and the rest of the unit keep running. A handshake in progress
is abandoned on the ``reg_clk`` side, the core side lowers its acknowledge once it sees the request low, and the
``reg_clk`` side starts no new request until that acknowledge has fallen.

Scan
====

Full scan uses 8 chains: 3 in each copy, 1 in the top's core domain and 1 in the ``reg_clk`` domain. No chain ends
on the first stage of a synchronizer. At about 1,200 flops per copy chain and 1,700 in the top's core chain
(estimate), a full load takes about 17 us at 100 MHz. The top chain is the longest, and moving part of the top's
flops onto the copy chains balances them if test time matters. ``scan_in`` is unread and ``scan_out`` tied low in
the RTL, and the chains are stitched after synthesis.

Floorplan
=========

Outline
-------

The outline is a 2:1 rectangle with the long edge south, set at base RTL freeze from 43% utilization (standard
cells after scan insertion plus macros, over the core area). The frozen netlist, with 32 checkpoints, had 103,288
cells and 13,591 um² with the 24 macros, and the outline was set from it. The sizing review then set
``NUM_CHECKPOINTS`` to 24, whose netlist has 102,392 cells (896 fewer) and 13,452 um² with the macros
(1,566 um²). The scan swap replaces 9,253 ``DFFHQNx1`` (0.2916 um²) by ``SDFHx1`` (0.3645 um²), which adds
675 um², so standard cells and macros take 14,127 um². The outline was kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Value
     - Basis
   * - Area needed at 43%
     - 33,221 um²
     - 14,285 / 0.43
   * - 2:1 core at that area
     - 257.8 x 128.9 um
     -
   * - Frozen core
     - 259.2 x 129.6 um
     - rounded up to the 2.16 um grid of rows and M4 pin tracks
   * - Die
     - 263.52 x 131.76 um (34,721 um²)
     - core with margins of 2.16 um east and west and 1.08 um north and south, so that the die is 2:1 too
   * - Utilization at freeze
     - 42.5%
     - 14,285 / 33,592
   * - Utilization with 24 checkpoints
     - 42.1%
     - 14,127 / 33,592
   * - Final revision
     - about 45.5%
     - about 8% more cells in the copies' allocation loop (about 1,000 um²)

The plan's first estimate was 48,000 cells and a 192 x 96 um core. The synthesized design has about twice the
cells at the same flop count, because ASAP7 has no wide multiplexer cell and the twelve map reads and the four
retirement-map reads each become trees of small cells. The runs that set the outline are described in the run
records (first synthesis, and outline and first placement).

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Region
     - Place (um, core coordinates)
     - Contents
   * - south strip
     - x 0 to 259.2, y 0 to 10
     - I/O flops under their pins, the checker's delay line, both pin stages, compare, recovery sequencer and
       rebuild select, the register port near its pins
   * - ``u_main`` fence
     - x 0 to 125.6, y 10 to 129.6
     - main copy with its 12 macros
   * - centre channel
     - x 125.6 to 133.6, y 10 to 129.6
     - clock entry and routing only
   * - ``u_checker`` fence
     - x 133.6 to 259.2, y 10 to 129.6
     - checker copy, mirrored about the channel

Each fence is 125.6 x 119.6 um (15,022 um²) and the fences are 8 um apart, above the 5 um that the safety concept
asks. The top-level logic is fenced in the south strip, because global placement did not converge with free cells
around the two exclusive fences, so the centre channel holds no cells. On the placed database of the outline run
the die is 43.6% utilized and each fence 45.2% (cells added by repair included). A project script checks the gap
and every copy cell's fence on the placed and routed layout.

Macros
------

``fakeram_32x46`` is 6.08 x 11.2 um and ``fakeregfile_32x46`` 6.08 x 16.8 um, both with their pins on the left
edge on M4. In each copy the ten checkpoint macros stand in two rows of five along the north edge of the fence.
Each macro has a channel of about 7 um on its pin side, so a row is about 5 x (6.08 + 7) = 65.4 um wide, and the
two rows with the space between them are about 31 um deep. Ten macros in one row would need about 142 um, more than the
fence's width. The macros are placed R0 and MY so that the pins face the channels, which hold the macros' hold
buffers and at least 6 um of routing. The two free-list macros sit on the fence's outer edge, mirrored so their
pins face the logic.

Inside each fence the speculative map and its read muxes are in the centre, the checkpoint staging between the map
and the macro rows, the input and output queues along the south edge, and the retirement map and rebuild logic on
the side toward the channel.

Pins
----

All 444 pins are on the south edge, an average pitch of about 0.58 um over 259.2 um. Each bus keeps its own bit
order, lane-major, to match the dispatch spine that the block abuts. From west to east they are the dispatch bus and
``dispatch_ready`` under ``u_main``, ``decode_ready`` and the decode bus, clocks and resets at the centre, then
retire, resolve, ``flush_req`` and ``fault_uncorrectable``, the register port and scan. With dispatch under the
main copy and the inputs at the centre, the buses that fan out to both copies leave the strip near the channel, and
the flat floorplan lets them route over the fences.

SRAM clock offset
-----------------

The macro views have one typical corner (hold and setup 50 ps on every input, clock to output 218 ps), so the
figures in this section are estimates. The macro clock pins are clocked early. At FF the macro clock must arrive at
least 60 ps before the clock of the flops that drive the macro, which covers the 50 ps hold and the 8 ps hold
uncertainty before any data delay counts. The flop's clock to Q and the wire (about 30 ps at FF) remain as the hold
margin. Clock-tree delay at FF is about 0.56 of its value at SS, so the offset is about 60 / 0.56 = 107 ps at SS.
The clock tree targets that offset, hold is checked at both corners, and any violation that remains is fixed with
delay cells in the pin channels.

The offset costs the write paths into the macros and helps the read paths. A flop-to-macro path at SS has about
1,250 - 107 - 50 - 40 = 1,053 ps less the flop's clock to Q. The latest of these is the free-list read enable,
which follows the allocation loop and a compare of the cycle's pop count. Macro read data leaves at
about -107 + 218 = 111 ps, which leaves about 1,100 ps, less the flop's setup, for the restore path into the
map flops.

Clock tree
----------

``core_clk`` enters at the centre of the south edge and is built as one tree for both copies and the south
strip. Behind the stock builder's tree, each gate group (or leaf net) that reaches its flops early is delayed by a
chain of buffers toward the latest group's mean, which brings the skew within a copy and across the block to
the targets below at the cost of insertion delay. Its targets are set at SS, on the routed database, and measured by a project script
(``scripts/clock_tree.py``) for the flops of each copy, the top-level flops and the whole block. The global router
routes a leaf net (one that reaches flops) as a signal, so after the global route each leaf net whose flops see more
than 50 ps of clock slew at SS has its buffer moved among them or split in two, which keeps every clock pin within
the 60 ps at TT that sign-off allows (41.6 ps on run r27).

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Target
     - Limit
     - Basis
   * - Insertion delay, latest flop
     - 450 ps
     - The integrator balances its own branch to this latency. With 5% on-chip variation on that branch, the
       cross-boundary paths lose about 22 ps, about half the 40 ps setup uncertainty.
   * - Skew among the flops of one copy
     - 100 ps
     - The longest paths inside a copy (the restore path into the map flops and the free-list read enable,
       section SRAM clock offset) were planned with about 100 ps of reserve, and skew between their
       registers comes straight out of it.
   * - Skew among all flops of the block
     - 120 ps
     - The compare and pin-stage paths between the copies and the south strip have a whole cycle and at most
       about 500 ps of logic and wire, so they allow more skew. At FF the same tree skews about 0.56 times as
       much (67 ps), which hold repair covers with delay cells on those paths.
   * - Lead of every SRAM clock pin on the flops' mean, at FF
     - 60 ps
     - Section SRAM clock offset.

The tree is built and trimmed on estimated wires. On the routed database, the ECO stage brings forward a branch
that the route made late: in a copy or the block whose skew passes its limit less 10 ps, every clock buffer, inverter
and clock gate whose registers all arrive in the upper half of the limit's window is swapped from LVT to SLVT, as is
the clock buffer of an SRAM that leads the flops' mean at FF by less than 64 ps. The two flavours of a cell have
the same outline and pins, so no wire changes. The swaps are kept only if hold still passes at both corners and the
setup repair that follows brings setup back.

Power
=====

Rails are on M1 and M2 with straps on M5 to M7, and M8 and M9 carry the straps over the whole block. Each
macro has M5 straps across its M4 supply pins and M7 straps of its own up to M8, and an M8 pair crosses each
free-list macro and each row of checkpoint macros, because the macros draw about three quarters of the block's
power. The block's
supply pins are its M9 straps, and signals never use M8 or M9. The static drop is at most 3% per rail, counted from
the M9 supply pins with 0.5 mW for each SRAM macro (12 mW for the 24). The block is one level, so this limit is its
own share, and the drop in the SoC grid above the M9 pins adds to it.

Move elimination
================

The final revision eliminates integer register moves. A move that decode flags in ``decode_move`` takes the tag
of its source instead of a new one, needs no execution, and is reported in ``dispatch_eliminated``. The revision
is built from the RTL patch in ``eco/`` on the frozen base, with the same ports, outline, fences, pins and macro
placement. The rules in this section hold in the final revision only. The base revision behaves as if
``decode_move`` were always low.

Eligible moves
--------------

Lane l of a group is a move candidate when ``decode_lane_valid``, ``decode_move`` and ``decode_dst_valid`` are set
for it and ``decode_branch`` is not, its destination is an integer register, and its source 0 is valid and is an
integer register. Only the lowest candidate lane of a group can be eliminated, and it is eliminated when the
shared-tag table holds fewer than 8 entries at the start of the group's rename cycle. Every other lane, including
a candidate that finds the table full, is renamed as an ordinary op and gets a new tag.

The eliminated lane's destination takes the tag given to its source 0, which is the speculative map entry or the
tag of the youngest earlier lane of the group that writes the same register. Later lanes of the group that read
the move's destination get that tag as well, and the map and the group's checkpoint hold it. The move takes
nothing from the free list, so the later integer destinations of the group take the tags it would have taken, and
a checkpoint saves the integer head counting only the destinations that took a tag. At dispatch the lane shows
``dispatch_dst_valid`` = 1, ``dispatch_dst_fp`` = 0, ``dispatch_dst_tag`` equal to the tag of source 0, and its
bit of ``dispatch_eliminated`` set. Sources 1 and 2 of the lane are renamed as usual. A self-move (``mv x5, x5``)
is eliminated like any other move.

Shared-tag table
----------------

An owner of a tag is the mapping of one architectural register onto it, from the op that gives the register the
tag until the retire that replaces it. A tag taken from the free list has one owner, and each eliminated move that
takes it adds one. Each copy holds a table of 8 entries. An entry is written for each eliminated move and
removed when a retire replaces one of the tag's owners or when the move is squashed, so a tag with k owners has
k - 1 entries. A tag therefore goes back to the free list only when the table holds no entry for it.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Event
     - Table
     - Free list
   * - A group with an eliminated move is renamed
     - One entry is added with the move's tag. It is younger than every other entry.
     - Nothing is taken for the move.
   * - A retire lane replaces integer tag T, and T has an entry
     - The oldest entry of T is removed.
     - T is not freed.
   * - A retire lane replaces integer tag T, and T has no entry
     - Unchanged.
     - T is freed.
   * - A mispredict on checkpoint c
     - Every entry of a move younger than the branch of c is removed, including a move in a lane after the branch
       lane of the same group.
     - The heads are restored (section Restore).
   * - A recovery or reset rebuild
     - Cleared, then k - 1 entries are written for each tag that k integer registers hold in the rebuilt map.
     - Every tag that no register holds, in ascending order.

Retire lanes apply in lane order. A later lane sees the table after the removals of the earlier lanes, so when two
lanes in one cycle replace the last two owners of a tag, the first removes the entry and the second frees the tag.
FP retires never use the table.

The removed entry must belong to a move older than every unresolved branch, because a later mispredict removes
exactly the entries younger than its branch. When a retire replaces an owner of a tag that has an entry, such an
entry always exists, because the retiring op and the owner it replaces are older than every unresolved branch,
and the oldest entry of the tag is one of them. Removing a younger entry would leave the entry of a flushed move
behind and keep its tag off the free list for good. Keeping one entry per shared tag instead of one per move frees
a tag while another register still maps it (cases D1 of the test list below).

Each entry holds the tag, a valid bit and the move's branch reference: whether an unreclaimed checkpoint is older
than the move and, if one is, the ID of the youngest such checkpoint (the group's own checkpoint when the branch
lane comes before the move lane). A mispredict on c removes the entries whose reference lies from c up to the
allocation pointer, in allocation order. Reclaiming a checkpoint clears the reference of the entries that name it,
so a reused ID never removes the entry of an older move. An 8 x 8 age matrix orders the entries. The rename
decision uses only the valid bits at the start of the cycle, so no tag compare enters it.

Each entry's tag and reference sit behind a clock gate. The gates open from registered state only: outside the walk,
the lowest invalid entry; during the walk, the two entries at the walk count, which are invalid then because the
walk fills the cleared table in order. An entry whose gate opens without a write loads a value that is never read,
since an entry's tag and reference are read only while it is valid. The move decision and the walk's 32 compares
therefore stay off the gates' enables, which have the setup time of a clock gate to meet.

The table is not parity protected. An upset in one copy's table changes the tags that the copy frees, and the
difference shows at the dispatch pins when a freed tag is given out again, where the compare catches it.

Event timing
------------

The table changes at these points, counted at the pins for the main copy. The checker makes the same changes two
cycles later.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event at the pins
     - Table changes at the end of
     - First rename cycle that sees it
   * - Group renamed in cycle c with an eliminated move
     - c
     - c+1
   * - Retire in cycle t
     - t+2
     - t+3
   * - Mispredict resolve in cycle r
     - r+1
     - r+3 or r+4, the first correct-path rename
   * - ``flush_req`` first high in cycle m
     - m+5 (cleared), then m+8 to m+23 (written)
     - the first after ``decode_ready`` rises

The replaced tags of a retire in cycle t are compared in t+2 against the table as it stands at the start of t+2,
so an entry added in t+2 is not matched by them. A group renamed in cycle c is first valid at the dispatch pins in
c+2 when ``dispatch_ready`` has been high, so under that condition the elimination of each move can be predicted
exactly.

Rename stage
------------

The input queue works out, as a group is written, which lane is the move candidate and a second set of allocation
results for the case that it is eliminated: the integer destination count, the allocation index of each lane, the
integer count up to the branch lane, and whether the branch lane comes before the move. R2 computes ``eliminate``
from the candidate flag and the table's valid bits, both flops, and picks one set with it. The eliminated lane's
new tag is replaced by the tag of its source 0, which is the second forwarding level of the allocation loop.

The new path runs from the map flops through the 64-to-1 read of the move's source into the map write, the
checkpoint staging register, the later lanes' sources and the table. Its tag drives about 146 loads per bit: 64
map entries, 64 checkpoint image bits, 9 later sources, 8 table entries and the output queue. The delays below are
estimates for SS.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Delay (ps)
   * - Source index fanout and 64-to-1 map read (six AND-OR levels)
     - 300
   * - In-group bypass into the move's source
     - 35
   * - Move select (the eliminated lane takes its source's tag)
     - 35
   * - Buffer tree for about 146 loads per bit (three stages)
     - 100
   * - Map entry write select (four lanes, then the load and rebuild select)
     - 95
   * - Total
     - 565

Against the 1,170 ps available this leaves about 600 ps. The base loop (section Pipeline) stays the longest path
and gains one 2:1 select on the destination counts (about 35 ps), which the base's 100 ps reserve covers. At
global route the final revision's loop had +108.6 ps at SS (run r28) where the base's had +112.7 ps (run r27). The table lies outside the loop. Its write port takes the move's
tag at the end of the new path, and its compare logic works on the registered freed tags of the retirement map.

Lockstep and recovery
---------------------

``dispatch_eliminated`` is compared with the other group fields, so the compared vector has 162 bits (interface
specification, section Fault injection). R3, both pin stages and the two-cycle delay of the main copy's compared
vector carry the 4 bits, and the decode group in T0 and the checker's delay line carries ``decode_move``.
Injection target 0 reaches the move flags, and target 1 reaches the compared eliminated bits.

A recovery rebuilds the table. After the integer quarters of the stream have been written into the retirement
map (m+6 and m+7), each copy walks its 32 integer registers in ascending order, two per cycle in m+8 to m+23, and
writes an entry for every register whose tag a lower-numbered register also holds. A legal run can't produce more
than 8 such entries, because each duplicate in the retirement map had an entry before the recovery. Further
duplicates can only come from a corrupt map and are not recorded. A stream restarted by a parity error restarts
the walk as well. A reset runs the same walk on the reset map, which has no duplicates.

The integer free list receives every tag that no register holds, 96 plus the number of duplicates, up to 104 in
18 rows (17 full rows and one of 2 tags). Each list has its own macro and the integer list starts two cycles ahead
of the FP list, so the 18 integer rows end in m+25 with the 16 FP rows and ``recovery_cycles`` stays 30.

A fill writes whole rows until the last free tag has been gathered, and then the rest as one partial row. Whether
a cycle's gather takes the last free tag is decided without marking the gathered tags into the mask first: the
gather reads two chunks of eight tags, so it takes the last free tag exactly when every other chunk is full and
its two chunks hold at most the eight tags it takes. Which other chunks are full is worked out from the registered
rebuild mask for each chunk the gather may read, beside the gather, which then only selects one of them.

An eliminated move needs no execution, so it could reach the head of the reorder buffer within a cycle or two. It
is still bound by the rule of the interface specification, section Retire, that an op taken at dispatch in cycle t
retires in t+6 or later. Otherwise a faulty tag given to the move could retire into both retirement maps before
``flush_req`` rises, and the recovery would rebuild the copies with it.

Size
----

Each copy adds the table (8 x 14 bits), the age matrix (56 bits), the walk state, 19 bits per input queue entry
and 4 bits per output queue entry, about 270 flops, and the top adds about 40 flops on the move flags and the
eliminated bits. The logic is mainly the 32 compares of the freed tags against the table, the 64 compares of the
rebuild walk and the second set of allocation results.

The patched RTL, synthesized with the base revision's synthesis settings, has the counts below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - Base cells
     - Final cells
     - Base flops
     - Final flops
   * - ``u_main``
     - 48,499
     - 52,126
     - 3,742
     - 4,000
   * - ``u_checker``
     - 48,252
     - 51,957
     - 3,742
     - 4,000
   * - Top logic
     - 5,641
     - 5,717
     - 1,769
     - 1,805
   * - Total
     - 102,392
     - 109,800
     - 9,253
     - 9,805

The final revision has 7.2% more cells than the base, against the 8% planned, and its cell area grows from
13,452 um² to 14,368 um² (macros included).

With the flow's later synthesis settings (the barred cells of the flow's cell list), the base synthesizes to
108,508 cells and the final revision, with the shared-tag gates and the fill end of section Lockstep and recovery,
to 115,681 (+6.6%), counted by the project's cell count script on each netlist (records 16 and 18).

Test list
---------

The testbench of the final revision adds these cases. Tags are checked by the testbench's own model of the table,
and every integer tag must at all times be either free exactly once or held by k owners with k - 1 entries.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - ID
     - Sequence
     - Expected
   * - D1a
     - ``mv x11, x10`` in two successive groups, after the op that writes x10 (tag T). Both moves retire, then
       ops that replace x10 and x11 retire.
     - Both moves are eliminated onto T. T is freed once, by the retire that replaces its last owner.
   * - D1b
     - ``mv x2, x1`` then ``mv x3, x2`` in successive groups. Ops that replace x1, x2 and x3 retire, in each of
       the six orders.
     - T is freed once, after the third.
   * - D1c
     - The chain of D1b retires, a recovery follows (injection target 1), and then ops that replace x1, x2 and
       x3 retire.
     - The rebuild writes two entries for T. T is freed once, after the third.
   * - D2
     - Injection target 1 at bit 158 to 161 while a group with an eliminated move is offered, and target 0 at
       bit 120 to 123 on a group with a move candidate.
     - Each is detected, counted once in ``MISMATCH_COUNT`` and recovered, and renaming continues with correct
       tags.
   * - D3a
     - The op that writes x1 (tag T) retires, ``mv x2, x1`` is renamed and is flushed by a recovery before it
       retires.
     - After the rebuild T is x1's alone and not free, and the first retire that replaces x1 frees it once.
   * - D3b
     - The op that writes x1 and ``mv x2, x1`` are both flushed by a recovery.
     - T is on the free list after the rebuild, and x1 and x2 hold their committed tags.
   * - D4
     - A move is taken at dispatch in cycle t and a fault is forced on the main copy's dispatch output. The older
       ops retire in m and m+1, by m+1, the last cycle in which retires are applied, and ``retire_valid`` is
       low from m+2.
     - The rebuilt maps hold the older ops' tags and not the move's.
   * - S1
     - Moves retired and moves flushed before a recovery (D1c, D3a, D3b).
     - As in those cases.
   * - S4
     - Every run, eliminated moves included.
     - The testbench never retires an op before t+6 after it was taken at dispatch in t.
   * - M1
     - Two retire lanes in one cycle replace the two owners of a tag that has one entry, in both lane orders.
     - The earlier lane removes the entry and the later lane frees the tag, once.
   * - M2
     - Eight eliminated moves wait unretired, then a ninth move candidate arrives. One of the eight entries is then
       removed by a retire in cycle t.
     - The ninth move gets a new tag and its eliminated bit is 0. A move renamed in t+3 or later is eliminated.
   * - M3
     - Moves in the lanes before and after a branch lane, then a mispredict on that branch, in every lane.
     - The entry of the move after the branch is removed and the other kept.
   * - M4
     - A move whose source is written by an earlier lane of its group, and a later lane that reads the move's
       destination. A self-move.
     - Both lanes see the earlier lane's new tag. The self-move keeps the register on its tag and frees nothing
       when it retires.
   * - M5
     - The sustained workload with move candidates in random lanes.
     - ``rename_rate_pct`` stays 100, and ``eliminated_moves`` is reported (interface specification, section
       Bench figures).

Vt
==

LVT is the main flavour. SLVT is limited to 28% of cells, counted by a project script, and is used only where
timing needs it, mainly in the allocation loop.
