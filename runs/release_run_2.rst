Release run 1.0.1
=================

Run R2 is the build of release 1.0.1: one ``make signoff`` from a fresh clone of commit da96887
beside the locked limits, with ``build/`` linked to an empty folder, then ``signoff run --release``
and ``make handoff`` on the same build. The RTL is that of commit fcc930e, unchanged since release
1.0, and every setting is the Makefile's default, with 10 threads in every tool session::

    git clone <repository> r2 && cd r2 && git checkout da96887
    ln -s <empty folder> build
    make signoff
    signoff run signoff/kielder_sptrsv.toml --release -j 5 --out build/signoff/release
    make handoff

The host was a 15-core machine with 47 GB of memory, as ``reports/build_record.txt`` gives it::

    host: AMD EPYC, family 23 model 1, 15 cores, sse4_2 avx avx2 fma

``make signoff`` took 4 h 23 min 14 s (09:37 to 14:00), with a peak of 30.3 GB in one process, and
ended with status 0 and::

    SIGNOFF PASS kielder_sptrsv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    host: AMD EPYC, family 23 model 1, 15 cores, sse4_2 avx avx2 fma
    threads: 10
    commit: da96887
    gds: 1f22a9ddc85c953d5f66d63e24c854267592b5316f64e6550f72aa207586d657

An earlier build of the same commit, run R2c, ran on a host of another CPU family (``AMD EPYC, family
25 model 1``, also 15 cores, no AVX-512) from its own fresh clone. Its ``make signoff`` took 2 h 37
min 42 s, ended with the same verdict line and printed the same GDS hash. That host was shut down
while R2c's ``--release`` run was going on, and R2c's build folder and logs went with it, so its
figures below come from the lines copied from its logs while it ran. R1, C1 and C2 ran on hosts of
family 25.

Why two builds of release 1.0 parted
------------------------------------

A rebuild of the release 1.0 commit e39a60f from a fresh clone gave run C2's layout, not R1's: the
same clock tree wire length as C2 to 0.1 um, C2's post-route changes and C2's sign-off figures. R1's
record puts the first difference at the placement repair stage, where three cells came out with
another orientation.

The stage was run again from R1's own input (``3_1_place.odb``, equal in C2 and R1) at 10 threads
on one host, four times side by side (two in the main checkout, one in R1's clone folder, one with
a 3,000-byte variable added to the environment). The four databases all differ, from each other and
from C1, C2 and R1, and their DEF differs in the orientation of one to four cells (S against FS, N
against FN). Three more runs wrote the DEF after each step of the stage: after ``repair_timing``,
``repair_design`` and ``detailed_placement`` the three were equal, and after ``optimize_mirroring``
all three differed. The step flips 24,905 cells and shortens the wire length from 484,083 um to
478,701 um (1.1%), and where two orientations of a cell give the same length its choice varies.

The database after ``detailed_placement`` was then written and read by eight new sessions, four at
one thread and four at 10, all at once, each of which ran ``optimize_mirroring`` alone. All eight
gave one DEF. So the step repeats from a database read from disk, and varies only after repair in the
same session, which points to an order taken from the state that repair leaves in memory. The tool's
source was not read further. The difference is from run to run on one host, not from one host kind
to another, and any host gives one of several layouts.

The fix
-------

