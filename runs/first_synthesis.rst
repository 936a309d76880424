First synthesis
===============

The full design (LANES 4, nine SRAMs, 16-entry register file) was synthesized from the RTL of
commit 0edeba4 with the restructuring ABC script at the slow corner::

    make synth SYNTH_ABC=deep BUILD=build/syn1

Yosys 0.69 ran for 284 s, 213 s of it in ABC. Cell counts below are kit cells, scan flops not yet
swapped in, taken per instance path from ``reports/synth_units.txt``, with the estimates of the
plan beside them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Estimate (cells)
     - Synthesized (cells)
     - Area (um2)
   * - Update lanes (``update_lane`` with ``fp_fms``)
     - 4
     - 22,000
     - 19,332
     - 2,381.6
   * - Column register file (``col_regfile``)
     - 1
     - 9,500
     - 7,288
     - 1,024.7
   * - Solve lanes (``solve_lane`` with ``fp_mul``)
     - 2
     - 5,000
     - 4,468
     - 586.3
   * - Loader (``loader``)
     - 1
     - 3,000
     - 3,551
     - 454.5
   * - Walkers (``walker``)
     - 2
     - 3,000 with dispatch
     - 15,922
     - 1,848.6
   * - Hazard unit and crossbar (``dispatch``)
     - 1
     - (above)
     - 12,649
     - 1,371.9
   * - Ready logic (``ready_queue``)
     - 1
     - 2,500
     - 3,181
     - 376.5
   * - Streams and registers (``axis_in``, ``axis_out``, ``ahb_regs``)
     - 3
     - 2,500
     - 6,561
     - 916.6
   * - Synchronizers, clock gate, top-level buffers and ties
     - ..
     - ..
     - 637
     - ..
   * - Total standard cells
     - ..
     - 47,500
     - 73,589
     - 9,004.5
   * - SRAM macros (2 + 2 + 5), Liberty area
     - 9
     - ..
     - 9
     - 4,813.9

The macro area above is the Liberty figure. The outline uses the LEF footprints, which total
4,916 um2. The netlist has 7,833 flip-flops (six of them with asynchronous clear, in the reset
synchronizers) and one clock gate. The cell mix is 59% RVT, 14% LVT and 26.4% SLVT.

Findings
--------

The design is 53% above the planned 48,000 cells, almost all of it in the walkers and dispatch,
which the plan estimated at 3,000 cells together and which take 28,571. Each walker holds a
16-entry window that compacts as entries leave in any order, and dispatch searches all 32
entries for every bank in every cycle, by age, against three hazard stages. The age stamps and
the exact window accounting of the throughput changes also live in these two units. The planned size is corrected to 74,000
cells in the specification and the README; nothing was padded or cut. The locked cell limit of
96,000 leaves about 22,000 cells for scan, hold buffers, port buffers and clock trees, against
the plan's 5,000 to 8,500.

The SLVT share of 26.4% is above the target of at most 25%. ABC was given the SLVT libraries
alongside LVT and RVT, and it takes the fastest cell wherever a path is short of slack. Keeping
SLVT out of mapping was tried later and lost up to 300 ps of placed slack. Mapping the units that
the long paths cross as one brought the placed share to 23.8% (run P5 in "Trial placement at
800 MHz").

Not checked in this run: timing of the netlist (read at placement), equivalence, and the scan
flop swap, which raises flop area before the outline is derived.
