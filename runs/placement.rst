Trial placement at 800 MHz
==========================

The first placements of the full design, with scan flops swapped in, the clock gate in the netlist,
the locked uncertainties and 5% derates, read at SS with ideal clocks and placement parasitics::

    make place units image THREADS=4

Outline and floorplan
---------------------

The floorplan stage derives the outline from the synthesized netlist after the scan flop swap. For
P1 and for P4 it reported::

    floorplan: die 196.20 x 147.15 um, core 194.04 x 144.99 um, cells 9663 um2, macros 4916 um2, utilization 51.8%
    floorplan: die 196.92 x 147.69 um, core 194.76 x 145.53 um, cells 9802 um2, macros 4916 um2, utilization 51.9%
    floorplan: 5 M7 bands, 1026 of 3077 tracks

The floorplan check on P4 reported::

    floorplan: die 196.92 x 147.69 um, utilization 52.0%, 1026 of 3077 M7 tracks reserved, 7854 scan flops on 16 chains of 490 491
    CHECK PASS

The die is 4:3. Utilization by the plan's count (synthesized cells with scan flops, plus macros,
over the core) is 51.8% to 51.9% across the netlists below, the difference from 52% being the
rounding of the die to whole rows and M4 tracks. The first run left the M7 bands eight tracks short
of a third, and a band over the body of the first row-state bank was added.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Flow
     - func WNS (ps)
     - func TNS (ns)
     - Hold WNS (ps)
     - shift WNS (ps)
     - Placed cells
     - SLVT
   * - P1
     - commit 0edeba4
     - global placement with the placer's timing mode, electrical repair
     - -184.2
     - -18.84
     - -13.9
     - +933.0
     - 76,611
     - 26.8%
   * - P2
     - 6110efd with the first walker and admission fixes (working tree)
     - as P1
     - -94.8
     - -8.92
     - -13.0
     - +910.2
     - 77,030
     - 25.3%
   * - P3
     - as P2
     - scan_en and tie buffering, setup repair of 800 passes without the SLVT swap
     - -13.4
     - -0.281
     - -12.7
     - +910.2
     - 78,030
     - 24.7%
   * - P4
     - commit fcc930e
     - as P3, scripts of commit 92099d4
     - -37.4
     - -0.348
     - -13.3
     - +4,837.8
     - 80,326
     - 25.3%
   * - P5
     - commit fcc930e
     - as P4, with the walkers, dispatch, ready logic and solve lanes mapped together
     - -26.0
     - -0.965
     - -14.4
     - +4,845.0
     - 78,237
     - 23.8%

Hold is read with ideal clocks and is fixed after the clock trees are built. The shift figures of
P1 to P3 were read with the earlier shift constraints, which bounded paths between the two clocks
by 1.25 ns. Shift mode now times those paths, which are chain links through lock-up latches, as
ordinary paths at 100 MHz. Placed cells exclude the 5,039 tap and end cells. No run has reached
global routing, so overflow and DRC counts do not exist yet.

P1: long paths by unit
----------------------

The worst paths ran from the walker window into the ready logic::

    unit                       wns (ps)     tns (ps)  endpoints
    u_ready                      -184.2     -16159.8        106
    u_ready_queue                -174.4       -174.4          1
    g_walker[1].u_walker         -130.1       -977.7         23
    g_walker[0].u_walker         -119.4      -1362.9         25
    g_solve[1].u_lane             -88.8        -88.8          1
    g_solve[0].u_lane             -53.5        -53.5          1
    u_axis_out                     -5.9        -21.7          9

    1  -184.2  g_walker[0].u_walker.window_valid[13] -> u_ready.queue_count[6]
    8  -130.1  g_solve[1].u_lane.announce_valid -> g_walker[1].u_walker.window_count[4]
    9  -124.5  solving -> u_ready.held_row[1]
   10  -119.4  u_dispatch.hold_address[0] -> g_walker[0].u_walker.window_count[2]

The path to the ready logic is the admission of rows into the register file: a slot whose walk
has ended is counted as about to be freed unless a walker window, a word in flight or a lane still
refers to it, and that count decides the unpack register, the queue read and the solve lane's S0 in
the same cycle. About 590 ps of it lay in the walker and 780 ps in the ready logic. The second path
ran from a solve lane's bank announcement through the dispatch winner and the window compaction
into the walker's window count.

Fixes in the RTL
----------------

The schedule of the model was kept in every fix, so the bench and the cycle check still pass
unchanged. The window keeps the holes of taken entries for one cycle and closes them from its own
registers, the walker holds the next word's size and end flag in registers, the bank block of a
solve lane is applied at the bank winner, admission compares the ending count against thresholds
taken from the margin, and the next unpack register is built for all four hand-out outcomes and
chosen late. These took P1 to P2. In commit fcc930e the register file keeps a next-word-is-last
flag per entry in place of a late pointer compare, the ready logic decodes slots in use from the
walker and lane registers, and dispatch reports taken entries at their compacted positions.

