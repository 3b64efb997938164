Trial placement of both levels
==============================

Both levels were taken through floorplan, power grid, scan flop swap, placement and chain
stitching at full size and 130 MHz, from commit e381299. The slice was placed first and its
abstract and timing views were written for the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``channel_slice``
     - ``sonar_rx``
   * - Cells placed, with repair buffers
     - 35,187
     - 36,577 (13 macros)
   * - Cell area with scan flops
     - 705,891 um2
     - 662,227 um2
   * - Die
     - 890.9 x 1,659.4 um
     - 3,644.2 x 2,404.1 um
   * - Utilization (own script)
     - 65.8% (start 63%)
     - 59.5% (start 56%)
   * - WNS, TNS, func
     - +0.27 ns, 0
     - +0.10 ns, 0
   * - WNS, scan
     - +22.69 ns
     - +8.40 ns
   * - Worst hold, func
     - -0.69 ns
     - -0.68 ns

Both levels meet the placement target (no worse than -0.38 ns) with margin. The worst setup
paths at both levels are the SRAM reads, as planned:

.. code-block:: text

   u_fir_ctrl.capture0[6]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.11    6.82    0.29 (MET)
   u_fir_ctrl.capture0[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.11    6.82    0.29 (MET)

The worst logic paths are ``u_lane0.operand_coef`` to ``u_lane0.product_qr_low`` (+0.36 ns) in the
slice and ``u_gain1.mantissa_rest`` to ``u_gain1.acc_q`` (+0.92 ns) at the top, so no RTL change
was needed for timing. The hold misses are the SRAM data and mask inputs, which get their delay
cells with the clock tree. These figures use ideal clocks, so the SRAM clock advance of about
0.6 ns that the clock tree will build is not in them yet.

Tile store
----------

The tile store is two rows of four banks. The row of slices already sets the die width at
3,644 um, and two rows of banks with their gaps and halos need 3,198 um, which leaves 426 um
between the middle banks for the video port. A third row would add about 211 um of height
(0.77 mm2) and a second logic channel and would gain no width.

Outline
-------

At the starting utilizations the die is 3,644 x 2,404 um, 8.76 mm2, aspect 1.52. The aspect is
in range, but the area is 25% over the specification's 7 mm2, because the cells take about 1.4
times (slice) and 1.9 times (top) the area of the first estimate. Slice core widths from 780 to
880 um all give 8.75 to 8.76 mm2. One MAC lane was tried as a way to meet the area: the slice then
synthesizes to 22,600 cells and 552,314 um2 with scan flops, but synthesis also removes the
second history SRAM, which only lane 1 reads, so the floorplan stage stopped on a slice with one
SRAM. The requirements give each slice two 512x64 SRAMs and the block 17 SRAMs as placed, so one
lane is not an option, and ``MAC_LANES`` stays at 2.

Registers decide the area: a scan flop (``sg13g2_sdfrbpq_1``) takes 63.5 um2, and the slice's
7,591 flops take 482,000 of its 705,891 um2. The plan's estimate of 18.5 um2 a cell cannot hold
with that many registers. The outline is fixed at RTL freeze, so the die area stays open in
``signoff/pending`` under ``check_floorplan.sonar_rx.die_area`` until then.

What failed
-----------

A trial global route of the slice, run outside the flow, overflowed on 58% of its cells,
mostly on Metal2 and Metal4. The cause and fix are in the chain order record.
