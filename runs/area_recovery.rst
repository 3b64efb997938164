Area recovery
=============

The RTL freeze of commit 3079dd3 was reopened for area. The top's sign-off run on the layout of
commit db93201 failed its goal, die_area_um2 8.66e6 against 7e6, and the floorplan check failed
the die area (``signoff/pending``, rows ``sonar_rx:goals:die_area_um2`` and
``check_floorplan.sonar_rx.die_area``). The outline at that freeze was 3,644.16 x 2,377.62 um.

Scan flops of 63.5 um2 (``sg13g2_sdfrbpq_1``) took 68% of the slice's cell area. Three attempts
were made first, and a fourth after them (last section), each measured the same way:

* cell area by unit from a synthesis at the slow corner that keeps every unit
  (``tools/unit_area.tcl``), counted by ``scripts/unit_area.py`` with every flop at the scan
  flop's size and latches at their own;
* cell count and area of the flow's own synthesis, as the floorplan scripts measure them;
* the outline that the floorplan scripts derive from those areas at 63% in the slices and 56% in
  the top logic, by ``scripts/derive_outline.sh`` in a checkout of its own, which synthesizes
  both levels, runs their floorplan stages and gives the top the slice's abstract from its
  floorplan.

Attempts
--------

1. Register economy. Registers that hold nothing the function needs were taken out at the top:
   the second word of each crossbar queue, which was never filled (assertion ``queue_free``),
   the copy of a split write's upper half, which the bridge already holds (assertion
   ``held_request``), one of the two exponent registers of each gain multiplier, and, in the
   slice, the output's rounding constant above bit 30. Details are in the record
   `register economy at the top <top_register_economy.rst>`_. The gain multipliers were not
   shared: each already works a nibble a cycle over four cycles, so one multiplier for four
   streams would need 16 cycles for the four outputs that arrive in 15.
2. Packing. The 284 west pins alternate between Metal3 and Metal5 at 0.42 um, which halves
   their stack. Slices abutted without channels were tried and refused: the slices obstruct
   TopMetal1, so the grid's straps and the top's clock and reset reach the port strip and the
   slices' south pins only down the channels (grid stage PDN-0179). The TopMetal1 strap pitch
   is now fitted to the slice row, so that narrower slices still get a strap down each channel,
   and the halos round the SRAMs went from 10 to 5 um. The band between the slices and the south
   bank row stays 20 um: at 10 um the slices' north pins overflowed global routing there.
3. Storage latches. Words that are written seldom or one at a time are latch words
   (``storage_latch``, one ``sg13g2_dlhrq_1`` a bit) behind the existing word clock gates and one
   held write register for each store: the top's coefficient copy, and in each slice the dump
   entries, the integrator's sums and the shadow and working coefficients. The test method is in
   the specification (section Test).

Outlines
--------

The pin stack on one layer set the core height for attempts 1 and 3 alone (west pins 2,351.2 and
2,045.0 um against 2,313.4 and 2,014.7 um from the area). Attempts 1 and 3 were measured on the
floorplan scripts of commit cc8587a, attempt 2 on the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Case
     - Slice flops / latches
     - Slice cells (um2)
     - Top flops / latches
     - Top cells (um2)
     - Slice outline (um)
     - Die (um)
     - Area (mm2)
     - Aspect
   * - RTL freeze (3079dd3, layout db93201)
     - 7,591 / 0
     - 705,891
     - 7,034 / 0
     - 577,028
     - 890.88 x 1,659.42
     - 3,644.16 x 2,377.62
     - 8.66
     - 1.533
   * - 1, register economy
     - 7,582 / 0
     - 705,101
     - 6,323 / 0
     - 516,286
     - 890.88 x 1,655.64
     - 3,644.16 x 2,373.84
     - 8.65
     - 1.535
   * - 2, packing (pins only)
     - 7,591 / 0
     - 705,891
     - 7,034 / 0
     - 577,028
     - 890.88 x 1,659.42
     - 3,644.16 x 2,370.06
     - 8.64
     - 1.538
   * - 3, storage latches
     - 2,580 / 5,184
     - 534,074
     - 5,722 / 1,344
     - 530,685
     - 890.88 x 1,349.46
     - 3,644.16 x 2,067.66
     - 7.53
     - 1.762
   * - 1 and 3, pins on two layers
     - 2,571 / 5,184
     - 532,644
     - 5,011 / 1,344
     - 470,837
     - 890.88 x 1,345.68
     - 3,644.16 x 2,003.40
     - 7.30
     - 1.819
   * - same, slices 800 um wide
     - 2,571 / 5,184
     - 532,644
     - 5,011 / 1,344
     - 470,837
     - 810.72 x 1,477.98
     - 3,323.52 x 2,196.18
     - 7.30
     - 1.513
   * - same, 5 um halos (chosen)
     - 2,571 / 5,184
     - 532,644
     - 5,011 / 1,344
     - 470,837
     - 810.72 x 1,462.86
     - 3,323.52 x 2,154.60
     - 7.16
     - 1.543