A change that registers the ending count for admission was tried in the model and rejected: it
moves the workload from 730 to 734 cycles, which is 2,790 updates per thousand cycles, below the
model's floor of 2,800.

Fixes in the flow
-----------------

``scan_en`` was held by case analysis during electrical repair and had no buffer tree (7,833
loads, 53 ns slew), and each tie cell drove about 340 loads. Both are now buffered. The setup
repair's closing swap of critical cells to SLVT made the worst path worse by about 70 ps, because
it loads the fan-out of the solve state, so it is skipped. With 800 passes the repair took P2's
netlist from -94.8 ps to -13.4 ps (P3). A second repair call made the worst path worse, and a
placement density of 0.70 gave -127.6 ps.

P4: what remains
----------------

P4 meets the trial target of a placed WNS no worse than -62 ps in ``func``::

    3_place func: setup wns -37.4 ps, tns -348.3 ps, hold wns -13.3 ps
    3_place shift: setup wns 4837.8 ps, tns 0.0 ps, hold wns -13.3 ps

    unit                       wns (ps)     tns (ps)  endpoints
    g_walker[0].u_walker          -37.4       -193.1          7
    g_walker[1].u_walker          -35.4        -92.4          5
    u_ready_queue                  -7.9         -7.9          1
    u_ready                        -7.1        -54.6         17
    g_update[2].u_lane             -0.3         -0.3          1

    1  -37.4  g_walker[0].u_walker.window_entry[456] -> g_walker[0].u_walker.window_count[2]
    2  -37.3  u_dispatch.hold_address[18] -> g_walker[0].u_walker.window_count[4]
    5   -7.9  g_walker[0].u_walker.window_valid[0] -> u_ready_queue.u_macro/ren_in

The worst paths are the hazard compare of a window entry against the dispatch hold stages, which
decides whether the entry is taken and so the new window count. The SLVT share of 25.3% is just over
the limit of 25%, because synthesis maps with SLVT cells.

P5: mapping across units
------------------------

Synthesis mapped every unit on its own, so ABC took each unit's inputs as arriving at time zero and
mapped the late logic of paths that cross units for area (ripple compares, long OA21 chains). The
walkers, dispatch, ready logic and solve lanes, which the admission and window paths cross, are
now flattened before mapping and mapped as one, and every other unit is still mapped on its own.
Flattening the whole design was worse (-107 ps), because the unbuffered fan-out of ``solving``
made ABC see a critical delay of 1.6 ns and relax every other path up to it. Keeping SLVT out of
mapping and leaving it to repair gave -165 ps to -310 ps, because repair, one endpoint at a time,
cannot recover a thousand failing endpoints. P5 meets both the timing target and the SLVT limit::

    3_place func: setup wns -26.0 ps, tns -965.2 ps, hold wns -14.4 ps
    3_place shift: setup wns 4845.0 ps, tns 0.0 ps, hold wns -14.4 ps
    floorplan: die 196.20 x 147.15 um, utilization 51.9%, 1022 of 3066 M7 tracks reserved, 7854 scan flops on 16 chains of 490 491, SLVT 23.8% of 78237 cells
    CHECK PASS

    unit                       wns (ps)     tns (ps)  endpoints
    g_update[2].u_lane            -26.0       -193.8         11
    g_update[0].u_lane            -22.2        -74.5          6
    g_walker[0].u_walker          -21.1        -62.0          8
    u_ready                       -21.0       -450.4         66
    g_update[3].u_lane            -20.3        -35.8          3
    g_update[1].u_lane            -19.8        -52.4          3
    g_walker[1].u_walker          -16.4        -96.2         12

    1  -26.0  u_dispatch.hold_address[20] -> g_update[2].u_lane.d1_value[3]
    2  -21.1  u_dispatch.hold_address[20] -> g_walker[0].u_walker.window_count[2]
    3  -21.0  g_walker[0].u_walker.window_valid[15] -> u_ready.unpack_row[62]

The worst paths now leave the dispatch hold stages, through the hazard compare and the crossbar,
into the update lanes' D1 registers, which are still mapped on their own. Another synthesis of the
same RTL and synthesis script, placed beside this one, gave -6.3 ps with a different netlist. The
cause of the 20 ps difference was not traced. The cell table by unit of a flattened group cannot be read from the mapped netlist, because
cells take their names from neighbouring nets. The per-unit table of the first synthesis stays the
reference, and the group's total is right in the synthesis report.

Not checked
-----------

The clock trees, routing, parasitic extraction and the fast corner have not been run. The SRAM
timing is typical-only with a 10% derate, so every path into or out of a macro is an estimate.
