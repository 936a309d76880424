Kielder-SpTRSV specification
============================

Kielder-SpTRSV solves Lx = b on one lower-triangular tile of an incomplete-factorization
preconditioner. A tile has up to 512 rows and 2,048 off-diagonal nonzeros. The engine is one flat
block, ``kielder_sptrsv``, hardened on ASAP7 for an 800 MHz core clock, with nine SRAM macros and a
32-bit AHB-Lite control port on a 400 MHz fabric clock.

The solve uses the column-scaled form, in which each solved value scales one column of L and the
scaled column is subtracted from the partial sums. This is the column-scaling decomposition of
"Towards An Approach to Identify Divergences in Hardware Designs for HPC Workloads", section
"Decomposing the Algorithms to Primitive Blocks", built on the AXPY operation defined in its section
"Tools for Hardware Design". Once row j is solved, each nonzero L(i,j) of column j updates row i::

    p(i) = p(i) - L(i,j) x(j)
    d(i) = d(i) - 1

The partial sum p(i) starts as b(i), and the in-degree d(i) starts as the number of off-diagonal
nonzeros in row i. A row whose in-degree reaches zero is ready, and its solution is x(i) = p(i)
r(i), where r(i) is the BF16 reciprocal of the diagonal supplied with the tile. Without level
barriers, rows of many levels are in flight at once.


Operation
---------

A tile is processed in two phases that never overlap.

In the load phase the loader accepts the tile on the matrix stream. A header beat, marked by
``mat_tuser``, gives the row count and the nonzero count. Row records follow in row order, and then
the columns in increasing column order, each opened by a column header. Every column from 0 to
rows - 1 has a header, a column without nonzeros included. The loader writes the row-state banks,
the column tables and the nonzero memories, and passes each row whose in-degree is zero to the ready
path. It takes a header only while ``CTRL.ENABLE`` is set.

The loader takes a header or a row beat in one cycle and the slots of a column beat two a cycle,
and it accepts a column beat only when it can start on it in the next cycle. Its memory writes land
one cycle after it takes the data. The solve phase starts in cycle S, the cycle after the loader's
last memory write of the tile. When the beat with ``mat_tlast`` is accepted on the edge that ends
cycle A and holds k slots of the tile (1 to 8), the loader takes those slots in cycles A + 1 to A +
ceil(k/2), and S = A + 2 + ceil(k/2).

In the solve phase ready rows are solved by the two solve lanes, the columns of solved rows are
walked by the two walkers, and the update lanes apply the updates, which make further rows ready.
Each solved row leaves on the solution stream as a (row, x) pair, four pairs a beat.
``mat_tready`` stays low during the solve, so the next tile waits.

The core steps through the phases IDLE, LOAD, SOLVE and FINISH. SOLVE ends in the cycle in which the
final beat is queued for output, and FINISH lasts until that beat is accepted. Each tile, a rejected
one included, ends with one beat carrying ``sol_tlast``. The port formats, the register map and the
error codes are given in the interface description.

Revision 1.1 answers a read or write of an unmapped word (0x024 to 0xFFC), and a write to ID, ERROR,
TILE, SOLVE_CYCLES, UPDATES or TILES, with the AHB-Lite ERROR response, and the transfer has no
other effect. Reads of mapped words and writes to CTRL, EVENT and STATUS are answered OKAY as
before. The response cycles are given in the interface description, section "Registers". ID reads
0x4B530204 (version 0x02, LANES 4). Releases 1.0 and 1.0.1, which share one RTL, answer every
transfer with OKAY and tie ``ahb_hresp`` low. They drop a write to a read-only register or to an
unmapped word without a wait state, return 0 for a read of an unmapped word after one wait state,
and read 0x4B530104 as ID.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 20 36 12 12

   * - Unit
     - Module
     - Function
     - Estimate (cells)
     - First synthesis (cells)
   * - Update lanes
     - ``update_lane`` x LANES
     - Read row state through the crossbar, one fused multiply-subtract and one in-degree decrement
       a cycle, write back, report rows that reach zero
     - 22,000
     - 19,332
   * - Column register file
     - ``col_regfile``
     - 16 entries of solved value, walk pointer and end pointer in flops, LANES + 2 read and 4 write
       ports
     - 9,500
     - 7,288
   * - Solve lanes
     - ``solve_lane`` x 2
     - x(i) = p(i) r(i), column table lookup, slot request in S3, register file write in S6, pair
       to the output
     - 5,000
     - 4,468
   * - Loader
     - ``loader``
     - Header and slot checks, writes of all memories, initial ready rows
     - 3,000
     - 3,551
   * - Walkers, hazard unit and crossbar
     - ``walker`` x 2, ``dispatch``
     - Walk active columns into age-stamped windows, choose one nonzero per bank by age, hold
       same-row updates, route each lane to its bank, forward results
     - 3,000
     - 28,571
   * - Ready logic
     - ``ready_queue``
     - Write-combining buffer, ready queue, two-entry unpack buffer, admission, slot allocation and
       release, allocation FIFO, completion detection
     - 2,500
     - 3,181
   * - Streams and registers
     - ``axis_in``, ``axis_out``, ``ahb_regs``
     - Input skid buffer, output packer and skid entry, AHB-Lite registers, clock-domain crossings
     - 2,500
     - 6,561

The estimates are those of the requirements and total 47,500 cells. The first synthesis of the
full design gave 73,589 standard cells (run "First synthesis" in the runs records), of which 637
cells of synchronizers, the clock gate, buffers and ties sit outside the units above. The planned
size is therefore corrected from 48,000 to 74,000 cells. The walkers and dispatch account for the
difference: each walker window compacts as entries leave in any order, and dispatch searches all
32 window entries for every bank in every cycle by age and against three hazard stages. No function
was cut and no logic was added to meet a size. The locked cell limit of 96,000 leaves about 22,000
cells for scan, hold and port buffers and the clock trees.

The floating-point units are ``fp_fms`` (FP32 minus BF16 times FP32, one rounding) and ``fp_mul``
(FP32 times BF16). Each takes its operands from the caller's registers in cycle c and holds its
result in an output register in cycle c+3. SRAMs, clock gates and synchronizers sit behind the
wrappers ``sram_1r1w_128x64``, ``sram_256x128``, ``sram_256x32``, ``clock_gate``, ``sync_bit`` and
``reset_sync``.

Lane count
~~~~~~~~~~

``LANES`` is a parameter with a legal range of 3 to 5, and it is set to 4. The choice rests on
throughput, not on size. Three lanes need at least 683 issue cycles for 2,048 updates, which leaves
97 of the 780 solve cycles that the throughput goal allows on the workload tile (see "Throughput")
for fill, drain, hazard holds and bank conflicts. With four row-state banks and at most one nonzero
selected per bank, a fifth lane would never receive an update. The reference model is run at 3, 4
and 5 lanes, and its figures are recorded in the runs record.