Commit 89ee7f4 leaves ``optimize_mirroring`` out of the placement repair stage. The placed block
keeps the 1.1% of wire length that mirroring saved, and every later stage starts from another
layout, which is why release 1.0.1 is a new layout. The same commit writes the GDS without the write
time in its library and cell headers (two streams of R1's DEF, written two minutes apart, then had
one hash, and differed from R1's GDS only in 3,234 bytes of dates), and makes ``make signoff`` end
by writing ``reports/build_record.txt`` with the host, the thread count, the commit and the hash of
every database, and by printing the GDS hash. The post-route scripts lost their opening summaries.

The first attempt at R2 (run R2a, a fresh clone of commit 89ee7f4) stopped after 1 h 38 min in
the post-route stage. Its routed block was the first to break the slew limit on its extraction (four
pins), and the stage's threshold swaps for slew are made on the database, which leaves the
estimator behind, so the hold repair after them stopped on EST-0104::

    eco: 2 threshold swaps for slew
    eco after slew swaps: setup wns 7.7 ps, tns 0.0 ps, hold wns 1.1 ps, slew 0, capacitance 0
    [ERROR EST-0104] inconsistent parasitics state

No earlier build had made such a swap, so the branch had never run. Commit da96887 sets up the
placement estimates and the extraction over them again after any such swap. The round then ran on
R2a's routed block to the end of its repair (+8.3 ps of hold on its estimates, 16 buffers), and the
fix became the release commit.

Repeatability
-------------

Four builds ran the physical stages at 10 threads: R2a (fresh clone of 89ee7f4, stopped in the
post-route stage), R2b (a second fresh clone of 89ee7f4, brought to da96887 before its post-route
stage, and lost with its host before that stage ended), R2c and R2. The flow files that the stages
up to routing read are the same in both commits. The hashes, from ``flow/build_record.sh``:

.. list-table::
   :header-rows: 1

   * - Stage
     - R2 (family 23)
     - R2c (family 25)
     - R2a (family 25)
     - R2b (family 25)
   * - ``1_synth.v``
     - 83e7be38
     - 83e7be38
     - 83e7be38
     - 83e7be38
   * - ``2_floorplan.odb``
     - 557ef6b4
     - 557ef6b4
     - 557ef6b4
     - 557ef6b4
   * - ``3_1_place.odb``
     - 809819b5
     - 809819b5
     - 809819b5
     - 809819b5
   * - ``3_place.odb``
     - e8672544
     - e8672544
     - e8672544
     - e8672544
   * - ``4_cts.odb``
     - f1f4a72e
     - f1f4a72e
     - f1f4a72e
     - f1f4a72e
   * - ``5_1_grt.odb``
     - e8e5a729
     - d772507b
     - 412cc6db
     - 4f71715b
   * - ``5_1_grt_shift.odb``
     - 80f5ba73
     - abd1de16
     - c70b83a3
     - 1de0ffeb
   * - ``5_2_route.odb``
     - 4adcc193
     - 4adcc193
     - 4adcc193
     - 4adcc193
   * - ``5_3_eco.odb``, ``6_final.odb``
     - 961bab26
     - not kept
     - not reached
     - not reached
   * - ``6_final.gds``
     - 1f22a9dd
     - 1f22a9dd
     - not reached
     - not reached

The global-route and shift-repair databases differ by a few bytes, in the pin-access data that the
router keeps with each access point. Their DEF, every net's global-route guides and the preferred
access point of every pin were equal in R2c, R2a and R2b (written and compared for both stages), and
detailed routing, which computes its own pin access, gave one database in all four builds. The stage
alone, ``pin_access`` on ``4_cts.odb`` twice at 4 threads, gave equal databases, so the difference
comes from the updates during repair and incremental routing; it was not traced further.

So two fresh clones of da96887, on hosts of two CPU families, gave one GDS. R2c's post-route
stage printed the same lines as R2's below, and its sign-off the same figures line. The databases
after the post-route stage were not compared between the two, since R2c's hash of them was not kept,
and the GDS hash covers every shape and cell of the layout.

Stages, wall time and peak memory
---------------------------------

From ``logs/resources.csv`` of R2's build, in the order the sessions ran. R2's host was slower than
R2c's by about 1.6 times in the routing stages (R2c: clock trees 18.5 min, global route 24.7 min,
detailed route 43.6 min).

.. list-table::
   :header-rows: 1

   * - Session
     - Wall time (min)
     - Peak memory (GB)
   * - ``1_synth`` (Yosys)
     - 4.0
     - 0.4
   * - ``2_1_floorplan``, ``2_2_power_grid``
     - 0.9, 0.6
     - 1.1, 1.2
   * - ``3_1_place``, ``3_2_place_repair``
     - 6.5, 6.6
     - 2.7, 2.3
   * - ``4_cts``
     - 32.9
     - 3.0
   * - ``5_1_grt``, ``5_1_grt_shift``
     - 39.9, 4.4
     - 4.2, 3.7
   * - ``5_2_route``, its extraction
     - 75.4, 3.5
     - 28.9, 2.7
   * - Post-route round 1: repair, routing, extraction
     - 9.1, 32.3, 3.6
     - 5.2, 28.8, 2.7
   * - ``6_final``, LEF, band check, netlists
     - 2.2, 0.4, 0.4, 0.4
     - 2.2, 0.8, 0.5, 0.6
   * - ``6_final`` extraction, SDC of each mode, Liberty at SS and FF
     - 3.1, 1.9, 2.0, 1.5, 1.6
     - 2.7, 2.5, 2.1, 1.6, 1.6
   * - ``signoff run`` (all groups, ``--record``, 10 threads)
     - 27.8
     - 10.6
   * - Project checks beside it: floorplan, clocks, timing views (SS, FF), register file
     - 0.8, 1.9, 1.8, 1.8, 4.0
     - 0.6, 2.4, 1.4, 1.4, 2.4
   * - ``signoff run --release`` (5 threads, beside the one above)
     - 36.2
     - 11.1

