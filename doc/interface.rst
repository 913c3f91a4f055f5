======================
Urtica-REN interface
======================

``urtica_ren`` takes one group of up to four micro-ops per cycle from decode, renames it and offers it to
dispatch. Retirement and branch resolution report back on plain valid buses, ``flush_req`` asks the core to flush
its pipeline after a lockstep divergence, and a register port on its own clock holds the lockstep controls and
counters. Every functional port is on ``core_clk`` and the register port is on ``reg_clk``. The design behind
these ports is in the specification.

Ports
=====

An input budget is the part of the cycle that the sender uses after the clock edge, and an output budget is the
part that the receiver needs before the next edge. Both count from the mean clock arrival at the block's
registers. Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output loads 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 12 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 1.25 ns.
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low.
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - Register port clock, 10 ns, asynchronous to ``core_clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     -
     - Register port reset, active low.
   * - ``decode_valid``
     - in
     - 1
     - core
     - in 500 ps
     - Decode offers a group.
   * - ``decode_lane_valid``
     - in
     - 4
     - core
     - in 500 ps
     - Lane l holds a micro-op.
   * - ``decode_src_arch``
     - in
     - 72
     - core
     - in 500 ps
     - Architectural index of each of the 12 sources.
   * - ``decode_src_valid``
     - in
     - 12
     - core
     - in 500 ps
     - Source k is read.
   * - ``decode_dst_arch``
     - in
     - 24
     - core
     - in 500 ps
     - Architectural index of each lane's destination.
   * - ``decode_dst_valid``
     - in
     - 4
     - core
     - in 500 ps
     - Lane l writes a register.
   * - ``decode_branch``
     - in
     - 4
     - core
     - in 500 ps
     - Lane l is a branch. At most one lane per group.
   * - ``decode_move``
     - in
     - 4
     - core
     - in 500 ps
     - Lane l is an integer move that may be eliminated. Not read in the base revision.
   * - ``decode_ready``
     - out
     - 1
     - core
     - out 500 ps
     - The unit takes the offered group in this cycle.
   * - ``dispatch_valid``
     - out
     - 1
     - core
     - out 625 ps
     - A renamed group is offered.
   * - ``dispatch_lane_valid``
     - out
     - 4
     - core
     - out 625 ps
     - Lane l holds a micro-op.
   * - ``dispatch_src_tag``
     - out
     - 84
     - core
     - out 625 ps
     - Tag of each of the 12 sources.
   * - ``dispatch_src_valid``
     - out
     - 12
     - core
     - out 625 ps
     - Source k is read.
   * - ``dispatch_src_fp``
     - out
     - 12
     - core
     - out 625 ps
     - Source k is an FP register.
   * - ``dispatch_dst_tag``
     - out
     - 28
     - core
     - out 625 ps
     - New tag of each lane's destination.
   * - ``dispatch_dst_valid``
     - out
     - 4
     - core
     - out 625 ps
     - Lane l writes a register.
   * - ``dispatch_dst_fp``
     - out
     - 4
     - core
     - out 625 ps
     - Lane l's destination is an FP register.
   * - ``dispatch_ckpt_valid``
     - out
     - 1
     - core
     - out 625 ps
     - The group has a branch and took a checkpoint.
   * - ``dispatch_ckpt_id``
     - out
     - 5
     - core
     - out 625 ps
     - ID of that checkpoint.
   * - ``dispatch_eliminated``
     - out
     - 4
     - core
     - out 625 ps
     - Lane l's move was eliminated and takes its source's tag. Low in the base revision.
   * - ``dispatch_ready``
     - in
     - 1
     - core
     - in 625 ps
     - Dispatch takes the offered group in this cycle.
   * - ``retire_valid``
     - in
     - 4
     - core
     - in 680 ps
     - Lane l retires an op that wrote a register.
   * - ``retire_dst_arch``
     - in
     - 24
     - core
     - in 680 ps
     - Architectural index the op wrote.
   * - ``retire_dst_tag``
     - in
     - 28
     - core
     - in 680 ps
     - Tag the op was given at dispatch.
   * - ``resolve_valid``
     - in
     - 1
     - core
     - in 625 ps
     - A branch is resolved.
   * - ``resolve_mispredict``
     - in
     - 1
     - core
     - in 625 ps
     - The branch was mispredicted.
   * - ``resolve_ckpt_id``
     - in
     - 5
     - core
     - in 625 ps
     - The branch's checkpoint ID.
   * - ``flush_req``
     - out
     - 1
     - core
     - out 560 ps
     - The unit is recovering, and the core must flush every op that has not retired.
   * - ``fault_uncorrectable``
     - out
     - 1
     - core
     - out 560 ps
     - A recovery found an entry bad in both copies. Sticky until core reset.
   * - ``reg_req``
     - in
     - 1
     - reg
     - in 4 ns
     - Register request.
   * - ``reg_write``
     - in
     - 1
     - reg
     - in 4 ns
     - The request is a write.
   * - ``reg_addr``
     - in
     - 4
     - reg
     - in 4 ns
     - Register address.
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - in 4 ns
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - reg
     - out 4 ns
     - Register acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - out 4 ns
     - Read data, valid while ``reg_ack`` is high.
   * - ``scan_en``
     - in
     - 1
     - core
     - in 4 ns
     - Scan shift enable, also the clock gates' test enable.
   * - ``scan_mode``
     - in
     - 1
     - core
     - in 4 ns
     - Scan mode. Bypasses both reset synchronizers.
   * - ``scan_in``
     - in
     - 8
     - core, reg
     - in 4 ns
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - core, reg
     - out 4 ns
     - Scan chain outputs. Tied low in the RTL, driven by the chains after stitching.

