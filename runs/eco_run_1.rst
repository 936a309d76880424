ECO run E1
==========

Run E1 is the first run of revision 1.1's functional ECO on a rebuilt release 1.0.1 database. It ran
in the main checkout on one host (AMD EPYC, family 23, 15 cores, 47 GB) at 10 threads. The 1.0.1
block was built from an empty build folder with ``make views`` at commit 1932749, whose flow files
are those of the release commit da96887, and the ECO with ``make eco1-layout`` at commit bb96d8f,
after the change bounds had been committed (81eb383).

The rebuilt 1.0.1 block
-----------------------

Every database through detailed routing had R2's hash, except the global-route databases, which
differ in the same pin-access bytes as in R2's other builds (see the record of run R2). The final
database had R2's hash (961bab26), and the GDS had that of the release 1.0.1 hand-off, which the ECO
stage checks before it starts::

    1f22a9ddc85c953d5f66d63e24c854267592b5316f64e6550f72aa207586d657  build/kielder_sptrsv/6_final.gds

The post-route stage printed R2's lines, one round with 2 threshold swaps and 16 hold buffers. The
floorplan check on the final database found 16 chains of 490 and 491 flops and 19 flops off the
chains. The sign-off run of 1.0.1 was not repeated on this build, since its GDS is the one that R2
signed off.

.. list-table::
   :header-rows: 1

   * - Session
     - Wall time (min)
     - Peak memory (GB)
   * - ``1_synth``
     - 3.8
     - 0.3
   * - ``2_1_floorplan``, ``2_2_power_grid``
     - 1.0, 0.6
     - 1.1, 1.2
   * - ``3_1_place``, ``3_2_place_repair``
     - 6.6, 6.2
     - 2.7, 2.3
   * - ``4_cts``
     - 46.0
     - 3.0
   * - ``5_1_grt``, ``5_1_grt_shift``
     - 48.0, 5.8
     - 4.2, 3.7
   * - ``5_2_route``, its extraction
     - 79.9, 4.3
     - 28.8, 2.7
   * - Post-route round 1: repair, routing, extraction
     - 9.9, 35.3, 3.7
     - 5.2, 29.9, 2.7
   * - ``6_final`` and the views
     - 20.8 in all
     - 2.7

The clock tree and global routing ran beside a CI run of the same commit, which slowed them against
R2 (32.9 and 39.9 min there).

Measuring the post-route rounds
-------------------------------

Before the ECO ran, the sign-off comparison (``signoff run --only frozen``) held the database after
the post-route round to the database before it, with a configuration that differs from revision
1.1's only in its start and final databases::

    PASS  frozen       6 of 6 items passed, 218 s
    figures: cells_added=16 cells_removed=0 cells_resized=2 cells_moved=0 nets_rerouted=61

The round had taken the wires off 36 nets. From these figures and the buffer counts of runs C2, R1
and R2, the bounds of revision 1.1 were derived and committed in the specification, section
"Revision 1.1 change bounds", before the ECO was started.

Functional stage
----------------

``eco/functional.tcl`` on the final database, from ``build/eco1/kielder_sptrsv/logs/5_2_route_functional.log``::

    eco: 3 changed registers: {u_regs.ahb_hrdata[8]} {u_regs.ahb_hrdata[9]} u_regs.ahb_hreadyout
    eco: 1 added registers: u_regs.ahb_hresp
    eco: 1 changed output ports: ahb_hresp
    eco: 69 cells in the cones
    eco: 72 cells added, 16 removed
    eco: 1384 fill cells taken out around the new cells
    eco: new cells placed 1.1 um from their targets at most
    eco: 135 nets to route again
    eco: utilization 56.271%, 56.253% at the start

The stage took 5.7 min and 4.5 GB. The ``ahb_hrdata[8]`` and ``[9]`` cones change because the
read of ID's version field moves from 1 to 2. The added cells are the 69 cone cells, the
``ahb_hresp`` flop (``DFFASRHQNx1``), the tie cell on its set pin and the ``ahb_hresp`` port buffer
(``BUFx2``, the master on ``ahb_hreadyout``). The 16 removed cells are the replaced cone cells and
the tie cell and buffer that held ``ahb_hresp`` low. The change list is in
``reports/5_2_route_functional.txt`` of the copy's build.

