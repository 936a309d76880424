Kielder-SpTRSV integration notes
================================

Kielder-SpTRSV is delivered as one hard block, ``kielder_sptrsv``, placed 16 times per die in the
preconditioner accelerator. Its die is 196.20 x 147.15 um. Each instance has its own core clock,
fabric clock, resets and scan ports. The ports, stream formats and registers are given in the
interface description, and the design in the specification.

Every figure in these notes names the run it comes from, and every one is that of run R2, the
build of release 1.0.1 (commit da96887, runs record "Release run 1.0.1"), unless another run is
named beside it. R2's floorplan, power grid and scan chains equal those of release 1.0 (run R1) to
the byte. Its placement repair leaves out mirroring, so its clock trees, routes and post-route
changes differ from R1's, and the 1.0 hand-off set is R1's own.
Coordinates are in um from the lower-left corner of the die.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 22 16 16

   * - Clock
     - Edge
     - Functional period
     - Uncertainty setup / hold
     - Shift period
     - Drives
   * - ``core_clk``
     - south
     - 1.25 ns (800 MHz)
     - 40 / 10 ps
     - 10 ns
     - Streams, solve core, SRAMs
   * - ``hclk``
     - north
     - 2.5 ns (400 MHz)
     - 75 / 10 ps
     - 10 ns
     - AHB-Lite port and registers

The two clocks are asynchronous inside the block, and each signal between them crosses through a
synchronizer or a handshake (see "Clock-domain crossings"). ``hclk`` may come from the same source
as ``core_clk``, but no phase relation is assumed or needed in functional operation. Timing is
signed off at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with 5% OCV. No clock is divided inside the
block, and no clock leaves it.

Insertion delay
~~~~~~~~~~~~~~~

The top level balances its trees against the block's insertion delay, from the clock pin to the
clock pins of the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 12 8 18 26 20 8

   * - Clock
     - Corner
     - Mean at the port registers, sign-off (ps)
     - Registers min / mean / max, flow (ps)
     - SRAM clock pins mean, flow (ps)
     - Run
   * - ``core_clk``
     - SS
     - 267.8
     - 262.9 / 320.1 / 370.9
     - 339.5
     - R2
   * - ``core_clk``
     - FF
     - 163.4
     - 138.6 / 166.2 / 209.6
     - 176.3
     - R2
   * - ``hclk``
     - SS
     - 78.5
     - 97.6 / 101.0 / 106.3
     - none
     - R2
   * - ``hclk``
     - FF
     - 46.4
     - 46.4 / 48.4 / 51.9
     - none
     - R2

The sign-off column is the mean, over the port registers, of the arrival midway between early and late on
the extracted routes. The flow's columns are read on the final database with global-route estimates,
late at SS and early at FF with the 5% derate, which is why they spread wider. The ``core_clk`` tree
has 7,689 register clock pins and 9 SRAM clock pins, and the ``hclk`` tree 192 register clock pins.
The Liberty views carry the range at each corner as the minimum and maximum clock tree path of
``core_clk`` and ``hclk``. The clock pins load the top's tree with 15.0 fF (``core_clk``) and 4.3 fF
(``hclk``) at SS, and 15.9 fF and 4.8 fF at FF, as the Liberty views of run R2 give them.

The port budgets below count from the mean arrival at the block's registers. The top's own port
registers therefore see the clock edge at the same time as the block's registers when its tree
reaches the block's clock pin earlier by the sign-off mean at each corner, and any difference counts
against the top's share of the budget. Sign-off holds the block's port registers within 62.5 ps (5%
of the period) of the mean. In run R2 all 682 were within it, the farthest 47.7 ps from the mean at
FF and 45.9 ps at SS (33.0 ps in R1), where in run F1 one was 82 ps off.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - Edge
     - Layer
     - Ports
     - Count
   * - West
     - M4
     - ``mat_tdata``, ``mat_tvalid``, ``mat_tlast``, ``mat_tuser``, ``mat_tready``
     - 260
   * - East
     - M4
     - ``sol_tdata``, ``sol_tvalid``, ``sol_tlast``, ``sol_tready``
     - 259
   * - North
     - M5
     - ``ahb_*``, ``hclk``, ``hresetn``
     - 88
   * - South
     - M5
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35