Area by unit
------------

The slice, from the synthesis that keeps every unit, before (commit cc8587a) and after (commit
32ee543). The two history SRAMs (150,369 um2 each) are left out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops before
     - Area before (um2)
     - Flops / latches after
     - Area after (um2)
   * - ``u_dump_store``
     - 2,369
     - 180,893
     - 101 / 2,304
     - 100,706
   * - ``u_config``
     - 1,896
     - 124,439
     - 144 / 1,792
     - 63,465
   * - ``u_integrator``
     - 1,248
     - 93,212
     - 194 / 1,088
     - 57,017
   * - ``u_lane0``, ``g_lane1.u_lane1``
     - 404, 400
     - 82,975, 81,883
     - 404, 400
     - 82,961, 82,582
   * - ``u_output``
     - 478
     - 54,918
     - 469
     - 54,378
   * - ``u_mixer``, ``u_fir_ctrl``, ``u_nco``, ``u_input``, ``u_status``, own
     - 859
     - 95,695
     - 859
     - 95,499
   * - slice logic
     - 7,654
     - 714,015
     - 2,571 / 5,184
     - 536,610

The top's units are in the register economy record. Its logic went from 581,951 to 476,297 um2.

What limited the area after three attempts
------------------------------------------

The chosen outline is 7.16 mm2, 2.3% over the limit. Of it the four slices take 4.74 mm2
(each 0.41 mm2 of SRAM strips with halos and 0.85 mm2 of core for 532,644 um2 of cells), the
tile banks and the gain SRAM with halos 1.33 mm2, the top's cells 0.84 mm2, and the channels,
the port strip and the core margins the rest. Per slice, the two MAC lanes (165,543 um2) are
multipliers and their pipeline, the output unit (54,378 um2) the rounding and saturation
pipeline, and the latch stores (221,188 um2) hold 5,184 bits that the function needs. At the
top, the crossbar's one-word queues (56,204 um2), the tile store control (59,035 um2) and the
four gain multipliers (105,239 um2) are the largest units. Reaching 7 mm2 would take about
0.16 mm2 more: for example the crossbar's remaining queue words and the gain multipliers'
operand copies (about 770 flops), which rest on the slices' output spacing with a margin of 3
or 4 cycles, or the top's coefficient copy, which would need a read path from the slices (a
change of the slice's interface). Neither was made.

The dump store's size
~~~~~~~~~~~~~~~~~~~~~

The dump store keeps 64 entries of 36 bits (2,304 latch bits, 100,706 um2 a slice), while the
store never holds more than about 36 unread entries: with frame 4r+3 at the end of its
microsecond and frame 4r+7 at the start of its own (review table, row 4), the FIR has taken 28 of
range r's 32 entries, at 15 cycles each, when range r+1 starts to arrive, and it takes about two
more while the 32 new ones are written. The store is nevertheless addressed by range parity and
element, and the specification (section Dump store) defines the FIR's take, the flush at a new
ping and the overrun count per entry (r mod 2, e), as the model does. A store of about 40 entries
would have to be a queue in arrival order, whose overrun and flush behaviour differs for frames
that break their timing, so it would change the function and the model, and it was not made.
By the arithmetic of the floorplan scripts, not by a synthesis run, the 864 latch bits that it
would save (about 37,800 um2 a slice at the measured 43.7 um2 a bit) would take about 75 um off
the slice's height at 63%, and the die to about 7.01 mm2, still over the limit.