Pipeline
--------

All solve-core state is in the ``core_clk`` domain and runs on the gated clock ``gclk``. Cycle
counts in this section are counts of enabled cycles, because a stalled cycle changes nothing. A
register loaded at the end of cycle t shows its new value in cycle t+1.

Dispatch and hazard hold
~~~~~~~~~~~~~~~~~~~~~~~~

Each walker keeps a window of up to 16 pending nonzeros in arrival order. An entry holds the row,
the value, the register file slot and an age stamp. The stamp is the count of enabled cycles since
cycle S, modulo 256, in the cycle in which the entry's word arrived, so entries of one word share a
stamp. In each cycle t dispatch does the following.

1. A candidate is held if a valid update to the same row is in stage D1, D2 or D3 of any lane.
2. A bank is blocked if the S0 register of a solve lane holds a row of that bank. This is the solve
   lane's announcement of its bank read in the next cycle.
3. For each bank that is not blocked, the candidate of each walker is its oldest window entry whose
   row lies in that bank and that is not held.
4. When only one walker has a candidate for a bank, it wins the bank. When both have one, with
   stamps s0 of walker 0 and s1 of walker 1, walker 1 wins if (s0 - s1) mod 256 lies in 1 to 127,
   that is, when its candidate is 1 to 127 cycles older. Otherwise walker 0 wins, equal stamps
   included.
5. The winners are taken in increasing bank order, and the winner in position k, counted from 0,
   goes to lane k for k below LANES. The others stay in the window.
6. At the end of t the selected entries leave their windows, and register d1 of lane k is loaded
   with the row, value, slot and bank.

Because at most one nonzero per bank is selected in a cycle, two updates of one cycle cannot meet on
one bank or one row. A held candidate does not block other rows of its bank. The selection depends
only on the contents of the windows and pipeline registers, which makes the update order a function
of the tile.

The stamp compare orders two candidates correctly while their ages differ by less than 128 cycles.
A larger difference wraps and can reverse the order. Windows turn over much faster than that (see
"Buffers and counters"), and the wrapped order is still a function of the tile, which the reference
model reproduces with the same modular compare.

The hold is evaluated in two parts to keep the dispatch path short. Each walker compares its
entries with the rows in D1 and D2 one cycle ahead and stores the result with the entry, which
covers D2 and D3 in cycle t, and dispatch compares only with D1.

Update lanes
~~~~~~~~~~~~

Row i lives in bank i mod 4 at word i/4, and lane k reaches the banks through the crossbar.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Update lane k
   * - D0
     - Dispatch selects the nonzero and loads d1 with row, value, slot and bank.
   * - D1
     - Register file read of x(j) through lane read port k, with bypass of a same-cycle write. Bank
       read address row/4 through the crossbar, sampled by the bank at the end of D1.
   * - D2
     - Bank read data through the crossbar and the forwarding mux into the operand register.
   * - D3 to D5
     - Fused multiply-subtract p - v x, rounded once in D5. In-degree check and decrement in D3.
   * - D6
     - Write of {p, r, d} to the bank through the crossbar, landing at the end of D6. Ready event if
       the in-degree went from 1 to 0.

The forwarding mux of D2 chooses, highest priority first:

1. the D6 register of the lane whose D6 writes the same bank and word in this cycle,
2. the register W7 of the bank, when it is valid and holds the same word (W7 keeps the write that
   landed on that bank at the end of the previous cycle),
3. the bank read data.

Updates to one row are applied in dispatch order. The hazard hold keeps two updates of one row at
least four dispatch cycles apart, and each spacing is served by one source.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Dispatch spacing (cycles)
     - Source of the earlier update's result
   * - 1 to 3
     - Cannot occur (held)
   * - 4
     - D6 register of the earlier update, in the later update's D2
   * - 5
     - W7, because the earlier write lands on the edge that samples the later read
   * - 6 or more
     - Bank read data

Because the bank is never asked to return a word that it writes on the same edge, the design does
not depend on the macro's read-during-write behaviour.

An update that finds an in-degree of zero in D3 is an underflow. The in-degree stays zero, no ready
event is raised, and the update is still applied to p. The underflow is reported from D6, where it
records INDEGREE_UNDERFLOW. Each valid D6 register adds one to the UPDATES counter.

Windows and walkers
~~~~~~~~~~~~~~~~~~~

The nonzeros of the tile are numbered in stream order. Nonzero k sits in nonzero word k/4, and word
w sits in nonzero memory w mod 2. Two walkers that advance together therefore fall on different
memories. Each walker keeps a current column (slot, walk pointer, end pointer), a next column (slot)
and one word in flight. In each cycle t a walker does the following.

1. Issue. Let W be the window count at the start of t, I the count of the word in flight, and n =
   min(end, 4 wa + 4) - ptr the count of valid slots in word wa = ptr/4 of the current column. If
   the current column is valid and W + I + n is at most 16, the walker asks for memory wa mod 2.
   Walker 0 is granted whenever it asks, and walker 1 unless walker 0 asks for the same memory.
   When granted, the walker reads word wa, writes the new pointer min(end, 4 wa + 4) to the
   register file through its write port and keeps it as the current pointer. When it equals the
   end pointer, the current column ends.
2. Reload. If the next column is valid and the current one is invalid at the start of t or ends in
   t, the next column becomes current, with its pointers read in t through the walker's read port.
3. Pop. If the next column is invalid at the start of t or is consumed in t, the walker takes the
   oldest entry of the allocation FIFO present at the start of t. When both walkers pop in one
   cycle, walker 0 takes the older entry.
4. Window update. At the end of t the entries selected by dispatch leave the window as holes, the
   holes left in t-1 are closed, and the n slots of the word arriving in t are appended behind the
   kept entries, lowest nonzero index first, with the stamp of t.

The issue rule keeps W + I at most 16 at all times, so a window never holds more than 16 entries.
Closing the holes one cycle late lets registers steer the compaction, so only the valid bits wait
for dispatch. The valid entries keep their arrival order, which is all that dispatch sees. The
window is counted in valid slots rather than in words because a held slot would otherwise keep its
whole word and stop that walker. Because the next column is loaded while the current one streams, a
new column costs no cycle.

Register file and slots
~~~~~~~~~~~~~~~~~~~~~~~

