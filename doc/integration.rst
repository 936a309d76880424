Kielder-SpTRSV integration notes
================================

Kielder-SpTRSV is delivered as one hard block, ``kielder_sptrsv``, placed 16 times per die in the
preconditioner accelerator. Each instance has its own core clock, fabric clock, resets and scan
ports. The ports, stream formats and registers are given in the interface description, and the
design in the specification.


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
synchronizer or a handshake. ``hclk`` may come from the same source as ``core_clk``, but no phase
relation is assumed or needed. Timing is signed off at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with
5% OCV. Both clocks must run while their resets are asserted.


Resets
------

``core_rst_n`` and ``hresetn`` are asynchronous, active low, and synchronized inside the block.
``hresetn`` also acts directly on three flops of the AHB-Lite port (see "AHB-Lite during a fabric
reset"). Either can be asserted alone, in mid-traffic, and the block gives the outcome below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome
   * - ``core_rst_n`` alone
     - ``mat_tready`` and ``sol_tvalid`` fall on the asserting edge, so no stream transfer completes
       from then on. The loader and the solve are cleared. The ``hclk`` registers keep their values,
       ``CTRL.ENABLE`` included, and the core values read through snapshots (ERROR, TILE and the
       counters) return to zero. ``STATUS.CORE_IN_RESET`` is set during the reset, and
       ``STATUS.CORE_RESET_SEEN`` is set and stays set until software clears it. After release the
       loader drops matrix beats until the next header beat.
   * - ``hresetn`` alone
     - The registers return to their reset values, and ``CTRL.ENABLE`` falls. ``ahb_hreadyout``
       is high from the assertion on. A tile in progress finishes and its solution is sent. No new
       tile is taken until software sets ``CTRL.ENABLE`` again. No control event is created or
       repeated.

``core_rst_n`` must be held low for at least two ``hclk`` periods. ``STATUS.CORE_RESET_SEEN`` is set
from a synchronized copy of the core reset in ``hclk``, and a shorter reset can pass without being
recorded.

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

Because ``hresetn`` reaches these flops directly, its release must follow a rising edge of ``hclk``
within the AHB-Lite input delay of 1.1 ns, as the AHB rules require. Its assertion may be
asynchronous. A master reset by the same ``hresetn`` presents its first transfer one cycle after the
release at the earliest, which keeps the release clear of any edge that samples a transfer.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Count
   * - West
     - ``mat_tdata``, ``mat_tvalid``, ``mat_tlast``, ``mat_tuser``, ``mat_tready``
     - 260
   * - East
     - ``sol_tdata``, ``sol_tvalid``, ``sol_tlast``, ``sol_tready``
     - 259
   * - North
     - ``ahb_*``, ``hclk``, ``hresetn``
     - 88
   * - South
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35

The matrix stream faces the memory fabric, and its budget of 650 ps each way assumes that distance.
The solution stream abuts the vector unit, with 500 ps each way. The AHB-Lite port has 1.1 ns each
way. Inputs land on registers except ``sol_tready``, which drives the output register's load enable
directly, and outputs come from registers. The pin positions and layers are given in the LEF
abstract.


Routing and power
-----------------

The block routes signals on M1 to M7. One third of the M7 tracks is left to the top level's fabric
buses, as vertical bands that run the full height of the block. The block places no wire or via in
those bands, and the LEF abstract shows them free for the top level's routing.

The power grid of the block has straps on M8 (horizontal) and M9 (vertical). The VDD and VSS pins
are the M9 straps, and the top-level grid connects to them.

The static IR drop limit of 3% per rail applies to the sum of the drops at both levels, because the
top-level grid's drop to the block's M9 pins adds to the block's own drop from those pins. The
block's own drop is recorded in the runs record, and the top level may use what remains of the 3%.
The macro powers used in the analysis are 4 mW per 256x128 macro, 2 mW per 128x64 macro and 1 mW per
256x32 macro, 20 mW in all. Logic power is recorded in the runs record.


Hand-off views
--------------

The Makefile builds all views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Layout of the block, with the kit's SRAM macros
   * - LEF
     - Abstract with pins, obstructions and the free M7 bands
   * - Liberty
     - Timing model at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C)
   * - Netlist
     - Gate-level Verilog of the routed block, scan chains included
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - One constraint file per mode, ``func`` and ``shift``

Because the SRAM macros have typical-only Liberty, the block's timing figures that rest on them
carry a 10% derate and are estimates.


Scan
----

The scan ports are ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``, all on the south edge. In
``shift`` mode both clocks run at 100 MHz from the tester, ``scan_en`` is 1 and both resets are held
inactive. ``scan_en`` also enables all clock gates inside the block. It must be 0 in functional
operation.

There are 16 chains, balanced within one flop, with lock-up latches where a chain passes from one
clock domain to the other. The reset synchronizers, the other synchronizers, the asynchronously
cleared stream port flops, and ``ahb_hreadyout`` with the valid and mark bits of the AHB
address-phase capture are not on the chains. The chain lengths are recorded in the runs record.