``eco/check_functional.tcl`` on the placed change passed::

    check functional: u_regs.ahb_hresp clock at slow 100.0 ps, port registers 94.0 to 100.0 ps, mean 97.2 ps
    check functional: u_regs.ahb_hresp clock at fast 48.2 ps, port registers 44.4 to 48.2 ps, mean 46.5 ps
    check functional: new paths, setup 974.0 ps at SS, hold 21.2 ps at FF

The sign-off comparison of this placed database with the 1.0.1 final database (``signoff run
--only frozen,goals`` on a copy of revision 1.1's configuration that names the placed database)
found the frozen exceptions exact and the change within its bounds before any routing::

    PASS  frozen       7 of 7 items passed, 204 s
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 16 changes
            note: clock_tree: frozen.except allows 1 changes
            pass cells_moved: 0 (at most 0)
            pass cells_added: 72 (at most 112)
            pass cells_removed: 16 (at most 16)
            pass nets_rerouted: 80 (at most 385)

The goals of release 1.0 (throughput and die area) had no figure in that partial run.

Routing of the change
---------------------

The first detailed routing of the 136 unwired nets stopped after two iterations (31 min, 30.1 GB,
40 violations left) with no access point on a pin that the change did not touch::

    [ERROR DRT-1231] Pin u_regs.ahb_hrdata\[13\]$_SDFFCE_PN0P_/SI does not have access point
    eco route: attempt 1 stopped with no access point on: u_regs.ahb_hrdata\[13\]$_SDFFCE_PN0P_/SI

The flop lies beside the new cells. ``flow/eco_route.sh`` took the wires off that pin's net and
started a second attempt, as it did in run R1. The second attempt routed the 137 nets in 34 min
(29.4 GB), from 197 violations after the first iteration to none after the fourth.

Post-route stage
----------------

The extraction of the routed change met every bar of the stage, so its round repaired nothing and
passed the database through::

    5_2_route extracted: setup wns 7.7 ps, tns 0.0 ps, hold wns 9.3 ps, slew 0, capacitance 0
    eco before: setup wns 7.7 ps, tns 0.0 ps, hold wns 8.4 ps, slew 0, capacitance 0
    eco: nothing to repair, 5_2_route goes through unchanged
    eco bars: met, setup 7.7 ps, hold 9.3 ps, no slew or capacitance violation

So the post-route allowance of the bounds was not used. The final database and the views of revision
1.1 were then written by the Makefile's own rules on the copy's build.

.. image:: e1_layout.png

The final layout of revision 1.1. The change lies in the north middle, beside the AHB-Lite registers.

A fault in the make rules
-------------------------

Commit bb96d8f left the copy's synthesis rules out of a make run on the copy's own folder. A later
``make eco1-signoff`` then walked the Makefile's stage chain there down to ``1_synth.v``, and
synthesized the release 1.0 RTL over the copy's netlist. It was stopped in the final stage. By then the post-route stage had repeated its pass-through and
rewritten its databases, each of the size it had before, while the final database and the views were
left as they were.
Commit a59f7eb reverts bb96d8f, the copy's netlist was synthesized again from the patched RTL (same
size, 68,979,684 bytes), and the sign-off run and checks below were started by hand with the
commands of ``eco/eco1_signoff.mk``, so that make did not walk the chain again. Make's debug output shows the cause: ``-o`` keeps make from remaking the routed database, but make
still walks that database's stage chain, whose intermediate databases the copy's folder lacks, down
to ``1_synth.v``. With bb96d8f that file fell to the Makefile's own synthesis rule, with the release
1.0 RTL and a key of its own that did not match, so it was remade. After the revert the copy's rule,
with the key of ``make eco1-synth``, serves it again. Because the netlist was synthesized again by
hand, the next make of the copy's build will run the ECO again from the functional stage. The chained
``make signoff`` has therefore not run end to end.

Project checks on revision 1.1
------------------------------

