Kielder-SpTRSV interface
========================

Kielder-SpTRSV takes one lower-triangular tile at a time on the matrix stream and returns its
solution on the solution stream, both AXI4-Stream ports on ``core_clk``. Software controls the
engine and reads its status through an AHB-Lite slave on ``hclk``. The two clocks are asynchronous.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - Core clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - north
     - Fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - north
     - Fabric reset, active low
   * - ``mat_tdata``
     - in
     - 256
     - core_clk
     - west
     - Matrix stream data
   * - ``mat_tvalid``
     - in
     - 1
     - core_clk
     - west
     - Matrix stream valid
   * - ``mat_tlast``
     - in
     - 1
     - core_clk
     - west
     - Last beat of a tile
   * - ``mat_tuser``
     - in
     - 1
     - core_clk
     - west
     - Header beat of a tile
   * - ``mat_tready``
     - out
     - 1
     - core_clk
     - west
     - Matrix stream ready
   * - ``sol_tdata``
     - out
     - 256
     - core_clk
     - east
     - Four solution pairs
   * - ``sol_tvalid``
     - out
     - 1
     - core_clk
     - east
     - Solution stream valid
   * - ``sol_tlast``
     - out
     - 1
     - core_clk
     - east
     - Final beat of a tile
   * - ``sol_tready``
     - in
     - 1
     - core_clk
     - east
     - Solution stream ready
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - north
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - north
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - north
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - north
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - north
     - Transfer size, ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - north
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - north
     - Bus ready
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - north
     - Read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - north
     - Slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - north
     - Response, OKAY or ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - south
     - Scan chain outputs

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Interface
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - Matrix stream
     - ``core_clk``
     - 0.65
     - 0.65
   * - Solution stream
     - ``core_clk``
     - 0.5
     - 0.5
   * - AHB-Lite
     - ``hclk``
     - 1.1
     - 1.1

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see a load of 10 fF. Inputs land on
registers, except ``sol_tready``, which drives the load enable of the output register and the next
state of ``sol_tvalid`` directly. Outputs come from registers.


Matrix stream
-------------

A tile is one header beat, then ceil(rows/4) row beats, then ceil((rows + nnz)/8) column beats.
``mat_tuser`` is set on the header beat only, and ``mat_tlast`` on the last beat only.

=========== ====================================
Bits        Header beat
=========== ====================================
[15:0]      rows, valid from 1 to 512
[31:16]     nnz, valid from 0 to 2,048
[255:32]    ignored
=========== ====================================

A row beat holds four 64-bit records, record k at [64k+63:64k] for row 4b + k of row beat b (b from
0). Records past ``rows`` in the last row beat are ignored.

=========== ====================================
Bits        Row record
=========== ====================================
[31:0]      b(i), FP32
[47:32]     r(i), reciprocal of the diagonal, BF16
[56:48]     d(i), in-degree, 0 to 511
[63:57]     ignored
=========== ====================================

A column beat holds eight 32-bit slots, slot k at [32k+31:32k], taken in the order k = 0 to 7. The
kind of a slot is in bits [31:30].

=========== ============ ============================================================
Kind        Slot         Fields
=========== ============ ============================================================
2'b10       Column       [24:16] column index j, [11:0] length n
2'b01       Nonzero      [24:16] row index i, [15:0] L(i,j), BF16
2'b00       Pad          None, allowed only after the last slot of the tile
2'b11       Malformed    None
=========== ============ ============================================================

Bits outside the listed fields are ignored.

The column slots follow these rules.

- Each column j from 0 to rows - 1 has one column slot, in increasing order without gaps, even when
  its length is zero.
- Exactly n nonzero slots follow a column slot of length n, each with j < i < rows, in any row
  order. A row may appear more than once in a column. Each slot is one update and counts in d(i).
- The nonzero slots of the tile number nnz in total.
- Pads fill the rest of the final beat.

``mat_tready`` is low in reset, while the engine is disabled and idle, and from the last beat of a
tile until its final solution beat is accepted. The loader may also hold it low in any cycle of a
load, and for two cycles after each beat with ``mat_tlast``. In IDLE with ``CTRL.ENABLE`` set, the
loader takes a beat with ``mat_tuser`` as a header and drops any other beat. A beat accepted in the
cycle in which ENABLE falls waits in the input register, and a header so held starts its tile, with
BUSY and TILE, only when ENABLE is set again.


