# Kielder-SpTRSV

Kielder-SpTRSV is a sparse triangular solve engine. It solves Lx = b on one lower-triangular tile of
up to 512 rows and 2,048 off-diagonal nonzeros, without level barriers, for an incomplete-factorization
preconditioner. A tile arrives on a 256-bit AXI4-Stream (`mat_*`) and its solutions leave on a 256-bit
AXI4-Stream (`sol_*`), four (row, FP32) pairs a beat. A 32-bit AHB-Lite port on the fabric clock
(`ahb_*`, `hclk`) carries control and status. Four update lanes, fed by two walkers from a
16-entry column register file, each apply one fused multiply-subtract a cycle, and two solve lanes
scale each ready row by its reciprocal diagonal.
The block is `kielder_sptrsv`, one flat level on ASAP7 with nine SRAM macros, at 800 MHz on
`core_clk` and 400 MHz on `hclk`.

![Routed layout](runs/r2_layout.png)

The routed block of release 1.0.1 (run R2): nonzero memories in the south-west, row-state banks in
the south-east, column tables and ready queue on the north edge, and the M7 bands reserved for the
top level shaded over the memories and the east strip.

The block is signed off, and release 1.0.1 is cut. Its release run (run R2) built the block from
empty with one `make signoff` of commit da96887, the release commit, in a fresh clone beside the
locked limits, on the RTL frozen at commit fcc930e. It gave SIGNOFF PASS in its whole `signoff run`
of both modes with the lock compared and `signoff/pending` empty, the project's own checks passed,
and `signoff run --release` on the same build gave SIGNOFF PASS. Setup at SS has +7.7 ps of slack and
hold at FF +8.7 ps in both modes. A second build of the same commit on a host of another CPU family
gave the same GDS, sha256 `1f22a9ddc85c953d5f66d63e24c854267592b5316f64e6550f72aa207586d657`.

Release 1.0.1 replaces release 1.0 (run R1), which was handed off and is described under "Release
1.0". It has the RTL, bench and constraints of 1.0 and a flow that repeats its layout exactly (see
"Release 1.0.1").

## Targets and results

