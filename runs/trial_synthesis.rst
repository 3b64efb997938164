Trial synthesis and the number of MAC lanes
===========================================

The slice was synthesized at the slow corner for each accepted lane count before the flow
existed, from commit a3f2b71, with the default register policy. The top was synthesized with the
slices as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - ``MAC_LANES``
     - Cells
     - Registers
     - Cell area (um2)
     - Average cell (um2)
   * - ``channel_slice``
     - 1
     - 22,237
     - 6,140
     - 458,596
     - 20.6
   * - ``channel_slice``
     - 2
     - 30,088
     - 7,569
     - 591,688
     - 19.7
   * - ``channel_slice``
     - 3
     - 38,085
     - 9,035
     - 727,954
     - 19.1
   * - ``sonar_rx`` (own cells)
     - 
     - 29,976
     - 6,930
     - 547,000
     - 18.3

The cell counts include the two history SRAMs. Two lanes come nearest the planned 27,000 cells
(3,088 over, against 4,763 under with one lane), so ``MAC_LANES`` stays at its default of 2. With
the register policy that the flow uses, which keeps every register of the RTL, the slice has
30,312 cells and the top 30,828 of its own.

Both levels are off their estimates. The slice is 12% over 27,000, because registers take about
62% of its cell area: the dump store holds 2,369 flops, the configuration 1,896 and the
integrator 1,243. The top is 62% over 19,000: the register file with its copies of the
coefficients takes about 7,000 cells, the crossbar queues 6,700 and the four gain multipliers
7,400. Nothing was padded and no function was cut. The consequence for the outline is in the
trial placement record.
