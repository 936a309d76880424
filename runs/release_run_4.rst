Release build of revision 1.1 (run R4)
======================================

Run R4 is the second chained ``make signoff`` of revision 1.1, from a fresh clone of commit 5ac696a
beside the locked limits, with ``build/`` linked to an empty folder and every setting at the
Makefile's default (10 threads in every tool session)::

    git clone <repository> r4 && cd r4 && git checkout 5ac696a
    ln -s <empty folder> build
    make signoff

Its release 1.0.1 part passed as in R3. Its revision 1.1 part routed the ECO as before, and then the
make fault of R3 came back in another form: the first make of the copy's results folder after the
routing found everything in order, and each later one patched and synthesized the copy again (see
"The make fault"). The make was stopped by hand at 20:10, after its second synthesis of the copy
and before any second ECO routing. Commit 6ef4270 keeps the copy's rules out of those makes, and the
clone was moved to it and its revision 1.1 part made again with ``make eco1-signoff`` on the same
build. That make no longer touched the copy, but its second make of the copy's folder extracted the
routed database again and reran every later stage, and it was stopped at 21:41 (see "Revision 1.1
part, second make"). Revision 1.1 therefore has no release build yet.

From a second clone whose ``build/`` linked to the same folder, at commit efcbeac and then 6ef4270
(both differ from 5ac696a in documents and ``eco/eco1.mk`` only)::

    signoff run signoff/kielder_sptrsv.toml --release -j 5 --out build/signoff/release
    make handoff

The second make of revision 1.1 was stopped too, for the reason in "Revision 1.1 part, second make",
so ``signoff run --release`` of revision 1.1 and ``make eco1-handoff`` were not run.

The host, from ``reports/build_record.txt``::

    host: AMD EPYC, family 25 model 1, 15 cores, sse4_2 avx avx2 fma

Release 1.0.1 part
------------------

``make signoff`` started at 16:18:34 and reached the 1.0.1 verdict about 2 h 22 min later::

    SIGNOFF PASS kielder_sptrsv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    host: AMD EPYC, family 25 model 1, 15 cores, sse4_2 avx avx2 fma
    threads: 10
    commit: 5ac696a
    gds: 1f22a9ddc85c953d5f66d63e24c854267592b5316f64e6550f72aa207586d657

The GDS hash is that of the 1.0.1 hand-off, for the fourth time (R2, R2c, R3, R4). The post-route
stage printed R2's lines (2 threshold swaps, 16 hold buffers, no nets to route again, setup +7.7 ps
and hold +8.7 ps on the extraction), and the sign-off figures equal R2's and R3's in every digit
(setup +7.721 ps, hold +8.728 ps, 74.094 mW, 75,295 synthesized cells). The project's checks of
1.0.1 all passed::

    floorplan: die 196.20 x 147.15 um, utilization 52.0% synthesized, 56.3% final, 94.0% with fill, 1022 of 3066 M7 tracks reserved, 7854 scan flops on 16 chains of 490 491, 19 flops off the chains, SLVT 21.8% of 86918 cells
    SCAN_SHIFT PASS chain lengths 491 491 491 491 491 491 491 491 491 491 491 491 491 491 490 490, 7854 scan flops, 587 cycles in 44 s
    regfile: 7309 cells, 1076.3 um2 and 0.0 um2 of macros, worst read slack 61.8 ps on walker 0 (propagated clocks, extracted), longest read net 69.3 um of 244.9 um
    READINESS PASS: 255 rows, 11 to 11 cycles, limit 12
    CYCLES PASS (12 cases)
    RESET_X PASS: chain tile, 13059 samples, outputs known from 4 hclk cycles after the first reset, 10 solution beats, 5 final

``signoff run --release`` of 1.0.1 ran beside the revision 1.1 stages after the ECO routing (29 min
29 s at 5 threads, peak 11.1 GB), compared the lock and the record, and ended ``SIGNOFF PASS
kielder_sptrsv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