Figures come from the runs named, all on the RTL of commit fcc930e. R2 is the release run of 1.0.1
in [runs/release_run_2.rst](runs/release_run_2.rst): one `make signoff` of commit da96887 from an
empty build folder at 10 threads, judged by `signoff run` (figures in
[runs/signoff.csv](runs/signoff.csv)) and the project's own checks on its final database, then
`signoff run --release` on the same build. R1 is the release run of 1.0 in
[runs/release_run.rst](runs/release_run.rst), C2 is the second closure run in [runs/closure_run_2.rst](runs/closure_run_2.rst), C1 the first in
[runs/closure_run.rst](runs/closure_run.rst) and F1 the first full pass in
[runs/first_full_pass.rst](runs/first_full_pass.rst). "make ci" is the CI run of the commit that
carries this README.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput on the workload tile, from the accepted last matrix beat to the accepted last solution beat | at least 2,600 updates per 1,000 cycles (2.6 a cycle) | 2,805 | bench run `workload`, `make ci`, R2 |
| Model throughput at 4 lanes | at least 2,800 | 2,805 (730 cycles) | [runs/model_lanes.rst](runs/model_lanes.rst) |
| RTL cycles against the model | every update, solution and beat | equal on all 12 cases | `make cycles`, R2 |
| Core clock 800 MHz at SS, setup | met | +7.7 ps worst slack (R1 +7.5 ps, C1 -21.2 ps on 1 endpoint, F1 -36.8 ps on 139) | R2 sign-off |
| Fabric clock 400 MHz at SS, setup | met | no failing `hclk` endpoint | R2 sign-off |
| Hold at FF, both modes, with 5 ps of margin | met | +8.7 ps in `func` and in `shift` (R1 +7.9 ps, C1 -6.9 ps on 1 endpoint, F1 -2.2 ps on 2) | R2 sign-off |
| Slew | within Liberty | no pin over the limit, worst 310.0 ps against 320 ps at SS (R1 318.5 ps, C1 6 pins, F1 362) | R2 sign-off |
| Clock trees | clock slew at most 60 ps at TT, port registers within 62.5 ps of the mean | 40.8 ps, and all 682 `core_clk` port registers within 47.7 ps (R1 52.2 ps and 33.0 ps, F1 42 clock pins up to 125 ps, one port register 82 ps off) | R2 sign-off |
| Scan shift at 100 MHz, 16 balanced chains | chains within one flop | 16 chains of 490 and 491, every chain shifts in simulation | R2 sign-off, `make check-floorplan`, `make scan-shift` |
| Port budgets and drivers | as locked | constrained and timed | R2 sign-off |
| Outline | 4:3 at 52% | 196.20 x 147.15 um (28,871 um2), 52.0% of the synthesized cells, 56.3% final, 94.0% with fill | R2, `make check-floorplan` |
| Pin edges, macro places and orientations | as planned | met | R2, `make check-floorplan` |
| M7 reserved for the top level | one third of the tracks, free in the LEF | 1,022 of 3,066 tracks in 16 bands cut around the supply stacks, no block wire or via in them, free in the abstract | R2, `make check-floorplan`, `make views` |
| Signal layers M1 to M7, power on M8 and M9 | as planned | no signal wire above M7 | R2, `make check-floorplan` |
| SLVT share | at most 25% of cells | 21.8% of 86,918 | R2, `make check-floorplan` |
| Cells | at most 96,000 (plan 74,000) | 75,295 synthesized, 86,918 placed | R2 sign-off, `make check-floorplan` |
| Register file | area, read slack and read net reported | 7,309 cells, 1,076 um2, worst read slack +61.8 ps, longest read net 69.3 um | R2, `make check-regfile` |
| Readiness path | at most 12 cycles | 11 on every one of the 255 updated rows of the chain tile | `make cycles`, R2 |
| Routing and layout decks | clean | sign-off's routing check, LVS and the DRC deck on its 60 windows pass (C1 failed the routing check and five deck rules) | R2 sign-off |
| Static IR drop | within 3% per rail | VDD 1.68% (11.8 mV), VSS 1.68% (11.8 mV), worst at row-state banks 2 and 3 (F1 13.3% and 3.2%) | R2 sign-off |
| Power on the workload | reported | 74.1 mW (F1 74.0) | R2 sign-off |
| Liberty views against the block | within 2 ps per port group and clock | SS view (setup) and FF view (hold) within 0.67 ps on every port group and clock | R2, `make check-timing-views` |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30 and 19 of 20; 27 of 30 at `--release`, where the `update_counter` run does not count | `make ci`, R2 |
| Coverage | 90% of lines and branches, from RTL freeze | 99.8% of lines, 99.5% of branches | `make ci`, R2 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the lock compared, `signoff/pending` empty; `--release` SIGNOFF PASS | R2 |
| Repeatable build | one layout from the release commit | the same GDS hash from two fresh clones on two host kinds | R2 and its second build, [runs/release_run_2.rst](runs/release_run_2.rst) |

## What is closed and what is open

Closed in run R2, as in runs R1 and C2: setup, hold in both modes with the 5 ps margin, slew,
sign-off's routing check and the DRC deck, all of which missed in run C1. Static IR drop on both
rails, clock slew and the port registers' skew, which missed in F1, stay closed, as do LVS,
equivalence with the synthesized netlist and with the RTL, gate-level simulation, structure,
crossings, power, bench, coverage and mutants, the project's own floorplan, scan shift,
register-file, reset, readiness and timing-view checks, and the hand-off views with `make handoff`.

The post-route stage holds its own result to the bars that the top level needs: after each round of
repair and routing it extracts the block again, and it repairs again on that extraction until setup
at SS is at least 0, hold at FF at least 5 ps and no slew or capacitance limit is broken. In R2 one
round met them, with 2 threshold swaps for slew and 16 hold buffers.

Nothing is open in `signoff/pending`. The design is a single flat level, so its flat timing is the
level's own timing.

## Release 1.0.1

Release 1.0.1 is commit da96887 (tagged `v1.0.1`), whose build is run R2. The commits after it
record R2, bring the documents to its figures and prepare revision 1.1 (below), none of which
changes a file that the 1.0.1 build reads.

A rebuild of release 1.0 from a fresh clone did not give R1's layout but that of closure run C2,
with other post-route changes and sign-off figures. The stages were run again from one input on one
host: placement repair gave another orientation to one to four cells in each run, and its last step,
`optimize_mirroring`, was the step that varied. Run alone on a database read from disk, the step
repeated in eight runs at 1 and 10 threads, so it varies only after repair in the same session. The
difference is from run to run, not from one host kind to another. The changes against 1.0:

- Placement repair no longer runs `optimize_mirroring`. The placed block keeps the 1.1% of wire
  length that mirroring saved, and every later stage starts from another layout.
