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

![Routed layout](runs/c2_layout.png)

The routed block (run C2): nonzero memories in the south-west, row-state banks in the south-east,
column tables and ready queue on the north edge, and the M7 bands reserved for the top level shaded
over the memories and the east strip.

The block is signed off. The second closure run (run C2, on the RTL frozen at commit fcc930e and the
flow of commit ae00d1e) gave SIGNOFF PASS in its whole `signoff run` of both modes, with
`signoff/pending` empty, and the project's own checks pass on its final database. Setup at SS has
+8.0 ps of slack and hold at FF +5.7 ps in both modes.

## Targets and results

Figures come from the runs named, all on the RTL of commit fcc930e. C2 is the second closure run in
[runs/closure_run_2.rst](runs/closure_run_2.rst), judged by `signoff run` (figures in
[runs/signoff.csv](runs/signoff.csv)) and the project's own checks on its final database, with the
flow of commit ae00d1e. C1 is the first closure run in [runs/closure_run.rst](runs/closure_run.rst)
and F1 the first full pass in [runs/first_full_pass.rst](runs/first_full_pass.rst). "make ci" is
the CI run of the commit that carries this README.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput on the workload tile | at least 2,600 updates per 1,000 cycles (2.6 a cycle) | 2,805 | bench run `workload`, `make ci`, C2 |
| Model throughput at 4 lanes | at least 2,800 | 2,805 (730 cycles) | [runs/model_lanes.rst](runs/model_lanes.rst) |
| RTL cycles against the model | every update, solution and beat | equal on all 12 cases | `make cycles` |
| Core clock 800 MHz at SS, setup | met | +8.0 ps worst slack (C1 -21.2 ps on 1 endpoint, F1 -36.8 ps on 139) | C2 sign-off |
| Fabric clock 400 MHz at SS, setup | met | no failing `hclk` endpoint | C2 sign-off |
| Hold at FF, both modes, with 5 ps of margin | met | +5.7 ps in `func` and in `shift` (C1 -6.9 ps on 1 endpoint, F1 -2.2 ps on 2) | C2 sign-off |
| Slew | within Liberty | no pin over the limit (C1 6 pins, F1 362) | C2 sign-off |
| Clock trees | clock slew at most 60 ps at TT, port registers within 62.5 ps of the mean | met (F1 42 clock pins up to 125 ps, one port register 82 ps off) | C2 sign-off |
| Scan shift at 100 MHz, 16 balanced chains | chains within one flop | 16 chains of 490 and 491, every chain shifts in simulation | C2 sign-off, `make check-floorplan`, `make scan-shift` |
| Port budgets and drivers | as locked | constrained and timed | C2 sign-off |
| Outline | 4:3 at 52% | 196.20 x 147.15 um (28,871 um2), 52.0% of the synthesized cells, 56.3% final, 94.0% with fill | C2, `make check-floorplan` |
| Pin edges, macro places and orientations | as planned | met | C2, `make check-floorplan` |
| M7 reserved for the top level | one third of the tracks, free in the LEF | 1,022 of 3,066 tracks in 16 bands cut around the supply stacks, no block wire or via in them, free in the abstract | C2, `make check-floorplan`, `make views` |
| Signal layers M1 to M7, power on M8 and M9 | as planned | no signal wire above M7 | C2, `make check-floorplan` |
| SLVT share | at most 25% of cells | 21.8% of 87,097 | C2, `make check-floorplan` |
| Cells | at most 96,000 (plan 74,000) | 75,295 synthesized, 87,097 placed | C2 sign-off, `make check-floorplan` |
| Register file | area, read slack and read net reported | 7,309 cells, 1,076 um2, worst read slack +66.4 ps, longest read net 70.2 um | C2, `make check-regfile` |
| Readiness path | at most 12 cycles | 11 on every one of the 255 updated rows of the chain tile | `make cycles` |
| Routing and layout decks | clean | sign-off's routing check, LVS and the DRC deck on its 60 windows pass (C1 failed the routing check and five deck rules, see "Second closure run") | C2 sign-off |
| Static IR drop | within 3% per rail | VDD 1.68% (11.8 mV), VSS 1.68% (11.8 mV), worst at the row-state banks (F1 13.3% and 3.2%) | C2 sign-off |
| Power on the workload | reported | 74.1 mW (F1 74.0) | C2 sign-off |
| Liberty views against the block | within 2 ps per port group and clock | SS view (setup) and FF view (hold) within 0.4 ps on every port group and clock | C2, `make check-timing-views` |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | `make ci`, C2 |
| Coverage | 90% of lines and branches, from RTL freeze | 99.8% of lines, 99.5% of branches | `make ci`, C2 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, `signoff/pending` empty | C2 |