The scan budgets apply in ``shift``. In ``func`` the scan inputs are held and ``scan_out`` is not timed.

Encodings and bus packing
=========================

An architectural index is 6 bits. Bit 5 set means FP, and bits 4:0 are the register number. A tag is 7 bits and
names one of the 128 physical registers of its class, so ``dispatch_src_fp`` and ``dispatch_dst_fp`` carry bit 5
of the architectural index.

The buses are lane-major with lane 0 in the low bits. Source s (0 to 2) of lane l (0 to 3) is source number
k = 3l + s.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Field
     - Bits
   * - source k in ``decode_src_arch``
     - [6k+5:6k]
   * - source k in ``dispatch_src_tag``
     - [7k+6:7k]
   * - source k in ``decode_src_valid``, ``dispatch_src_valid``, ``dispatch_src_fp``
     - [k]
   * - lane l in ``decode_dst_arch``, ``retire_dst_arch``
     - [6l+5:6l]
   * - lane l in ``dispatch_dst_tag``, ``retire_dst_tag``
     - [7l+6:7l]
   * - lane l in every 4-bit vector
     - [l]

For example, the second source of lane 2 is k = 7, at ``decode_src_arch[47:42]`` and ``dispatch_src_tag[55:49]``.

A field counts only when its own valid bit and its lane's valid bit are both set. Invalid fields at decode are
don't-care. In an offered dispatch group, every field of an empty lane or of an unused source or destination is 0
(tag 0, valid 0, fp 0), and ``dispatch_ckpt_id`` is 0 when ``dispatch_ckpt_valid`` is low. While
``dispatch_valid`` is low the other dispatch outputs are don't-care.

Rename behaviour
================

This is the behaviour that the testbench's reference model implements.

* A destination always gets a new tag, integer register 0 included.
* A source takes the tag of the youngest earlier lane in its group whose destination has the same architectural
  index, otherwise the current speculative mapping, which includes every earlier group.
* New tags come from the class's free list in FIFO order, lanes in order 0 to 3. Freed tags are appended in the
  order they are freed, retire lanes 0 to 3 within a cycle. The integer and FP lists are independent.
* After reset, and after every recovery, each list holds the tags that are not in the retirement map in ascending
  order. After reset these are tags 32 to 127, and register i of each class is mapped to tag i.
* A group with a branch takes a checkpoint, shown with ``dispatch_ckpt_valid`` and ``dispatch_ckpt_id``. IDs are
  allocated in order from 0 up to ``NUM_CHECKPOINTS`` - 1 (23 in this design), then wrap. A checkpoint is
  reclaimed only when it and every older one are released. After a reset or a recovery the next branch group
  takes ID 0.
