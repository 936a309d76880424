Closure run
===========

Run C1 takes the frozen RTL of commit fcc930e from F1's synthesized netlist (its key was written over
the kept file, so synthesis did not run again) through the flow with every fix of the closure
studies: the power grid with cut bands and doubled M5 and M8 straps, the fitted wire model and
larger repair margins, an SRAM clock leaf of its own for each macro and a buffer every 50 um on the
trees, and the post-route stage of threshold swaps on the extracted routes. The flow is that of
commit 7c50f2c, run at 10 threads::

    make place THREADS=10
    make cts route final THREADS=10
    make signoff THREADS=10

Stages
------

Timing is read at SS on the estimates of each stage (placement, then global routes) with the
fitted wire model, and on the extraction from the post-route stage on.

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup WNS (ps)
     - func hold WNS (ps)
     - shift hold WNS (ps)
     - Note
   * - Placement and setup repair
     - -29.9
     - -13.9
     - -13.9
     - ideal clocks; F1 read -38.2 with the platform's wire model
   * - Clock trees and repair
     - +4.7
     - +15.0
     - -170.9
     - 6,039 hold buffers (F1 6,864)
   * - Global route and repair
     - +0.4
     - +4.2
     - -180.0
     - no overflow, 29.4% of the routing resources in use
   * - Shift-mode hold repair and fill
     - ..
     - ..
     - +10.1
     - 61 hold buffers
   * - Detailed route
     - ..
     - ..
     - ..
     - 0 violations after 7 iterations, 90 minutes, 29.5 GB
   * - Extraction, before the post-route stage
     - -21.2
     - -6.9
     - ..
     - one setup endpoint (TNS -21.2 ps)
   * - Post-route stage, threshold swaps (not kept)
     - +7.9
     - -6.9
     - ..
     - 2 swaps for setup and 3 for slew; six nets open in the GDS

The worst setup path on the extraction was a single endpoint at -21.2 ps, and two faster variants
cleared it. The three slew misses were on the ``load_bank_data`` bus lines that the wire-model study
had singled out (377.7 ps against 320 ps at the worst), and the fastest variant of each driver
cleared them. Sign-off's trace of that layout then found six nets open at two of the swapped cells::

    FAIL  lvs          5 of 7 items passed, 572 s
            fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 80.934 12.537 um, ...
            fail opens: 6 of 88053 nets open: ...

The missing wires were 3 nm stubs that the router left at wire ends with no extension, which the
stream's DEF reader dropped while joining the paths (12 warnings of "Joining path ... because of
short-edged begin or end segments"). ``flow/gds.py`` now folds such a stub into the point before
it (16 on the final DEF, with no warning left). The opens stayed with the swaps, on a layout traced
both with and without them, although the flavours' pin shapes are equal in the LEFs, so the
post-route stage was reduced to extraction and report, and the final database is the routed one.

The hold miss is on the write data of row-state bank 0 at FF::

    u_loader.bank_data[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)     141.40
    u_loader.bank_data_INVx1_ASAP7_75t_R_Y_181/Y (INVx1_ASAP7_75t_R)   226.69
    bank_write_data_OA21x2_ASAP7_75t_R_Y_201/Y (OA21x2_ASAP7_75t_R)    269.06
    u_rowstate_bank0.u_macro/wdata_in[11] (fakeregfile_128x64)        272.25
    u_rowstate_bank0.u_macro/wclk                                     229.17 + 50.00 hold
    slack                                                               -6.92

Both cells on the path are RVT already, so no threshold swap can slow it, and the fix needs a delay
cell. The SRAM's own leaf makes its clock 78 ps later than the launching register's at FF, and the
macro asks for 50 ps of hold. On the global routes the flow read +4.2 ps of hold after a repair with
a 10 ps margin, so the estimate was 11 ps optimistic here, as it was by 12 ps on F1. A hold margin
of 20 ps before routing would cover it.

Clock trees
-----------

Insertion delay of the rising edge at the clock pins, late at SS and early at FF, from
``flow/clock_report.tcl`` on the tree stage (placement parasitics)::

    clock    group             pins  slow late: min mean max spread   fast early: min mean max spread
    core_clk registers         7689    263.2   303.8   334.2    71.0    141.2   156.7   183.2    42.0
    core_clk macros               9    311.5   321.8   333.5    22.0    160.9   165.1   172.7    11.8
    core_clk ports              652    279.6   307.9   334.2    54.6    146.7   164.9   183.2    36.5
    hclk     registers          192     93.1    96.2    99.9     6.8     44.1    45.9    48.1     4.1
    hclk     ports               51     94.2    97.3    99.9     5.7     44.5    46.6    48.2     3.7

Against F1, the registers' spread fell from 103 to 71 ps and the SRAMs now arrive 18 ps after the
registers' mean at SS (49 ps in F1).

Routing
-------

Global route, after repair::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              516156        254942           49.39%             0 /  0 /  0
    M3              825507        344301           41.71%             0 /  0 /  0
    M4              634380        182244           28.73%             0 /  0 /  0
    M5              648652        120488           18.58%             0 /  0 /  0
    M6              503467        103019           20.46%             0 /  0 /  0
    M7              353033         16758            4.75%             0 /  0 /  0
    Total          3481195       1021752           29.35%             0 /  0 /  0

The denser M5 grid cost 5% of the M5 resource and 2% of M3 against F1, with no overflow. The
detailed router left 4,315 violations after its second iteration, 8 after the fourth and none after
the seventh.
.. image:: c1_layout.png

.. image:: c1_congestion.png

The second picture is the estimated routing demand (RUDY) over the final layout.

