Release build of revision 1.1 (run R3)
======================================

Run R3 is the first chained ``make signoff`` of revision 1.1: one make from a fresh clone of commit
e048b03 beside the locked limits, with ``build/`` linked to an empty folder and every setting at the
Makefile's default (10 threads in every tool session)::

    git clone <repository> r3 && cd r3 && git checkout e048b03
    ln -s <empty folder> build
    make signoff

From a second clone of the same commit whose ``build/`` linked to the same folder::

    signoff run signoff/kielder_sptrsv.toml --release -j 5 --out build/signoff/release
    signoff run signoff/kielder_sptrsv_eco1.toml --release -j 10 --out build/signoff/release_eco1
    make handoff
    make eco1-drc-seed-5 THREADS=5
    make eco1-drc-seed-6 THREADS=5

The host, from ``reports/build_record.txt``::

    host: AMD EPYC, family 25 model 1, 15 cores, sse4_2 avx avx2 fma

Both layouts came out as before: release 1.0.1 with R2's GDS, and revision 1.1 with E1's sign-off
figures to the last digit. Both configurations passed ``signoff run`` and ``signoff run --release``.
But ``make signoff`` ended with status 2: the project's checks of revision 1.1, run as parallel
sub-makes beside its sign-off run, rebuilt parts of the copy's build and failed (see "A fault in the
make rules"). Four checks were then run by hand with their rules' commands and passed, and
``make eco1-handoff`` was not run. Revision 1.1 is therefore not released from this build.

Release 1.0.1 part
------------------

``make signoff`` started at 07:15:28 and reached the 1.0.1 verdict about 2 h 12 min later::

    SIGNOFF PASS kielder_sptrsv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    host: AMD EPYC, family 25 model 1, 15 cores, sse4_2 avx avx2 fma
    threads: 10
    commit: e048b03
    gds: 1f22a9ddc85c953d5f66d63e24c854267592b5316f64e6550f72aa207586d657

The GDS hash is that of the 1.0.1 hand-off (R2, R2c and E1). The post-route stage printed R2's lines
(2 threshold swaps for slew, 16 hold buffers, setup +7.7 ps, hold +8.7 ps on the extraction), and the
sign-off figures equal R2's in every digit. The project's checks of 1.0.1 all passed::

    floorplan: die 196.20 x 147.15 um, utilization 52.0% synthesized, 56.3% final, 94.0% with fill, 1022 of 3066 M7 tracks reserved, 7854 scan flops on 16 chains of 490 491, 19 flops off the chains, SLVT 21.8% of 86918 cells
    SCAN_SHIFT PASS chain lengths 491 491 491 491 491 491 491 491 491 491 491 491 491 491 490 490, 7854 scan flops, 587 cycles in 26 s
    regfile: 7309 cells, 1076.3 um2 and 0.0 um2 of macros, worst read slack 61.8 ps on walker 0 (propagated clocks, extracted), longest read net 69.3 um of 244.9 um
    READINESS PASS: 255 rows, 11 to 11 cycles, limit 12
    CYCLES PASS (12 cases)
    RESET_X PASS: chain tile, 13059 samples, outputs known from 4 hclk cycles after the first reset, 10 solution beats, 5 final

``signoff run --release`` of 1.0.1 took 19 min 7 s (peak 11.1 GB), compared the lock and the record,
and ended ``SIGNOFF PASS kielder_sptrsv: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``.