The column register file has 16 entries of {x FP32, walk pointer 12 bits, end pointer 12 bits} in
flops, with no latch, macro or timing exception. Each entry also keeps a flag, written with the
pointers, that the next word of the walk is its last, so that a walker reading the entry late in
the cycle needs no pointer compare.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Port
     - Count
     - Use
   * - Lane read
     - LANES
     - x of slot d1.slot in D1
   * - Walker read
     - 2
     - Walk pointer and end pointer on reload
   * - Solve write
     - 2
     - {x, walk pointer, end pointer} of the slot allocated to the row, in S6
   * - Walker write
     - 2
     - Advanced walk pointer on issue

Each read port goes from a registered address to the consumer's register in one cycle, and a
same-cycle write to the same entry is bypassed. Two write ports cannot meet on one entry, because a
solve lane writes an entry only while its slot is pending and a walker writes only the entry of its
current column, which it loads no earlier than the cycle of the solve write.

Each slot s has an allocation bit, a pending bit and a release bit. In S3 a row whose column length
is not zero takes a slot. Solve lane 0 takes the lowest free slot and solve lane 1 the lowest free
slot that lane 0 does not take, and the allocation and pending bits of the granted slots are set at
the end of S3. The slot goes with the row down the solve lane and is pushed into the allocation FIFO
at the end of S4, lane 0 first. The single register file write of {x, start, start + length} at the
end of S6 clears the pending bit. Walkers take columns from the FIFO in allocation order.

The push waits for the end of S4 so that a walker, which pops the slot in S5 at the earliest and
loads its entry in the next cycle, reads the pointers in S6 through the bypass of the solve write
and never those that the slot's previous column left behind. Until that write the pending bit keeps
the stale pointers from counting as a finished walk.

A slot is done when it is not pending and its stored walk pointer equals its stored end pointer. In
cycle t, ref(s) is true when a window entry, a word in flight or a valid d1 register of any lane
refers to s. At the end of t::

    release(s) <= alloc(s) & ~release(s) & done(s) & ~ref(s)
    alloc(s)   <= (alloc(s) & ~release(s)) | granted(s)
    pending(s) <= (pending(s) & ~written(s)) | granted(s)

A slot is therefore freed one cycle after its walk has ended and its last nonzero has left D1, and
it can be granted again one cycle later. Its next solve write comes three cycles after that grant,
so no lane reads a slot in the cycle in which a solve lane writes it.

Ready path
~~~~~~~~~~

Ready events come from the lanes' D6 stages in lane order and, during the load, from the loader for
rows with in-degree zero in row order, up to four a cycle. Queue entries hold four 16-bit row
fields. Behind the queue an unpack buffer holds up to eight rows, two entries, in order.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - z
     - Combine. The held rows of the combining buffer (0 to 3) followed by the events of z form a
       sequence. With four or more rows the first four go to the write register as a full entry and
       the rest stay. With fewer, in SOLVE, with the queue empty and the write register empty, the
       sequence goes to the write register as a partial entry. Otherwise the sequence stays in the
       buffer.
   * - z+1
     - Queue write of the entry at the write pointer.
   * - z+2
     - Queue read, issued in SOLVE when the queue is not empty, no read is in flight, and at most
       four rows are left in the unpack buffer after this cycle's hand-out.
   * - z+3
     - Read data into the unpack buffer. The valid rows of the entry are placed behind the rows that
       stay, in order.
   * - z+4
     - Hand-out. Solve lane 0 is offered the first even row of the unpack buffer and solve lane 1
       the first odd row. Each offer is taken subject to admission, and the rows taken leave the
       buffer, which closes up in order.

A read takes two cycles and a new read waits for the last one's data, so the queue delivers up to
four rows every two cycles. The second entry of the unpack buffer lets the next read start while
four rows still wait, so the solve lanes, which take up to two rows a cycle, do not wait for the
queue. The offers depend on registers only, and admission decides late in the cycle which of them
leave.

The queue cannot overflow. Since a partial entry is written only while the queue and the write
register are empty, the queue holds at most one partial entry. Each row enters the ready path once a
tile, because only the step from in-degree 1 to 0 raises an event. With one partial entry of at
least one row, the other entries are full and hold at most 511 rows, which is at most 127 entries.
The queue therefore holds at most 128 entries for 512 rows, which is its depth. A read needs a queue
that is not empty and a write cannot find it full, which keeps reads off the entry being written.
The unpack buffer cannot overflow either, because an entry of at most four rows arrives only after a
read that found at most four rows left. The lanes do not wait for the ready path.

Solve lanes and admission
~~~~~~~~~~~~~~~~~~~~~~~~~

Solve lane s takes the rows j with j mod 2 = s. It reads p and r from bank j mod 4 and the start and
length of column j from column table s at word j/2. The stages advance in each enabled cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Solve lane s
   * - S0
     - Row held in S0, bank j mod 4 announced to dispatch.
   * - S1
     - Bank read of word j/4 and column table read of word j/2.
   * - S2
     - p, r, start and length registered at the end of S2.
   * - S3
     - Multiplier operands. If the length is not zero, a slot is allocated.
   * - S4
     - The allocated slot is pushed into the allocation FIFO at the end of S4.
   * - S5
     - x = p r, rounded once in S5.
   * - S6
     - If the length is not zero, {x, start, start + length} is written to the allocated slot. The
       pair (j, x) goes to the packer in all cases.

The multiplication runs from S3 to S5, and x is in the multiplier's output register in S6. The
announcement in S0 keeps dispatch off that bank in the same cycle, and the update read that would
meet the solve read in S1 is not issued. The two solve lanes read different banks, because even rows
lie in banks 0 and 2 and odd rows in banks 1 and 3.

Admission makes sure that S3 always finds a free slot. In cycle t::

    capacity = free - R + E

The term free is the number of slots with alloc = 0. R counts the rows of both lanes in S0 to S2,
whose column length is not yet known, and the rows in S3 whose length is not zero, whose slots are
granted in this cycle. E counts the slots that are about to be freed, those that are allocated, not
pending, done, and not held by a walker as its current column, in its window or in its word in
flight. Lane 0 takes its offered row when capacity is at least 1, and lane 1 when capacity is at
least 1 plus the row taken by lane 0.

A slot counted in E can still be read by a lane in D1 in cycle t, but no walker can dispatch from it
again, so ref(s) is false from t+1 on. Its release bit is then set by the end of t+1 and its
allocation bit cleared by the end of t+2, and it is free in t+3. A row admitted in t reaches S3 in
t+4, one cycle later. The solve lanes wait when capacity is exhausted, but the walkers and update
lanes do not depend on them, and the queue holds all ready rows, so a full register file cannot
deadlock the engine.

Readiness latency
~~~~~~~~~~~~~~~~~

