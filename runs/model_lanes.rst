Reference model throughput at 3, 4 and 5 lanes
==============================================

The reference model was run on the workload tile at each legal lane count::

    python3 model/kielder_model.py tests/cases/workload.in.hex --lanes N --occupancy

The workload tile has 512 rows and 2,048 nonzeros, and each row depends only on rows 64 to 256
places before it, so that at least 16 rows are ready in every cycle while 16 or more are unsolved
(the case generator checks this on the schedule at four lanes). Cycles are counted as the testbench
counts them, from the edge that accepts the matrix tlast beat to the edge that accepts the last
solution beat with ``sol_tready`` high.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cycles
     - updates_per_kcycle
   * - 3
     - 889
     - 2,303
   * - 4
     - 785
     - 2,608
   * - 5
     - 785
     - 2,608

LANES is set to 4. Three lanes give 2,303, below the testbench goal of 2,600. Besides the issue
limit of three updates a cycle, 182 bank read slots were lost in which a fourth bank held an
eligible nonzero but no lane was left for it. Five lanes give exactly the four-lane schedule,
because dispatch selects at most one nonzero per bank and there are four banks, so the fifth lane
never receives an update and would be logic added for size alone.

Shortfall at four lanes
-----------------------

The specification asks for at least 2,800 in the model before the dispatch RTL is final, and the
model gives 2,608. The dispatch RTL is therefore not final. The occupancy report at four lanes
shows where the cycles go::

    updates dispatched per cycle: 0: 77, 1: 66, 2: 144, 3: 274, 4: 218
    bank read slots: empty window 183, held 31, other banks 342, solve 169, solve over update 343, update 2048
    window entries: mean 11.8 of 32
    walker 0: idle 83, issue 628, reload 58, window full 10
    walker 1: idle 245, issue 197, lost memory 98, reload 42, window full 197
    slots allocated: mean 9.9 of 16, most 16
    solve hand-out: 0 rows 136, 1 rows 304, 2 rows 104, no slot 235
    ready rows: mean 67.8, lowest 16 while 16 or more rows are unsolved

The limit is the column register file. Admission reserves a slot for every row in the solve lane,
so a column with nonzeros holds a slot, or the reservation of one, for 27.0 cycles on average from
hand-out to release. Of these, 7 are spent in the solve lane, 10.2 between the solve lane
write-back and the first dispatch (5 at the least), 5.8 while its nonzeros are dispatched, and 4
until the slot is free again. Sixteen slots then pass at most 0.59 columns a cycle, and the 406
non-empty columns of the tile need at least 684 cycles, while 2,800 allows 731 cycles in all. The
solve hand-out waited for a slot in 235 cycles, a mean of 68 ready rows waited behind it, and the
walkers were often left without a column, which kept the windows at 11.8 entries of 32. The rows
that queue up also delay the last columns, so the update rate falls from about 3.2 a cycle in the
middle of the solve to 2.1 between cycles 600 and 700. Note that the bench goal of 2,600 is met by 8
only, and other seeds of the same generator give 2,537 to 2,635.

Not checked
-----------

The loader latency (2 cycles after the accepted tlast beat) and the output path (3 cycles from the
packer push to the accepted beat) are constants of the model, not yet compared with the RTL. They
add 5 cycles to each count above.