``make handoff`` then checked the abstract's bands and both timing views again and wrote the
manifest. Every view has R2's hash except the SPEF, the sign-off report and ``signoff.csv``::

    1f22a9ddc85c953d5f66d63e24c854267592b5316f64e6550f72aa207586d657  kielder_sptrsv.gds
    ff1773347a2931dc355220ded96ce3ea436005f83775f00b2fb46d279eb592e3  kielder_sptrsv.lef
    365ddf9307a046abc68d5f21602d2a6b1a75d068162c05a1b2f6c8266ce104b9  kielder_sptrsv_ss.lib
    229cd0d4d76af49c20451c4bae55387635cf6bd128a4425c0d2f2a63071ced62  kielder_sptrsv_ff.lib
    ba4bc11753cb7aed27f5cd1b49985215d7fe1c32da1e40c8f1059e8057ba6257  kielder_sptrsv.v
    10f4c0dd1b7cf7d8dcad2a39f08eef03a6791f292c3081b8d590be6e1a69fbce  kielder_sptrsv_pg.v
    e82a2aefe4e081321c023ad429efda15a363b3657b56a2e45ed25ab483cb2ce2  kielder_sptrsv.spef
    83903ab4799d85fd1c70eba402b82a341aad14866b58050e4c2d2cc09afd1808  kielder_sptrsv_func.sdc
    ab0adb83d31a8c0b324c3c8a90864f4dbbed31013221ba8f73024e197f9049e5  kielder_sptrsv_shift.sdc
    5903be0b0074e2329494d0bcdca401c3fb4c1e48840686e6c116deb0d25118a6  signoff_report.json
    1c56c050366652ea04dd200d8a6230c03c0b04c339746c1ff6d4c0646aea03be  signoff.csv

``signoff.csv`` now also holds E1's rows of revision 1.1, and the report carries the times of its run.
Why the SPEF's hash differs from R2's was not read; its extraction ran from a database with R2's
hash.

Revision 1.1 part
-----------------

The ECO rule found the 1.0.1 GDS hash, then made the functional change and routed it. The functional
stage printed E1's lines::

    eco: 72 cells added, 16 removed
    eco: 135 nets to route again

Routing stopped once on DRT-1231 (``u_regs.ahb_hrdata[13]`` SI), as in E1, and routed clean on the
second attempt. The post-route stage had nothing to repair (setup +7.7 ps, hold +8.4 ps on the
extraction), and the final, GDS and view rules followed. The build record of the copy::

    sha256: e98169e37231fd33055cd4b0a990254b477be805b7ad89c9eaf7bc7716cb88ff 1_synth.v
    sha256: c1256ad2c942b3ac2fa6ab4a391f139036959f4e1f7549e5c9f451e9050b79bb 5_2_route.odb
    sha256: c1256ad2c942b3ac2fa6ab4a391f139036959f4e1f7549e5c9f451e9050b79bb 6_final.odb
    sha256: 961bab269612700697951405a54c305017245f360d38d4a3eb939d87e9495847 eco_start.odb
    sha256: 893a6bb3385687eb6061827520b461f492a16bc5e11c83ff2d740a76cf9c855e 6_final.gds

The sign-off run of revision 1.1 inside ``make signoff`` (15.4 min, 12.6 GB) ended::

    PASS  frozen       7 of 7 items passed, 247 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_updates_per_kcycle=2805 synth_cells=74789 die_area_um2=28871 core_area_um2=28131 cell_area_um2=10914 wire_length_um=5.992e+05 power_mw=74.096 period_ns=1.25 setup_slack_ns=0.007718 hold_slack_ns=0.009276 timed_endpoints=33250 exceptions=10 excepted_endpoints=288 max_delays_ns=1.75
    SIGNOFF PASS kielder_sptrsv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``--record`` wrote figures equal to E1's rows, so ``runs/signoff.csv`` did not change. While it
ran, the fault below rewrote ``6_final.odb`` and ``1_synth.v`` of the copy. Both have the hashes
above and the GDS was not rewritten, so the second sign-off run below, on an undisturbed build, is
the one that this record takes as the verdict of revision 1.1.

``signoff run --release`` of revision 1.1 ran with nothing else writing to the build (11 min 56 s,
12.98 GB), compared the lock and the record, and ended::

    PASS  frozen       7 of 7 items passed, 206 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kielder_sptrsv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Frozen figures and goals, the same in both runs and in E1:

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - Goal (at most)
   * - Cells added
     - 72
     - 112
   * - Cells removed
     - 16
     - 16
   * - Cells moved
     - 0
     - 0
   * - Cells resized
     - 0
     - not bounded
   * - Nets rerouted
     - 177
     - 385

The ports, pin shapes, pin order, outline, placement and clock tree of the 1.0.1 final database were
kept, with the 16 removed cells and the added ``ahb_hresp`` register as the only listed exceptions.

Project checks of revision 1.1
------------------------------

