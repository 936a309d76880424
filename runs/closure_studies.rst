Closure studies on the first full pass
======================================

Run F1 left six classes of miss (see "First full pass"). Each was traced on F1's own databases
before the next full run, so that run C1 could carry every fix at once. The studies below ran on the
RTL of commit fcc930e, with the flow of the commit named in each.

Static IR drop (run I1)
-----------------------

Sign-off read 13.3% on VDD and 3.2% on VSS in F1. ``make ir`` (``flow/ir_drop.tcl``) repeats the
static analysis in the flow: the supplies are fed at the M9 pins, the layers have the platform's
resistances, and the instance powers are either the default activity or, for this study, the
workload powers that sign-off reported for F1's instances. Each grid was built on F1's placed
database after its bands and grid were stripped, so every variant saw the same cells and power.

The tool's lines for F1's grid and for the grid now in the flow::

    VDD: 24.14% (169.0 mV) at 35.1 mW, worst at (194.8590, 5.6700) output440
    VSS: 3.99% (27.9 mV) at 35.1 mW, worst at (42.8220, 39.9600) u_loader.nonzero_data\[128\]...

    VDD: 1.73% (12.1 mV) at 66.5 mW, worst at (160.5800, 18.0480) u_rowstate_bank2.u_macro
    VSS: 1.74% (12.2 mV) at 66.5 mW, worst at (178.9400, 17.6640) u_rowstate_bank3.u_macro

The power column is the analysis's own estimate of the cell power and does not count the powers set
on the instances, so only the drops compare. F1's pattern is confirmed: the fifth M7 band covered
the only M5 column of the east strip (its VDD strap at x = 190.03 um), so no stack reached M8
there, while the VSS strap 0.2 um further east lay outside the band and kept its stacks. The east
strip's VDD current then ran over M6 and the followpin rails from stacks 15 um away.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Worst place
   * - F1: bands over the memories and the east strip, M5 and M8 every 10.8 um
     - 24.1%
     - 4.0%
     - east strip (VDD), nonzero-memory channel (VSS)
   * - Bands cut around every stack, M5 offset to centre a column in each edge strip
     - 3.4%
     - 3.4%
     - nonzero-memory channel
   * - As above, M5 every 5.4 um
     - 1.9%
     - 1.6%
     - nonzero-memory channel
   * - As above, M6 every 5.4 um (M5 at 10.8 um)
     - 3.4%
     - 3.4%
     - no gain from M6
   * - M5 every 5.4 um, M5 straps across the memories, memory powers as sign-off counts them
     - 3.1%
     - 3.1%
     - row-state banks, through the stacks on their pin strips
   * - As above, M8 every 5.4 um (the grid in the flow)
     - 1.7%
     - 1.7%
     - row-state banks

Two findings shaped the grid. First, the drop beside the nonzero memories fell with the number of
stacks, not with wider straps: the channel between them had one M5 column, and each stack of V5 to
V7 cuts is several ohms. Second, sign-off counts each memory at its Liberty power plus the locked
power (6.45 mW for a row-state bank where the limits give 2 mW), so a bank's whole current passes the
stacks on its 1.4 um pin strip. Doubling M8 doubles those stacks. The last row of the table is the
grid of run C1. The analysis takes five minutes on a placed database, so the grid is judged before
routing.

Wire model (run W1)
-------------------

The flow's estimate on F1's global routes read -4.4 ps, and sign-off's extraction -36.8 ps. A fit of
the extracted capacitance against the global-route length of each layer, over 13,350 signal nets of
2 fF or more, gave the estimate as 5 to 9% low on M2 to M6 and 27% low on M7; extracted resistance
was 0.93 of the estimate. The worst path lost 31.5 ps in its data path at sign-off, mostly on two
weak drivers (``operand[25]``, an AO21x1 on a 74 um net, and ``late_row[19]``). With the fitted
capacitances the same global routes read -30.6 ps:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Worst slack (ps)
     - Failing endpoints
     - Sign-off less estimate on sign-off's 139 failing endpoints, mean / std / worst (ps)
   * - Platform capacitances
     - -4.4
     - 1
     - -25.1 / 8.0 / -46.4
   * - Fitted capacitances (now in ``flow/setup.tcl``)
     - -30.6
     - 166
     - -3.8 / 6.4 / -27.7

Every endpoint that fails at sign-off reads 17.4 ps or less on the fitted estimate, so the
global-route repair margin is now 20 ps. The 362 slew misses sat on 62 nets whose extracted
capacitance is 1.2 times the estimate (median); a 20% slew margin in ``repair_design`` would have
caught all but eight pins, on 75 to 90 um bus lines of ``load_bank_data`` driven by INVx1, which the
post-route stage repairs on the extraction.

Clock trees (run T1)
--------------------