The ``--release`` run started on the same build once ``make signoff`` had begun its own sign-off run,
from a second clone of da96887 beside the locked limits whose ``build/`` linked to the same folder.
Detailed routing of two builds must not run beside each other, and one must not run beside a
sign-off run with its project checks either: R2b's post-route routing (28.6 GB) beside R2c's sign-off
run and checks was stopped by the kernel for want of memory.

Post-route stage
----------------

One round met the bars, without a stop on DRT-1231::

    5_2_route extracted: setup wns 7.7 ps, tns 0.0 ps, hold wns 1.1 ps, slew 4, capacitance 0
    eco: 2 threshold swaps for slew
    eco after slew swaps: setup wns 7.7 ps, tns 0.0 ps, hold wns 1.1 ps, slew 0, capacitance 0
    eco after hold repair: setup wns 7.7 ps, tns 0.0 ps, hold wns 8.3 ps, slew 0, capacitance 0
    eco: 2 cells swapped, 16 added
    5_3_eco_1 extracted: setup wns 7.7 ps, tns 0.0 ps, hold wns 8.7 ps, slew 0, capacitance 0
    eco bars: met, setup 7.7 ps, hold 8.7 ps, no slew or capacitance violation

The two swaps are loader inverters from RVT to SLVT, and the 16 hold buffers are BUFx2. The extraction
read 0.4 ps more hold than the repair's estimates, where R1's first round read 5.9 ps less. R2c's
stage printed the same lines.

.. image:: r2_layout.png

.. image:: r2_congestion.png

The layout and the estimated routing demand (RUDY) of R2's final database.

Sign-off by ``make signoff``
----------------------------

The sign-off run compared the lock, since the clone lay beside the locked limits. From the tail of
``build/signoff.log``::

    PASS  routing      6 of 6 items passed, 1142 s
    PASS  drc          3 of 3 items passed, 1192 s
            note: the deck ran on 60 of the die's 300 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 1341 s
    PASS  ir           2 of 2 items passed, 1410 s
    PASS  mutants      2 of 2 items passed, 1428 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_updates_per_kcycle=2805 synth_cells=75295 die_area_um2=28871 core_area_um2=28131 cell_area_um2=10909 wire_length_um=5.9877e+05 power_mw=74.094 period_ns=1.25 setup_slack_ns=0.007721 hold_slack_ns=0.008728 timed_endpoints=33245 exceptions=10 excepted_endpoints=288 max_delays_ns=1.75
    SIGNOFF PASS kielder_sptrsv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks ran beside it and all passed::

    floorplan: die 196.20 x 147.15 um, utilization 52.0% synthesized, 56.3% final, 94.0% with fill, 1022 of 3066 M7 tracks reserved, 7854 scan flops on 16 chains of 490 491, SLVT 21.8% of 86918 cells
    regfile: 7309 cells, 1076.3 um2 and 0.0 um2 of macros, worst read slack 61.8 ps on walker 0 (propagated clocks, extracted), longest read net 69.3 um of 244.9 um
    SCAN_SHIFT PASS chain lengths 491 491 491 491 491 491 491 491 491 491 491 491 491 491 490 490, 7854 scan flops, 587 cycles in 60 s
    READINESS PASS: 255 rows, 11 to 11 cycles, limit 12
    CYCLES PASS (12 cases)
    RESET_X PASS: chain tile, 12391 samples, outputs known from 4 hclk cycles after the first reset, 10 solution beats, 5 final

``make check-timing-views`` passed with both views within 0.67 ps of the block on every port group
and clock.

The worst setup path at SS (+7.7 ps) runs from dispatch's ``hold_address[17]`` register to update
lane 0's ``d1_value[11]``. The worst hold path at FF (+8.7 ps, the same in ``func`` and ``shift``)
runs from the loader's ``bank_data[8]`` register to row-state bank 0's write data. The hold margin
asked for is 5 ps, and R2 clears it by 3.7 ps (the rebuild of 1.0 by 0.7 ps, R1 by 2.9 ps). The
worst slew at SS is 310.0 ps against the 320 ps limit. Static IR drop is 1.68% (11.8 mV) on each
rail, at row-state banks 2 (VDD) and 3 (VSS):

.. image:: r2_ir_vdd.png

.. image:: r2_ir_vss.png

Sign-off at the release bars
----------------------------

``signoff run --release`` on R2's build took 36 min 11 s, with a peak of 11.1 GB, compared the lock
and ended::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kielder_sptrsv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared R2's figures with R1's ``runs/signoff.csv``, committed in the release
commit, and passed. The file now holds R2's figures, from the ``--record`` run of ``make signoff``.

Hand-off
--------