* The checkpoint holds the mapping after the branch's own lane, and each list's head after that lane's
  allocation. A mispredict on checkpoint c restores both, releases c and every checkpoint allocated after it, and
  the next branch group takes ID c.
* A retiring lane replaces its register's committed tag with ``retire_dst_tag`` and frees the tag it replaces,
  lanes in order.
* In the final revision the first move candidate of a group takes the tag of its source 0 instead of a new tag
  while the shared-tag table has room, and an integer tag that the table holds for a second owner is not freed
  by a retire. The eligible moves, the table's rules and the cycle at which each event acts are given in the
  specification, section Move elimination.

A group renames only when each free list can supply the destinations of that class that take a new tag (an
eliminated move takes none), a checkpoint is free if the group has a branch, and dispatch back-pressure leaves
room. Otherwise it waits. The point at which a freed tag becomes available again is not part of the interface (it
is at least four cycles after its retire), so a model predicts tag values and their order exactly, but not the
cycle in which a group that waited for tags renames.

Decode
======

A group moves when ``decode_valid`` and ``decode_ready`` are both high at a ``core_clk`` edge. Decode may change
or withdraw a group that has not moved. Lane validity need not be contiguous, and a group with no valid lane
is still a group and is offered at dispatch with no lanes. At most one lane has ``decode_branch`` set.

``decode_ready`` is registered. It stays high at full rate and falls once the input queue holds more than one
group, which follows dispatch back-pressure or a shortage of tags or checkpoints. It is low during a core reset and
until the rebuild after it ends, while ``flush_req`` is high, and while ``fault_uncorrectable`` is high. The
transfer in the cycle of a mispredict resolve is discarded, and from the next cycle decode sends only correct-path
groups.

Dispatch
========

A group moves when ``dispatch_valid`` and ``dispatch_ready`` are both high. An offered group stays unchanged on
the pins until it moves, unless it is withdrawn. A mispredict resolve at the pins in cycle r withdraws every group
that has not moved by the end of r, and ``flush_req`` withdraws every group not yet taken. A group taken at the
pins in cycle r itself is handed to dispatch, and if it is on the wrong path the core squashes it.

A group taken at decode in cycle t is offered at dispatch in t+4 at the earliest, and ``dispatch_ready`` acts on
the pins in the same cycle.

``dispatch_valid`` never waits for ``dispatch_ready``. After reset, after a mispredict and after a recovery the
next group is offered whatever ``dispatch_ready`` is, so the dispatch unit may raise ``dispatch_ready`` only in
answer to ``dispatch_valid``.

Retire
======

``retire_valid`` is never refused. Lanes are in program order (lane 0 oldest), any subset may be valid, and a
lane retires only an op that wrote a register and has been taken at dispatch. The core retires in program order,
so an op retires only after every older branch has resolved.

An op taken at dispatch in cycle t must not retire before t+6. A group that differs between the copies at the
pins in cycle t raises ``flush_req`` in t+4 (m), and retires up to m+1 are still applied. An earlier retire of a
faulty tag would write it into both retirement maps with good parity, and the rebuild would restore the fault.

Retires are applied during a restore. During a recovery, retires in cycles m and m+1 are applied, and
``retire_valid`` must be low from m+2 until ``flush_req`` falls (m is the first cycle with ``flush_req`` high).
Retires are ignored during a core reset and the reset rebuild after it, up to the cycle before ``decode_ready``
rises.

Branch resolve
==============

At most one branch resolves per cycle. ``resolve_ckpt_id`` must name a checkpoint that is allocated and not
released, whose group was taken at dispatch in an earlier cycle. Correct resolves may come in any order. After a
mispredict no resolve names a checkpoint that it released.

A mispredict in cycle r restores the checkpoint. ``dispatch_valid`` is low from r+1, and the first correct-path
group that decode offers in r+1 is offered at dispatch in r+5 or r+6, never later than r+7 (the limit). It is
offered in r+5 when the first head row that each free list reads after the restore holds enough tags for the
group. A mispredict on an older checkpoint within r+1 to r+3 restarts the restore from its own cycle.

Resolves are ignored from cycle m until ``flush_req`` falls, and during a core reset and its rebuild, up to the
cycle before ``decode_ready`` rises. After a recovery every
checkpoint is free, and the core resolves none of the branches it flushed.

