Second closure run
==================

Run C2 takes the frozen RTL of commit fcc930e through the flow of run C1 up to detailed routing, and
then through the post-route stage as it now stands: extraction in a session of its own, threshold
swaps for setup and slew, delay buffers for hold, and incremental global and detailed routing. It
was built from the committed files alone, on a new machine with an empty build folder, at 10
threads::

    make route THREADS=10
    make eco final views THREADS=12
    make signoff THREADS=12

Cause of run C1's routing and deck misses (study Q1)
----------------------------------------------------

Run C1's detailed router reported no violation after its seventh iteration, yet sign-off's check of
the final database found 11,026 violations of the router's own rules and the deck marked five rules.
The post-route stage of C1 extracted the routes with ``extract_parasitics`` and then wrote the
database that every later stage read, in the same session. Extraction drops the router's patches
(the small metal pieces that the router adds to meet minimum area and end-of-line rules) from the
database it works on, so every patch was missing from C1's final database, its GDS and its DEF.

The router's own checker, ``drt::check_drc``, was run over the same 15 x 15 um box
(110 to 125 um by 20 to 35 um, in the crowded centre) of two databases of C1:

.. list-table::
   :header-rows: 1

   * - Database
     - Markers in the box
   * - Detailed route (``5_2_route.odb``), as the router wrote it
     - 23, all at the edges of the checker's tiles (the artefact that sign-off leaves out)
   * - Final (``6_final.odb``), after the post-route stage
     - 35,044

A pass-through test then built the final database straight from C1's ``5_2_route.odb`` (the final,
view and stream steps only, no extraction in a writing session) and gave it to sign-off's routing
group alone (``signoff run --only routing,drc``): every one of the 12 router rules passed, with
"nothing fails under the pending row" on each (1,241 s). The deck part of that test was still
running when its machine was replaced, so the deck's five rules were not measured on it; run C2 is
where they are measured.

The fix is ``flow/extract.tcl``: extraction runs in a session that writes parasitics and a timing
report and no database, as ``$(RESULTS)/<stage>.spef`` and ``<stage>_extracted.txt``. The
post-route stage reads that SPEF, and the final views take their SPEF from the same rule on the
final database.

A change of cell inside a global router session takes the detailed wires off the nets of the changed
cell. In C2, after the stage's five swaps and 19 added buffers, 51 signal nets had no wires: all 50
nets of the changed cells (none of which kept its wires) and one other, the QN net of update lane
3's ``d3_sum[11]`` register, on which the stage's change list shows no cell. The hold buffers are
numbered hold10711 to hold10730 without hold10717, so repair likely added a buffer on that net and
took it out again. C1's stage swapped and
wrote the database with no detailed routing after it, which is the likely cause of the six nets that
its trace found open at two of the swapped cells; it was not traced further on C1, whose databases
are gone. The stage now routes after every change, and ``flow/eco_route.tcl`` stops with an error
if any signal net with two or more pins is left without wires.

Stages up to detailed routing
-----------------------------

The stages up to detailed routing ran from the committed files of run C1's flow on an empty build
folder and gave C1's figures again: +0.4 ps of setup and +4.2 ps of hold on the global routes after
repair, 29.35% of the routing resources in use with no overflow, and the same count of router
violations after each iteration (29,261, 5,456, 4,315, 194, 8, 1, 1, 0). Detailed routing took 54
minutes at 10 threads with a peak of 29.3 GB. The extraction of the routed block, now from
``flow/extract.tcl``, also gave C1's figures::

    5_2_route extracted: setup wns -21.2 ps, tns -21.2 ps, hold wns -6.9 ps, slew 6, capacitance 0

Post-route stage
----------------

``flow/eco.tcl`` reads the routed database with that SPEF at both corners, with the functional
constraints and the scan enable free, so that shift paths are timed too. Its log::

    eco before: setup wns -21.2 ps, tns -21.2 ps, hold wns -6.9 ps, slew 6, capacitance 0
    eco: 200 masters in use, 862 library cells not used by repair
    eco after setup swaps: setup wns 7.9 ps, tns 0.0 ps, hold wns -6.9 ps, slew 6, capacitance 0
    eco: 3 threshold swaps for slew
    eco after slew swaps: setup wns 7.9 ps, tns 0.0 ps, hold wns -6.9 ps, slew 0, capacitance 0
    eco after hold repair: setup wns 7.9 ps, tns 0.0 ps, hold wns 8.1 ps, slew 0, capacitance 0
    eco: 5 cells swapped, 19 added
    eco: 104748 of 104791 fill cells where they were, of 104793 before

Repair takes only masters that the block already holds. Two swaps met setup, three swaps of the
``load_bank_data`` inverters from RVT to SLVT met slew, and 19 BUFx2 hold buffers met hold with an
8 ps margin; the stage's change list is in ``reports/5_3_eco_changes.txt``. The added buffers were
placed with every other cell locked, and fill and decap went back in the gaps, where 104,748 of the
104,791 new fill cells stand where one stood before.

``flow/eco_route.sh`` then routes the changed nets with every other wire kept. Its first round
stopped in the router's first iteration::

    [ERROR DRT-1231] Pin g_update\[2\].u_lane.d3_sum\[1\]$_DFF_P_/SE does not have access point

The router raises this in a work area that holds part of a net's existing wires but none of the
access points of that net's pin; it aborts the whole process, so no Tcl ``catch`` can take it. The
same pin stopped a trial of the stage on C1's routes in the same way. The second round took the
wires off that pin's net (``net2303``, a scan-enable net), left it to be routed from its global
route, and routed with 123 violations after the first iteration, 21 and 20 after the next two, and
none after the fourth, in 20 minutes at 12 threads. The extraction of the result::

    5_3_eco extracted: setup wns 8.0 ps, tns 0.0 ps, hold wns 5.7 ps, slew 0, capacitance 0