Solution stream
---------------

A beat holds four pairs, pair k at [64k+63:64k].

=========== ====================================
Bits        Pair
=========== ====================================
[31:0]      x(i), FP32
[40:32]     row i
[62:41]     zero
[63]        valid
=========== ====================================

A pair without its valid bit is all zero.

Valid pairs are contiguous from pair 0. Each beat before the final one of a tile carries four valid
pairs. The final beat carries ``sol_tlast``, and each tile, a rejected one included, ends with
exactly one such beat. For a tile whose rows are all solved, the stream carries ceil(rows/4) beats
and the final beat holds 1 to 4 pairs. A rejected or aborted tile ends with a final beat that holds
no valid pair. A tile ended by NO_PROGRESS ends with a final beat that holds 0 to 4 pairs.

Each solved row appears once. The pairs are in the order in which the solve lanes finish, with solve
lane 0 before solve lane 1 in one cycle. That order is a function of the tile alone, and
back-pressure and gaps on the matrix stream do not change it, but it is not specified, and a
consumer must not rely on it.


Registers
---------

The registers are 32-bit words at ``ahb_haddr[11:2]``. ``ahb_haddr[1:0]`` and ``ahb_hsize`` are
ignored, and all accesses are taken as word accesses. A transfer is taken when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high on a rising edge of ``hclk``. Its response is decided
in the address phase from ``ahb_haddr[11:2]`` and ``ahb_hwrite`` alone.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Transfer
     - Response
     - Data-phase cycles
   * - Read of a mapped word (0x000 to 0x020), EVENT included
     - OKAY, one wait state, registered data
     - 2
   * - Write to CTRL, EVENT or STATUS
     - OKAY
     - 1
   * - Write to ID, ERROR, TILE, SOLVE_CYCLES, UPDATES or TILES
     - ERROR, no other effect
     - 2
   * - Read or write of an unmapped word (0x024 to 0xFFC)
     - ERROR, no other effect
     - 2

The data of a read are those of the edge that ends its wait state. An ERROR response takes two
cycles, as AHB-Lite defines it. In the first, ``ahb_hresp`` is high and ``ahb_hreadyout`` low, and
in the second both are high. ``ahb_hresp`` is low in every other cycle. For a read the first ERROR
cycle takes the place of the wait state, and ``ahb_hrdata`` is not specified. The master may change
the next address phase in the first ERROR cycle, or cancel it by driving IDLE, because the next
transfer is taken only on an edge with ``ahb_hready`` high.

Releases 1.0 and 1.0.1 answer every transfer with OKAY, and their ``ahb_hresp`` is tied low. In
them a write to a read-only register or to an unmapped word is dropped without a wait state, a read
of an unmapped word returns 0 after one wait state, and ID reads 0x4B530104 (version 0x01). Software
tells the revisions apart by the version field of ID.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4B530204
     - [31:16] 0x4B53, [15:8] version 0x02, [7:0] LANES
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - [0] ENABLE, [31:1] read 0
   * - 0x008
     - EVENT
     - WO, reads 0
     - 0x00000000
     - [0] ABORT, [1] CLEAR_ERROR, [2] CLEAR_COUNTERS, each raised by a write of 1
   * - 0x00C
     - STATUS
     - RO, [3] W1C
     - 0x00000000, [0] follows the core
     - [0] CORE_IN_RESET, [1] BUSY, [2] SOLVING, [3] CORE_RESET_SEEN, [6:4] EVENT_PENDING for ABORT,
       CLEAR_ERROR and CLEAR_COUNTERS
   * - 0x010
     - ERROR
     - RO
     - 0x00000000
     - [3:0] first error code since CLEAR_ERROR or a core reset
   * - 0x014
     - TILE
     - RO
     - 0x00000000
     - [9:0] rows, [27:16] nnz of the last header that passed the header checks (codes 1 to 3)
   * - 0x018
     - SOLVE_CYCLES
     - RO
     - 0x00000000
     - Enabled core cycles in the solve phase since CLEAR_COUNTERS, 32 bits, saturating
   * - 0x01C
     - UPDATES
     - RO
     - 0x00000000
     - Updates applied since CLEAR_COUNTERS, 32 bits
   * - 0x020
     - TILES
     - RO
     - 0x00000000
     - Tiles ended, accepted or rejected, since CLEAR_COUNTERS, 32 bits