Static IR drop
--------------

Sign-off's analysis of the final database, at the workload's power with the macros at their
Liberty power plus the locked figures, fed at the 54 M9 pin shapes of each rail::

    Worstcase IR drop: 1.18e-02 V
    Percentage drop  : 1.68 %

Both rails drop 11.8 mV (1.68%) at most, at the row-state banks (VDD at bank 2, VSS at bank 3), as
the flow's own analysis of the grid had put it (1.7%, run I1). The maps show the worst drop in each
square micron, with 21 mV (3%) at the top of the scale, made by ``make ir-map`` from sign-off's
voltage files:

.. image:: c1_ir_vdd.png

.. image:: c1_ir_vss.png

The project's own checks on the final database
----------------------------------------------

::

    floorplan: die 196.20 x 147.15 um, utilization 52.0% synthesized, 56.3% final, 94.0% with fill, 1022 of 3066 M7 tracks reserved, 7854 scan flops on 16 chains of 490 491, SLVT 21.8% of 87078 cells
    CHECK PASS
    regfile: 7309 cells, 1076.1 um2 and 0.0 um2 of macros, worst read slack 66.4 ps on walker 0 (propagated clocks, extracted), longest read net 70.2 um of 244.9 um
    CHECK PASS
    SCAN_SHIFT PASS chain lengths 491 491 491 491 491 491 491 491 491 491 491 491 491 491 490 490, 7854 scan flops, 587 cycles in 79 s
    lef bands: 16 bands, 2172 M7 rectangles in the abstract, 5727 M7 shapes of the block, 644 pins
    CHECK PASS

Both Liberty views passed ``make check-timing-views`` within 0.4 ps on every port group and clock,
and the cycle and four-state reset simulations passed.

Sign-off
--------

``signoff run`` on the final database, all groups, both modes and all corners, with ``--record``.
The groups that failed or were open::

    OPEN  electrical   11 of 13 items passed, 801 s
            fail slew/func/SS: 6 pins over; worst bank_write_data_OA21x2_ASAP7_75t_R_Y_33/A2 0.3777 ns (at most 0.32)
    OPEN  slack        45 of 48 items passed, 807 s
            fail setup/func/SS: -0.021226 ns (at least 0), u_nzmem1.u_macro/rd_out[113] to g_walker[1].u_walker.window_entry[37]$_SDFF_PP1_/D; 1 of 16397 endpoints miss
            fail hold/func/FF: -0.006916 ns (at least 0), u_loader.bank_data[11]$_DFF_P_/QN to u_rowstate_bank0.u_macro/wdata_in[11]; 1 of 16379 endpoints miss
    FAIL  drc          3 of 8 items passed, 1517 s
            fail rule/M2.S.6: 373 of 'Min. corner-to-corner spacing between two M2 : 20nm'
            fail rule/M3.S.6: 2052 of 'Min. corner-to-corner spacing between two M3 : 20nm'
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm'
            fail rule/V1.M2.EN.2: 19699 of 'enclosure of V1 by M2 on one side : 5nm'
            fail rule/V1.S.3: 6 of 'Min. corner-to-corner spacing between two V1 instances ...'
    FAIL  ir           2 of 4 items passed, 1848 s
            fail pending/drop/VDD: nothing fails under the pending row kielder_sptrsv:ir:drop/VDD: remove the row
    FAIL  clocks       16 of 19 items passed, 1920 s
            fail pending/slew/func/TT: nothing fails under the pending row kielder_sptrsv:clocks:slew/func/TT: remove the row

The routing group failed too, on 12 of the router's own rules::

    FAIL  routing      5 of 23 items passed, 2451 s
            fail rules/Corner_Spacing/M2: 1245 ...
            fail rules/Corner_Spacing/M3: 7627 ...
            fail rules/Corner_Spacing/M4: 2023 ...

The router's seventh iteration had reported no violation, so the check and the router disagree on
the same database, and the markers agree in place with the deck's corner-to-corner markers. The
verdict line was::

    SIGNOFF FAIL kielder_sptrsv (not signed off): 22 passed; failed: routing, ir, drc, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The IR and clock groups failed only on F1's pending rows, whose misses are gone; the rows are
removed. The deck's markers are new against F1, which passed every rule on its own windows (the deck
runs on 60 of the die's 300 windows). The V1 enclosure markers lie along the followpin rows, and
the cause is not traced: C1's followpins are drawn as in F1, and its M5 and M8 grids and its routes
differ. The routing and deck misses are added to ``signoff/pending`` with the timing and slew misses. The
run recorded its figures in ``runs/signoff.csv`` (power 74.1 mW, wire length 598,696 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - F1
     - C1
   * - Setup at SS
     - -36.8 ps, 139 endpoints
     - -21.2 ps, 1 endpoint
   * - Hold at FF
     - -2.2 ps, 2 endpoints
     - -6.9 ps, 1 endpoint
   * - Slew over 320 ps at SS
     - 362 pins
     - 6 pins
   * - Clock pins over 60 ps at TT
     - 42
     - 0
   * - Worst port register from the mean at SS
     - 82 ps
     - within 62.5 ps
   * - IR drop, VDD / VSS
     - 13.3% / 3.2%
     - 1.68% / 1.68%
   * - Routing rules
     - 0 violations
     - 11,026 violations of 12 rules
   * - DRC
     - pass
     - five rules marked
   * - LVS
     - pass
     - pass

The cause of C1's routing and deck misses, and the likely cause of the opens at its swapped cells,
were found later, and run C2 closed every miss of this run (see "Second closure run").
