Release run
===========

Run R1 is the build of release 1.0: one ``make signoff`` from a fresh clone of commit e39a60f, with
``build/`` linked to an empty folder, then ``signoff run --release`` and ``make handoff`` on the
same build. The RTL is that of commit fcc930e, frozen since, and every setting is the Makefile's
default, with 10 threads in every tool session::

    git clone <repository> release && cd release && git checkout e39a60f
    ln -s <empty folder> build
    make signoff
    signoff run signoff/kielder_sptrsv.toml --release --out build/signoff/release
    make handoff

``make signoff`` took 3 h 1 min 35 s of wall time (19:22 to 22:24), with a peak of 30.3 GB in one
process (``/usr/bin/time -v`` around it), and ended with status 0.

Changes to the flow since run C2
--------------------------------

Commit e39a60f changed the flow of run C2 (commit ae00d1e) in four ways.

- The thread count defaults to 10 and is in the key of every physical stage, so a build at another
  count redoes those stages instead of mixing their results. C2 routed at 10 threads but repaired
  and signed off at 12.
- The post-route stage runs in rounds (``flow/eco.sh``). Each round repairs the last routed database
  on its extraction, routes the changed nets and extracts the result again, and the stage ends at
  the first round whose extraction meets the stage's bars (``flow/eco_bars.sh``): setup slack of at
  least 0 at SS, hold slack of at least 5 ps at FF, with the scan enable free so that both modes'
  paths are timed, and no slew or capacitance violation. After three rounds that miss, it stops with
  the figures. In C2 nothing held the stage's result to these bars.
- During repair, nets that repair makes or changes carry placement estimates over the extraction
  (``estimate_parasitics -placement`` before ``read_spef``). In C2 they had no parasitics at all.
- The pass-through branch of ``flow/eco.tcl``, for a routed block that already meets the bars,
  read the block before it was set, called a procedure that only ``flow/eco_route.tcl`` defines and
  wrote the wrong database. It now writes the round's own placed database and changes nothing.

The project's sign-off checks now run beside the sign-off run, three at a time, and each tool
session appends its wall time and peak memory to ``logs/resources.csv``.

Trials of the post-route stage on run C2's databases
----------------------------------------------------

Both trials ran ``flow/eco.sh`` of commit e39a60f in folders of their own, beside the release run.

Pass-through. Run C2's final routed block (``5_3_eco.odb``) and its SPEF were given
to the stage as its routed input. The stage's log::

    eco: round 1 repairs 5_2_route
    eco before: setup wns 8.0 ps, tns 0.0 ps, hold wns 5.7 ps, slew 0, capacitance 0
    eco: nothing to repair, 5_2_route goes through unchanged
    eco route: 0 nets without wires:
    5_3_eco_1 extracted: setup wns 8.0 ps, tns 0.0 ps, hold wns 5.7 ps, slew 0, capacitance 0
    eco bars: met, setup 8.0 ps, hold 5.7 ps, no slew or capacitance violation
    eco: round 1 met the bars

The extraction of the result equals that of C2's final block line for line, apart from the date in
the header (5,303,704 lines), so the block kept its routes. The three sessions took 2.3, 0.3 and 3.4
minutes at 4 threads.

Lower margin. Run C2's routed block (``5_2_route.odb``) went through the stage with a hold margin of
4 ps (``ECO_HOLD_MARGIN=4``), so that the first round would miss the 5 ps bar and a second round
would follow. Repair gave +7.9 ps of setup and +4.5 ps of hold on its estimates, with five swaps and
five buffers. Its routing stopped once on the same pin as in C2 (DRT-1231 on
``g_update[2].u_lane.d3_sum[1]/SE``), and the second attempt was stopped after 38 minutes at 5
threads, before it ended, because its 28 GB beside the release run's detailed routing would have
exceeded the machine's memory. The release run then exercised the later rounds itself (below).

Stages, wall time and peak memory
---------------------------------

From ``logs/resources.csv`` of the build, one row for each tool session in the order it ran. The
GDS stream (a Python session, not in the log) took about half a minute.

