Reference model throughput at 3, 4 and 5 lanes
==============================================

The reference model was run on the workload tile at each legal lane count::

    python3 model/kielder_model.py tests/cases/workload.in.hex --lanes N --occupancy

The workload tile has 512 rows and 2,048 nonzeros, and each row depends only on rows 88 to 256
places before it, so that at least 16 rows are ready in every cycle while 16 or more are unsolved
(the case generator checks this on the schedule at four lanes). Cycles are counted as the testbench
counts them, from the edge that accepts the matrix tlast beat to the edge that accepts the last
solution beat with ``sol_tready`` high. The model takes the loader's tail and the output cycle from
the RTL. On this tile the first solve cycle comes 6 cycles after the accepted tlast beat, and the
final beat is accepted 1 cycle after it is offered.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cycles
     - updates_per_kcycle
   * - 3
     - 868
     - 2,359
   * - 4
     - 730
     - 2,805
   * - 5
     - 730
     - 2,805

LANES is set to 4. Three lanes give 2,359, below the testbench goal of 2,600. Besides the issue
limit of three updates a cycle, 187 bank read slots were lost in which a fourth bank held an
eligible nonzero but no lane was left for it. Five lanes give exactly the four-lane schedule,
because dispatch selects at most one nonzero per bank and there are four banks, so the fifth lane
never receives an update and would be logic added for size alone.

At four lanes the model meets the specification's 2,800 with one cycle to spare (731 cycles give
2,801). The occupancy report shows where the 723 solve cycles go::

    updates dispatched per cycle: 0: 48, 1: 36, 2: 126, 3: 292, 4: 221
    bank read slots: empty window 109, held 26, other banks 197, solve 154, solve over update 358, update 2048
    window entries: mean 17.5 of 32, oldest 19 cycles
    walker 0: idle 50, issue 470, reload 25, window full 178
    walker 1: idle 137, issue 332, lost memory 124, reload 36, window full 94
    slots allocated: mean 13.5 of 16, most 16
    solve hand-out: 0 rows 9, 1 rows 314, 2 rows 99, no slot 301
    ready rows: mean 91.2, lowest 16 while 16 or more rows are unsolved

Of the 2,892 bank read slots, 2,560 carry update and solve reads. The rest are lost to windows that
hold nothing for that bank (197), to empty windows during fill and drain (109) and to hazard holds
(26). The register file is still the tightest resource, with 13.5 of 16 slots allocated on average
and the solve hand-out waiting for a slot in 301 cycles, but the windows now stay full enough that
the lanes rarely run dry.

The testbench's workload run on the RTL gives the same count::

    workload: 2048 updates in 730 cycles from matrix tlast to solution tlast
    FIGURE updates_per_kcycle 2805

Shortfall before the throughput changes
---------------------------------------

The first version of the model gave 2,608 at four lanes, below the 2,800 that the specification asks
of the model before the dispatch RTL is final. It was run on an earlier workload tile whose rows
depended on rows 64 to 256 places before them. The limit was the column register file. Admission
reserved a slot for every row from hand-out, and a slot was allocated only in S6, so a column held a
slot or its reservation for 27.0 cycles on average, 7 of them in the solve lane and 10.2 between the
solve lane's write and the first dispatch. Sixteen slots then passed at most 0.59 columns a cycle,
the walkers were often left without a column, and the windows held 11.8 entries of 32. Walker 1
also lost every bank that walker 0 could serve, and its window stayed full in 197 cycles.

The design then changed in five ways, each of which the specification describes.

- A slot is taken in S3 with a pending bit, pushed to the walkers in S4 and written once in S6, so a
  walker loads the column in the cycle of the write.
- Admission counts only rows in S0 to S3 against the free slots and counts slots about to be freed
  as free.
- A two-entry unpack buffer behind the ready queue reads the next entry while four rows still wait.
- Dispatch orders the candidates of the two walkers for a bank by 8-bit age stamps.
- A walker issues a word only while its window, its word in flight and the new word fit in 16.

On the earlier tile, which the case generator still builds at a distance of 64, today's model gives
the figures below. The earlier tile no longer keeps 16 rows ready to the end of the solve (it falls
to 13), so the generator now uses a distance of 88.

.. list-table::
   :header-rows: 1

   * - Four lanes, earlier tile
     - Before
     - After
   * - Cycles
     - 785
     - 740
   * - updates_per_kcycle
     - 2,608
     - 2,767
   * - Window entries, mean of 32
     - 11.8
     - 16.9
   * - Slots allocated, mean of 16
     - 9.9
     - 13.5
   * - Walker 1 cycles idle
     - 245
     - 119
   * - Walker 1 cycles with a full window
     - 197
     - 98
   * - Bank read slots lost to an empty window
     - 183
     - 115
   * - Cycles with no update dispatched
     - 77
     - 48

.. list-table::
   :header-rows: 1

   * - Model and tile
     - LANES 3
     - LANES 4
     - LANES 5
   * - First model, earlier tile
     - 2,303
     - 2,608
     - 2,608
   * - Today's model, earlier tile
     - 2,423
     - 2,767
     - 2,767
   * - Today's model, workload tile
     - 2,359
     - 2,805
     - 2,805

The first model counted 3 cycles before the solve and 3 after it, against 6 and 1 in the RTL on
these tiles, so its figures are one cycle short of the RTL's count.

Not checked
-----------

The margin over 2,800 is small and depends on the tile. Seeds 1 to 10 of the same generator give
2,741 to 2,848 at four lanes, and five of them fall below 2,800, while all stay above the testbench
goal of 2,600. The testbench figure above comes from a Verilator 5.046 run outside sign-off, with a
behavioural model in place of the kit's clock-gate cell, and the sign-off bench run has not been
made for this record. The RTL was not simulated at 3 or 5 lanes.
