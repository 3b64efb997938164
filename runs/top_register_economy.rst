Register economy at the top
===========================

The die is 24% over its area limit, and scan flops of 63.5 um2 (``sg13g2_sdfrbpq_1``) make up
most of the top's cell area. Four RTL changes remove registers that held nothing the function
needs, with the same values at every top port in every cycle:

* Each crossbar queue keeps one word instead of two (``tile_xbar``). The tail word was never
  filled, since a slice's writes to one queue come at least 4 cycles apart and a head waits at
  most 3. The assertion ``queue_free`` checks this in every bench run.
* The register file's copy of the coefficients is held in latch words (``storage_latch``, one
  ``sg13g2_dlhrq_1`` a bit) behind the existing word clock gates, loaded from one shared write
  data register. A word opens in the first half of the cycle after its write, so it reads as the
  gated flop word did from the same cycle on.
* The upper half of a split configuration write is taken from the bridge's held request word
  instead of a copy, checked by the assertion ``held_request``.
* Each gain multiplier shares one exponent register between its I and Q scalers.

Area by unit
------------

Both columns come from the synthesis that keeps every unit (``tools/unit_area.tcl``) and
``scripts/unit_area.py`` at the slow corner, with every flop counted as a scan flop. The before
column is commit cc8587a, the after column commit 71c1352. Units that did not change are within
about 300 um2 of their old figure, which is the spread of synthesis itself.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops before
     - Area before (um2)
     - Flops after
     - Latches after
     - Area after (um2)
   * - ``u_regs``
     - 1,571
     - 120,456
     - 236
     - 1,344
     - 72,460
   * - ``u_xbar``
     - 1,344
     - 112,687
     - 672
     - 0
     - 56,204
   * - ``u_gain0`` to ``u_gain3``, each
     - 216
     - 26,516 to 26,602
     - 212
     - 0
     - 26,281 to 26,339
   * - Top, all units with SRAMs
     - 7,034
     - 1,832,259
     - 5,011
     - 1,344
     - 1,726,605
   * - Top logic without the nine SRAMs
     - 7,034
     - 581,951
     - 5,011
     - 1,344
     - 476,297

The top's logic shrinks by 105,654 um2 (18%). The outline that follows from it, with the slices'
latch words, is in the record `area recovery <area_recovery.rst>`_.

Checks
------

The sign-off command's design and bench checks pass on commit 71c1352 (``signoff run
signoff/sonar_rx.toml --only design,bench``), with ``FIGURE video_msps`` at 32.001:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Run time (s)
   * - ``workload``
     - BENCH PASS
     - 5.3
   * - ``skew``
     - BENCH PASS
     - 3.6
   * - ``commit``
     - BENCH PASS
     - 11.7
   * - ``sonar_reset``
     - BENCH PASS
     - 3.1
   * - ``fabric_reset``
     - BENCH PASS
     - 2.7
   * - ``reset_min``
     - BENCH PASS
     - 2.6
   * - ``backpressure``
     - BENCH PASS
     - 9.9
   * - ``ping``
     - BENCH PASS
     - 6.2
   * - ``frame_error``
     - BENCH PASS
     - 4.1
   * - ``registers``
     - BENCH PASS
     - 4.9

The runs took 54 s together, against 30 s on commit cc8587a, and the bench check notes that
more than 40 s makes the gate-level and mutant checks slow. The latch words cause it. Built by
the same command on the same machine, the ten runs took 23 to 27 s with flop words, 56 to 65 s
with the latch words and 41 s with the latch cells placed directly in the register file instead
of in ``storage_latch``. The sign-off command's model of ``sg13g2_dlhrq_1`` is a process of its
own for every one of the 1,344 cells.

``make queue-free-bad`` runs ``skew`` on a copy of the RTL whose crossbar pushes every word a
second time one cycle later. The simulator stops with an exit code of 1:

.. code-block:: text

   ERROR: build/own/queue_free_bad/tile_xbar.sv:119: [ProcAssertFail] concurrent assertion failed
          Time: 79639122  Scope: sonar_rx_tb.dut.u_xbar.g_slice[3].g_queue[1].queue_free
   [351.6 us] skew: 2 tiles checked, 0 of undefined pings, 66 FIR and 50 gain saturations, 0 misses
   BENCH PASS
   queue-free-bad: refused as it should be (1920 assertion failures)