Bits not listed read 0.

The STATUS fields have the following meaning.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Bit
     - Field
     - Meaning
   * - 0
     - CORE_IN_RESET
     - The core is in reset, synchronized into ``hclk`` directly and not through a snapshot
   * - 1
     - BUSY
     - A tile is in progress, from its header beat until its final solution beat is accepted
   * - 2
     - SOLVING
     - The core is in the solve phase, from cycle S until the final beat is queued, stalled cycles
       included
   * - 3
     - CORE_RESET_SEEN
     - Set in each cycle in which CORE_IN_RESET is 1, cleared by a write of 1 or a fabric reset. A
       fabric reset holds it at 0 until the register logic leaves reset, so a core reset that ends
       before then is not recorded.
   * - 6:4
     - EVENT_PENDING
     - High while the request of that event or its synchronized acknowledge is high. Clears at most
       6 ``core_clk`` plus 5 ``hclk`` periods after the write (8 ``hclk`` cycles at the functional
       frequencies). After a fabric reset it reads 1 until the acknowledge of a handshake that the
       reset cut has fallen.

BUSY, SOLVING, ERROR, TILE, SOLVE_CYCLES, UPDATES and TILES are core values. They reach ``hclk`` as
snapshots under a handshake that repeats continuously, and a read returns the latest snapshot
without waiting. With both clocks running, a change in a core value is visible to reads at most 8
``core_clk`` periods plus 10 ``hclk`` periods after the ``core_clk`` edge that makes it, which is 14
``hclk`` cycles at the functional frequencies. This is the snapshot latency. The edge that makes a
change is the one that accepts the final solution beat, for TILES and for BUSY falling; the one that
ends the cycle in which the loader takes the header beat (the cycle after its acceptance when the
loader is idle and ENABLE is set), for BUSY rising and for TILE; the one that ends the cycle in
which the loader takes the faulty beat or slot pair, or an abort reaches it, or in which the solve
finds the fault, for ERROR; the one that starts cycle S or ends the cycle that queues the final
beat, for SOLVING; and the one that ends the counted cycle or the cycle of the update, for
SOLVE_CYCLES and UPDATES. The register that the snapshot samples changes on that edge for BUSY
rising, SOLVING and an error of the solve. It changes one ``core_clk`` edge later for BUSY falling,
because the loader leaves its wait on the edge after the output stage's tile-end flag is set; for
TILE and an error of the loader, because the loader's header and error flags are registered again in
the register logic; and for SOLVE_CYCLES and UPDATES, because the counters register their inputs
before they add. For TILES it changes two edges later, because the output stage registers the final
handshake into its tile-end flag on the accepting edge and the counter registers that flag again
before it adds. From the edge on which that register changes, the handshake takes at most 6
``core_clk`` and 10 ``hclk`` periods: three edges of the receiving clock at each of its four
crossings, and the ``hclk`` edge that loads the read data. These bounds and that of EVENT_PENDING
take each synchronizer to sample a change on the first edge after it. A synchronizer whose first
stage resolves one cycle late adds one period of its own clock. A core reset returns these values to
zero, and a fabric reset clears the shadow copies until the next snapshot arrives.

A write of 1 to an EVENT bit raises that event when its EVENT_PENDING bit is clear. The event takes
effect once in the core, and EVENT_PENDING clears when its handshake is complete. ABORT ends a tile
in load or solve. CLEAR_ERROR sets ERROR to 0, and CLEAR_COUNTERS sets SOLVE_CYCLES, UPDATES and
TILES to 0.