The path from a row's in-degree reaching zero to its solved value being readable in the register
file is limited to 12 cycles without contention. The in-degree is decremented in D3, but the row
cannot be solved before its last partial sum is final, so the count starts in D6, the lane cycle
that writes back that partial sum and the zero in-degree and reports the row to the combining
buffer. Counted from the stages above, the design takes 11.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - z
     - D6 of the last update, in-degree reaches zero, combine
   * - z+1
     - Queue write
   * - z+2
     - Queue read
   * - z+3
     - Read data into the unpack buffer
   * - z+4
     - Hand-out to the solve lane
   * - z+5
     - S0, bank announced
   * - z+6
     - S1, bank and column table read
   * - z+7
     - S2, operands registered
   * - z+8
     - S3, multiply, slot allocated
   * - z+9
     - S4, multiply, slot pushed into the allocation FIFO
   * - z+10
     - S5, multiply and rounding, slot popped by a walker at the earliest
   * - z+11
     - S6, register file write, x readable through the bypass, entry loaded by the walker at the
       earliest

Contention adds cycles in the combining buffer, when the queue is not empty and fewer than four rows
are waiting, in the queue and unpack buffer, when earlier rows of the same parity wait, and in
admission, when no slot is free.

From the write in z+11 the dependent update needs nine more cycles, issue in z+12, word in flight in
z+13, dispatch in z+14 and D1 to D6 in z+15 to z+20. A tile in which each row depends only on the
row before it therefore solves one row every 20 cycles.

Packer and completion
~~~~~~~~~~~~~~~~~~~~~

The packer holds 0 to 4 pairs. At the end of each cycle the held pairs followed by the pairs of S6,
lane 0 first, form a sequence. When it holds more than four pairs, the first four are offered to the
output as a beat without ``sol_tlast`` and the rest are held. Otherwise all are held.

The pipeline is empty when all d1 to d6 registers are invalid, the walkers have no current column,
no next column, no word in flight and an empty window, the allocation FIFO is empty, no allocation
bit is set, the combining buffer, write register, queue and unpack buffer are empty, no queue read
is in flight, and all S0 to S6 registers are invalid. In SOLVE, in the first cycle in which the
pipeline is empty (cycle F), the held pairs (0 to 4) are offered as the final beat with
``sol_tlast`` and the core enters FINISH. If rows are still unsolved at that point, NO_PROGRESS is
recorded. Because completion waits for an empty pipeline, all updates of a tile land before its
final beat, including the late updates of a tile with an in-degree that is too low, and the
INDEGREE_UNDERFLOW of such a tile is recorded before its final beat leaves.


Tile format
-----------

The bit layout of the tile on the matrix stream is given in the interface description, section
"Matrix stream". The loader stores it as follows, and bits not listed are not used.

Row i is stored in row-state bank i mod 4 at word i/4.

======== ===============================================
Bits     Row-state word
======== ===============================================
[31:0]   p(i), FP32, loaded as b(i) [47:32]  r(i), BF16 [56:48]  d(i), in-degree [63:57]  zero
======== ===============================================

Nonzero k of the tile, counted from 0 in stream order, is stored in nonzero word w = k/4 at lane m =
k mod 4. Word w sits in nonzero memory w mod 2 at address w/2.

================== ===============================================
Bits               Nonzero word, lane m
================== ===============================================
[32m+15:32m]       L(i,j), BF16 [32m+24:32m+16]    row i
================== ===============================================

Column j is stored in column table j mod 2 at address j/2. The start is the stream index of the
column's first nonzero, and the column's nonzeros occupy indices start to start + length - 1.

======== ===============================================
Bits     Column table word
======== ===============================================
[15:0]   start [31:16]  length
======== ===============================================

A ready queue entry holds four row fields, field m at [16m+15:16m].

======== ===============================================
Bits     Row field
======== ===============================================
[8:0]    row [15]     valid
======== ===============================================


Numerics
--------

FP32 and BF16 follow the IEEE 754 formats, with round to nearest even once per operation.

- An input with exponent 0, a subnormal included, is a zero of its sign.
- Any NaN input, infinity times zero, and infinity minus infinity give the one quiet NaN 0x7FC00000.
- ``fms(p, v, x)`` is p - v x with v in BF16 and p and x in FP32. The product is exact, and the
  difference is rounded once. Infinite operands give the IEEE result.
- An exact zero difference of nonzero values is +0. When p and the product are both zero, the result
  is p + (-(v x)) with IEEE signs, which is -0 only when p is -0 and the product is +0. A nonzero p
  with a zero product gives p.
- ``mul(p, r)`` is p r with r in BF16. The sign is the exclusive or of the signs, and zero times a
  finite value is a zero of that sign.
- The exact value is rounded to a 24-bit significand with unbounded exponent. A rounded magnitude of
  2^128 or more then becomes infinity of its sign, and one below 2^-126 becomes zero of its sign.

The reference model and the RTL agree bit for bit.


Stall and skid
--------------

Back-pressure on the solution stream stalls the whole solve pipeline. The packer and every unit
upstream of it run on ``gclk``. The output register, the skid entry behind it, ``sol_tvalid`` and
the stall flop run on ``core_clk`` and keep working while ``gclk`` is stopped.

The output register loads when it holds no valid beat or ``sol_tready`` is high. ``sol_tready``
reaches that load enable and the next state of ``sol_tvalid`` and of the stall flop directly, with
no register between, because a beat must advance on the edge that accepts it. This is the one port
input that does not land straight on a register.

In every cycle without stall, the beat offered by the packer, if any, is copied into the skid entry,
and it is also loaded into the output register when that register loads. When a beat is offered in
a cycle in which the output register does not load, the beat stays in the skid entry and the stall
flop is set at the end of that cycle. While stall is high the clock gates of the solve units are
disabled, SRAM clocks included, so a cycle in which stall is high has no ``gclk`` edge at its end,
and no beat is offered. The output register takes the skid entry on the first edge on which it
loads, and stall falls on the same edge. Stall is therefore high exactly while the skid entry holds
a beat. One entry is enough, because the freeze takes effect in the cycle after the beat that could
not be taken and no beat is offered in a stalled cycle.

A frozen SRAM keeps its read data, and a frozen cycle changes no state, so the solve resumes in the
state it left and the solution stream is the same as without back-pressure. Errors and updates are
not counted in a stalled cycle, because the same D6 registers are seen again in the next enabled
cycle. With ``sol_tready`` held high no stall occurs. No stall can occur during the load, because
the output register is empty until the tile's first beat.

The input side has its own skid buffer, which lets ``mat_tready`` come from a register. Gaps in
``mat_tvalid`` delay the load but do not change the state with which the solve starts.


Error detection
---------------

The loader checks the header, the side-band signals of each beat and each column slot. The lanes
check the in-degree in D3, and the completion logic detects a solve that stops with rows unsolved.
An abort event from the registers ends a tile on request. The codes, their conditions and the order
in which faults within one beat are recorded are listed in the interface description, section
"Error codes".