The bench's own comparison still passes there, because the repeated word is the same word and
the waiting head does not take it, so the assertion is the check that guards the one-word queues.
The same copy fails ``commit`` (1,619 failures) and ``frame_error`` (72) as well, and passes the
other seven runs, in which no head waits behind a lower slice.

The mutant check (``--only mutants``) caught 27 of 30 (90%, at least 85%) and 15 of 20 (75%,
at least 70%), against 26 of 30 and 15 of 20 before. The two survivors in the crossbar's tail
words are gone with the tail words. The survivors are the cases already listed in the mutant
record: ``full_pipe_valid`` and a slice's input count never reset, the NCO's ``finish`` inverted,
the reset term of a crossbar head gate stuck at 1, ``fabric_idle`` stuck at 1, the round
time-out constant, the gate of dump entry 46 and the input valid in ``beyond_next``.

Not checked here: coverage, layout, timing after placement, the scan shift and four-state
simulations, equivalence and the sign-off command's structure check, which reads the latch
entry of ``signoff/sonar_rx.toml`` against a final netlist. ``make lanes`` builds the bench with
the kit's own cell models, whose latch does not work in Verilator, so it was not run.

Found but not changed
---------------------

Each of these registers repeats another register while its value is used, but removing it
either leans on the spacing of a slice's outputs with a margin of a few cycles, adds a long
path, or changes a corner of reset behaviour. The margins count from the slice interface's
rule of at most one output in 15 cycles.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Repeats
     - Why it stays
   * - ``u_xbar`` head address, half and data, 40 bits in each of 16 queues
     - 640
     - ``u_store_ctrl`` write registers, which hold the word for at least 8 cycles after the
       push, while a head is served within 4
     - A queue would then need the slice's next output to stay 4 cycles away, margin 4 cycles,
       and would lose its tolerance of one output a cycle.
   * - ``u_gain0`` to ``u_gain3`` ``operand_i`` and ``operand_q``
     - 128
     - the link's output word, held 15 cycles
     - Used up to 12 cycles after the link loads, margin 3 cycles.
   * - ``u_store_ctrl`` ``a_data`` of each slice
     - 128
     - the multiplier's ``out_i`` and ``out_q``
     - Used up to 4 cycles after capture, margin 3 cycles, and not together with the first row
       unless the write data register is gated.
   * - ``u_regs`` ``gain_write``, ``gain_index``, ``gain_wdata``
     - 41
     - the bridge's held request word
     - Adds one-cycle paths from ``u_bridge.sonar_addr`` and ``sonar_wdata`` to the gain SRAM's
       input registers, the kind of path that needed a multicycle for the read data.
   * - ``u_gain_ctrl`` ``sram_wdata``
     - 32
     - ``gain_wdata`` at the SRAM's write edge
     - Kept as the input register beside the macro, whose clock comes early.
   * - ``u_gain_ctrl`` gain index of each slice
     - 32
     - recomputable from the link's range at the grant
     - Differs when ``GAIN_SHIFT`` is written while a ping is processed.
   * - ``u_regs`` ``coef_wdata``
     - 32
     - the bridge's held write data, stable through the cycle in which a word opens
     - The word gates also open in the first cycle after reset and would load the bridge's word,
       which has no reset.
   * - ``u_bridge`` ``fabric_rdata``
     - 32
     - ``response_rdata``, taken again by the AHB slave
     - ``response_rdata`` reloads while the sonar domain is in reset, so a reset between the
       acknowledge and the slave's capture would show at ``ahb_hrdata``.
   * - ``u_link1`` to ``u_link3`` configuration bus
     - 75
     - ``u_link0``'s copy
     - One copy beside each slice across the 3.6 mm slice row.
   * - ``u_reader`` ``tile_number`` and ``ping_number``
     - 15
     - ``u_store_ctrl`` ``set_tile`` and ``set_ping`` of the set being read, which a full set
       keeps until its release
     - Small, and no assertion of it holds from the random start of ``reset_min``.
   * - ``u_video`` ``in_flight``
     - 3
     - the reader's ``tag_valid`` and ``beat_valid``
     - Small, and ``read_allow`` would add a count across units.

The five skid entries of ``u_video`` are all needed, because the reader can have four beats in
flight and issue a fifth as the port stalls, and all five then land in the skid buffer. The multiplier's ``out_ping``,
``out_range`` and ``out_elem`` repeat the link too, but the tile store samples them in the last
cycle in which the link still holds them.