Error codes
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 20 44 30

   * - Code
     - Name
     - Condition
     - Outcome
   * - 0
     - none
     -
     -
   * - 1
     - ROWS_ZERO
     - Header rows is 0
     - Rejected
   * - 2
     - ROWS_LIMIT
     - Header rows is above 512
     - Rejected
   * - 3
     - NNZ_LIMIT
     - Header nnz is above 2,048
     - Rejected
   * - 4
     - ROW_RANGE
     - A nonzero of column j has row i <= j or i >= rows
     - Rejected
   * - 5
     - COLUMN_ORDER
     - A column slot with an index other than the next column, or columns still missing on the
       expected last beat
     - Rejected
   * - 6
     - COLUMN_LENGTH
     - A column slot, or the expected last beat, arrives before the open column has its n nonzeros,
       or a nonzero arrives when no column is open or the open column already has n
     - Rejected
   * - 7
     - LAST_EARLY
     - ``mat_tlast`` on a beat before the expected last beat, the header included
     - Rejected, tile already ended
   * - 8
     - LAST_LATE
     - The expected last beat without ``mat_tlast``
     - Rejected
   * - 9
     - HEADER_INSIDE
     - ``mat_tuser`` on a beat other than the first of a tile
     - Rejected
   * - 10
     - BAD_SLOT
     - A slot of kind 2'b11, a pad before the last slot, a slot other than a pad after it, a nonzero
       beyond nnz, or fewer than nnz nonzeros on the expected last beat
     - Rejected
   * - 11
     - NO_PROGRESS
     - In the solve, the pipeline is empty and rows are unsolved
     - Tile ends, final beat holds the pairs not yet sent
   * - 12
     - INDEGREE_UNDERFLOW
     - In the solve, an update reads an in-degree of 0
     - Solve completes, solution values not specified
   * - 13
     - ABORTED
     - ABORT event that reaches the load, or the solve before its final cycle
     - Rejected in load, cleared in solve

For a rejected tile the loader stops writing, drops beats up to and including the one with
``mat_tlast``, and the engine then emits one beat with ``sol_tlast`` and no valid pair. When the
faulty beat carries ``mat_tlast``, nothing more is dropped. An abort after the beat with
``mat_tlast`` was accepted but before the solve starts also drops nothing more, because the loader
holds that beat until it has taken its last slots and ``mat_tready`` stays low. The loader then
waits for the next beat with ``mat_tuser``. A header found by HEADER_INSIDE is dropped with its tile
up to the next ``mat_tlast``.

An abort in the solve clears the solve pipeline, drops the pairs not yet packed into a beat, and
emits one beat with ``sol_tlast`` and no valid pair after the beats already queued. The beat that
the packer would offer in the cycle in which the abort reaches the solve is dropped with its pairs.
An abort that reaches the solve in its final cycle, in which the final beat is queued, has no
effect, and the tile ends with its own final beat and error code. An abort in IDLE, in FINISH, or
during the drain of a rejected tile has no effect beyond completing its handshake either.

ERROR keeps the first code and ignores later ones. When one beat holds several faults, the code is
chosen in the following order.

1. On a header beat, ROWS_ZERO, ROWS_LIMIT and NNZ_LIMIT in that order, then LAST_EARLY when the
   header carries ``mat_tlast``.
2. On any other beat, HEADER_INSIDE, without looking at the data.
3. On a column beat, the slots in order k = 0 to 7, and the first faulty slot gives the code. A slot
   past the end that is not a pad, or a slot of kind 2'b11 or 2'b00 before the end, gives BAD_SLOT.
   A column slot gives COLUMN_LENGTH before COLUMN_ORDER. A nonzero slot gives COLUMN_LENGTH, then
   ROW_RANGE, then BAD_SLOT.
4. On the expected last beat, COLUMN_LENGTH, COLUMN_ORDER and BAD_SLOT for the end-of-tile
   conditions, in that order.
5. LAST_EARLY, then LAST_LATE.

An abort that reaches the loader in the cycle in which it checks a beat records ABORTED, and that
beat is not checked. An abort in the solve cycle of an INDEGREE_UNDERFLOW records ABORTED.
NO_PROGRESS is found in the final cycle of the solve, where an abort has no effect, so it is kept.


Shared resources and order
--------------------------