``make handoff`` on the same build checked the abstract's M7 bands and the timing views again, found
that the sign-off record was of this GDS, and wrote the manifest::

    1f22a9ddc85c953d5f66d63e24c854267592b5316f64e6550f72aa207586d657  kielder_sptrsv.gds
    ff1773347a2931dc355220ded96ce3ea436005f83775f00b2fb46d279eb592e3  kielder_sptrsv.lef
    365ddf9307a046abc68d5f21602d2a6b1a75d068162c05a1b2f6c8266ce104b9  kielder_sptrsv_ss.lib
    229cd0d4d76af49c20451c4bae55387635cf6bd128a4425c0d2f2a63071ced62  kielder_sptrsv_ff.lib
    ba4bc11753cb7aed27f5cd1b49985215d7fe1c32da1e40c8f1059e8057ba6257  kielder_sptrsv.v
    10f4c0dd1b7cf7d8dcad2a39f08eef03a6791f292c3081b8d590be6e1a69fbce  kielder_sptrsv_pg.v
    75a1538f9b0e823d5c27de0eb755eb149e44dedf21a262a12c2d11bc48a2f1b1  kielder_sptrsv.spef
    83903ab4799d85fd1c70eba402b82a341aad14866b58050e4c2d2cc09afd1808  kielder_sptrsv_func.sdc
    ab0adb83d31a8c0b324c3c8a90864f4dbbed31013221ba8f73024e197f9049e5  kielder_sptrsv_shift.sdc
    527fc047782242709ea13d5efe06c61a6704d4ef13d712dcd6a62321181abbbe  signoff_report.json
    3951f0466712ed3d5969e7b826792a25a8d5f5a9699380f34e529b4e973c9870  signoff.csv

Against run R1 and the rebuild of release 1.0
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 (release 1.0)
     - Rebuild of e39a60f
     - R2 (release 1.0.1)
   * - Clock tree, legalized wire length
     - 501,277.7 um
     - 501,277.6 um
     - 501,180.2 um
   * - Routed block's extraction: setup / hold / slew pins
     - +4.8 / -5.1 ps / 0
     - -21.2 / -6.9 ps / 6
     - +7.7 / +1.1 ps / 4
   * - Post-route stage
     - two rounds, 1 swap and 13 buffers
     - one round, 5 swaps and 19 buffers
     - one round, 2 swaps and 16 buffers
   * - Setup at SS / hold at FF
     - +7.5 / +7.9 ps
     - +8.0 / +5.7 ps
     - +7.7 / +8.7 ps
   * - Worst slew at SS (limit 320 ps)
     - 318.5 ps
     - not read
     - 310.0 ps
   * - Clock slew at TT (limit 60 ps)
     - 52.2 ps
     - not read
     - 40.8 ps
   * - ``core_clk`` port registers' largest offset from the mean (limit 62.5 ps)
     - 33.0 ps
     - not read
     - 47.7 ps
   * - Cells placed, wire length, power
     - 86,967, 597,408 um, 74.088 mW
     - 87,097, 598,730 um, 74.105 mW
     - 86,918, 598,769 um, 74.094 mW
   * - IR drop, VDD / VSS
     - 1.68% / 1.68%
     - not read
     - 1.68% / 1.68%
   * - Register file: worst read slack, longest read net
     - +65.2 ps, 70.3 um
     - not read
     - +61.8 ps, 69.3 um
   * - GDS sha256
     - a0932c84... (with dates)
     - 51573b31... (with dates)
     - 1f22a9dd... (without dates), R2c the same
   * - ``make signoff`` verdict
     - SIGNOFF PASS, 27 passed, lock not applicable
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed

Every difference between R2 and R1 follows from the placement without mirroring: the clock tree is
built on another placement, and routing and the post-route stage follow from it. The clock tree
places the ``core_clk`` port registers 14.7 ps further apart than in R1, within the 62.5 ps bar.

Not measured in R2
------------------

- The DRC deck ran on 60 of the die's 300 windows, sign-off's default draw, the same 60 as in R1.
  The further draws of R1 were not repeated on R2's GDS, so about 240 windows of this layout were
  not checked by the deck. The router's own rules were checked over the whole die.
- The SRAMs have no layout in the kit: the GDS holds them as empty cells, the decks saw only their
  LEF pins, and their timing rests on the typical view alone, derated at both corners.
- A device-level LVS: the kit has no LVS deck, so sign-off traced metal and vias to the cells' pins.
- The re-extraction of a routed block whose inputs had not changed, named in C2's record, recurred
  in R2b on its host. Each ``make`` that followed a failed post-route stage (EST-0104 and the stopped routing)
  extracted ``5_2_route`` again, 2 minutes each. The cause was not found.