- The GDS is written without the write time in its library and cell headers, so its hash names the
  layout.
- `make signoff` ends by writing `reports/build_record.txt` (host CPU and flags, thread count, commit,
  hash of every database, netlist and GDS) and prints the host, thread count, commit and GDS hash.
- After threshold swaps for slew, the post-route repair sets up its placement estimates and the
  extraction over them again. R2's routed block was the first to need such a swap, and the first
  attempt at R2 stopped there on EST-0104.
- The post-route scripts lost their opening summaries.

Verdicts of release 1.0.1, both on R2's build, in a fresh clone beside the locked limits:

- `make signoff` took 4 h 23 min on a 15-core host (AMD EPYC, family 23) and ended with `SIGNOFF PASS
  kielder_sptrsv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, the
  lock compared, and the project's own checks passed.
- `signoff run --release` on the same build ended with `SIGNOFF PASS
  kielder_sptrsv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, the lock and
  the record compared.
- `make handoff` on the same build collected the views with a manifest of their hashes and the
  commit; the manifest is in [runs/release_run_2.rst](runs/release_run_2.rst).

The GDS of R2 has sha256 `1f22a9ddc85c953d5f66d63e24c854267592b5316f64e6550f72aa207586d657`. An
earlier build of the same commit from a fresh clone, on a host of family 25 (run R2c, whose build was
lost with that host before its `--release` run ended), gave the same hash, and every database up to
detailed routing matched as well, except for the global-route databases, whose bytes differ in the
router's pin-access records while their DEF, route guides and chosen access points are equal.

Open at release 1.0.1, each with its figure and cause:

- The DRC deck ran on 60 of the die's 300 windows, sign-off's default draw. The further draws made
  on R1's GDS were not repeated on the new layout, so about 240 windows of it were not checked by the
  deck. The router's own rules were checked over the whole die.
- The SRAMs (`fakeram_256x128`, `fakeregfile_128x64`, `fakeram7_256x32`) have no layout in the kit:
  the GDS holds them as empty cells, the decks saw only their LEF pins and obstructions, and their
  timing rests on the kit's typical view alone, derated by 10% at both corners.
- Hold at FF is +8.7 ps, 3.7 ps over the 5 ps margin asked for, on the path from the loader's
  `bank_data[8]` register to row-state bank 0's write data. A top level whose flat timing reads that
  path more than 8.7 ps worse than the block alone fails hold on it.
- Mutants: 27 of 30 at `--release` (28 of 30 with the `update_counter` run), and 19 of 20 in
  control. The three survivors are listed under "RTL freeze" below.
- The worst slew at SS is 310.0 ps against the 320 ps limit.

## Release 1.0

Release 1.0 is commit e39a60f (tagged `v1.0`), whose build is run R1. It was handed off with R1's
GDS, sha256 `a0932c8453011f3bbebf750b70ba6cf0281ab51631ba6ffa9948250c68dee000` in [runs/release_run.rst](runs/release_run.rst), whose stream carries its
write time. A rebuild of e39a60f gives that layout or another (see "Release 1.0.1"), so the 1.0
hand-off set is R1's own and is not rebuilt by `make`. R1's figures: setup +7.5 ps at SS, hold +7.9
ps at FF, worst slew 318.5 ps, clock slew 52.2 ps, 86,967 cells placed, 597,408 um of wire, 74.088 mW.

- `make signoff` of a fresh clone of e39a60f on an empty build folder, at the default 10 threads,
  took 3 h 2 min and ended with `SIGNOFF PASS kielder_sptrsv: 27 passed; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record`, and the project's own checks passed. The lock
  was not applicable there because the clone lay outside the folder of the locked limits.
- `signoff run --release` on the same build, from a checkout of e39a60f beside the locked limits,
  ended with `SIGNOFF PASS kielder_sptrsv: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults`, the lock compared.
- `make handoff` on the same build collected the views with a manifest of their hashes and the
  commit; the manifest is in [runs/release_run.rst](runs/release_run.rst).

The release contains the RTL frozen at fcc930e, the constraints of both modes, the flow that
rebuilds the block from these files (`make signoff`), the hand-off set of `make handoff` (GDS, LEF
abstract, Liberty at SS and FF, netlists with and without supplies, SPEF, the SDC of each mode, the
sign-off record and `runs/signoff.csv`), the specification, interface, integration notes and design
review in `doc/`, and the run records in `runs/`.

Open at the release, each with its figure and cause:

- The DRC deck ran on 60 of the die's 300 windows, sign-off's default draw. Twelve more draws of 60
  windows each on R1's GDS (`signoff run --only drc --seed 1` to `12`) passed as well, and all
  thirteen together reached about 225 of the 300 windows, so about 75 windows were never checked by
  the deck. The router's own rules were checked over the whole die.
- The SRAMs (`fakeram_256x128`, `fakeregfile_128x64`, `fakeram7_256x32`) have no layout in the kit:
  the GDS holds them as empty cells, the decks saw only their LEF pins and obstructions, and their
  timing rests on the kit's typical view alone, derated by 10% at both corners.
- Hold at FF is +7.9 ps, 2.9 ps over the 5 ps margin asked for (C2 had +5.7 ps), on the path from
  the loader's `table_data[57]` register to column table 1's write data. A top level whose flat
  timing reads that path more than 7.9 ps worse than the block alone fails hold on it.
- Mutants: 27 of 30 at `--release` (28 of 30 with the `update_counter` run), and 19 of 20 in
  control. The three survivors are listed under "RTL freeze" below.
- The worst slew at SS is 318.5 ps against the 320 ps limit.

## Revision 1.1 in preparation

Revision 1.1 adds the AHB-Lite ERROR response for unmapped words and for writes to read-only
registers, with ID 0x4B530204, as a functional ECO on the release 1.0.1 database (see the interface
description, section "Registers"). The RTL and bench changes are patches in `eco/`, which
`make eco1-copy` applies to a copy under `build/eco1/src`, and the ECO stage and its sign-off
configuration `signoff/kielder_sptrsv_eco1.toml` follow the frozen design's flow. `make ci` runs the
lock, design, bench, mutants and coverage of the patched copy, and its four-state reset simulation.

The configuration's `[frozen]` table keeps the ports, pin shapes, pin order, outline, placement and
clock tree of the 1.0.1 final database, and its goals bound the change (specification, section
"Revision 1.1 change bounds"): no cell moved, at most 112 cells added, 16 removed and 385 nets
rerouted. `make signoff` now rebuilds 1.0.1, signs it off, checks that its GDS has the hash of the
1.0.1 hand-off, applies the ECO (`make eco1-layout`) and signs off revision 1.1 with the checks of
1.0.1 on its database (`make eco1-signoff`).

The first ECO run, E1 in [runs/eco_run_1.rst](runs/eco_run_1.rst), ran in the main checkout, from
commit 1932749 to a59f7eb, whose flow files are those of this commit. It rebuilt 1.0.1 with the hand-off's GDS hash, made the functional change (72
cells added, 16 removed), routed it, and passed the post-route stage with no repair. Its sign-off
run of revision 1.1 gave SIGNOFF PASS (29 passed, lock compared), with the frozen table kept and
every goal met: 72 cells added, 16 removed, none moved and 177 nets rerouted. Setup at SS has +7.7 ps
and hold at FF +9.3 ps. The project's checks on revision 1.1 passed (16 chains unchanged, 20 flops
off the chains, scan shift, register file, timing views, four-state reset). The DRC windows of that
run and of four further draws hold 62 of the 72 added cells, and 10 have not been checked.

The release build, run R3 in [runs/release_run_3.rst](runs/release_run_3.rst), ran one `make
signoff` of commit e048b03 from a fresh clone beside the locked limits on an empty build folder, on
a host of family 25. Release 1.0.1 came out with the hand-off's GDS hash and R2's figures, and its
`signoff run` and `signoff run --release` gave SIGNOFF PASS. The ECO gave E1's change and sign-off
figures to the last digit, with GDS sha256 `893a6bb3385687eb6061827520b461f492a16bc5e11c83ff2d740a76cf9c855e`, and
`signoff run --release` of revision 1.1, on a build that nothing else was writing, gave `SIGNOFF
PASS kielder_sptrsv_eco1: 30 passed` with the lock and the record compared. All of revision 1.1's
checks passed, four of them run by hand.

Revision 1.1 is not released. In R3 `make signoff` ended with status 2: the checks of revision 1.1
run as makes of the copy's results folder, and these synthesized the copy again and rebuilt its later
stages beside the sign-off run.