Flush and fault
===============

``flush_req`` rises when the compare sees the copies diverge or either copy reports a parity error. From its
first cycle m, ``decode_ready`` and ``dispatch_valid`` are low and every group that has not been taken at
dispatch is discarded. The core must flush every op that has not retired by m+1 and restart decode after the last
retired op. ``flush_req`` falls, and ``decode_ready`` rises, in the same cycle, after about 30 cycles and at most
38 counted as in section Bench figures. The compare stays masked until two cycles after that.

If a recovery finds an entry with bad parity in both copies, ``fault_uncorrectable`` rises and stays high until a
core reset. ``flush_req`` then stays high, ``decode_ready`` and ``dispatch_valid`` stay low, and the register port
keeps working.

Reset
=====

Hold ``core_rst_n`` low for at least 4 ``core_clk`` cycles and ``reg_rst_n`` low for at least 4 ``reg_clk``
cycles, with the clock running. Each reset pin is synchronized in its own domain, so the logic enters and leaves
reset two cycles of that clock after the pin changes.

During a core reset ``decode_ready``, ``dispatch_valid``, ``flush_req`` and ``fault_uncorrectable`` are low, and
retires and resolves are ignored. After it, both copies rebuild from the reset mapping with ``flush_req`` low,
and ``decode_ready`` rises about 27 cycles after ``core_rst_n`` rises. Retires and resolves stay ignored up to
the cycle before ``decode_ready`` rises, and act from the cycle in which it rises. A decode group offered in the first cycle
after reset therefore waits. Core reset returns every register to its reset value.

A register port reset affects only the ``reg_clk`` side of the port. The registers keep their values and the core
side keeps running.

Register port
=============