The matrix stream faces the memory fabric, and the solution stream abuts the vector unit. Inputs
land on registers except ``sol_tready``, which drives the output register's load enable directly,
and outputs come from registers.

``ahb_hresp`` is constant 0 in releases 1.0 and 1.0.1, where a tie cell drives the pin and no port
buffer is placed. In revision 1.1 it switches and comes from a register through a port buffer of the
same master as the buffer of ``ahb_hreadyout``. The pin keeps its place and its 1.1 ns output
budget. A top level that left the response of release 1.0 unconnected must connect it for revision
1.1.

Pin map
~~~~~~~

The table below was generated by ``doc/integration_tables.tcl`` from the floorplan database of run
R1 (``2_floorplan.odb``, equal to run R2's to the byte), with::

    TABLES_DB=build/kielder_sptrsv/2_floorplan.odb openroad -exit -no_splash -no_init -threads 2 doc/integration_tables.tcl

The coordinate is that of the pin's centre along its edge, y on the west and east edges and x on the
north and south edges. Buses run in bit order with the top bit first, from the north end down on the
west and east edges and from the west end on the north and south edges. The pitch of a bus is a
mean, because every pin sits on a track.

===== ===== ================ ==== ========== ============ ===============
Edge  Layer Port             Pins Bit 0 (um) Top bit (um) Mean pitch (um)
===== ===== ================ ==== ========== ============ ===============
west  M4    mat_tvalid       1    142.860    142.860
west  M4    mat_tready       1    142.332    142.332
west  M4    mat_tlast        1    141.804    141.804
west  M4    mat_tuser        1    141.276    141.276
west  M4    mat_tdata[255:0] 256  4.284      140.748      0.535
east  M4    sol_tvalid       1    142.860    142.860
east  M4    sol_tready       1    142.332    142.332
east  M4    sol_tlast        1    141.804    141.804
east  M4    sol_tdata[255:0] 256  4.284      141.276      0.537
north M5    ahb_haddr[11:0]  12   75.180     65.004       0.925
north M5    ahb_htrans[1:0]  2    77.004     76.092       0.912
north M5    ahb_hsize[2:0]   3    79.788     77.964       0.912
north M5    ahb_hsel         1    80.748     80.748
north M5    ahb_hwrite       1    81.660     81.660
north M5    ahb_hready       1    82.572     82.572
north M5    hclk             1    83.532     83.532
north M5    hresetn          1    84.444     84.444
north M5    ahb_hreadyout    1    85.356     85.356
north M5    ahb_hresp        1    86.268     86.268
north M5    ahb_hrdata[31:0] 32   115.932    87.228       0.926
north M5    ahb_hwdata[31:0] 32   145.596    116.844      0.927
south M5    scan_in[15:0]    16   92.508     65.436       1.805
south M5    scan_en          1    94.284     94.284
south M5    core_rst_n       1    96.108     96.108
south M5    core_clk         1    97.884     97.884
south M5    scan_out[15:0]   16   126.780    99.708       1.805
===== ===== ================ ==== ========== ============ ===============

Each pin is a 0.400 x 0.024 um rectangle on the west and east edges and a 0.024 x 0.400 um rectangle
on the north and south edges, flush with the die edge. The west and east groups span y = 4.3 to
142.9 um. The north group spans x = 65.0 to 145.6 um, east of the nonzero memories and west of the
ready queue, and the south group x = 65.4 to 126.8 um, between the nonzero memories and row-state
bank 0.

The pin centres lie at 0.012 um plus a multiple of 0.048 um, on the kit's M4 and M5 tracks, and the
M7 bands are cut to the kit's M7 tracks (0.016 um plus a multiple of 0.064 um). With its origin on a
multiple of 0.192 um in x and of 0.048 um in y, the block's pins and bands fall on the top's tracks.


Port budgets
------------

Each budget is the time outside the block, counted from the clock edge at the block's registers
(see "Insertion delay"). An input budget is the latest arrival of an input at its pin after that
edge, and an output budget is the time that the top needs between the arrival of an output at its
pin and the next edge. The minimum is 0 ns on every port. The top's logic must not change an input
before the edge at the block's registers, and the block's outputs change no earlier than that edge.
Inputs are assumed to be driven by ``BUFx4_ASAP7_75t_R``, and each output sees 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 10 14 14 17 17

   * - Ports
     - Clock
     - ``func`` input (ns)
     - ``func`` output (ns)
     - ``shift`` input (ns)
     - ``shift`` output (ns)
   * - ``mat_tdata``, ``mat_tvalid``, ``mat_tlast``, ``mat_tuser`` in, ``mat_tready`` out
     - ``core_clk``
     - 0.65
     - 0.65
     - 0.65
     - 0.65
   * - ``sol_tready`` in, ``sol_tdata``, ``sol_tvalid``, ``sol_tlast`` out
     - ``core_clk``
     - 0.5
     - 0.5
     - 0.5
     - 0.5
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``,
       ``ahb_hready`` in, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` out
     - ``hclk``
     - 1.1
     - 1.1
     - 1.1
     - 1.1
   * - ``hresetn``
     - ``hclk``
     - 1.1, release only
     -
     - held high
     -
   * - ``core_rst_n``
     - none
     - asynchronous
     -
     - held high
     -
   * - ``scan_in`` in, ``scan_out`` out
     - ``core_clk``
     - 0.25
     - 0.25
     - 3.0
     - 3.0
   * - ``scan_en``
     - none
     - held 0
     -
     - held 1
     -

The matrix stream's 650 ps assume the distance to the memory fabric, the solution stream's 500 ps
the abutting vector unit, and the AHB-Lite port has 1.1 ns each way. The stream and AHB-Lite budgets
of the functional mode are locked limits of the block, and the others are set in its sign-off
configuration. The shift mode keeps the functional budgets of the streams and the AHB-Lite port at
its 10 ns period. ``core_rst_n`` has no budget at the top level. Inside the block it must reach its
synchronizer within 500 ps, which the block's own timing covers.

The Liberty views are written from the functional constraints without the input driver, so the
top's own driver and wire count at the top level.


Resets
------

``core_rst_n`` and ``hresetn`` are asynchronous, active low, and each has a two-flop synchronizer in
its own domain that clears at once and releases on the second rising edge of its clock after the
reset rises. ``hresetn`` also acts directly on three flops of the AHB-Lite port, and in revision
1.1 on a fourth, the ``ahb_hresp`` flop (see "AHB-Lite during a fabric reset"). Either can be
asserted alone, in mid-traffic, and the block gives the outcome below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome
   * - ``core_rst_n`` alone
     - ``mat_tready`` and ``sol_tvalid`` fall on the asserting edge, so no stream transfer completes
       from then on. The loader and the solve are cleared. The ``hclk`` registers keep their values,
       ``CTRL.ENABLE`` included, and the core values read through snapshots (BUSY, SOLVING, ERROR,
       TILE and the counters) return to zero. ``STATUS.CORE_IN_RESET`` is set during the reset, and
       ``STATUS.CORE_RESET_SEEN`` is set and stays set until software clears it. An event whose
       request reaches the core during the reset does not fire, and its handshake completes. After
       release the loader drops matrix beats until the next header beat.
   * - ``hresetn`` alone
     - The registers return to their reset values, and ``CTRL.ENABLE`` falls. ``ahb_hreadyout``
       is high from the assertion on, and in revision 1.1 ``ahb_hresp`` is low. A tile in progress
       finishes and its solution is sent. No new tile is taken until software sets ``CTRL.ENABLE``
       again. No control event is created or repeated.

The top level must meet the following conditions.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Signal
     - Condition
   * - ``core_rst_n``
     - Asserted and released at any time, without relation to either clock. Held low for at least
       two ``hclk`` periods (5 ns at 400 MHz).
   * - ``hresetn``
     - Asserted at any time. Released between 0 and 1.1 ns after a rising edge of ``hclk``, counted
       at the block's registers as for the AHB-Lite budget.
   * - ``core_clk``, ``hclk``
     - Both running while either reset is asserted and when it is released.
   * - AHB-Lite port
     - Idle while ``hresetn`` is low. A transfer may be presented from the first edge after the
       release.
   * - Streams
     - No condition. Traffic may continue through a core reset, and the block accepts and presents
       nothing while the core is in reset.
   * - ``scan_en``
     - 0 during functional operation and while either reset is applied, because the synchronous
       resets act through the flops' data inputs.

The minimum width of the core reset comes from its record in ``hclk``. The core logic itself is
cleared by any assertion, because its synchronizer clears at once and holds its output low until the
second rising edge of ``core_clk`` after the release, so the synchronized reset outlasts
``core_rst_n`` by one to two ``core_clk`` periods. ``STATUS.CORE_IN_RESET`` and
``STATUS.CORE_RESET_SEEN`` are taken from a two-flop ``hclk`` synchronizer of that synchronized
reset, which records the reset only if it stays low across a whole ``hclk`` period plus the setup
and hold of the first flop. This needs ``core_rst_n`` low for one ``hclk`` period less one
``core_clk`` period, plus setup and hold, which is about 1.3 ns at the functional frequencies. Two
``hclk`` periods leave a margin of more than one ``hclk`` period, and a much shorter reset can pass
without being recorded. ``hresetn`` needs no minimum width beyond that of the flops' own
asynchronous clear, because its synchronizer holds the ``hclk`` logic in reset for two rising edges
of ``hclk`` after the release.

Streams after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A solution packet in progress when the core reset asserts is cut without ``sol_tlast``, and beats
held inside the block are lost. ``STATUS.CORE_RESET_SEEN`` records the reset. The consumer of the
solution stream must discard a partial packet when software finds that bit set, and software clears
it by writing 1. The next packet begins with the first beat of the next tile.

On the matrix stream, the beats accepted before the reset are lost. The producer must send the tile
again from its header beat, or go on with the next tile. Because the block skips any beat before the
next header, a stream cut in mid-tile is not taken as a new tile.

AHB-Lite during a fabric reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus must be idle while ``hresetn`` is low, as the AHB rules require. ``hresetn`` sets
``ahb_hreadyout`` and clears the valid and mark bits of the address-phase capture directly, without
waiting for an ``hclk`` edge. ``ahb_hreadyout`` is therefore high from the assertion on and
throughout the reset, and a transfer sampled during the reset is ignored. No ``hclk`` edge with
``ahb_hready`` high is needed during the reset for ``ahb_hreadyout`` to be defined. A transfer
sampled on the first two ``hclk`` edges after ``hresetn`` rises, while the register logic is still
in reset, is held with ``ahb_hreadyout`` low until that logic has left reset, and is then served.
The interconnect must therefore build ``ahb_hready`` from the ``ahb_hreadyout`` of the selected
slave. A data phase in progress when ``hresetn`` asserts is abandoned, and a write in it takes no
effect.

In revision 1.1 ``hresetn`` also clears the ``ahb_hresp`` flop directly. ``ahb_hresp`` is low from
the assertion on and for as long as ``hresetn`` is low, and a response in progress, an ERROR
included, ends at once. A transfer held across the release gets OKAY wait states, with
``ahb_hreadyout`` and ``ahb_hresp`` low, until the first cycle after the release. Its response
follows, one cycle for OKAY and two for ERROR, as the interface description gives it (section
"Shared resources and order").

Because ``hresetn`` reaches these flops directly, its release has recovery and removal checks
against ``hclk`` at them, and the block times it with the AHB-Lite input budget. A master reset by
the same ``hresetn`` presents its first transfer one cycle after the release at the earliest, which
keeps the release clear of any edge that samples a transfer.


Clock-domain crossings
----------------------

Every crossing between ``core_clk`` and ``hclk`` lies inside the block, through the synchronizers
and handshakes listed in the specification (section "Clock-domain crossings"). Each port is timed to
one clock, and the ports of one clock reach the logic of the other only through those synchronizers,
so the top level needs no crossing logic of its own for the block.

In functional operation the two clocks may come from one source or from separate ones, at any phase,
each at most at its functional frequency. The block holds each path between the domains within one
``core_clk`` period (1.25 ns). A change in the core reaches AHB reads within the snapshot latency
that the interface description gives (section "Registers"). In shift mode both clocks must come from
one tester clock, in phase (see "Scan").


Routing and power
-----------------

The block routes signals on M1 to M7, and its power grid uses M1 and M2 followpins, straps on M5,
M6, M8 and M9, and via stacks between them. One third of the M7 tracks is left to the top level's
fabric buses.

M7 bands
~~~~~~~~

The bands are M7 routing obstructions of the block. The LEF abstract shows them free, so the top's
router can use them, and the block places no wire or via in them. Every band runs the full height of
the die, from y = 0 to 147.15 um. Each is cut back around the block's supply stack columns on M7,
which leaves gaps of 0.48 to 0.54 um between neighbouring bands in which the top must route nothing.
The bands lie over the two nonzero memories (bands 1 to 7) and over the row-state banks and the
east strip beyond them (bands 8 to 16), and none lies over the centre of the block between x = 62.5
and 129.7 um.

The table below was generated by ``doc/integration_tables.tcl`` from the floorplan database of run
R1, as above. A track counts when the whole width of its wire lies inside the band. The 16 bands
hold 1,022 of the 3,066 M7 tracks.

==== ========= ========= ========== ======
Band From (um) To (um)   Width (um) Tracks
==== ========= ========= ========== ======
1    13.120    17.568    4.448      70
2    18.048    22.944    4.896      77
3    23.488    28.384    4.896      77
4    47.232    49.952    2.720      43
5    50.496    55.392    4.896      77
6    55.872    60.768    4.896      77
7    61.248    62.496    1.248      20
8    129.728   130.976   1.248      20
9    131.456   136.352   4.896      77
10   149.440   152.544   3.104      49
11   153.088   157.984   4.896      77
12   158.464   163.360   4.896      77
13   176.192   179.552   3.360      53
14   180.096   184.992   4.896      77
15   185.472   190.368   4.896      77
16   190.848   195.552   4.704      74
==== ========= ========= ========== ======

Supply pins
~~~~~~~~~~~

The VDD and VSS pins are the block's M9 straps, which run vertically over the full height of the die
in pairs (VSS to the west, VDD to the east, 0.8 um apart). The M8 straps, which run horizontally,
end at the west and east edges in pin stubs 0.04 um long. The tables below were generated by
``doc/integration_tables.tcl`` from the floorplan database of run R1, as above, with the centres of
the straps in x on M9 and in y on M8.

==== ===== ====== ========== ========== ========== ========== =======================
Net  Layer Straps Width (um) Pitch (um) First (um) Last (um)  Pin along the strap (um)
==== ===== ====== ========== ========== ========== ========== =======================
VDD  M9    18     1.600      10.800     7.500      191.100    0.000 to 147.150
VDD  M8    27     1.600      5.400      5.480      145.880    0.000 to 0.040, 196.160 to 196.200
VSS  M9    18     1.600      10.800     5.100      188.700    0.000 to 147.150
VSS  M8    27     1.600      5.400      3.080      143.480    0.000 to 0.040, 196.160 to 196.200
==== ===== ====== ========== ========== ========== ========== =======================

The grid below the pins has the following straps, counted where they cross a line through the
widest gap between the macros.

==== ===== ====== ========== ========== ========== ==========
Net  Layer Straps Width (um) Pitch (um) First (um) Last (um)
==== ===== ====== ========== ========== ========== ==========
VDD  M9    18     1.600      10.800     7.500      191.100
VSS  M9    18     1.600      10.800     5.100      188.700
VDD  M8    27     1.600      5.400      5.480      145.880
VSS  M8    27     1.600      5.400      3.080      143.480
VDD  M6    14     0.288      10.800     1.977      142.377
VSS  M6    14     0.288      10.800     1.593      141.993
VDD  M5    36     0.120      5.400      1.716      190.716
VSS  M5    36     0.120      5.400      1.524      190.524
==== ===== ====== ========== ========== ========== ==========

The top level must feed every one of the 18 VDD and 18 VSS straps on M9, either through V9 from the
Pad layer above the block or by its own M9 straps continued in line across the north and south
edges. The block's IR drop is analysed with every M9 strap held at the supply along its whole
length. A strap fed at its ends only adds the drop along up to 74 um of its length, which the
block's figure does not contain and which then falls in the top level's share. The block's analysis
feeds no current through the M8 stubs.

Static IR drop
~~~~~~~~~~~~~~

The static IR drop limit is 3% of the supply on each rail, 21 mV at the typical corner (0.7 V), from
the supply source to every cell. The limit applies to the sum of the drops at both levels, because
the top level's drop to the block's M9 straps adds to the block's own drop from those straps to its
cells. The limit is therefore shared between the levels, and the top level may use only what the
block leaves of it on each rail.

The block's own drop is measured by sign-off at the typical corner, with the power of the workload
run, the macros at 4 mW per 256x128 macro, 2 mW per 128x64 macro and 1 mW per 256x32 macro (20 mW in
all), and the M9 straps fed as above.

.. list-table::
   :header-rows: 1
   :widths: 20 26 34 20

   * - Rail
     - Block's own drop
     - Share left to the top level
     - Run
   * - VDD
     - 1.68% (11.8 mV), at row-state bank 2
     - 1.32% (9.2 mV)
     - R2
   * - VSS
     - 1.68% (11.8 mV), at row-state bank 3
     - 1.32% (9.2 mV)
     - R2


Memories
--------

The block contains nine SRAM macros of the kit.

.. list-table::
   :header-rows: 1
   :widths: 44 28 10 18

   * - Instances
     - Master
     - Count
     - Power (mW)
   * - ``u_nzmem0.u_macro``, ``u_nzmem1.u_macro``
     - ``fakeram_256x128``
     - 2
     - 4 each
   * - ``u_rowstate_bank0.u_macro`` to ``u_rowstate_bank3.u_macro``, ``u_ready_queue.u_macro``
     - ``fakeregfile_128x64``
     - 5
     - 2 each
   * - ``u_coltab0.u_macro``, ``u_coltab1.u_macro``
     - ``fakeram7_256x32``
     - 2
     - 1 each

The kit gives these masters an abstract, a Liberty view at the typical corner only and a
behavioural model, but no layout. The block's GDS holds each master as an empty cell under its own
name, so the top level must replace the cells ``fakeram_256x128``, ``fakeregfile_128x64`` and
``fakeram7_256x32`` with the memories' layouts when it streams out the chip. The block's DRC and LVS
saw only the macros' pins and obstructions, and the top level's decks are the first to see their
insides.

Both sign-off corners use the typical view, with the macros' delays derated by 10% (0.90 early and
1.10 late, twice the logic derate). The macro powers are the fixed figures above, not figures of the
macros' own models. The following figures therefore rest on these models and are estimates.

- Setup and hold at the macros' pins, and the slack of every path through a macro.
- The insertion delay at the SRAM clock pins and the load that the macros put on the ``core_clk``
  tree.
- The block's power and its static IR drop.

The port budgets and the Liberty arcs of the ports do not pass through a macro, because every port
lands on or leaves from a register.


Scan
----

The scan ports are ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``, all on the south edge.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are stitched after placement in
placement order, and the figures below are those of run R2, whose chains equal those of runs F1, C1,
C2 and R1.

.. list-table::
   :header-rows: 1
   :widths: 22 16 24 24 14

   * - Chains
     - Flops each
     - ``scan_out`` against ``scan_in``
     - Lock-up latches
     - Run
   * - 0, 1 and 6 to 13
     - 491
     - inverted
     - none
     - R2
   * - 2 to 5
     - 491
     - inverted
     - two each
     - R2
   * - 14 and 15
     - 490
     - true
     - none
     - R2

The 16 chains hold 7,854 scan flops. Each scan flop (``SDFHx1_ASAP7_75t_L``) passes its inverting
output to the next scan input, so a chain of odd length returns its data inverted. A chain that
passes from ``core_clk`` flops to ``hclk`` flops and back gets a lock-up latch
(``DLLx1_ASAP7_75t_L``, named ``lockup_<chain>_<n>``) on the launching clock at each change, eight
in all. Every chain was shifted through in a gate-level simulation of the final netlist of run R2.

The flops off the chains are the four flops of the two reset synchronizers, the first stages of the
ten ``sync_bit`` synchronizers, the asynchronously cleared ``mat_tready`` and ``sol_tvalid`` flops,
and ``ahb_hreadyout`` with the valid and mark bits of the AHB-Lite address-phase capture, 19 flops
in all. The second stages of the synchronizers are on the chains. Revision 1.1 adds the
asynchronously cleared ``ahb_hresp`` flop, which stays off the chains, and has 20 flops off the
chains. Its ECO leaves the chains, their lengths and their lock-up latches as in run R2, and no
revision 1.1 database has been checked for that yet.

In ``shift`` mode both clocks run at 100 MHz from one tester clock, in phase, ``scan_en`` is 1 and
both resets are held high. ``scan_en`` also enables every clock gate inside the block, and it must
be 0 in functional operation. Loading or unloading the longest chain takes 491 shift cycles, 4.91
us. The scan ports' budgets are 3.0 ns each way in ``shift`` and 0.25 ns in ``func`` (see "Port
budgets"). In run R2 the shift mode met setup at SS, and hold at FF with +8.7 ps of slack, as in
``func``.

No capture mode is constrained. A capture at the functional frequency is timed by ``func``, where
``scan_en`` is 0, and ``scan_en`` is a constant in both modes, so the timing of its own changes is
not checked. The tester must let ``scan_en`` settle at every scan flop before the first clock edge
after a change.


Hand-off views
--------------

``make views`` builds every view from the final database into the block's result folder
(``build/kielder_sptrsv``), and ``make signoff`` builds the views, runs sign-off with its record and
then the block's own checks.

.. list-table::
   :header-rows: 1
   :widths: 16 28 40 16

   * - View
     - File
     - Content
     - Built by
   * - GDS
     - ``6_final.gds``
     - Layout of the block, with the SRAM masters as empty cells
     - ``make views``
   * - LEF
     - ``kielder_sptrsv.lef``
     - Abstract with the signal and supply pins and the obstructions, with the M7 bands free,
       checked against the bands of the database
     - ``make views``
   * - Liberty
     - ``kielder_sptrsv_ss.lib``, ``kielder_sptrsv_ff.lib``
     - Timing model at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C), from the functional constraints
       and the extracted parasitics
     - ``make views``
   * - Netlist
     - ``6_final.v``, ``6_final_pg.v``
     - Gate-level Verilog of the routed block with its scan chains, without and with the supply
       connections
     - ``make views``
   * - SPEF
     - ``6_final.spef``
     - Parasitics of the routed block
     - ``make views``
   * - SDC
     - ``6_final_func.sdc``, ``6_final_shift.sdc``
     - Constraints of each mode as read on the final layout, each port budget tied to its reference
       register
     - ``make views``
   * - Sign-off record
     - ``runs/signoff.csv``, ``build/signoff/kielder_sptrsv/report.json``
     - Recorded figures, and the verdict with every check and its figures
     - ``make signoff``

The SPEF is extracted once with the kit's extraction rules, which have a single corner, and it
serves both the SS and the FF view. Misses that stand against sign-off are listed with their
figures in ``signoff/pending``, which is empty in run R2.
