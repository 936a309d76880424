Design review
=============

The plan was reviewed against the requirements before design work started. The review worked
concrete cases through the plan cycle by cycle, recomputed its budgets, and kept only faults that a
failing case could show. A second review of the revised plan found four more cases (R2-1 to R2-4).
A third review took the specification after the throughput changes (unpack buffer, slot allocation
in S3, age priority across walkers, the walker fit rule) and the second-review fixes, and found six
more (R3-1 to R3-6). That review came after the changes had been modelled and written in RTL.
The plan of revision 1.1, the AHB-Lite error response made as an ECO on the routed block, was
reviewed in the same way against the 1.0 register RTL and the register section of the interface
description, and five cases were found (DR-13 to DR-17).
The fixes below are part of the specification, and each row names the testbench run or flow run
that covers it. A run is named by its testbench test name, and a covering test or run that is not
yet in place is marked pending.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Row 4 (bank 0) leaves the ready queue in the cycle its bank read is due, but dispatch,
       deciding one cycle earlier, has given that read slot to L(8,5). The solve read wins and row 8
       is written with p(4) - L(8,5) x(5).
     - serious
     - The queue output is registered, and the solve lane announces its bank in S0, one cycle before
       its read, so that dispatch leaves the bank free. The readiness path becomes 11 cycles against
       the limit of 12.
     - Bench runs bank_conflict and workload, RTL assertion that a bank never gets two reads in one
       cycle
   * - DR-2
     - A window of two words per walker holds about nine candidates. A word stays until its last
       slot leaves, and one busy bank then stops its walker. The dispatch model gave 1.9 to 2.45
       updates a cycle against the goal of 2.6.
     - serious
     - The window is counted in valid slots, 16 per walker, and slots leave one at a time. A walker
       issues a word only while its window, its word in flight and the new word fit in 16, and it
       reads the next column's entry while the current column streams. Candidates of the two
       walkers for one bank are ordered by age.
     - Model throughput on the workload tile (at least 2,800) in the runs record, bench run workload,
       bench run bank_conflict for the age order of a walker 1 entry in the top window position
   * - DR-3
     - Column 5 in slot 3 has only L(9,5). While L(9,5) reads slot 3 in D1, the slot is freed and
       solve lane 1 writes x(7) into it, and the bypass gives row 9 the product L(9,5) x(7).
     - serious
     - A registered release bit frees a slot one cycle after its walk has ended and its last nonzero
       has left D1. With slots granted in S3 and written in S6, a pending bit keeps a granted slot
       from counting as done on the pointers of its previous column.
     - Bench run single_columns, RTL assertion that no slot is written while a lane reads it
   * - DR-4
     - Choosing the lane count whose size is nearest 48,000 cells would pick three lanes if four
       gave 51,000 cells, and three lanes need about 90% occupancy for 2.6 updates a cycle. Below
       45,250 cells it would pick five, although a fifth lane gets no update with four banks.
     - serious
     - LANES is set to 4 on throughput grounds, and the planned size follows the measured count.
     - First synthesis cell table in the runs record, model throughput at 3, 4 and 5 lanes in the
       runs record
   * - DR-5
     - With ``sol_tready`` registered before use, the output register advances on the previous
       cycle's ready, so a rising ready repeats a beat and a falling ready loses one.
     - serious
     - ``sol_tready`` drives the output register's load enable and the next state of ``sol_tvalid``
       and of the stall flop directly. A beat that the output register cannot take waits in one
       skid entry, and the stall is high exactly while it does.
     - Bench run backpressure, with ``sol_tready`` toggling every cycle in one stretch
   * - DR-6
     - After a core reset in mid-load, with the producer holding its beat, the loader reads column
       slots as a header and solves unwritten rows or takes the rest of the tile as a new one. A cut
       solution packet never gets ``sol_tlast``.
     - serious
     - ``mat_tuser`` marks the header, and the loader skips beats to the next header after a core
       reset or a rejected tile. Early or late ``mat_tlast`` is malformed. STATUS.CORE_RESET_SEEN
       records a cut packet.
     - Bench runs core_reset and malformed
   * - DR-7
     - With toggle events, a fabric reset alone returns the toggle to 0 after one event and the core
       runs the event again, and a core reset alone does the same by clearing its last-seen flop. A
       core-in-reset bit sent as a snapshot is never acknowledged during the reset.
     - serious
     - Events are level request and acknowledge pairs, and a request is raised only while the
       acknowledge is low. CORE_IN_RESET is a synchronized copy of the core reset, and reads return
       the latest snapshot without waiting.
     - Bench runs core_reset and fabric_reset
   * - DR-8
     - ``core_rst_n`` falls 0.3 ns into a cycle with ``mat_tvalid`` high. A synchronously reset
       ``mat_tready`` lets one to three beats into logic in reset, and ``sol_tvalid`` likewise
       presents beats.
     - serious
     - The reset synchronizers assert at once and clear ``mat_tready`` and ``sol_tvalid``
       asynchronously, and those flops stay off the chains. The AHB part of this fix was replaced by
       R2-3.
     - Bench runs core_reset and fabric_reset, four-state reset check (``make reset-x``)
   * - DR-9
     - A 256x128 memory (84 um) stacked with a column table (42 um) in the west needs 126 um, which
       leaves 6 um in a 132 um core and does not fit the 124 um core of 5,800 um2 of cells.
     - serious
     - The column tables move to the north edge in the north-east, beside the ready queue and solve
       lanes that read them. The outline is derived after LANES is set, with scan flops in.
     - Trial placement run P5 (die 196.20 x 147.15 um, core height 144.99 um) and the floorplan
       check in CI, which holds macro places, orientations and channels
   * - DR-10
     - Row 4 has L(4,0) to L(4,3), all in bank 0, and rows 0 to 3 are ready. Holding the row for the
       whole D0 to D6 flight spaces its updates eight cycles apart, which cut the model from 2.36 to
       1.90 updates a cycle with a word window.
     - moderate
     - Results are forwarded from D6 and W7 into D2, and a row is held only while an update to it is
       in D1 to D3. Same-row updates then run four cycles apart.
     - Bench run star
   * - DR-11
     - A header of 0 rows and 0 nonzeros with ``mat_tlast`` produces no solution beat, and the
       no-progress check needs unsolved rows, so ``mat_tready`` stays low until a core reset.
     - moderate
     - Zero rows is malformed (ROWS_ZERO), and each tile ends with one beat carrying ``sol_tlast``.
     - Bench run malformed, empty tile included
   * - DR-12
     - With a cell limit of 96,000, the size check accepts up to 144,000 synthesized cells, three
       times the estimate.
     - moderate
     - None to the locked limit, which is a ceiling against runaway synthesis because settings alone
       move the count by about half. The count is tracked against the planned size, which is
       corrected to the measured count.
     - First synthesis cell table in the runs record (73,589 cells), corrected planned size in the
       specification, README targets table
   * - R2-1
     - Because columns needed only increasing order, a host could omit empty columns, and tile B's
       missing column 5 would use the start and length left by tile A.
     - serious
     - Each column from 0 to rows - 1 has a column slot, length 0 allowed. A gap, or columns still
       missing on the expected last beat, is COLUMN_ORDER and rejects the tile.
     - Bench runs diagonal (a full tile followed by a diagonal-only tile) and malformed (a skipped
       column)
   * - R2-2
     - Row 1 is sent with in-degree 0 although L(1,0) exists. Both rows solve at once, the
       ``sol_tlast`` beat leaves, and the late update of row 1 lands after the next tile's row
       records.
     - serious
     - The final beat waits until the walkers, their windows, the update lanes, the ready path and
       the solve lanes are empty, which keeps the late update and its INDEGREE_UNDERFLOW in their
       own tile.
     - Bench run malformed, a tile with an in-degree too low followed by a good tile
   * - R2-3
     - The register logic stays in reset for two ``hclk`` edges after ``hresetn`` rises. A write in
       the first cycle after release, with HREADY driven high by another slave, is lost but answered
       OKAY.
     - serious
     - The address-phase capture flops keep capturing while the register logic is in reset, and
       ``ahb_hreadyout`` is high while no transfer is captured. A transfer captured while the
       register logic is in reset is held with ``ahb_hreadyout`` low and served after release.
       R3-3 later gave ``ahb_hreadyout`` and the capture valid bits a reset from ``hresetn`` itself.
     - Bench run fabric_reset, with HREADY driven apart from HREADYOUT and a write in the first
       cycle after release
   * - R2-4
     - A core reset during an abort handshake clears the core's request synchronizer and
       acknowledge, so the request still high in ``hclk`` is seen again after release and aborts a
       new tile.
     - serious
     - The core's request synchronizers and acknowledge flops are not reset, and an event does not
       fire while the core is in reset.
     - Bench run core_reset, with a core reset at each step of an abort handshake and a tile that
       must complete

   * - R3-1
     - An abort that reaches the loader after the tile's ``mat_tlast`` beat is accepted, during the
       loader's tail, starts a drain to the next ``mat_tlast``. The next tile is dropped without a
       solution beat and the host waits for ever.
     - serious
     - An abort in the loader tail rejects its own tile and drops nothing more, and ``mat_tready``
       stays low until the final beat of the rejected tile is accepted.
     - Bench run registers, an abort swept over 50 cycles from the load through the loader tail to
       the final solve cycle, each followed by a tile that must solve
   * - R3-2
     - An abort that reaches the solve in its final cycle meets the completion rule. The tile could
       end with its pairs and error 0, with an empty final beat and ABORTED, or with two
       ``sol_tlast`` beats.
     - moderate
     - An abort that reaches the solve in its final cycle or later has no effect, and the order of
       same-cycle errors is stated.
     - Bench run registers, the same sweep: a tile ends either aborted or complete, never both
   * - R3-3
     - ``ahb_hreadyout`` and the address-phase capture flops have no reset. In a four-state
       simulation with HREADY taken from HREADYOUT the X never clears, and a power-up value can
       look like a captured write that completes after release.
     - moderate
     - ``ahb_hreadyout`` is set and the capture flops are cleared asynchronously by ``hresetn``
       itself. On the two edges after release, while the synchronized reset still holds the
       registers, a transfer is still captured and served afterwards.
     - Four-state reset check (``make reset-x``), with HREADY taken from HREADYOUT and every
       reset asserted before either clock has cleared the flops
   * - R3-4
     - A core reset clears the snapshot acknowledge and register while the ``hclk`` side may be
       copying them, so a torn snapshot is read or the handshake stops.
     - moderate
     - The snapshot handshake follows the event rule: the core's request synchronizer, acknowledge
       and snapshot register are not reset. The RTL already did so, and the specification now
       says it.
     - Bench run core_reset. A fabric reset restarts the handshake, and a core reset is swept in
       0.9 ns steps across its first two rounds while the core values are read in turn. Each read
       must come from the snapshot before the reset or the cleared one, no old value may follow a
       cleared one, reads from 24 ``hclk`` cycles after the assertion must be cleared, and the
       values of the next tile must be read after the release.
   * - R3-5
     - A core reset pulse shorter than an ``hclk`` period can end between two ``hclk`` edges, so
       CORE_IN_RESET and CORE_RESET_SEEN never show it.
     - minor
     - None in the design. ``core_rst_n`` must be held low for at least two ``hclk`` periods, as the
       integration notes state, which any such pulse breaks.
     - Integration notes, "Resets"
   * - R3-6
     - The update lane computes the decremented in-degree in D3 but reports the row in D6, and
       counted from D3 the readiness path is 14 cycles.
     - minor
     - A row's in-degree is taken to reach zero in the lane cycle that writes back its last
       partial sum and reports it (D6), as the plan counts the path (combine 1, queue 3, announce 1,
       bank and table read 2, multiply 3, write 1). The row cannot be solved before its partial sum
       is final. The specification states the start of the count.
     - Specification, "Readiness latency", and ``make cycles``, which measures 11 cycles from the
       D6 report to the S6 write on every updated row of the chain tile

   * - DR-13
     - Two new ``hclk`` flops put on the two 490-flop chains for balance land on the east chains,
       which hold only ``core_clk`` flops, far from the AHB-Lite registers in the north middle. Each
       then needs two lock-up latches, one of them on a ``core_clk`` leaf, and two scan nets across
       the centre, none of which are in the ECO's counts or frozen exceptions.
     - serious
     - One response flop drives ``ahb_hresp``. It is cleared asynchronously by ``hresetn`` like
       ``ahb_hreadyout`` and stays off the chains like the other asynchronously cleared port flops,
       so 20 flops are off the chains and the 16 chains are not touched.
     - The floorplan check on the revision 1.1 database (16 chains of 490 and 491 in the order of
       release 1.0.1, 20 flops off the chains) and the scan shift simulation of its netlist, both
       passed in run E1, and the frozen check of E1's sign-off run with the clock tree kept, passed
   * - DR-14
     - In release 1.0 ``ahb_hresp`` is constant, so it has no port buffer and a tie cell drives the
       pin. The copied cone brings no port buffer and the post-route rounds add none, so the new
       flop would drive the north pin directly and fail the electrical check.
     - serious
     - The ECO inserts a port buffer at ``ahb_hresp`` of the master that buffers ``ahb_hreadyout``,
       counted in the added cells.
     - ``make eco1-check-functional`` (the port buffer's master and its start at the new
       register), the electrical check of the revision 1.1 sign-off run, and the timing-view check
       on ``ahb_hresp``, all passed in run E1
   * - DR-15
     - Goals on ``cells_added`` and ``nets_rerouted`` taken from the patch alone fail on a sound
       layout. The post-route rounds added 13 buffers and a swap in run R1 and 19 buffers and five
       swaps in run C2, and in R1 the router rerouted a net it had stopped on (DRT-1231).
     - serious
     - Each bound is the patch's own count plus a separate allowance for the post-route rounds,
       derived from the release runs and written in the specification before the ECO runs. The
       rounds' buffers and swaps are listed from the stage's change report, and what the router
       changes is bounded by the goal and listed by ``make eco1-rerouted``.
     - Goals and frozen check of the revision 1.1 sign-off run, passed in run E1, and the change
       list of ``make eco1-rerouted``
   * - DR-16
     - ``hresetn`` falls in the first cycle of an ERROR. ``ahb_hreadyout`` rises at once, but a
       synchronously reset response flop keeps ``ahb_hresp`` high to the next edge, or through the
       reset if ``hclk`` stops, so the port shows the second cycle of an ERROR for an abandoned
       transfer.
     - minor
     - The response flop is cleared asynchronously by ``hresetn`` (DR-13).
     - Bench run registers of revision 1.1 (``hresetn`` asserted early and late in the address
       phase and in each ERROR cycle, and ``ahb_hresp`` checked 10 ps after every fall of
       ``hresetn`` in every run), and the four-state reset simulation of revision 1.1
       (``make eco1-reset-x``), with ``hresetn`` asserted in the first ERROR cycle of a read of
       0x024 and ``ahb_hresp`` held at 0 for as long as ``hresetn`` is low
   * - DR-17
     - ``hresetn`` rises and a write to 0x024 is sampled on the first edge, while the synchronized
       release is still pending. A decision flop reset synchronously from the synchronized reset is
       cleared on every edge of the hold, so the transfer completes OKAY after the release.
     - minor
     - The response flop takes its decision from the registered ``data_address`` and ``data_write``
       in wait states and stays low while the transfer is held, and the ERROR follows the release
       with one more wait cycle.
     - Bench run registers of revision 1.1 (reads and writes, OKAY and ERROR, sampled on the first
       three edges after ``hresetn`` rises: a held ERROR has OKAY wait states and takes one cycle
       more than a held OKAY transfer)

Later work that changes the architecture is reviewed in the same way, and its findings are added to
this table.