Each check ran on the copy's final database or netlist with the commands of its make rule::

    floorplan: die 196.20 x 147.15 um, utilization 52.0% synthesized, 56.3% final, 94.0% with fill, 1022 of 3066 M7 tracks reserved, 7854 scan flops on 16 chains of 490 491, 20 flops off the chains, SLVT 21.8% of 86974 cells
    CHECK PASS
    SCAN_SHIFT PASS chain lengths 491 491 491 491 491 491 491 491 491 491 491 491 491 491 490 490, 7854 scan flops, 587 cycles in 58 s
    regfile: 7309 cells, 1076.3 um2 and 0.0 um2 of macros, worst read slack 61.8 ps on walker 0 (propagated clocks, extracted), longest read net 69.3 um of 244.9 um
    RESET_X PASS: chain tile, 13059 samples, outputs known from 4 hclk cycles after the first reset, 10 solution beats, 5 final
    rerouted: 6_final against the start, 92 nets rerouted, 71 new, 15 removed

The floorplan check compared the chain order with the listing of the 1.0.1 final database and found
it equal. The timing-view check passed at SS and FF, with ``ahb_hresp`` now carried::

    ahb_hresp      clk-to-q max               198.26     197.91    -0.34  ok
    ahb_hresp      clk-to-q min               102.59     102.23    -0.36  ok

The clock report puts the ``hclk`` port registers, the new flop among them, within 7.7 ps of each
other at SS.

Sign-off of revision 1.1
------------------------

``signoff run signoff/kielder_sptrsv_eco1.toml -j 10 --record`` on the copy's build took 30.0 min and
11.0 GB, and compared the lock, since the checkout lies beside the locked limits. From the tail of
``build/signoff_eco1.log``::

    PASS  frozen       7 of 7 items passed, 514 s
            note: placement: frozen.except allows 16 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  mutants      2 of 2 items passed, 1783 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_updates_per_kcycle=2805 synth_cells=74789 die_area_um2=28871 core_area_um2=28131 cell_area_um2=10914 wire_length_um=5.992e+05 power_mw=74.096 period_ns=1.25 setup_slack_ns=0.007718 hold_slack_ns=0.009276 timed_endpoints=33250 exceptions=10 excepted_endpoints=288 max_delays_ns=1.75
    SIGNOFF PASS kielder_sptrsv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The change against its bounds, from the run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - E1
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_added``
     - 112
     - 72
   * - ``cells_removed``
     - 16
     - 16
   * - ``cells_resized``
     - ..
     - 0
   * - ``nets_rerouted``
     - 385
     - 177

Against R2, the release run of 1.0.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - R2 (1.0.1)
     - E1 (1.1)
   * - Setup at SS (ps)
     - +7.7
     - +7.7
   * - Hold at FF (ps)
     - +8.7
     - +9.3
   * - Cells after placement
     - 86,918
     - 86,974
   * - Cell area (um2)
     - 10,909
     - 10,914
   * - Wire length (um)
     - 598,769
     - 599,195
   * - Power (mW)
     - 74.094
     - 74.096
   * - Flops off the chains
     - 19
     - 20

DRC coverage of the change
--------------------------

The deck of the sign-off run drew 60 of the die's 300 windows. ``tests/drc_coverage.py`` places the
72 added cells against those windows (``make eco1-drc-coverage``)::

    drc coverage: build/signoff/kielder_sptrsv_eco1/drc, 60 windows, 60 with cells
    drc coverage: 19 of 72 added or swapped cells inside the drawn windows

Two further draws (``make eco1-drc-seed-1`` and ``-2``, each ``signoff run --only drc --seed N``)
passed with no marker beyond the stock rules, and the three draws together hold 61 of the 72 cells::

    drc coverage: 61 of 72 added or swapped cells inside the drawn windows

Seeds 3 and 4 passed too and added one cell, 62 of 72 in all. The 10 cells left unseen
(``eco1_cell_2``, ``_5``, ``_15``, ``_37``, ``_38``, ``_39``, ``_55``, ``_57``, ``_59`` and ``_60``)
lie in windows that five draws missed, and the DRC deck has not checked them.

What did not run
----------------

- The sign-off run of release 1.0.1 on this build (its GDS is R2's, which R2 signed off).
- ``make signoff`` from end to end, and so the chain of both parts in one command.
- DRC draws that cover the last 10 added cells.
- ``signoff run --release`` on either configuration, and ``make handoff`` for revision 1.1.
- A build from a fresh clone: E1 ran in the main checkout, so it is no release run.