The first error since the last CLEAR_ERROR event or core reset is kept in the ERROR register, and
later errors do not change it. A load error rejects the tile. The loader stops writing the memories,
drops beats up to and including the one with ``mat_tlast``, and then the engine emits one beat with
``sol_tlast`` and all pair valid bits clear. When the error is LAST_EARLY, or is found on the beat
with ``mat_tlast``, the tile has already ended and nothing more is dropped. A rejected tile also
clears the solve units, which removes the rows that its row records had made ready.

Each column from 0 to rows - 1 must have its own column slot, in increasing order, a column of
length zero included. A column slot with any other index, a gap included, and a tile whose expected
last beat arrives with columns still missing record COLUMN_ORDER. The column table therefore never
keeps the start and length of a column from an earlier tile.

In IDLE the loader takes only a beat with ``mat_tuser`` as a header and drops any other beat. After
a rejected tile or a core reset a stream cut in mid-tile is therefore skipped up to the next header,
and cannot be read as a new tile. A header that arrives inside a tile records HEADER_INSIDE, and the
tile it opens is dropped with the rejected one up to the next ``mat_tlast``.

INDEGREE_UNDERFLOW does not stop the solve, which runs to completion. Each row is solved once, but
the solution values of such a tile are not specified, because a late update can write a row while a
solve lane reads it. The final beat waits until the walkers, their windows and the update lanes are
empty (see "Packer and completion"), so every late update and the error it records belong to the
tile that caused them, and the next tile starts from clean memories. NO_PROGRESS ends the tile, and
its final beat carries the pairs that the packer holds.

An abort that reaches the loader while it loads a tile, up to cycle S - 2 in which it takes the last
slots of the beat with ``mat_tlast``, rejects the tile with ABORTED, and the loader drains the tile
to ``mat_tlast``. The beat with ``mat_tlast`` stays in the loader's input register until its last
slots are taken, so an abort in cycles A + 1 to S - 2 drains only that beat, drops nothing of the
next tile and leaves ``mat_tready`` low. An abort that reaches the solve in cycle S - 1, or in SOLVE
before cycle F, clears the solve pipeline in one enabled cycle. This returns the solve units to
their reset state and drops the packer's pairs, and the engine emits one beat with ``sol_tlast`` and
all pair valid bits clear. A beat already in the output register or the skid entry is still sent.
An abort that fires in a stalled cycle is held and takes effect in the next enabled cycle. An abort
that reaches the solve in cycle F, stalled or not, or later has no effect, and the tile ends with
its own final beat and error code. An abort in IDLE, in FINISH or during the drain of a rejected
tile has no effect either.

An abort that reaches the loader in a cycle in which it checks a beat records ABORTED, and that beat
is not checked. An abort in the solve cycle of an INDEGREE_UNDERFLOW records ABORTED. NO_PROGRESS is
found only in cycle F, where an abort has no effect, so NO_PROGRESS is kept.


Resets
------

``core_rst_n`` and ``hresetn`` are asynchronous and active low, and each has a ``reset_sync`` in its
own domain. The synchronizer is two ``DFFASRHQNx1_ASAP7_75t_L`` flops that assert at once and
release after two edges of their clock. Its output clears asynchronously the core port flops that
accept or present a transfer, ``mat_tready`` and ``sol_tvalid``, so that no stream transfer
completes from the asserting edge on. All other logic uses a synchronous reset from the synchronizer
output, except the AHB flops described below and the core-side flops named in "Clock-domain
crossings". In the solve units it is combined with the abort flush and the clear of a rejected tile.

The core reset clears the stall register, which keeps the gated clocks running while the reset is
held, and the units on ``gclk`` see it.

A core reset alone has the following outcome.

- The loader and the solve are cleared, and ``mat_tready`` and ``sol_tvalid`` fall.
- A solution packet in progress is cut without ``sol_tlast``, and the beats in the output register
  and the skid entry are lost.
- The core values read through snapshots (BUSY, SOLVING, ERROR, TILE and the counters) return to
  zero.
- ``STATUS.CORE_IN_RESET`` is set while the reset lasts, and ``STATUS.CORE_RESET_SEEN`` is set and
  stays set until software clears it or a fabric reset.
- The registers of the ``hclk`` domain keep their values, ``CTRL.ENABLE`` included.
- An event whose request reaches the core during the reset does not fire, and its handshake
  completes.
- After release the loader drops beats up to the next header.

A fabric reset alone has the following outcome.

- The registers return to their reset values, and ``CTRL.ENABLE`` falls.
- A tile in progress finishes, and no new header is taken until software sets ``CTRL.ENABLE`` again.
- Pending event requests fall. An event whose request had not yet reached the core is not raised,
  and none is repeated.
- A data phase pending on the AHB-Lite port when ``hresetn`` falls is abandoned. A write takes no
  effect, a read returns data that is not specified, and ``ahb_hreadyout`` is high from the moment
  ``hresetn`` falls.

``ahb_hreadyout`` is set, and the valid and mark bits of the AHB address-phase capture are cleared,
asynchronously by ``hresetn`` itself rather than by its synchronizer. While ``hresetn`` is low, with
or without ``hclk``, ``ahb_hreadyout`` is therefore high and no transfer is captured. The captured
address and direction have no reset, because they are used only with the valid bit.
``ahb_hreadyout`` is high except in the wait state of a read, in the first cycle of an ERROR
response (revision 1.1), and while a transfer captured before the release is held. The register
logic stays in reset until the synchronizer releases, on the second rising edge of ``hclk`` after
``hresetn`` rises. A transfer whose address phase is sampled on one of those two edges is captured
with a mark, and ``ahb_hreadyout`` goes low on that edge. It stays low until the first cycle after
the release, in which a read fetches its data. The transfer then completes in the next cycle with
``ahb_hreadyout`` high, and a write takes effect at its end. A transfer is therefore never lost or
answered OKAY without effect because the register logic was in reset.

``ahb_hreadyout`` and the valid and mark bits are ``DFFASRHQNx1`` cells, so the release of
``hresetn`` has recovery and removal checks against ``hclk`` at them. A check can fail only on an edge that samples a transfer, because
on any other edge their data inputs equal their reset values. The AHB-Lite rules release
``hresetn`` after a rising edge of ``hclk``, and a master reset by the same ``hresetn`` presents its
first transfer one cycle later at the earliest. Timing analysis checks the release with the input
delay of the AHB-Lite port.