.. list-table::
   :header-rows: 1

   * - Session
     - Wall time (min)
     - Peak memory (GB)
   * - ``1_synth`` (Yosys)
     - 3.0
     - 0.3
   * - ``2_1_floorplan``, ``2_2_power_grid``
     - 0.8, 0.4
     - 1.1, 1.2
   * - ``3_1_place``, ``3_2_place_repair``
     - 3.8, 4.6
     - 2.7, 2.3
   * - ``4_cts``
     - 21.7
     - 3.0
   * - ``5_1_grt``, ``5_1_grt_shift``
     - 29.8, 3.0
     - 4.2, 3.7
   * - ``5_2_route``
     - 37.5
     - 28.8
   * - ``5_2_route`` extraction
     - 2.0
     - 2.7
   * - Post-route round 1: repair, routing attempts 1 and 2, extraction
     - 4.1, 6.2, 16.9, 2.0
     - 5.0, 27.7, 28.7, 2.7
   * - Post-route round 2: repair, routing, extraction
     - 4.1, 16.7, 2.1
     - 5.0, 28.9, 2.7
   * - ``6_final``, LEF, band check, netlists
     - 1.2, 0.2, 0.2, 0.2
     - 2.2, 0.8, 0.5, 0.6
   * - ``6_final`` extraction, SDC of each mode, Liberty at SS and FF
     - 2.1, 1.4, 1.2, 0.8, 0.9
     - 2.7, 2.5, 2.1, 1.6, 1.6
   * - ``signoff run`` (all groups, ``--record``, 10 threads)
     - 13.5
     - 10.6
   * - Project checks beside it: floorplan, clocks, timing views (SS, FF), register file
     - 0.4, 0.9, 0.8, 0.8, 1.9
     - 0.7, 2.4, 1.4, 1.4, 2.4

Differences from run C2 up to routing
-------------------------------------

Synthesis, the floorplan with its power grid, and global placement gave C2's results to the byte
(``1_synth.v``, ``2_floorplan.odb`` and ``3_1_place.odb`` have equal hashes), and the pin map, M7
bands and supply pins that ``doc/integration_tables.tcl`` reads from the floorplan database are
C2's. The placement repair stage's figures in its log equal C2's, but its database does not: three
cells came out with another orientation (two inverters and one scan flop: R180, MY and MX in C2
against MX, R0 and R180 in R1, at the same places). The stage ends with ``detailed_placement`` and
``optimize_mirroring``, which flips cells to shorten their nets, so the mirroring step likely chose
differently between two equally short results; the cause inside the tool was not traced. C1 and C2
had matched to the last figure, so the stage is repeatable in most builds but not in all, at the
same thread count.

From the clock tree on, every figure differs a little from C2's: the tree's legalized wire length
by 0.1 um (501,277.7 against 501,277.6 um), then:

.. list-table::
   :header-rows: 1

   * - Figure
     - C2
     - R1
   * - Global route: setup / hold slack after repair (estimates)
     - +0.4 / +4.2 ps
     - +9.6 / +1.5 ps
   * - Global route: resources in use, overflow
     - 29.35%, 0
     - 29.30%, 0
   * - Detailed route: violations after each iteration
     - 29,261, 5,456, 4,315, 194, 8, 1, 1, 0
     - 28,671, 5,544, 4,486, 191, 4, 1, 1, 0
   * - Detailed route: wire length, vias
     - 598,695 um, 980,928
     - 597,350 um, 978,937
   * - Detailed route: wall time
     - 54 min
     - 37.5 min
   * - Extraction of the routed block: setup / hold / slew
     - -21.2 ps / -6.9 ps / 6 pins
     - +4.8 ps / -5.1 ps / none

Both detailed routes ran at 10 threads; the cause of the difference in time was not traced.

Post-route stage
----------------

The stage needed two rounds. Round 1, on the routed block's extraction::

    eco before: setup wns 4.8 ps, tns 0.0 ps, hold wns -5.1 ps, slew 0, capacitance 0
    eco: 201 masters in use, 860 library cells not used by repair
    eco on the extraction with estimates for changed nets: setup wns 4.8 ps, tns 0.0 ps, hold wns -5.1 ps, slew 0, capacitance 0
    eco after setup swaps: setup wns 7.3 ps, tns 0.0 ps, hold wns -5.1 ps, slew 0, capacitance 0
    eco: 0 threshold swaps for slew
    eco after hold repair: setup wns 7.3 ps, tns 0.0 ps, hold wns 8.0 ps, slew 0, capacitance 0
    eco: 1 cells swapped, 12 added
    eco: 104780 of 104806 fill cells where they were, of 104809 before
    eco route: attempt 1 stopped with no access point on: u_regfile.ptr_q\[168\]$_DFF_P_/SE
    eco route: pin u_regfile.ptr_q\[168\]$_DFF_P_/SE, net net2234 is routed again
    5_3_eco_1 extracted: setup wns 7.4 ps, tns 0.0 ps, hold wns 2.1 ps, slew 0, capacitance 0
    eco bars: missed: hold 2.1 ps under 5;

