Runs
====

Every run that decided something, with the stage it reached. Timing of the placement runs is setup
and hold at SS in ``func`` with ideal clocks and placement parasitics; that of F1, C1, C2, R1, R2c, R2, E1, R3 and R4 is
sign-off's, setup at SS and hold at FF on the extracted routes. Area is the die area with, in
brackets, the standard-cell area including taps. Overflow and DRC counts exist only from global and
detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - 0edeba4
     - Synthesis
     - ..
     - ..
     - ..
     - ..
     - ..
     - (9,005 without scan)
     - First synthesis
   * - P1
     - 0edeba4
     - Placement
     - -184.2
     - -18.84
     - -13.9
     - ..
     - ..
     - 28,871
     - Trial placement
   * - P2
     - 6110efd and working tree
     - Placement
     - -94.8
     - -8.92
     - -13.0
     - ..
     - ..
     - 28,871
     - Trial placement
   * - P3
     - 6110efd and working tree
     - Placement and setup repair
     - -13.4
     - -0.281
     - -12.7
     - ..
     - ..
     - 28,871
     - Trial placement
   * - P4
     - fcc930e
     - Placement and setup repair
     - -37.4
     - -0.348
     - -13.3
     - ..
     - ..
     - 29,083 (10,394)
     - Trial placement
   * - P5
     - fcc930e
     - Placement and setup repair
     - -26.0
     - -0.965
     - -14.4
     - ..
     - ..
     - 28,871 (10,238)
     - Trial placement
   * - F1
     - fcc930e
     - GDS, views and whole sign-off
     - -36.8
     - -1.30
     - -2.2
     - 0
     - 0
     - 28,871 (10,872)
     - First full pass
   * - I1
     - fcc930e
     - Power grid variants on F1's placement
     - ..
     - ..
     - ..
     - ..
     - ..
     - 28,871
     - Closure studies
   * - E1
     - fcc930e
     - Post-route repair on F1's routes
     - +5.2
     - 0
     - -2.2
     - ..
     - ..
     - 28,871
     - Closure studies
   * - C1
     - fcc930e
     - GDS, views and whole sign-off
     - -21.2
     - -0.021
     - -6.9
     - 0
     - 0
     - 28,871
     - Closure run
   * - C2
     - fcc930e
     - GDS, views and whole sign-off
     - +8.0
     - 0
     - +5.7
     - 0
     - 0
     - 28,871
     - Second closure run
   * - R1
     - fcc930e
     - Release 1.0: one ``make signoff`` from empty, ``--release`` and hand-off
     - +7.5
     - 0
     - +7.9
     - 0
     - 0
     - 28,871 (10,913)
     - Release run
   * - R2c
     - fcc930e
     - Release 1.0.1: one ``make signoff`` from empty (build lost with its host)
     - +7.7
     - 0
     - +8.7
     - 0
     - 0
     - 28,871 (10,909)
     - Release run 1.0.1
   * - R2
     - fcc930e
     - Release 1.0.1: one ``make signoff`` from empty, ``--release`` and hand-off, the same GDS as R2c
     - +7.7
     - 0
     - +8.7
     - 0
     - 0
     - 28,871 (10,909)
     - Release run 1.0.1
   * - E1
     - fcc930e with the revision 1.1 patch
     - Revision 1.1 ECO on a rebuilt 1.0.1 database, sign-off of 1.1
     - +7.7
     - 0
     - +9.3
     - 0
     - 0
     - 28,871 (10,914)
     - ECO run E1
   * - R3
     - fcc930e with the revision 1.1 patch
     - Chained ``make signoff`` from empty: 1.0.1 and 1.1 signed off, ``--release`` of both; the make
       ended with status 2 on its checks of 1.1
     - +7.7
     - 0
     - +9.3
     - 0
     - 0
     - 28,871 (10,914)
     - Release build of revision 1.1
   * - R4
     - fcc930e with the revision 1.1 patch
     - Chained ``make signoff`` from empty: 1.0.1 signed off, ``--release`` and hand-off of 1.0.1;
       1.1 routed and finished twice, stopped before its sign-off run by the make fault
     - +7.7
     - 0
     - +8.7
     - 0
     - 0
     - 28,871 (10,909)
     - Second release build of revision 1.1

The model's throughput at 3, 4 and 5 lanes is recorded in "Reference model throughput at 3, 4 and 5
lanes".