Inside ``make signoff`` these passed: the floorplan check (16 chains in 1.0.1's order, 20 flops off
the chains), the clock report, the timing views (SS view within 0.57 ps of the block on every port
group and clock, ``ahb_hresp`` carried, and the FF view passed) and the four-state reset simulation::

    floorplan: die 196.20 x 147.15 um, utilization 52.0% synthesized, 56.3% final, 94.0% with fill, 1022 of 3066 M7 tracks reserved, 7854 scan flops on 16 chains of 490 491, 20 flops off the chains, SLVT 21.8% of 86974 cells
    RESET_X PASS: chain tile, 13059 samples, outputs known from 4 hclk cycles after the first reset, 10 solution beats, 5 final

Scan shift and the register-file check failed there without running, and the functional and
rerouted checks were not made (see below). After both sign-off runs had ended, each was run by hand
with the command of its rule, at 2 threads, on the copy's final database and netlist::

    SCAN_SHIFT PASS chain lengths 491 491 491 491 491 491 491 491 491 491 491 491 491 491 490 490, 7854 scan flops, 587 cycles in 31 s
    regfile: 7309 cells, 1076.3 um2 and 0.0 um2 of macros, worst read slack 61.8 ps on walker 0 (propagated clocks, extracted), longest read net 69.3 um of 244.9 um
    CHECK PASS
    check functional: new paths, setup 974.0 ps at SS, hold 21.2 ps at FF
    check functional: passed
    rerouted: 6_final against the start, 92 nets rerouted, 71 new, 15 removed

The functional check read ``5_2_route_placed.odb``, which the fault had written again from the
netlist synthesized again; the routed database comes from the first one, whose hash was not kept.

A fault in the make rules
-------------------------

``eco1-signoff-checks`` runs the checks of the copy as parallel sub-makes (``-j 3``), each a make of
the copy's results folder with ``-o`` on its routed database. At 10:33, as they started beside the
sign-off run, two of them removed and rebuilt the patched copy ``build/eco1/src`` at once, and one
failed in its ``mv`` (``cannot stat 'build/eco1/src.new'``); scan shift and the register-file check
failed with them. Other makes then synthesized the copy again (three ``1_synth`` sessions in the
resource log after the first) and ran the copy's extraction, post-route, final and clock-report
stages again. The top make's ``eco1-check-functional`` found the copy's netlist newer than its
routed database and started the ECO routing again beside the sign-off run; that session was killed
with status 137 at 6.0 min and 25.8 GB, which left the routed database as it was.

The cause of the second synthesis was then shown on R3's build. In a make of the copy's folder the
copy's ``1_synth.v`` has two rules, the Makefile's and that of ``eco/eco1.mk``. Make takes the second
rule's recipe but keeps the prerequisites of both, so the netlist also depended on the Makefile's own
key for it in the copy's folder (``build/eco1/kielder_sptrsv/keys/1_synth.key``). That key was first
written at 10:20, by the make of the final stage and views, 51 minutes after the netlist, and from
then on every make of the copy's folder found the netlist older than one of its prerequisites. With
that key's date set later by hand, ``make --debug=b BUILD=build/eco1/kielder_sptrsv -o
build/eco1/kielder_sptrsv/5_2_route.odb build/eco1/kielder_sptrsv/1_synth.v`` listed the key among
the netlist's prerequisites and synthesized the copy again (same hash, e98169e3). Commit 3a9e564
leaves the Makefile's synthesis rule out of a make of the copy's folder; the same command on the same
build, with the key's date set later again, then found the netlist up to date. Why the parallel makes
also rebuilt the copy itself, whose key and files were in order at that time, was not traced.

In E1 the same rules were run one at a time by hand, after the fault recorded there, so the
parallel sub-makes had not run before R3.

Stages, wall time and peak memory
---------------------------------

From ``logs/resources.csv`` of both builds. ``make signoff`` took 3 h 32 min 41 s in all (07:15 to
10:48), with a peak of 30.3 GB in one process, and ended with status 2.