A master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` held. The unit raises ``reg_ack``,
with ``reg_rdata`` valid while it is high. The master then lowers ``reg_req``, the unit lowers ``reg_ack``, and
the next request may start once ``reg_ack`` is low. A write has taken effect by the time ``reg_ack`` rises, and a
read returns the value that the register held when the core side served the request. An access typically takes 5
to 6 ``reg_clk`` cycles to acknowledge, and no fixed latency is promised. ``reg_clk`` may stop while ``reg_req``
and ``reg_ack`` are both low.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 62

   * - Address
     - Register
     - Access
     - Contents
   * - 0x0
     - ``CTRL``
     - RW
     - Bit 0 lockstep enable, reset 1. At 0 the compare is masked, and a recovery starts only on a parity error.
   * - 0x1
     - ``INJECT``
     - RW
     - Write: bit 31 arm, bits 10:8 target, bits 7:0 index. Read: bit 31 pending, bits 10:0 as written.
   * - 0x2
     - ``STATUS``
     - RO
     - Bit 0 uncorrectable fault, bit 1 recovery or reset rebuild in progress, bit 2 injection pending, bit 3 the
       last rebuild took at least one entry from the checker. In the fault state bit 1 stays 1, and bit 3 and
       ``SOURCE_CHECKER_COUNT`` are updated from the halted stream as for a finished rebuild.
   * - 0x3
     - ``MISMATCH_COUNT``
     - RW1
     - Bits 15:0, recoveries started by a compare mismatch. Saturates at 0xFFFF. Any write clears it. A parity
       error in the checker also counts here while the lockstep enable is 1, because its flag is compared before
       the recovery masks the compare. One in the main copy counts in ``PARITY_COUNT`` only.
   * - 0x4
     - ``SOURCE_CHECKER_COUNT``
     - RW1
     - Bits 15:0, rebuilds that took at least one entry from the checker. Saturates. Any write clears it.
   * - 0x5
     - ``PARITY_COUNT``
     - RW1
     - Bits 15:0, recoveries started by a parity error. Saturates. Any write clears it.

Every register bit other than ``CTRL`` bit 0 resets to 0, and ``STATUS`` bit 1 reads 1 while the reset rebuild
runs. Undefined bits read 0. Other addresses read 0 and ignore writes. ``STATUS`` ignores writes.

Fault injection
---------------

A write to ``INJECT`` with bit 31 set arms one injection and replaces any pending one, and a write with bit 31
clear cancels it. The injection is applied once and then clears its pending bit.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Target
     - Fault
     - Applied
   * - 0
     - Inverts bit ``index`` of a decode group entering the checker's delay line, packed as listed below. An
       inverted bit can give the checker a group that decode may not send (two branch lanes, for example). The
       checker's behaviour is then free until the next recovery or reset, and any difference it makes at the
       compare starts a recovery.
     - To the first group that enters the checker's delay line, one cycle after it is taken at decode, in a cycle
       with the compare live. After a recovery or a reset this is the group taken in the cycle after
       ``decode_ready`` rises, or later.
   * - 1
     - Inverts bit ``index`` of the checker's compared vector for one cycle. An injected bit is compared in the
       cycle it is applied, whether or not a group is offered.
     - In the first cycle with the compare live.
   * - 2
     - Inverts the parity of the main copy's retirement-map entry ``index[5:0]``.
     - In the first cycle in which no recovery or reset holds the compare masked, whatever the lockstep
       enable.
   * - 3
     - The same in the checker.
     - The same.
   * - 4
     - Inverts the parity bit of the main copy's next checkpoint write into macro ``index[3:0]`` (0 to 9). A row
       write that a restore or a rebuild drops does not take the flip, which waits for the next row write that
       is made, also after a recovery.
     - The same.
   * - 5
     - The same in the checker.
     - The same.

The compare is live when it is not masked and ``CTRL`` bit 0 is 1. Parity injections do not wait for the lockstep
enable, because parity errors start a recovery with lockstep disabled. Index values outside a target's range are
applied with no effect, in the cycle that the target's row gives, and targets 6 and 7 are applied with no effect,
as target 2. An injected retirement-map parity error is detected when the entry is read for freeing (a retire of
that register) or in the next recovery's stream. An injected checkpoint parity error is detected only if that
checkpoint is restored.

The decode group for target 0 is packed LSB first:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - 3:0
     - ``decode_lane_valid``
   * - 75:4
     - ``decode_src_arch``
   * - 87:76
     - ``decode_src_valid``
   * - 111:88
     - ``decode_dst_arch``
   * - 115:112
     - ``decode_dst_valid``
   * - 119:116
     - ``decode_branch``
   * - 123:120
     - ``decode_move`` (no effect in the base revision)
   * - 124
     - the group's valid bit (the checker drops the group)

The compared vector for target 1 is packed LSB first. It has 158 bits in the base revision and 162 in the final
revision. The group fields (bits 154:1, and 161:158 in the final revision) are compared only in cycles in which
either copy offers a group, except a bit that target 1 inverts, which is compared in the cycle it is applied. The
other bits are compared in every unmasked cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - 0
     - ``dispatch_valid``
   * - 4:1
     - ``dispatch_lane_valid``
   * - 88:5
     - ``dispatch_src_tag``
   * - 100:89
     - ``dispatch_src_valid``
   * - 112:101
     - ``dispatch_src_fp``
   * - 140:113
     - ``dispatch_dst_tag``
   * - 144:141
     - ``dispatch_dst_valid``
   * - 148:145
     - ``dispatch_dst_fp``
   * - 149
     - ``dispatch_ckpt_valid``
   * - 154:150
     - ``dispatch_ckpt_id``
   * - 155
     - ``decode_ready``
   * - 156
     - checkpoint parity error
   * - 157
     - retirement-map parity error
   * - 161:158
     - ``dispatch_eliminated`` (final revision only)

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Rename and retire on one free list in a cycle
     - Both happen. The head pops the group's tags and the tail appends the freed tags. A tag freed in this cycle
       cannot be given out in it.
   * - Two retiring lanes on one register in a cycle
     - Lanes apply in order. The earlier lane frees the previous committed tag, the later lane frees the earlier
       lane's tag, and the later lane's tag is committed.
   * - Two retiring lanes in a cycle replace the last two owners of a shared tag (final revision)
     - Lanes apply in order. The earlier lane removes the tag's entry and frees nothing, and the later lane frees
       the tag.
   * - Rename that adds a table entry in the cycle in which a retire's replaced tags are checked (final revision)
     - Both apply. The retire's replaced tags are compared with the table as it stood at the start of the cycle,
       so the new entry is not matched by them.
   * - Mispredict that drops table entries and retire that removes one in a cycle (final revision)
     - Both apply. An entry named by both is removed once.
   * - Retire and resolve in one cycle
     - Independent. Both apply.
   * - Correct resolve of a checkpoint that is not the oldest
     - It is released but reclaimed only after every older checkpoint is released. A branch group stalls while 24
       checkpoints are not reclaimed.
   * - Mispredict during a restore (r+1 to r+3), older checkpoint
     - The restore restarts from the new checkpoint, and the first correct-path group follows the new resolve.
   * - Correct resolve during a restore
     - Applied. It must name a checkpoint older than the one restored.
   * - Resolves and decode transfers around ``flush_req``
     - A resolve at m-1 or earlier may still act in the main copy. Both are discarded by the rebuild, and no
       resolve or transfer is taken from m until ``flush_req`` falls.
   * - Retires around ``flush_req``
     - Retires up to m+1 are applied to both retirement maps before the rebuild reads them. Retires from m+2 are not
       allowed.
   * - Compare mismatch during a restore
     - The recovery wins. The restore continues until m+5 and is then aborted by the rebuild.
   * - Parity error during a recovery
     - A retirement-map error from m+7 on (an arriving rebuild entry) restarts the stream at step m+5, with
       ``flush_req`` still high. Errors before m+7 are ignored, because the stream replaces the state they came
       from and picks each entry by its parity.
   * - Compare mismatch and parity error that start the same recovery
     - Both ``MISMATCH_COUNT`` and ``PARITY_COUNT`` count it.
   * - Counter write in the cycle of its event
     - The counter is cleared and the event is counted, so it reads 1.
   * - Register access during a core reset
     - Waits with ``reg_ack`` low, and is served after the reset with the registers at their reset values.
   * - Core reset during an acknowledged access
     - The handshake completes with the word captured before the reset. A write acknowledged before the reset has
       taken effect and is then reset.
   * - Register access during a register port reset
     - ``reg_ack`` stays low. A request held through the reset is served once the reset has ended and any earlier
       acknowledge has fallen.
   * - Injection while the compare is masked
     - Stays pending (``STATUS`` bit 2) and is applied as in section Fault injection. It is counted once.
   * - Lockstep enable written 0
     - The compare is masked from the cycle after the write. A mismatch already registered still starts a recovery.
   * - Lockstep enable written 1
     - The compare is live from the cycle after the write unless a recovery or reset mask is in force.
   * - Decode transfer in the first cycle after reset
     - Not possible. ``decode_ready`` is low until the reset rebuild ends, and the group waits.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Mode
     - Hold
     - Free
   * - ``func``
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - ``scan_in``
   * - ``shift``
     - ``scan_en`` = 1, ``scan_mode`` = 1, ``core_rst_n`` = 1, ``reg_rst_n`` = 1
     - every functional input

In ``shift`` both clocks run at 10 ns and each chain shifts on its own clock.

Bench figures
=============

The testbench reports three figures, and a fourth in the final revision.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Figure
     - Definition
     - Limit
   * - ``rename_rate_pct``
     - Groups taken at decode per cycle in which decode offers one (``decode_valid`` high, with ``decode_ready``
       high or low), in percent, in the workload with ``dispatch_ready`` always high and no shortage of tags or
       checkpoints.
     - at least 100
   * - ``restore_cycles``
     - For a mispredict resolve at r, with ``dispatch_ready`` high, (cycle in which the first correct-path group
       offered at r+1 is valid at dispatch) - 2 - r. This is the cycle it was renamed, less r, and it is 3 or 4
       (section Branch resolve). The testbench reports the largest value in its mispredict run, over the
       restores in which decode offers a group in r+1 and ``dispatch_ready`` stays high from r+1 until that group
       is at dispatch.
     - at most 5
   * - ``recovery_cycles``
     - (first cycle with ``decode_ready`` high after ``flush_req`` rose) - (last cycle before ``flush_req`` rose).
     - at most 38
   * - ``eliminated_moves``
     - Final revision only. Lanes taken at dispatch with ``dispatch_eliminated`` set, over the same workload run as
       ``rename_rate_pct``. A group withdrawn before it is taken is not counted.
     - equal to the testbench model's count