``make handoff`` (commit 6ef4270) checked the abstract's bands and both timing views again and
wrote the manifest. Every view has R2's and R3's hash except the SPEF and the sign-off report::

    1f22a9ddc85c953d5f66d63e24c854267592b5316f64e6550f72aa207586d657  kielder_sptrsv.gds
    ff1773347a2931dc355220ded96ce3ea436005f83775f00b2fb46d279eb592e3  kielder_sptrsv.lef
    365ddf9307a046abc68d5f21602d2a6b1a75d068162c05a1b2f6c8266ce104b9  kielder_sptrsv_ss.lib
    229cd0d4d76af49c20451c4bae55387635cf6bd128a4425c0d2f2a63071ced62  kielder_sptrsv_ff.lib
    ba4bc11753cb7aed27f5cd1b49985215d7fe1c32da1e40c8f1059e8057ba6257  kielder_sptrsv.v
    10f4c0dd1b7cf7d8dcad2a39f08eef03a6791f292c3081b8d590be6e1a69fbce  kielder_sptrsv_pg.v
    86e4d971a94f37dc04f543dda4f1640ce7fce9811376e05aa96abd6ad2fb8474  kielder_sptrsv.spef
    83903ab4799d85fd1c70eba402b82a341aad14866b58050e4c2d2cc09afd1808  kielder_sptrsv_func.sdc
    ab0adb83d31a8c0b324c3c8a90864f4dbbed31013221ba8f73024e197f9049e5  kielder_sptrsv_shift.sdc
    15e314d85df47d69892bf746397b6b461d660555e2d214167a90d07a58b78ed2  signoff_report.json
    1c56c050366652ea04dd200d8a6230c03c0b04c339746c1ff6d4c0646aea03be  signoff.csv

Why the SPEF's hash differs from build to build was read here. Its header holds the time of the
extraction (``*DATE "18:15:15 Wednesday December 23, 2026"``). A second extraction of the same
final database, in a session of its own with ``flow/extract.tcl`` and a scratch results folder,
gave a file that differs from the hand-off's in that line only (``cmp`` after removing the
``*DATE`` lines). Without that line the hand-off SPEF has sha256
``f5ebc6a3ef5f2fb9ef8d01485b11aae7a200ed71a2f4e29937245f5ea4619ec2``. R2's and R3's SPEFs were not
kept, so that hash was not compared with theirs.

Revision 1.1 part, first make
-----------------------------

The ECO rule found the 1.0.1 GDS hash, made the functional change (72 cells added, 16 removed, 135
nets to route again) and routed it: DRT-1231 on ``u_regs.ahb_hrdata[13]`` SI once, as in E1 and R3,
then clean on the second attempt (21.6 min, 30.3 GB). The first make of the copy's results folder
then ran the copy's extraction, post-route pass-through, final stage and views. Here the fault
began.

The make fault
--------------

Commit 3a9e564 had left the Makefile's own synthesis rule out of a make of the copy's folder (run
R3). In R4 the next make of that folder, which ``eco1-signoff`` starts for the copy's final stage
and views before the sign-off run, still began by patching the copy again (``rm -rf
build/eco1/src``) and synthesizing it, then ran the copy's extraction, post-route, final stage and
views a second time. The checks that followed, each a make of the copy's folder, did the same: two
of them patched the copy at once, one failed in its ``mv`` as in R3, and two synthesized it at once.
Every rebuilt file had its first hash (netlist ``e98169e3...``, final database ``c1256ad2...``, GDS
``893a6bb3...``). The sign-off run of revision 1.1 had started on the rebuilt views when the make
was stopped; no second ECO routing had started.

``make --debug=v -n`` of the register-file check in the copy's folder shows the path. Such a make
holds the routed database old (``-o``), but make still walks the stage chain below it, through the
stages that the copy's folder does not hold, down to the copy's netlist, and from there to the
patched copy and its key. The copy's rules in ``eco/eco1.mk`` were therefore reached in every make
of the copy's folder. Which date made the copy out of date in the second make and not the first was
not found: the copy's key kept its first date (18:41) and content throughout, and after the make
was stopped a real make of the copy's ``design.json`` found it up to date.

Commit 6ef4270 defines the copy's patch and synthesis rules only outside a make of the copy's
folder, where the copy's netlist is then an input without a rule. ``make -n --debug=b`` of the same
check no longer lists the copy's key or its netlist.

Revision 1.1 part, second make
------------------------------