## What is closed and what is open

Closed in run C2: setup, hold in both modes with the 5 ps margin, slew, sign-off's routing check and
the DRC deck, all of which missed in run C1. Static IR drop on both rails, clock slew and the port
registers' skew, which missed in F1, stay closed, as do LVS, equivalence with the synthesized
netlist and with the RTL, gate-level simulation, structure, crossings, power, bench, coverage and
mutants, the project's own floorplan, scan shift, register-file, reset, readiness and timing-view
checks, and the hand-off views with `make handoff`.

C1's routing and deck misses came from its post-route stage, which extracted the routes and wrote
the database in one session; extraction drops the router's patches. The stage now extracts in a
session of its own, repairs setup and slew by threshold swaps and hold by delay buffers on the
extracted routes, and routes the changed nets again (see "Second closure run").

Nothing is open in `signoff/pending`. The hold margin at FF is +5.7 ps against the 5 ps asked for,
on a scan path from update lane 3's `d3_sum[11]` register to the scan input of a solve lane 0
multiplier register, timed in both modes. A top level whose flat timing adds more than 0.7 ps of
pessimism on that path must look at it again.

The design is a single flat level, so its flat timing is the level's own timing.

## Release 1.0

Release 1.0 is not yet cut, and `signoff run --release` has not been run on run C2. The release is
to contain the frozen RTL, the flow that rebuilds the block from these files (`make signoff`, which
redoes only the stages whose inputs changed), the hand-off views that `make handoff` collects with
the sign-off record of the same GDS, and the documents in `doc/`.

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
  spread (one standard deviation) remains, which the repair margins cover. In run C2 the global
  routes still read +0.4 ps of setup where the extraction read -21.2 ps on one endpoint, and +4.2
  ps of hold where it read -6.9 ps, and the post-route stage closed both.
- Sign-off's DRC deck ran on 60 of the die's 300 windows, the draw that `signoff run` makes by
  default; the other 240 windows were not checked by the deck in run C2, though the router's own
  rules were checked over the whole die.
- Routing the post-route stage's changes stopped once in run C2 on a pin that the router found with
  no access point (DRT-1231), which aborts the router's process. `flow/eco_route.sh` then routes
  that pin's net again from its global route in a new session, which cost one extra round of about
  five minutes.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs
`signoff run --only lock,design,bench,mutants,coverage`, the flow through legalized global placement
with its floorplan and scan check, a shift through every scan chain of that netlist, `signoff run
--early` on the placed database, the comparison of RTL update and solution cycles with the model
(`make cycles`, which also measures the readiness path on the chain tile) and the four-state reset
simulation (`make reset-x`).

`make signoff` rebuilds the level from the committed files to GDS and the hand-off views, runs the
whole `signoff run` with `--record`, and then the project's own checks. It runs outside CI. Other
targets:

| Target | Result |
|---|---|
| `make synth` | Netlist and cell counts by unit in `build/kielder_sptrsv` |
| `make place` | Floorplan, power grid, placement and setup repair, with timing in both modes |
| `make cts` | Clock trees, then setup and hold repair against the propagated clocks |
| `make route` | Global route (stops on any overflow), shift-mode hold repair, fill and detailed route |
| `make eco` | Post-route repair on the routed block: extraction in a session of its own (`flow/extract.tcl`), threshold swaps for setup and slew, hold buffers, and detailed routing of the changed nets (`flow/eco_route.sh`), then extraction and timing of the result in `5_3_eco_extracted.txt`; a block that meets its targets keeps its routes |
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
whose inputs changed. `build/` is a link to a folder outside the checkout. The model and the test tiles are rebuilt with
`python3 tests/gen_cases.py`.

The project needs these installed tools: the sign-off command `signoff` (1.6d), Yosys 0.69 with its
built-in `read_slang`, OpenROAD, KLayout's Python module, Verilator 5, Icarus Verilog 13, Python 3,
and the ASAP7 platform of OpenROAD-flow-scripts in `FLOW_HOME`. Icarus cannot parse the RTL's
variable indices into packed arrays, so the four-state simulation has Yosys elaborate the RTL into
plain Verilog first.

## Documents

The specification, interface, integration notes and design review are in `doc/`, and the run
records are in `runs/`.
