Mutants
=======

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control
logic, and needs 26 and 14 of them caught. The first run at the top, on commit d1bde57, caught
22 of 30 and 13 of 20. Each survivor was then worked out from the specification to a behaviour
at the ports, and the bench got the check or stimulus that shows it (commit 5d3838e).

.. list-table::
   :header-rows: 1

   * - Level
     - Before (d1bde57)
     - After (5d3838e)
   * - ``sonar_rx``, all
     - 22 of 30
     - 26 of 30
   * - ``sonar_rx``, control
     - 13 of 20
     - 15 of 20
   * - ``channel_slice``, all
     - 27 of 30
     - 29 of 30
   * - ``channel_slice``, control
     - 16 of 20
     - 16 of 20

The new checks: unaligned word accesses get ERROR and write nothing; a write of 0x3 to
``IRQ_STATUS`` leaves ``FRAME_ERROR`` and ``fabric_irq`` set; a short dump frame in a ping that is
not processed gives no overrun; gain left shifts up to 11 bring the low product bits into the
rounding; two tiles skipped under skew count exactly 2; the counters read 0 after a mid-traffic
reset; integrator sums of +32768 are limited to 32767; and an FIR shift of 0 passes the
accumulator unrounded.

Survivors
---------

No legal input was found that shows the following at the ports. They are listed as weaknesses
of the bench, not as passes.

* ``u_store_ctrl.full_pipe_valid`` never reset, ``u_slice1.u_input.count`` never reset and the
  slice's ``u_fir_ctrl.tap_valid`` never reset: the shortest allowed reset clears or reloads each
  of them before it is used.
* The second word of each crossbar queue (two survivors in ``u_xbar``): a slice's consecutive
  outputs go to different banks at least 15 cycles apart, and a word waits at most 3 cycles, so
  a queue never holds two words. The second word is therefore never used, and a queue of one
  word would serve the function.
* The NCO's ``finish`` and ``limited`` inverted: the cosine and sine settle about 22 cycles after
  a frame starts and are used at the next frame start, at least 32 cycles later. Only a frame of
  fewer than 22 words, which is a frame error, shows the difference.
* ``u_bridge.fabric_idle`` stuck at 1: an access that follows another at once ends one bus cycle
  sooner, and the interface gives the round trip only as about so many cycles.
* The ping round time-out at 510 instead of 511 cycles: marks of one ping fall within 228 cycles
  of each other and the next ping's marks at least 942 cycles later.
* The clock gate enable of dump entry 46 stuck at 1: the extra load only hits a free entry, which
  is written again before it is read.
* The first mark after reset without a frame start: it touches only ping 1, which is never
  processed because a commit applies at ping 2 at the earliest.
* An output bit of the slice toggled while ``out_valid`` is 0: the top captures outputs only when
  ``out_valid`` is 1, and the bench may not see the slice's ports.
* The range limit at 4096 and a stuck range bit 11: a ping of 8,192 to 16,384 frames, 33 to 100 s
  of simulation, would be needed, beyond the bench's time limit.

Slice survivors of the whole sign-off runs from commit bdbb18e on
------------------------------------------------------------------

The slice's runs from commit bdbb18e on (the same mutants were drawn each time) caught
29 of 30 and 16 of 20 (96.7% and 80.0%, against 85% and 70%). Its survivors:

* ``u_output.out_i[11]`` inverted on the hold input of its multiplexer: the bit toggles while
  ``out_valid`` is 0, the case listed above.
* ``u_fir_ctrl.range[11]`` stuck at 0 and ``u_fir_ctrl.tap_valid`` never reset: listed above.
* ``u_nco.limited`` inverted: listed above.
* ``u_input.is_mark`` stuck at 0 in the logic of ``frame_start`` only: a mark word also has the
  head bit set, so once the slice is in a ping the head branch raises ``frame_start`` anyway.
  Only the first mark after reset, while ``in_ping`` is still 0, loses its frame start, which is
  the case of the first mark after reset listed above.

Top survivors of the sign-off runs from commit bdbb18e on
---------------------------------------------------------

The top's runs caught 26 of 30 and 15 of 20 before the bench change below. Survivors 2, 15, 17,
24, 104, 105 and 106 are the cases listed above. The others:

* Bit 4 of slice 2's frame error counter stuck at 0 (``u_regs.g_frame_errors[2].stored[4]``):
  the ``frame_error`` run made only two or three errors a slice. It now adds sixteen frames of
  33 words on every stream in a ping that already holds errors and expects ``FRAME_ERRORS`` =
  0x12131312 (commit 6e400d0). With bit 4 of slice 2's counter held low in a copy of the RTL,
  the run failed (``FRAME_ERRORS 12031312, expected 12131312``) and the other nine passed. The
  mutant check then caught it (26 of 30 and 15 of 20, with survivor 97 gone).
* The reset term of a crossbar head gate stuck at 1 (``u_xbar.g_slice[3].g_queue[1]``): the gate
  stays open, so the head word reloads from the stage that feeds the queue in every cycle. That
  stage holds the waiting word until the slice's next output reaches it, at least 9 cycles later
  (a slice's outputs leave 15 cycles apart, and the gain and tile waits take at most 3 cycles
  each), and a head waits at most 3 cycles, so the reload writes the same value.
* ``u_slice3.u_input.in_valid`` stuck at 1 in the logic of ``beyond_next``: idle data is then
  judged as a word, which can set or clear the flag that stops dumps beyond range 4095. The flag
  is 0 until frame 16,383 of a ping, so only a ping of 16,383 frames or more (16.4 ms, far
  beyond the bench's time limit) shows it. Short frames that reach the count faster make the
  ping undefined, and the error counter saturates first.