The swap (an issue-logic inverter from RVT to SLVT) lifted setup from +4.8 to +7.3 ps against the
repair's 5 ps margin, and 12 BUFx2 buffers met hold at 8 ps on the estimates. Routing stopped once
on a scan-enable pin with no access point (DRT-1231), on another pin than in C2, and the second
attempt routed with 113, 32, 21 and then no violations. The extraction then read +2.1 ps of hold,
under the 5 ps bar, so the stage went on. The worst hold path runs from the loader's
``bank_data[11]`` register through two of the new buffers to row-state bank 0's write data pin, and
the register's output net, which now drives the first buffer, reads 8.55 fF on the routes. Placement
estimates thus did not close the gap between repair and extraction (5.9 ps here, 2.4 ps in C2). They
are taken while repair places each buffer, before the legalizer moves it into a free site with every
other cell locked, which is the likely cause; the buffers' places before legalization were not
logged, so it was not traced. Round 2, on round 1's extraction::

    eco: round 2 repairs 5_3_eco_1
    eco before: setup wns 7.4 ps, tns 0.0 ps, hold wns 2.1 ps, slew 0, capacitance 0
    eco after hold repair: setup wns 7.4 ps, tns 0.0 ps, hold wns 8.2 ps, slew 0, capacitance 0
    eco: 0 cells swapped, 1 added
    eco: 104804 of 104805 fill cells where they were, of 104806 before
    5_3_eco_2 extracted: setup wns 7.5 ps, tns 0.0 ps, hold wns 7.9 ps, slew 0, capacitance 0
    eco bars: met, setup 7.5 ps, hold 7.9 ps, no slew or capacitance violation
    eco: round 2 met the bars

One more buffer, beside the first on the same path, and a routing of 15, 12, 12 and then no
violations gave +7.9 ps of hold. The stage's change list (``reports/5_3_eco_changes.txt``) holds one
swap and 13 buffers.

.. image:: r1_layout.png

.. image:: r1_congestion.png

The layout and the estimated routing demand (RUDY) of R1's final database.

Sign-off by ``make signoff``
----------------------------

The sign-off run (all groups, both modes, all corners, ``--record``), from the tail of
``build/signoff.log``::

    PASS  drc          3 of 3 items passed, 645 s
            note: the deck ran on 60 of the die's 300 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 706 s
    PASS  ir           2 of 2 items passed, 719 s
    PASS  mutants      2 of 2 items passed, 800 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_updates_per_kcycle=2805 synth_cells=75295 die_area_um2=28871 core_area_um2=28131 cell_area_um2=10913 wire_length_um=5.9741e+05 power_mw=74.088 period_ns=1.25 setup_slack_ns=0.007537 hold_slack_ns=0.007946 timed_endpoints=33245 exceptions=10 excepted_endpoints=288 max_delays_ns=1.75
    SIGNOFF PASS kielder_sptrsv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The fresh clone lay outside the folder that holds the locked limits, so this run had no lock to
compare (N/A lock); the ``--release`` run below ran from a checkout of the same commit beside them,
on the same build, and compared the lock. ``runs/signoff.csv`` is this run's record.

The project's own checks ran beside it and all passed (``make signoff`` ended with status 0)::

    floorplan: die 196.20 x 147.15 um, utilization 52.0% synthesized, 56.3% final, 94.0% with fill, 1022 of 3066 M7 tracks reserved, 7854 scan flops on 16 chains of 490 491, SLVT 21.8% of 86967 cells
    regfile: 7309 cells, 1076.1 um2 and 0.0 um2 of macros, worst read slack 65.2 ps on walker 0 (propagated clocks, extracted), longest read net 70.3 um of 244.9 um
    SCAN_SHIFT PASS chain lengths 491 491 491 491 491 491 491 491 491 491 491 491 491 491 490 490, 7854 scan flops, 587 cycles in 29 s
    READINESS PASS: 255 rows, 11 to 11 cycles, limit 12
    CYCLES PASS (12 cases)
    RESET_X PASS: chain tile, 12391 samples, outputs known from 4 hclk cycles after the first reset, 10 solution beats, 5 final

``make check-timing-views`` passed with both views within 0.40 ps of the block on every port group
and clock, and ``reports/6_final_clocks.txt`` was written.