Revision 1.1 adds one flop in ``ahb_regs``, which drives ``ahb_hresp``. It is a ``DFFASRHQNx1`` that
``hresetn`` itself clears asynchronously, as it sets ``ahb_hreadyout``, and ``ahb_hresp`` is
therefore low from the assertion of ``hresetn`` on and for as long as it stays low, with or without
``hclk``. A fabric reset that asserts during an ERROR response ends it at once, and the abandoned
transfer gets no further ERROR cycle. The synchronized reset gates the flop's data input. A transfer
held across the release therefore has OKAY wait cycles, and its ERROR response takes one cycle more
than an OKAY one (see the interface description, section "Shared resources and order"). The same
gating holds the data input at the reset value on every edge before the release, so the recovery and
removal checks at this flop cannot fail on a sampled transfer. In release 1.0 ``ahb_hresp`` is tied
low and has no flop.


Clock-domain crossings
----------------------

``core_clk`` and ``hclk`` are asynchronous. The AHB registers live in the ``hclk`` domain, and the
core values that they report (BUSY, SOLVING, ERROR, TILE and the counters) are kept in the core and
read through snapshots.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - Direction
     - Method
   * - ``core_rst_n``, ``hresetn``
     - into each domain
     - ``reset_sync``
   * - ``CTRL.ENABLE``
     - hclk to core
     - ``sync_bit``
   * - Core reset (``STATUS.CORE_IN_RESET``)
     - core to hclk
     - ``sync_bit`` of the synchronized core reset
   * - Event requests (3)
     - hclk to core
     - ``sync_bit`` each, not reset
   * - Event acknowledges (3)
     - core to hclk
     - ``sync_bit`` each
   * - Snapshot request
     - hclk to core
     - ``sync_bit``, not reset
   * - Snapshot acknowledge
     - core to hclk
     - ``sync_bit``
   * - Snapshot data
     - core to hclk
     - No synchronizer, snapshot register not reset and stable while the acknowledge is high

Each event (ABORT, CLEAR_ERROR, CLEAR_COUNTERS) is a level request in ``hclk``, cleared by the
fabric reset, and a level acknowledge in the core. ``hclk`` raises the request on a write of 1 only
when the request and the synchronized acknowledge are both low, and drops it when the synchronized
acknowledge is high. The core's request synchronizers and acknowledge flops are not reset, and each
acknowledge follows its synchronized request in every cycle, during a core reset as well. The event
fires in the core cycle in which the synchronized request is high, the acknowledge is low and the
synchronized core reset is inactive. A request that meets a core reset is therefore acknowledged
without firing, and a request acknowledged before a core reset is not seen again after it. ABORT
reaches the loader and the solve one cycle after it fires, and CLEAR_ERROR and CLEAR_COUNTERS act in
the cycle in which they fire. A reset of either side alone can neither create nor repeat an event.

Snapshots use the same handshake with data. ``hclk`` raises the snapshot request when the request
and the synchronized acknowledge are both low, and drops it when the synchronized acknowledge is
high, copying the snapshot register into its shadow register on that edge. In the core the snapshot
request synchronizer, the snapshot acknowledge and the snapshot register are not reset. The
acknowledge follows the synchronized request in every cycle, and the snapshot register loads the
core values in the cycle in which the synchronized request is high and the acknowledge is low. The
register is therefore stable while the acknowledge is high, and a core reset can neither change it
while ``hclk`` copies it nor stop the handshake. Unlike an event, the snapshot also loads during a
core reset, so that the cleared core values reach the shadow within the snapshot latency. ``hclk``
requests snapshots continuously, and an AHB read returns the shadow without waiting.


Scan
----

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz from the tester,
``scan_en`` is 1, and both resets are held inactive by case analysis. ``scan_en`` also drives the
test enable of all clock gates, which keeps the gated clocks running during shift.

There are 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, balanced within one flop and
stitched after placement in placement order. ``scan_out`` is tied to zero in the RTL. A chain that
passes from one clock domain to the other gets a lock-up latch at that point.

Because ASAP7 has no scan flop with an asynchronous set or reset, every asynchronously cleared or
set flop stays off the chains. In release 1.0 these are the two flops of each reset synchronizer,
``mat_tready``, ``sol_tvalid``, and ``ahb_hreadyout`` with the valid and mark bits of the AHB
address-phase capture, nine in all. The first stage of each of the ten ``sync_bit`` synchronizers
is a plain flop off the chains as well, while its second stage is a scan flop on a chain. Release
1.0 has 19 flops off the chains. Revision 1.1 adds the asynchronously cleared ``ahb_hresp`` flop
and has 20 off the chains, and its 16 chains are those of release 1.0. The flop count of each chain
is recorded in the runs record.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 20 8 14 24 10

   * - Instance
     - Kit macro
     - Count
     - Size (um)
     - Contents
     - Power (mW)
   * - ``u_rowstate_bank0`` to ``u_rowstate_bank3``
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - Row state, row i in bank i mod 4
     - 2 each
   * - ``u_ready_queue``
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - Ready rows, four to an entry
     - 2
   * - ``u_nzmem0``, ``u_nzmem1``
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - Nonzeros, four to a word
     - 4 each
   * - ``u_coltab0``, ``u_coltab1``
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.0
     - Column start and length, column j in table j mod 2
     - 1 each

The macros' timing carries a 10% derate because they have typical-only Liberty, and the figures that
rest on them are estimates. All macros run on ``gclk``.

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 22 22

   * - Wrapper
     - Macro ports
     - Read data
     - Read during write
     - Idle output
   * - ``sram_1r1w_128x64``
     - 1R1W, ``rclk`` and ``wclk`` on one clock, write mask all ones
     - Valid only in the enabled cycle after a read
     - Not defined
     - Not defined after an enabled edge without a read
   * - ``sram_256x128``
     - 1RW
     - Valid only in the enabled cycle after a read
     - No read in a write cycle
     - Not defined after an enabled edge without a read
   * - ``sram_256x32``
     - 1RW
     - Valid only in the enabled cycle after a read
     - No read in a write cycle
     - Not defined after an enabled edge without a read

A write replaces the whole word. Consumers capture read data in the enabled cycle after the read and
in no other. A macro keeps its output while its clock is gated, and a stall between a read and its
capture is therefore harmless. The project's simulation models drive unknown values wherever the
table says "not defined", so that a consumer that captures in the wrong cycle fails in simulation.

The design does not depend on the outcome of a read and a write of one word on the same edge. The
row-state banks rely on forwarding (see "Update lanes"), the ready queue does not read the entry
being written, and the nonzero memories and column tables are written only in the load and read only
in the solve. The one exception is a solve read of a row that a late update writes after
INDEGREE_UNDERFLOW, and the solution values of such a tile are not specified.

The kit's behavioural model of ``fakeregfile_128x64`` has the ports of a single-port macro, and its
models of ``fakeram_256x128`` and ``fakeram7_256x32`` merge the write data into the stored word by a
bitwise or. Simulation therefore uses the project's own models of all three macros, because with the
kit's models a second tile would read a mix of two tiles' columns.