``make eco1-signoff`` at commit 6ef4270 started at 20:26 on the same build. The copy's netlist was
newer than its routed database after the first make, so the ECO rule ran again, as it should: the
same functional change (72 added, 16 removed, 135 nets), DRT-1231 on the same pin once (22.9 min,
30.4 GB), then clean (19.5 min, 30.1 GB). The routed database has the first make's hash
(``c1256ad2...``). The first make of the copy's folder then extracted it (setup +7.7 ps, hold
+9.3 ps), found nothing to repair, and ran the final stage, the GDS (``893a6bb3...``, the hash of
R3's revision 1.1 GDS) and the views.

No make of the copy's folder patched or synthesized the copy this time. But the next one, which
``eco1-signoff`` starts for the same final stage and views before its sign-off run, extracted the
routed database again at about 21:29 and reran the post-route pass-through, the final stage, its
extraction, the SDCs and both Liberty views, although nothing had changed in between. The make was
stopped at 21:41, before the sign-off run of revision 1.1. So the fault of R3 and the first make has
a second part that 6ef4270 does not remove: in a make of the copy's folder after the first, the
extraction of the routed database is out of date. The likely cause, not yet shown, is the same walk
as above: the routed database, held old with ``-o``, keeps the Makefile's stage rule from global
routing, whose inputs the copy's folder does not hold. The next change to try is to leave the stage
rules up to the routed database out of a make of the copy's folder, so that the routed database is
an input there, and to test it by running ``make eco1-layout`` twice and reading that the second
does nothing.

Stages, wall time and peak memory
---------------------------------

From ``logs/resources.csv`` of both builds.

.. list-table::
   :header-rows: 1

   * - Session
     - Wall time (min)
     - Peak memory (GB)
   * - 1.0.1: ``1_synth``, floorplan, power grid
     - 1.8, 0.4, 0.3
     - 0.4, 1.1, 1.2
   * - 1.0.1: ``3_1_place``, ``3_2_place_repair``
     - 2.5, 3.0
     - 2.8, 2.4
   * - 1.0.1: ``4_cts``
     - 13.3
     - 3.2
   * - 1.0.1: ``5_1_grt``, ``5_1_grt_shift``
     - 19.5, 2.1
     - 4.4, 3.9
   * - 1.0.1: ``5_2_route``, its extraction
     - 35.2, 2.4
     - 30.1, 2.8
   * - 1.0.1: post-route repair, routing, extraction
     - 5.7, 22.9, 2.8
     - 5.4, 30.4, 2.8
   * - 1.0.1: final, extraction, SDC of each mode, Liberty at SS and FF
     - 1.7, 2.7, 1.6, 1.6, 1.0, 1.0
     - 2.3, 2.8, 2.7, 2.2, 1.7, 1.6
   * - 1.0.1: ``signoff run`` (``--record``, 10 threads)
     - 18.6
     - 11.1
   * - 1.0.1: ``signoff run --release`` (5 threads)
     - 29.5
     - 11.1
   * - 1.1, first make: ``1_synth`` of the copy, functional change
     - 2.3, 3.4
     - 0.4, 4.5
   * - 1.1, first make: ECO routing, first attempt (DRT-1231) and second
     - 18.5, 21.6
     - 30.3, 30.3
   * - 1.1, second make: functional change, ECO routing (DRT-1231, then clean)
     - 3.2, 22.9, 19.5
     - 4.5, 30.4, 30.1
   * - 1.1, second make, first make of the copy's folder: extraction, post-route pass-through,
       final, extraction, SDCs, Liberty at SS and FF
     - 2.4, 1.7, 1.3, 2.4, 1.5, 1.3, 0.9, 0.9
     - 2.8, 2.7, 2.3, 2.8, 2.7, 2.2, 1.7, 1.6

DRC windows of revision 1.1
---------------------------

No DRC draw of revision 1.1 ran in R4, since its sign-off run did not. The coverage stays at 62 of
the 72 added cells, from E1's draws and R3's seeds 5 to 9. The check's header says that a die of
over 36 windows of 10 um is checked on 36 of them or a fifth, whichever is more: about 60 of this
block's 300. That is all that was read of how the windows are drawn.

Not done in R4
--------------

- ``make signoff`` did not end with status 0: revision 1.1's part was stopped twice, for the make
  fault above. Revision 1.1 has no release build, no ``signoff run --release`` on this build, no
  hand-off set and no tag.
- The second part of the make fault (the extraction of the routed database rerun by each make of the
  copy's folder after the first) is not fixed, and its cause is not shown.
- Which date made the copy out of date in the first make's second make of the copy's folder was not
  found.
- Ten added cells of revision 1.1 are still outside every DRC draw.