The stage was split in two after its first attempt, when the abort showed that routing needs a
session of its own. The ``make eco`` after that split ran the extraction of the routed block again,
although the routed database and the extraction's key were unchanged; the cause was not found.
Afterwards, make's debug output (``make -d -n final views``) over the kept build found no stage to
redo, and the second ``make signoff`` below ran only the sign-off run and the project's checks. The
record "Release run" gives what was tried since.

Hold came out 2.4 ps below the repair's 8 ps margin, because the nets of the new buffers were timed
without parasitics during repair; it stays above the 5 ps that the top level needs.

.. image:: c2_layout.png

.. image:: c2_congestion.png

The layout and the estimated routing demand (RUDY) of the final database of C2; against C1, only
the 19 buffers and the five swapped cells differ.

Sign-off
--------

The first ``signoff run`` of C2 (all groups, both modes, all corners, ``--record``) still carried C1's
pending list. Every group that failed, failed only on those rows::

    FAIL  slack        48 of 51 items passed, 322 s
            fail pending/setup/func/SS: nothing fails under the pending row kielder_sptrsv:slack:setup/func/SS: remove the row
    FAIL  routing      6 of 18 items passed, 920 s
            fail pending/rules/Corner_Spacing/M2: nothing fails under the pending row kielder_sptrsv:routing:rules/Corner_Spacing/M2: remove the row
    FAIL  drc          3 of 8 items passed, 799 s
            fail pending/rule/V1.M2.EN.2: nothing fails under the pending row kielder_sptrsv:drc:rule/V1.M2.EN.2: remove the row

All 22 rows were removed, and ``make signoff`` ran again on the same build, which redid only the
sign-off run and the project's checks::

    PASS  lvs          7 of 7 items passed, 356 s
    PASS  electrical   13 of 13 items passed, 480 s
    PASS  slack        48 of 48 items passed, 486 s
    PASS  drc          3 of 3 items passed, 858 s
    PASS  clocks       16 of 16 items passed, 984 s
    PASS  routing      6 of 6 items passed, 986 s
    PASS  ir           2 of 2 items passed, 1054 s
    SIGNOFF PASS kielder_sptrsv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The deck ran on 60 of the die's 300 windows, sign-off's default draw, so 240 windows were not seen
by the deck; the routing check covers the whole die. The worst setup path at SS runs from the
dispatcher's ``hold_valid[0]`` register through the walker window and issue logic into update lane
0's ``d1_value[4]`` (+8.0 ps). The worst hold path at FF, +5.7 ps in both modes, is the scan path
from update lane 3's ``d3_sum[11]`` register through three hold buffers to the scan input of solve
lane 0's ``s2_exponent[5]`` register::

    g_update[3].u_lane.d3_sum[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)         0.1828
    hold10431/Y (BUFx2_ASAP7_75t_R)                                       0.1994
    hold5657/Y (BUFx2_ASAP7_75t_R)                                        0.2113
    hold10432/Y (BUFx2_ASAP7_75t_R)                                       0.2230
    g_solve[0].u_lane.u_mul.s2_exponent[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 0.2231
    data required time                                                    0.2174
    slack (MET)                                                           0.0057

The project's own checks on the final database passed: ``make check-floorplan`` (52.0% synthesized,
56.3% final, 94.0% with fill, SLVT 21.8% of 87,097 cells), ``make check-regfile`` (worst read slack
+66.4 ps), ``make scan-shift`` (16 chains of 490 and 491), ``make check-timing-views`` (both views
within 0.4 ps), ``make cycles`` and ``make reset-x``. The insertion delays in
``reports/6_final_clocks.txt`` equal C1's, since the post-route stage changed no clock cell.

Static IR drop is 1.68% (11.8 mV) on each rail, as in C1, at the row-state banks. The maps, from
``make ir-map`` on this run's voltages, show the worst drop in each square micron with 21 mV (3%) at
the top of the scale:

.. image:: c2_ir_vdd.png

.. image:: c2_ir_vss.png

.. list-table::
   :header-rows: 1

   * - Figure
     - F1
     - C1
     - C2
   * - Setup at SS
     - -36.8 ps, 139 endpoints
     - -21.2 ps, 1 endpoint
     - +8.0 ps
   * - Hold at FF, both modes
     - -2.2 ps, 2 endpoints
     - -6.9 ps, 1 endpoint
     - +5.7 ps
   * - Slew over 320 ps at SS
     - 362 pins
     - 6 pins
     - none
   * - Clock pins over 60 ps at TT
     - 42
     - 0
     - 0
   * - IR drop, VDD / VSS
     - 13.3% / 3.2%
     - 1.68% / 1.68%
     - 1.68% / 1.68%
   * - Router rule violations
     - 0
     - 11,026 of 12 rules
     - 0
   * - DRC deck, judged rules
     - pass
     - five rules marked
     - pass
   * - LVS
     - pass
     - pass
     - pass
   * - Cells placed
     - ..
     - 87,078
     - 87,097
   * - Wire length (um)
     - ..
     - 598,696
     - 598,731
   * - Power on the workload (mW)
     - 74.0
     - 74.1
     - 74.1
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL
     - SIGNOFF PASS

Not measured in C2: the deck's other 240 windows, the macros' insides (the kit has no SRAM layout),
and a device-level LVS (the kit has no LVS deck, so sign-off traced metal and vias to the cells'
pins).