Fourth attempt: stages that serve one output at a time
------------------------------------------------------

The estimates after the third attempt showed that a slice's cell area weighs about 3.7 times as
much as the top's in the die: 10,000 um2 less in each slice takes about 20 um off the slice row's
height at 63%, and the same at the top about 5 um off the logic channel at 56%. The fourth
attempt therefore looked for slice registers that hold a value the function already keeps
elsewhere, in stages that see at most one output in 15 cycles (the history schedule takes 14
reads and one write, section FIR of the specification). Each change gives the same values in the
same cycles at the slice's ports (commit 9684d6c):

* The output stage added the lanes in two register steps and then shifted in a third, carrying
  its tags along (469 flops). Since the next output leaves the lanes 15 cycles later at the
  earliest, one register now takes the sum of the three lanes and the rounding constant, and
  the shift and saturation read it and the FIR controller's tags, which hold until the next
  output's last read, five cycles or more after the port register loads (165 flops).
* The CORDIC in the NCO registered each step's arctangent a cycle ahead. The step counter equals
  that cycle's look-up whenever the rotation runs, so the table is now read in the cycle of use
  (32 flops).
* The FIR controller kept a copy of the newest tap for lane 0 and of the three write taps for the
  history write. Their registers load again only at the next output's start and first reads,
  after both uses, so lane 0 and the write take them directly (96 flops).

Assertions hold the spacing that these rest on: ``output_spacing`` (no output enters while one
is on its way to the port, and the tags and shift stay unchanged meanwhile), ``newest_held`` and
``write_held`` (the taps are unchanged since the cycle before lane 0's first tap and the write).
``make output-hold-bad`` runs the ``workload`` run on a copy whose lanes report every output
twice and whose newest tap steps during the schedule, and all three assertions fire there. The
bench passed all runs at both levels with the new RTL.

With the slimmer slice, the top's core margin went from 10 um to one row (3.78 um; only the pins
and the closed margins beside the slice row stand there). The plain channels stay 20 um and the
slice's own margins 5 um, so no routing band narrowed.

Measured the same way (the flow's synthesis at the slow corner, the floorplan scripts at 63% and
56%), on the floorplan of commit d4c37c8:

.. list-table::
   :header-rows: 1

   * - Case
     - Slice flops / latches
     - Slice cells (um2)
     - Top cells (um2)
     - Slice outline (um)
     - Die (um)
     - Area (mm2)
     - Aspect
   * - release 1.1 (RTL of 4f6e64d, layout of c13cea2)
     - 2,571 / 5,184
     - 534,435
     - 472,499
     - 810.72 x 1,466.64
     - 3,323.52 x 2,184.84
     - 7.26
     - 1.521
   * - 4, slice register economy
     - 2,139 / 5,184
     - 500,402
     - 472,499
     - 810.72 x 1,398.60
     - 3,323.52 x 2,116.80
     - 7.04
     - 1.570
   * - 4 and top core margin 3.78 um (chosen)
     - 2,139 / 5,184
     - 500,402
     - 473,003
     - 810.72 x 1,398.60
     - 3,311.04 x 2,101.68
     - 6.96
     - 1.575

The top's cell area moved by 504 um2 only because its synthesis reads the new slice's timing
views. By unit, from the synthesis that keeps every unit, run on both commits the same day
(the figures of the table above differ from these by synthesis noise of about 1%):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops before / after
     - Area before (um2)
     - Area after (um2)
   * - ``u_output``
     - 469 / 165
     - 53,672
     - 26,497
   * - ``u_fir_ctrl``
     - 386 / 290
     - 29,974
     - 22,576
   * - ``u_nco``
     - 207 / 175
     - 26,932
     - 25,057
   * - other units (lanes, stores, mixer, input, status, own cells)
     - 1,509 / 1,509
     - 436,594
     - 437,236
   * - slice logic
     - 2,571 / 2,139
     - 547,172
     - 511,366

The die is 0.04 mm2 (0.6%) inside the limit, and its layout signed off at both levels in the
release run of commit 362a21e (runs record release 1.2). The remaining candidates of the third attempt's
estimate (narrower channels, shared gain multipliers, the crossbar's queue words, a slice read
path for the coefficient copy) were not needed and were not made.