The worst setup path at SS (+7.5 ps) runs from walker 1's ``window_entry[329]`` register to the
ready queue's ``unpack_row[17]``. The worst hold path at FF (+7.9 ps, the same in ``func`` and
``shift``) runs from the loader's ``table_data[57]`` register through a hold buffer, an inverter and
two wire buffers to column table 1's write data::

    u_loader.table_data[57]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)           0.1677
    hold6848/Y (BUFx2_ASAP7_75t_R)                                    0.1831
    u_loader.table_data_INVx1_ASAP7_75t_R_Y_44/Y (INVx2_ASAP7_75t_R)  0.1935
    wire933/Y (BUFx12f_ASAP7_75t_R)                                   0.2149
    wire932/Y (BUFx6f_ASAP7_75t_L)                                    0.2383
    u_coltab1.u_macro/wd_in[25] (fakeram7_256x32)                     0.2427
    data required time                                                0.2348
    slack (MET)                                                       0.0079

The worst slew at SS is 318.5 ps against the 320 ps limit, at a pin of the row-state banks' write
data logic. Static IR drop is 1.68% (11.8 mV) on each rail, at row-state banks 2 (VDD) and 3 (VSS),
as in C2. The maps, from ``make ir-map`` on this run's voltages, have 21 mV (3%) at the top of the
scale:

.. image:: r1_ir_vdd.png

.. image:: r1_ir_vss.png

Sign-off with the release bars
------------------------------

``signoff run signoff/kielder_sptrsv.toml --release -j 10 --out build/signoff/release`` ran on the
same build from a clean checkout of commit e39a60f that lies beside the locked limits, with
``build/`` linked to R1's build folder. It took 12 min 35 s (peak 11.1 GB)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        48 of 48 items passed, 223 s
    PASS  lvs          7 of 7 items passed, 261 s
    PASS  clocks       16 of 16 items passed, 536 s
    PASS  routing      6 of 6 items passed, 622 s
    PASS  drc          3 of 3 items passed, 640 s
    PASS  mutants      2 of 2 items passed, 704 s
    PASS  ir           2 of 2 items passed, 746 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kielder_sptrsv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the ``update_counter`` bench run does not count, so the mutant score is the design's
own bench alone: 27 of 30 (90%, against 85%) and 19 of 20 in control (95%, against 70%). The three
survivors are those listed in the README. The record group compared the run's figures with the
committed ``runs/signoff.csv``, which was then still C2's, and every figure was within its
tolerance; the file now holds R1's figures.

Hand-off
--------

``make handoff`` on the same build, in the fresh clone, built ``build/kielder_sptrsv/handoff``. The
clone's one local change is ``runs/signoff.csv`` as ``--record`` wrote it, which is the file the
hand-off carries; hence "with local changes" in the first line. The manifest::

    kielder_sptrsv hand-off from 6_final, commit e39a60fafa22101d3d10072b4401a56357cbaaf8 with local changes
    sign-off verdict PASS, recorded on this GDS

    a0932c8453011f3bbebf750b70ba6cf0281ab51631ba6ffa9948250c68dee000  kielder_sptrsv.gds
    35aa86b8ee865a6e7d33848a33d990259e58ca35809966211c2a36f17f7849b8  kielder_sptrsv.lef
    ef1c02356f02444e6265d2dfab6820c4b5b768a281017478fb7ab4edf50b50e5  kielder_sptrsv_ss.lib
    93fc334257b94197de04f5498f534959ff895b5ff93118df08f821b6a774f438  kielder_sptrsv_ff.lib
    ac998691fe7a95bb2d88ce37236a0889e854276d440c22c1ab9ce0fe34ec9e42  kielder_sptrsv.v
    294d128b558fb519b1c5218554c4a711b6152eea6e8f52911c97aa1eed5b6709  kielder_sptrsv_pg.v
    87afe992dfc523c312836e8ed75a0134ba5ee286223b7043140258f11a6e7c6c  kielder_sptrsv.spef
    8da946492b566f6134357d4c8e19725068fe32dd0495c59165878e3f9f60dac0  kielder_sptrsv_func.sdc
    956a92a13b17cc8c8aaf88078c75c873b91987e31a6745f7d95b238f2555d1f3  kielder_sptrsv_shift.sdc
    1555e09ca9dff5f062d5da3fc890edea98ded1de45964f21514dcae05ca38507  signoff_report.json
    f0a2136a5d29325b55d016a38847e755959c3df8b2c756ef086d6e1244672f45  signoff.csv

The ``signoff.csv`` in the hand-off is the one committed in ``runs/``.