The table gives the outcome wherever two requests can meet on one address or resource, or says that
the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Updates of one row
     - Applied in dispatch order, at least four dispatch cycles apart. The later update reads the
       earlier result through forwarding or from the bank.
   * - Updates of one bank in one cycle
     - Cannot occur. Dispatch selects at most one nonzero per bank.
   * - Solve read and update read of one bank
     - Do not meet. The solve lane announces its bank one cycle ahead and dispatch leaves that bank.
   * - Bank read and bank write of one word on one edge
     - The read result is replaced by the forwarded write, and the macro's read-during-write is not
       used.
   * - Nonzeros of both walkers for one bank
     - The older by age stamp is dispatched. Walker 1 wins when its candidate is 1 to 127 cycles
       older, and walker 0 wins otherwise, equal ages included.
   * - Two walkers on one nonzero memory
     - Walker 0 reads first, and walker 1 asks again in the next cycle.
   * - Register file read and write of one entry in one cycle
     - The read returns the value being written (bypass). A walker that loads a column in the cycle
       of its solve write gets the written pointers. No lane reads a slot in the cycle in which a
       solve lane writes it, because a slot is freed one cycle after its last read, granted one
       cycle later at the earliest and written three cycles after its grant.
   * - Two solve lanes allocating slots in one cycle (S3)
     - Solve lane 0 gets the lowest free slot, solve lane 1 the next lowest.
   * - Two solve lanes pushing columns into the allocation FIFO in one cycle (S4)
     - The column of solve lane 0 goes first.
   * - Both solve lanes offered a row when admission has room for one
     - Solve lane 0 takes its row, and the row offered to solve lane 1 waits.
   * - Two walkers taking columns in one cycle
     - Walker 0 takes the older column.
   * - Ready events of several lanes in one cycle
     - Queued in lane order. Loader events are queued in row order.
   * - Two solve lanes finishing in one cycle
     - The pair of solve lane 0 goes first.
   * - Ready queue read and write of one entry
     - Do not meet.
   * - Loader and solve on any memory
     - Do not meet, because the load and the solve do not overlap.
   * - ``sol_tready`` low in any cycle
     - The solve pipeline is frozen. Pairs, their order and their packing into beats are identical
       to a run with ``sol_tready`` held high. SOLVE_CYCLES does not count stalled cycles.
   * - ``mat_tvalid`` low in any cycle
     - The load waits. The solve and its output are unchanged.
   * - Stream transfer when ``core_rst_n`` asserts
     - No transfer completes from the asserting edge on, because ``mat_tready`` and ``sol_tvalid``
       are cleared at once.
   * - AHB-Lite access during a core reset
     - Served normally, with the response that the address and direction give. CTRL writes are
       kept and reach the core after release. An event whose request reaches the core during the
       reset is dropped and its handshake completes. Within the snapshot latency reads return the
       cleared core values, and CORE_IN_RESET reads 1.
   * - AHB-Lite access while ``hresetn`` is low
     - Not allowed by the AHB rules, and the bus must be idle. A transfer sampled in that time is
       ignored, ``ahb_hreadyout`` stays high and ``ahb_hresp`` low.
   * - AHB-Lite transfer sampled before the fabric reset synchronizer releases, on the first two
       ``hclk`` edges after ``hresetn`` rises
     - Held with ``ahb_hreadyout`` low and ``ahb_hresp`` low until the first cycle after the
       release. An OKAY transfer then completes in the next cycle, and an ERROR transfer gives its
       two ERROR cycles in the next two. It is never lost or answered without effect.
   * - AHB-Lite data phase pending when ``hresetn`` asserts
     - Abandoned. A write takes no effect, a read returns data that is not specified, and from the
       assertion on ``ahb_hreadyout`` is high and ``ahb_hresp`` low, in either cycle of an ERROR
       response too.
   * - Write followed by a read of the same register
     - The read returns the value after the write.
   * - Write of 1 to STATUS[3] while CORE_IN_RESET is 1
     - CORE_RESET_SEEN stays set.
   * - Write of 1 to an EVENT bit whose handshake is in progress
     - No effect.
   * - Two events in one write
     - Both take effect once, in an order that is free. ABORT with CLEAR_ERROR can leave ERROR at 0
       or at 13. Software that needs an order writes the events separately and waits for
       EVENT_PENDING to clear.
   * - CLEAR_ERROR in the core cycle in which an error is found
     - Order free. ERROR holds 0 or the new code.
   * - CLEAR_COUNTERS in the core cycle in which a counter advances
     - Order free. The counter holds 0 or the advanced count.
   * - ABORT reaching the solve in its final cycle (F)
     - No effect. The tile ends with its own final beat and error code, NO_PROGRESS included.
   * - ``CTRL.ENABLE`` cleared during a tile
     - The tile finishes, and no new header is taken until ENABLE is set again.