Floorplan
---------

The outline is a rectangle, 4:3 wide, at 52% utilization, counted as standard-cell plus macro area
of the synthesized netlist over the core area. Data flows from west to east, and the floorplan
follows it.

The outline below is derived from the first synthesis with scan flops in and LANES set, as described
under "Sizes and margins". It is final from RTL freeze on, and joins the locked limits as a die-area
goal. The die is 196.20 um wide and 147.15 um high, an area of 28,870.83 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Width (um)
     - Height (um)
   * - Die
     - 196.20
     - 147.15
   * - Core
     - 194.04
     - 144.99

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - West strip
     - Input skid buffer and loader front end, next to the ``mat_*`` pins
   * - West memory group
     - The two nonzero memories on the south edge as a pair whose pin edges face a shared vertical
       channel, the left macro mirrored and the right upright. The walkers and the loader's memory
       write path sit in that channel, and the space above the macros carries their traffic to the
       centre.
   * - Centre
     - Register file, dispatch and crossbar, with the update lanes around them. The six read buses
       and the crossbar meet here. This region gets a placement density cap and is kept clear of the
       M7 reservation bands.
   * - South-east
     - The four row-state banks on the south edge in two facing pairs, each pair around a channel
       for the crossbar's bank ports
   * - North-east
     - Ready queue, solve lanes, and the two column tables as a facing pair on the north edge
   * - East strip
     - Output packer, output register and skid entry, next to the ``sol_*`` pins
   * - North centre
     - AHB registers and all synchronizers, next to the ``ahb_*`` pins

The macros' signal pins lie on one long edge, which is why each pair is placed facing its channel.
Macros sit flush with the core edge or at least 10 um from it, with halos that leave room for hold
buffers on their pins. The density cap and halo widths are set in the floorplan script.

The matrix stream pins are on the west edge, the solution stream pins on the east edge, and the
AHB-Lite port with ``hclk`` and ``hresetn`` on the north edge. ``core_clk``, ``core_rst_n`` and the
scan ports are on the south edge.

Signal routing uses M1 to M7, with M1 for cell pins only. One third of the M7 tracks is reserved for
the top level's fabric buses as vertical bands that run the full height of the block. The bands
carry no block wiring and no via, and the LEF abstract shows them free.

Power grid
~~~~~~~~~~