The second release build, run R4 in [runs/release_run_4.rst](runs/release_run_4.rst), ran `make
signoff` of commit 5ac696a from a fresh clone on an empty build folder, on a family-25 host. Release
1.0.1 came out with the hand-off's GDS hash for the fourth time and R2's figures in every digit, its
checks passed, and `signoff run --release` gave SIGNOFF PASS (29 passed, lock and record compared).
`make handoff` gave every view with R2's hash except the SPEF, whose header holds the time of its
extraction; a second extraction of the same database differed in that line only. In revision 1.1
the ECO routed as before, but each make of the copy's folder after the first patched and synthesized
the copy again, because such a make walks the stage chain below the routed database that it holds
old with `-o`. Commit 6ef4270 keeps the copy's rules out of those makes, and in a second
`make eco1-signoff` on the same build nothing touched the copy, the routed database and GDS came out
with their earlier hashes, and the post-route stage had nothing to repair. But the second make of the
copy's folder there again extracted the routed database and reran every later stage, so both makes
were stopped before the sign-off run of revision 1.1. Still open: that second part of the fault
(likely the same walk, through the Makefile's stage rules up to the routed database), a `make
signoff` that ends with status 0, `signoff run --release` of revision 1.1 on such a build,
`make eco1-handoff`, and the DRC draws that cover the last 10 of the 72 added cells.

## RTL freeze

The RTL is frozen at commit fcc930e, whose `rtl/` is unchanged since. The first full pass called for
no RTL change: its misses are in the flow and the power grid, and its logic checks pass. The final
outline, 196.20 x 147.15 um (28,870.83 um2), is stated in the specification. Coverage runs in CI
from the freeze on, and an RTL change now needs a reason from a report, a review or a failing test.

Known weaknesses:

- The mutant score is 28 of 30, and 19 of 20 in control. The `update_counter` bench run, which sends
  one tile 4,097 times to count 2^23 updates, kills the mutant on bit 23 of the update counter. The
  three survivors cannot be reached from the ports: bit 0 of solve lane 1's bank select stuck at 1
  (lane 1 receives only odd rows, and an invalid cycle's sum reaches no port), a window hole count
  that differs only with six holes under a valid entry (the window holds at most four, as the
  walker's assertion checks), and walker 1's pointer bypass of the last flag in the register file
  (a walker reads the flag only when it takes over its next column, which no pointer write
  addresses). At `--release` the extra run does not count, and the score there stays 27 of 30.
- The model clears 2,800 updates per 1,000 cycles by five. Other seeds of the same tile generator
  give 2,741 to 2,848.
- Two loader lines (COLUMN_ORDER on the final beat) are not covered and appear unreachable.
- The SRAMs have no layout in the kit, so the GDS holds them as empty cells and the decks see only
  their LEF pins.
- The flow's timing before routing was 30 to 40 ps more optimistic than sign-off's on the extracted
  routes in run F1. The wire model is now fitted to F1's extraction, and about 6 ps of per-net
  spread (one standard deviation) remains. In run R2 the global routes read +15.7 ps of setup and +10.0 ps of hold where the
  extraction of the routed block read +7.7 ps of setup and +1.1 ps of hold (in R1, +9.6 and +1.5
  against +4.8 and -5.1), and the post-route stage closed hold.
- The post-route stage's repair does not foresee its own result: in R1 its first round met hold at
  8 ps on its estimates and the extraction after routing read +2.1 ps (in C2, 8.1 against 5.7; in
  R2, 8.3 against 8.7). The new buffers' nets carry placement estimates during repair, taken before
  the legalizer moves the buffers, which is the likely cause; it was not traced. The stage's bar
  check catches a miss and repairs again, at the cost of a routing round (about 23 minutes at 10
  threads in R1).
- Sign-off's DRC deck ran on 60 of the die's 300 windows, the draw that `signoff run` makes by
  default. On R1's GDS twelve more draws passed and the thirteen reached about 225 windows; on R2's
  the further draws were not repeated. The router's own rules were checked over the whole die.
- Routing the post-route stage's changes stopped once in C2 and once in R1 (not in R2), each time on
  a scan-enable pin that the router found with no access point (DRT-1231), which aborts the router's
  process. `flow/eco_route.sh` then routes that pin's net again from its global route in a new
  session; the stopped attempt cost about six minutes.
- The global-route databases (`5_1_grt.odb`, `5_1_grt_shift.odb`) differ in their bytes from build
  to build, in the router's pin-access records. Their DEF, route guides and chosen access points are
  equal, and detailed routing gives one database from them, so the layout does not depend on it. The
  stage alone repeats exactly; the difference comes from the updates during repair and incremental
  routing and was not traced further.
- After a failed post-route stage, the next `make` extracted the routed block again although its
  inputs had not changed (seen in C2 and in a rebuild of 1.0.1); the cause was not found, and the
  cost is about 2 minutes an extraction.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs
`signoff run --only lock,design,bench,mutants,coverage`, the flow through legalized global placement
with its floorplan and scan check, a shift through every scan chain of that netlist, `signoff run
--early` on the placed database, the comparison of RTL update and solution cycles with the model
(`make cycles`, which also measures the readiness path on the chain tile), the four-state reset
simulation of release 1.0 and of revision 1.1's patched copy (`make reset-x`, `make eco1-reset-x`),
and the post-route stage's bar check on reports that meet each bar, miss it by the least step or
cannot be read (`tests/eco_bars.sh`).

`make signoff` rebuilds the level from the committed files to GDS and the hand-off views, and runs
the whole `signoff run` with `--record` beside the project's own checks. It runs outside CI, and
ends by writing `build/kielder_sptrsv/reports/build_record.txt` (host CPU and flags, threads, commit,
sha256 of every database, netlist and GDS) and printing the host, threads, commit and GDS hash, which
a rebuild of the release commit compares with the release's hash above. Other
targets:

| Target | Result |
|---|---|
| `make synth` | Netlist and cell counts by unit in `build/kielder_sptrsv` |
| `make place` | Floorplan, power grid, placement and setup repair, with timing in both modes |
| `make cts` | Clock trees, then setup and hold repair against the propagated clocks |
| `make route` | Global route (stops on any overflow), shift-mode hold repair, fill and detailed route |
| `make eco` | Post-route repair in rounds (`flow/eco.sh`): each round repairs the last routed block on its extraction (`flow/extract.tcl`, a session of its own) by threshold swaps for setup and slew and hold buffers, routes the changed nets (`flow/eco_route.sh`) and extracts again; the stage ends at the first round that meets setup at SS, hold of 5 ps at FF and the slew and capacitance limits, and stops with the figures after three; a block that meets them on its routes goes through unchanged |
| `make final` | The final database `6_final.odb` |
| `make views` | GDS, netlists, SPEF, SDC of each mode, Liberty at SS (for setup) and FF (for hold) and the LEF abstract, with the check that the abstract leaves the M7 bands free |
| `make handoff` | The views with the sign-off record of the same GDS, in `build/kielder_sptrsv/handoff` with a manifest of hashes and the commit |
| `make check-timing-views` | Each Liberty view against the block's own timing at its corner (`check-timing-views-fault` shows it failing) |
| `make ir` | Static IR drop of a stage (`IR_STAGE`, default `3_place`) from the flow's own analysis |
| `make units` | Worst placed paths by unit |
| `make image` | Layout picture and estimated congestion map of a stage (`IMAGE_STAGE`, default `6_final`) |
| `make check-floorplan` | Outline, utilization, macros, pins, layers, M7 bands, scan chains and SLVT share of a stage (`PLACED`) |
| `make check-floorplan-faults` | The same check on faulty copies, each of which must fail |
| `make check-regfile` | Area, worst read slack at SS and longest routed read net of the register file |
| `make scan-shift` | A shift through every scan chain of a netlist (`SCAN_NETLIST`, default `6_final.v`) |
| `make scan-shift-fault` | The same shift on copies with a broken chain, each of which must fail |

Every stage is keyed on the content of its inputs (scripts, constraints, RTL and settings, in
`build/kielder_sptrsv/keys`), so a new checkout over a kept build folder redoes only the stages
whose inputs changed. The thread count `THREADS` is one of those settings for every physical stage,
because placement, the clock trees and routing give another layout at another count: the release
figures need the default of 10, and another count rebuilds from the floorplan on. Detailed routing
at 10 threads peaks near 30 GB. Each tool session appends its wall time in seconds, peak memory in
KB and command line to `build/kielder_sptrsv/logs/resources.csv`. `build/` is a link to a folder
outside the checkout. The model and the test tiles are rebuilt with `python3 tests/gen_cases.py`.

The project needs these installed tools: the sign-off command `signoff` (1.6d), Yosys 0.69 with its
built-in `read_slang`, OpenROAD, KLayout's Python module, Verilator 5, Icarus Verilog 13, Python 3,
and the ASAP7 platform of OpenROAD-flow-scripts in `FLOW_HOME`. Icarus cannot parse the RTL's
variable indices into packed arrays, so the four-state simulation has Yosys elaborate the RTL into
plain Verilog first.

## Documents

The specification, interface, integration notes and design review are in `doc/`, and the run
records are in `runs/`.