.. list-table::
   :header-rows: 1

   * - Session
     - Wall time (min)
     - Peak memory (GB)
   * - 1.0.1: ``1_synth``, floorplan, power grid
     - 2.0, 0.5, 0.3
     - 0.4, 1.1, 1.2
   * - 1.0.1: ``3_1_place``, ``3_2_place_repair``
     - 3.5, 3.4
     - 2.8, 2.4
   * - 1.0.1: ``4_cts``
     - 16.7
     - 3.2
   * - 1.0.1: ``5_1_grt``, ``5_1_grt_shift``
     - 21.6, 2.1
     - 4.4, 3.9
   * - 1.0.1: ``5_2_route``, its extraction
     - 35.2, 1.9
     - 29.9, 2.8
   * - 1.0.1: post-route repair, routing, extraction
     - 4.8, 16.5, 1.9
     - 5.4, 30.3, 2.8
   * - 1.0.1: final, views, extraction, SDC of each mode, Liberty at SS and FF
     - 1.1, 0.6, 1.9, 1.2, 1.1, 0.7, 0.8
     - 2.3, 0.8, 2.8, 2.7, 2.2, 1.7, 1.6
   * - 1.0.1: ``signoff run`` (``--record``, 10 threads)
     - 12.7
     - 11.1
   * - 1.1: ``1_synth`` of the copy, functional change
     - 1.7, 2.6
     - 0.4, 4.5
   * - 1.1: ECO routing, first attempt (DRT-1231) and second
     - 16.5, 17.6
     - 30.1, 29.9
   * - 1.1: extraction, post-route pass-through, final, views, Liberty
     - 2.2, 1.5, 1.1, 0.6, 1.6
     - 2.8, 2.7, 2.3, 0.8, 1.7
   * - 1.1: ``signoff run`` (``--record``, 10 threads)
     - 15.4
     - 12.6
   * - 1.0.1: ``signoff run --release`` (5 threads)
     - 19.1
     - 11.1
   * - 1.1: ``signoff run --release`` (10 threads)
     - 11.9
     - 13.0

Against R2 and E1
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R2 (1.0.1, family 23)
     - E1 (1.1, family 23)
     - R3 (family 25)
   * - 1.0.1 GDS sha256
     - 1f22a9dd...
     - 1f22a9dd...
     - 1f22a9dd...
   * - 1.0.1 sign-off figures
     - setup +7.7 ps, hold +8.7 ps, 74.094 mW
     - not run (R2's GDS)
     - equal to R2's
   * - 1.1 functional change
     - ..
     - 72 added, 16 removed, 135 nets
     - the same
   * - 1.1 ECO routing
     - ..
     - DRT-1231 once, clean on the second attempt (34 min)
     - the same (17.6 min)
   * - 1.1 sign-off figures
     - ..
     - setup +7.7 ps, hold +9.3 ps, 74.096 mW, 177 nets rerouted
     - equal to E1's
   * - 1.1 GDS sha256
     - ..
     - not kept
     - 893a6bb3...
   * - ``make signoff`` end to end
     - 4 h 23 min, status 0 (1.0.1 only)
     - not run end to end
     - 3 h 33 min, status 2
   * - ``--release``
     - 1.0.1 PASS
     - not run
     - 1.0.1 PASS, 1.1 PASS

DRC windows of revision 1.1
---------------------------

The DRC windows of R3's sign-off runs are the default draw. They hold 19 of the 72 added cells, as
E1's did, and E1's default draw and seeds 1 to 4 held 62. Seeds 5 to 9 were drawn on R3's GDS
(``make eco1-drc-seed-N THREADS=5``, two and then three beside each other, 11 to 12 min each), and
each passed. ``make eco1-drc-coverage ECO1_DRC_SEEDS="5 6 7 8 9"``, which exits 1 while any cell is
unseen, gave::

    drc coverage: 62 of 72 added or swapped cells inside the drawn windows

These draws hold no cell that E1's draws had missed. The ten cells ``eco1_cell_2``, ``_5``,
``_15``, ``_37``, ``_38``, ``_39``, ``_55``, ``_57``, ``_59`` and ``_60`` stayed outside every one of
the nine draws made on revision 1.1 (about 13% likely for one window if each draw took 60 of the
300 windows at random). Whether the draw can reach their windows at all was not read.

Not done in R3
--------------

- ``make signoff`` did not end with status 0, because of the make fault above, so revision 1.1 has
  no release build and is not tagged. The chained run has not yet been made on commit 3a9e564.
- ``make eco1-handoff`` was not run, since a make of the copy's folder would have synthesized the
  copy again after the fault. Revision 1.1 has no hand-off set.
- The SPEF of the 1.0.1 hand-off differs from R2's in hash; the cause was not read.