All 42 clock pins over 60 ps at TT sat on the five leaves where the nine SRAM clock pins were hung
after the tree was built. Each SRAM clock pin is 25 fF, and the worst leaf (``clknet_leaf_599``, a
BUFx8 with ten flops) carried the four clock pins of two row-state banks, 108 fF in all, with a
123 ps slew at its output. The port register 82 ps from the mean sat on the same leaf. Leaves
without an SRAM routed at 19 ps or less at TT. Sign-off's slews at SS are 1.41 to 1.48 times those
at TT, so the target at SS is 75 ps.

On F1's placed database (tree step only, placement estimates at SS):

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst clock-pin slew (ps)
     - Pins over 75 ps
     - Register insertion min / mean / max (ps)
     - Worst port register from the mean (ps)
     - Clock buffers
   * - F1: SRAM pins on the nearest leaf
     - 165.3
     - 42
     - 292 / 321 / 394
     - +73.6
     - 1,084
   * - A leaf buffer for each SRAM, a buffer every 50 um (the tree in the flow)
     - 27.8
     - 0
     - 278 / 305 / 347
     - +42.2
     - 1,096

Post-route repair (run E1)
--------------------------

``flow/eco.tcl`` was run on F1's routed database. Its extraction reproduced sign-off exactly::

    eco before: setup wns -36.8 ps, tns -1303.6 ps, hold wns -2.2 ps

The stage was tried in three forms, each of which decided the next:

- Changed nets estimated from the placement while the rest kept the extraction: repair stopped at
  once with ``[ERROR EST-0104] inconsistent parasitics state``. Repair on the read SPEF alone works;
  the nets that repair builds then have no parasitics until they are routed and extracted again,
  and the margins (15 ps setup, 8 ps hold) cover them::

      eco repaired: setup wns 3.8 ps, tns 0.0 ps, hold wns 8.4 ps
      eco: 678 new or resized cells
      eco: 813 nets to route again

- Only the changed nets' wires destroyed, the rest kept: the router ran track assignment over every
  guide, reported ``checkConnectivity break`` on 14,391 nets and stopped with a segmentation fault
  after two hours at four threads. The stage therefore routes the whole block again from the global
  routes when it has to change cells.
- Threshold swaps alone, which keep every outline and pin and so every route: a master swap with no
  global router session crashed the tool in ``GlobalRouter::addDirtyNet``, and with
  ``global_route -start_incremental`` first it ran clean. 128 swaps took setup from -36.8 ps to
  +5.2 ps on F1 with no new cell::

      final |  0 |  128 |  0 |  0 |  0 | +0.0% |  5.239 | ... | g_update\[0\].u_lane.d1_value\[3\]$_DFF_P_/D

- Hold repaired by slower threshold variants on the short paths: the first version took LVT for the
  slowest flavour, which in ASAP7 it is not (SLVT is the fastest, then LVT, then RVT), so its swaps
  made hold worse; with the right order it is in the stage, limited to the simple gates, because
  the XOR, XNOR and adder cells have timing arcs that differ between the corners' libraries.

The stage therefore repaired by threshold swaps alone in run C1, where they took setup and slew to
their targets on the extraction with five swaps, but sign-off's trace of the GDS found six nets
open at two of the swapped cells (see "Closure run"). The pin shapes of the flavours are equal in
their LEFs, and the cause was not found in the time. The stage now extracts, reports and passes the
routed block on unchanged, and every post-route repair it tried is listed above with its failure.

Two causes were found later, in "Second closure run": the forms of the stage above extracted and
wrote their database in one session, and extraction drops the router's patches; and a change of cell
in a global router session takes the wires off that cell's nets, which the threshold-swap form never
routed again. The stage of run C2 extracts in a session of its own and routes every changed net.

Timing views (run V1)
---------------------

``tests/check_timing_views.tcl`` compared F1's Liberty views with the block's own timing. Input
setup and hold and clock latency agreed exactly, but every clock-to-output was 27 to 30 ps late at
SS, because the model constraints kept ``set_load 10`` and the top adds its own load again, and the
FF view carried the latest clock-to-output, 12 to 24 ps later than the earliest that a hold check
at the top must see. Both are fixed in ``flow/views.mk`` and ``flow/views_earliest.tcl``, after
which both views agree within 0.7 ps.

Content keys (run K1)
---------------------

The stage keys were tried with stand-in tools that only touch their outputs, on a kept build folder
under a fresh worktree of the commit, where every file is newer than every database:

.. list-table::
   :header-rows: 1

   * - Step
     - Stages run
   * - Fresh checkout over the kept build, ``make final views``
     - none
   * - Touch every script, constraint and RTL file without changing it
     - none
   * - A comment added to ``flow/cts.tcl``
     - trees, global route, shift-mode hold, detailed route, ECO, final and the views; nothing
       before the trees
   * - A comment added to one RTL file
     - synthesis and everything after it
   * - ``SYNTH_ABC`` changed on the command line
     - synthesis and everything after it; ``THREADS`` changes nothing
   * - ``constraints/shift.sdc`` changed
     - the shift-mode hold stage onward and the shift timing reports only
   * - The ECO script failing
     - the stage stops, and the next run redoes it

The real build of run C1 began from F1's synthesized netlist, whose key was written over the kept
file, and make then ran the floorplan onward without synthesis.
