Clock gating at the top
=======================

The top had no clock gate after the trial netlist: every register with an enable cost a
multiplexer, and synthesis's own inference gated almost nothing (chain order record). The
specification's targets include full scan and clock gating, so the top's register groups were
gated in the RTL through the same ``clock_gate`` wrapper as the slice (commit 5438c29). Each
enable is the old load condition, taken from registers or a simple decode, so no cycle of the
interface moved. The pass-through stages, the synchronizers, the bus-facing AHB registers and
the free-running read pipeline stay ungated.

.. list-table::
   :header-rows: 1

   * - Module
     - Gates
     - Bits
   * - ``reg_file`` (coefficient copies, settings, counters)
     - 53
     - 1,547
   * - ``tile_xbar`` (queue words)
     - 32
     - 1,312
   * - ``video_out`` (skid entries, port register)
     - 6
     - 486
   * - ``gain_mult`` (four)
     - 12
     - 560
   * - ``tile_store_ctrl``
     - 17
     - 474
   * - ``slice_link``, ``gain_ctrl``, ``cdc_bridge``, ``corner_turn``, ``slice_cfg_bus``
     - 16
     - 449

Synthesis at the slow corner, the slices as black boxes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (1812da6)
     - After (5438c29)
   * - Top's own cells
     - 30,900
     - 20,304
   * - Registers
     - 7,033
     - 7,033
   * - Top's own cell area, before the scan swap
     - 559,447 um2
     - 473,095 um2
   * - Multiplexers and AND-OR cells
     - 7,248
     - 3,664

The bench passes all ten runs, the mutant check passes at the top (27 of 30 and 15 of 20), and
the runs at one, two and three lanes pass. A new survivor, bit 4 of slice 2's frame error
counter stuck at 0, needs 16 frame errors on one stream before the count is read, which no run
makes yet. The top's own cells are now within 7% of the planned 19,000. The effect on the die
area, the clock tree and hold is measured at the next placement.