Against run C2
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - C2
     - R1
     - Reason for the difference
   * - Setup at SS
     - +8.0 ps
     - +7.5 ps
     - another layout from the placement repair stage on (three cells mirrored differently), and one
       threshold swap against C2's two
   * - Hold at FF, both modes
     - +5.7 ps
     - +7.9 ps
     - the post-route stage's bar: C2 had no bar and ended 2.4 ps under its 8 ps repair margin; R1's
       first round ended at +2.1 ps and a second round added one buffer
   * - Post-route changes
     - 5 swaps, 19 buffers, one round
     - 1 swap, 13 buffers, two rounds
     - another routed block (-21.2 / -6.9 ps and 6 slew pins in C2, +4.8 / -5.1 ps and none in R1)
   * - Worst slew at SS, limit 320 ps
     - under the limit
     - 318.5 ps
     - another layout; no pin over the limit in either
   * - Clock slew at TT, limit 60 ps
     - 52.6 ps
     - 52.2 ps
     - another clock tree placement
   * - Port registers' largest offset from the mean, ``core_clk`` at SS
     - 40.8 ps
     - 33.0 ps
     - another clock tree placement
   * - IR drop, VDD / VSS
     - 1.68% / 1.68%
     - 1.68% / 1.68%
     - none
   * - Cells placed
     - 87,097
     - 86,967
     - another layout from the placement repair stage on; the post-route stage added 13 buffers
       against 19, and the other 124 fewer cells come from the earlier stages, not traced further
   * - Cell area (um2)
     - 10,921.8
     - 10,913.5
     - as above
   * - Wire length (um), vias
     - 598,731, 981,088
     - 597,408, 979,067
     - another routing
   * - Power on the workload (mW)
     - 74.1
     - 74.1 (74.088)
     - within 0.02 mW
   * - Register file: worst read slack, longest read net
     - +66.4 ps, 70.2 um
     - +65.2 ps, 70.3 um
     - another layout
   * - Threads
     - 10 up to detailed routing, 12 after
     - 10 throughout
     - the Makefile's default now
   * - ``make signoff`` verdict
     - SIGNOFF PASS (28 passed, lock compared)
     - SIGNOFF PASS (27 passed, lock not applicable)
     - R1's clone lay outside the folder of the locked limits; the ``--release`` run compared them
   * - ``--release`` verdict
     - not run
     - SIGNOFF PASS (29 passed)
     -

The re-extraction after C2's split of the post-route stage
----------------------------------------------------------

Run C2's record names one anomaly: the ``make eco`` after the stage was split ran the extraction of
the routed block again, although its database and the extraction's key had not changed. What was
tried:

- The build's dates: the extraction key was written at 16:27:34 and not rewritten later, the routed
  database at 16:05, and ``5_2_route.spef`` at 16:46, in the second run. The log of the first
  ``make eco`` (before the split) begins with the extraction, so the SPEF had been written once
  before the stage failed at 16:41 on DRT-1231, and the second run made it again.
- The Makefile of the first run was never committed, so the rule that it used for the SPEF cannot
  be read. A likely cause is that the failing rule named the SPEF among its targets: make deletes
  the targets of a failed recipe (``.DELETE_ON_ERROR``). This was not shown.
- A fresh clone of commit cca60c9 over a copy of C2's kept build, with ``make --debug=b -n eco`` and
  ``make --debug=b -n views`` at 10 threads, remade only the keys, which kept their dates because
  their content was unchanged, and found nothing else to do.

The stage is now one rule whose targets are the final database, its SPEF and its report, and the
routed block's SPEF is made only by the extraction rule, so the sequence of C2 cannot recur as it
was. R1 extracted each database once.

Not measured in R1
------------------

- The DRC deck ran on 60 of the die's 300 windows, sign-off's default draw, in both runs, and both
  drew the same 60. Twelve more draws on R1's build, ``signoff run --only drc --seed N -j 3`` (or
  ``-j 2`` or ``-j 7``) for N from 1 to 12, each in a folder of its own, passed every judged rule
  (``PASS  drc  3 of 3 items passed`` in each, 352 to 1,028 s). The thirteen draws together reached
  about 225 of the 300 windows, counted by the place of each window's shapes in the deck's window
  files (a count that can merge two neighbouring windows, so it may be a few short), and about 75
  windows were never checked by the deck. The router's own rules were checked over the whole die.
- The SRAMs have no layout in the kit: the GDS holds them as empty cells, the decks saw only their
  LEF pins, and their timing rests on the typical view alone, derated at both corners.
- A device-level LVS: the kit has no LVS deck, so sign-off traced metal and vias to the cells' pins.
- The lower-margin trial of the post-route stage did not finish (see above); the stage's later
  rounds were exercised by R1 itself.