Power uses M1 and M2 followpins, straps on M5 (vertical) and M6 (horizontal) that lift and spread
the rails, and straps on M8 (horizontal) and M9 (vertical). The supplies enter at the block's M9
strap pins. Static IR drop is held within 3% on VDD and on VSS, with the macros at the powers in the
memory table, and that limit is shared with the level above, as described in the integration notes.
Flip-flops and clock buffers use LVT, repair may use SLVT up to 25% of the cells, and RVT is allowed.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 54

   * - Layer
     - Width and spacing (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - 0.018
     - 0.54
     - Followpin rails of every row
   * - M5
     - 0.12, 0.072
     - 5.4
     - Columns over the rows, one down the middle of each 12 um edge strip; stacked to M8 wherever
       they cross it
   * - M6
     - 0.288, 0.096
     - 10.8
     - Sideways links between the M5 columns
   * - M8
     - 1.6, 0.8
     - 5.4
     - Horizontal straps over the whole die, macros included
   * - M9
     - 1.6, 0.8
     - 10.8
     - Vertical straps, the block's supply pins

Every M5 to M8 stack stands outside the M7 bands: the bands are laid out after the grid and open
around every supply shape on M7, so that no column loses its stacks under a band. A stack keeps four
rows of cuts, which keeps its M6 landing under the deck's 640 nm limit. Each macro's M4 supply pins
are taken up to M8 by two strap pairs on M5 within 1.2 um of its pin edge, and further M5 straps
every 1.6 um across the macro tie its M4 supply rows together, without stacks, under the bands.

Clocking
~~~~~~~~

The ``core_clk`` tree is built from the south edge. The solve units and SRAMs are clocked through
``clock_gate`` cells enabled by the inverse of the stall, one gate or one per unit. The SRAM clock
pins are taken off the tree while it is synthesized and hung on the register tree afterwards, so
that macros and registers share one latency. Clock wires are estimated with M5 resistance and get a
double-spacing rule on the trunk. The ``hclk`` tree is small and serves the north centre.


Sizes and margins
-----------------

Throughput
~~~~~~~~~~

Throughput is counted from the edge on which the matrix beat with ``mat_tlast`` is accepted, which
ends cycle A, to the edge on which the last solution beat is accepted, with ``sol_tready`` high. The
testbench prints ``FIGURE updates_per_kcycle N`` with N = floor(1000 x updates / cycles), and the
goal is at least 2,600 on the workload tile of 512 rows and 2,048 nonzeros. The workload tile has
2,048 distinct nonzeros (i, j), with i drawn uniformly from 88 to 511 and j from max(0, i - 256) to
i - 88, so that every row depends only on rows 88 to 256 before it. The figures in this section are
those of the tile that the case generator draws with seed 1. The goal applies at LANES = 4 and 5. At
3 lanes the reference model gives 2,359 on that tile (runs record, "Reference model throughput at 3,
4 and 5 lanes").

The count has three parts. The loader's tail takes S - A = 2 + ceil(k/2) cycles (see "Operation"),
the solve runs from S to the cycle F in which the final beat is offered, and the final beat, loaded
into the output register at the end of F, is accepted on the next edge::

    cycles = (2 + ceil(k/2)) + (F - S) + 1

The workload tile has 512 + 2,048 slots, a multiple of eight, so k = 8 and the tail and output add 7
cycles to F - S.

- Four lanes need at least 2,048 / 4 = 512 cycles.
- The goal allows at most 787 cycles (2,048 / 787 gives 2,602, and 788 cycles give 2,598), which
  leaves F - S at most 780 on the workload tile.
- The bank read ports carry 2,048 update reads and 512 solve reads, 3.28 a cycle of the 4 available
  over 780 cycles. The slot-counted window, the age order across walkers and forwarding are needed
  to reach this.
- Three lanes need at least 683 issue cycles (2,048 / 3), and each would be busy in 88% of the 780
  cycles.
- The reference model must show at least 2,800 (at most 731 cycles) before the dispatch RTL is
  written, because fill and drain are counted. Its figures at 3, 4 and 5 lanes are recorded in the
  runs record.

Timing
~~~~~~

A cycle of 1.25 ns at SS, less 40 ps of setup uncertainty, leaves 1.21 ns, and the 5% derate leaves
about 1.15 ns for the longest register-to-register path. The longest paths are the fused
multiply-subtract stages, dispatch selection with its age compare and hold, the register file read
with bypass, and the crossbar round trip to the banks. Placed slack must be within 5% of the period
(-62 ps) before routing starts.

The ``sol_tready`` path has 1.25 ns less the 500 ps input budget and the 40 ps uncertainty, which is
0.71 ns. In that time it reaches the load enable of the 169 flops of the output register (four valid
bits, four 9-bit rows, four 32-bit values and ``sol_tlast``) and the next state of ``sol_tvalid``,
the stall flop and the tile-end flop.

Buffers and counters
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Item
     - Size
     - Bound
   * - Combining buffer
     - 3 rows
     - At most 3 of up to 7 rows stay after a full entry is taken
   * - Ready queue
     - 128 entries of 4 rows
     - At most 128 entries for 512 rows (see "Ready path")
   * - Unpack buffer
     - 8 rows
     - A read is issued only with at most 4 rows left, and an entry holds at most 4
   * - Window
     - 16 entries per walker
     - The issue rule keeps window and word in flight at most 16
   * - Allocation FIFO
     - 16 slots
     - At most 16 slots are allocated
   * - Age stamp
     - 8 bits
     - Exact for ages that differ by up to 127 cycles, against 19 cycles for the oldest window entry
       of the workload tile at four lanes in the model
   * - Admission
     - 1 cycle of margin
     - A slot counted as about to be freed is free in t+3, and the row admitted in t needs it in t+4
   * - Output skid
     - 1 beat
     - The freeze takes effect in the cycle after a beat is not taken
   * - Readiness path
     - 11 cycles
     - Limit of 12 (see "Readiness latency")

Outline
~~~~~~~

The core area is A = (cell area + macro area) / 0.52, its width is the square root of 4A/3, and its
height is three quarters of the width. The macro area is 4,916 um2 (five 128x64 macros of 280.9 um2,
two 256x128 macros of 1,404.5 um2 and two 256x32 macros of 351.1 um2). With the plan's first guess
of 7,200 um2 of cells, the core is 23,300 um2, about 176 x 132 um. The first synthesis, with scan
flops in and LANES set, replaces the first guess with the figures below, which give the outline in
"Floorplan". The die is rounded up to whole rows and tracks, which gives 51.8% on the first
synthesis (runs record "Trial placement at 800 MHz", run P1). Later netlists of up to 9,802 um2 of
cells fit the same die or one 0.72 um wider at 51.9%.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - First guess
     - First synthesis
   * - Standard-cell area (um2)
     - 7,200
     - 9,663
   * - Macro area (um2)
     - 4,916
     - 4,916
   * - Core area at 52% (um2)
     - 23,300
     - 28,134
   * - Core width x height (um)
     - 176 x 132
     - 194.04 x 144.99

At the first-guess outline the nonzero memories (84 um) leave 48 um above them for the walkers'
traffic, and the row-state banks (33.6 um) and column tables (42 um) on opposite edges of the east
half leave about 56 um between them. The tallest macro fits any core height above about 100 um.

The M7 reservation takes one third of the M7 tracks, which at a 176 um width and a 64 nm pitch is
about 917 tracks or 59 um of band width. At the final width of 196.20 um it is 1,022 of 3,066
tracks. Over the south memories and the east strip, cut around the 0.5 um keep-outs of the stack
columns they cross, the bands have room for about 1,030 tracks, so the reservation fits with a few
tracks to spare and stays clear of the centre.

There are 260 pins on the west edge, 259 on the east edge, 88 on the north edge and 35 on the south
edge. At a 132 um height the west edge has about one pin every 0.5 um, which is ten tracks of M4 at
its 48 nm pitch.

Power
~~~~~

Macro power for the IR-drop analysis is 20 mW in total (two 4 mW, five 2 mW and two 1 mW macros).
Sign-off adds each macro's Liberty power to it, which made a row-state bank 6.45 mW in run F1, and
makes the whole block 74.1 mW on the workload run (run R2, the release run of 1.0.1; 74.0 mW in run F1). At
0.7 V that is 106 mA, and the 3% limit is 21 mV.

The macros bound the grid. A row-state bank draws 9.2 mA, all of it through the stacks on its
1.4 um pin strip: two strap pairs crossing an M8 strap every 5.4 um give six stacks a rail over its
33.6 um height, about 1.5 mA each. A stack of V5, V6 and V7 with four rows of cuts is a few ohms, so
the stacks alone take several millivolts, and at the 10.8 um M8 pitch of run F1 they took twice
that. The logic draws about 3.8 uA/um2, or 0.11 mA at each crossing of an M5 column and an M8
strap, where the columns and straps are both 5.4 um apart. The flow's own analysis put both rails
at 1.7% on F1's placement with this grid (runs record "Closure studies", run I1).

Cell count after placement
~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement adds hold buffers on macro inputs (about 55 ps of hold each at the fast corner) and on
scan paths, port buffers and the clock trees, likely 5,000 to 8,500 cells in all. The placed count
is reported beside the synthesized one in the runs record.

Revision 1.1 change bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1.1 is made as an ECO on the final database of release 1.0.1, and its sign-off holds the
result to that database with the ports, pin shapes, pin order, outline, the place of every start
cell and the clock tree kept. The change itself is counted by the functional stage on that database
(run E1, before any routing): 72 cells added (the 69 cells of the new fan-in cones of
``ahb_hrdata[8]``, ``ahb_hrdata[9]``, ``ahb_hreadyout`` and ``ahb_hresp``, the ``ahb_hresp`` flop,
its tie cell and the ``ahb_hresp`` port buffer), 16 cells removed (the old cones, and the tie cell and
buffer that held ``ahb_hresp`` low), and 135 nets whose wires it removes.

The post-route rounds that follow add hold buffers and swap thresholds, and remove no cell. They
added 19 buffers in run C2 (one round), 13 in run R1 (two rounds) and 16 in run R2 (one round). The
sign-off comparison of R2's round with its own start found 16 cells added, 2 resized, none removed
or moved, and 61 nets rerouted for the 36 nets whose wires the round removed, so the detailed router
changes about 1.7 nets for each net it is given. Fill is not counted. The allowance for the rounds
is two rounds of the largest seen, 40 buffers, with 61 / 16 = 3.8 nets rerouted for each buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Change
     - Post-route allowance
     - Bound
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``cells_added``
     - 72
     - 40
     - 112
   * - ``cells_removed``
     - 16
     - 0
     - 16
   * - ``nets_rerouted``
     - 230 (135 x 1.7)
     - 155 (40 x 3.8)
     - 385

Every other target of release 1.0 holds for revision 1.1 in both modes, and the utilization stays
below that of release 1.0.1 plus 0.1%.
