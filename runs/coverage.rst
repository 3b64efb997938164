Coverage
========

The sign-off command's coverage check runs all ten bench runs on the RTL and counts lines and
branches (both arms of each ``if`` and ``?:``, each case item), with a module's instances counted
once. At the slice level only the slice's modules count, as ``dut.u_slice0`` and its three copies.
Both levels need 90% of each. The check reports no toggle figure, because every module of the RTL
has procedures and branches, so toggles are not judged. Run it with ``signoff run
signoff/sonar_rx.toml --only coverage --out build/so_cov_top`` and the same for
``channel_slice``, about 4 minutes each. The holes are listed in ``coverage/uncovered.txt``
under the output folder.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Commit ca426e0
     - Commit af23ac1
     - Commit 2ba96e9
   * - ``sonar_rx``
     - lines
     - 98.35% (1,313 of 1,335)
     - 98.65% (1,317 of 1,335)
     - 98.65% (1,317 of 1,335)
   * - ``sonar_rx``
     - branches
     - 96.92% (504 of 520)
     - 97.69% (508 of 520)
     - 97.88% (509 of 520)
   * - ``channel_slice``
     - lines
     - 99.64% (552 of 554)
     - 99.64% (552 of 554)
     - 99.64% (552 of 554)
   * - ``channel_slice``
     - branches
     - 98.23% (222 of 226)
     - 98.67% (223 of 226)
     - 99.12% (224 of 226)

Gaps closed
-----------

Commit af23ac1 closed four holes of the first run. They were real gaps of the bench, and each
cost well under a second of run time.

* ``rtl/ahb_slave.sv:93``, the slave's wait for the bridge to go idle: no run ever placed an
  address phase in the last data cycle of the transfer before. The ``registers`` run now makes
  six back-to-back pairs.
* ``rtl/slice_input.sv:90``, a word after the 33rd of a frame: the long frames of the
  ``frame_error`` run had only 33 words. They now have 34, and the extra word is dropped without
  a second count.
* ``rtl/tile_store_ctrl.sv:179`` and ``:183``, a tile started by slice 1 or slice 3: slice 0 or 2
  was always first. ``reset_min`` now lets slice 1 lead and ``registers`` slice 3.

Commit 2ba96e9 closed a fifth, ``rtl/slice_integrator.sv:132``, a Q sum of +32768 limited to
32767. The ``skew`` run now steps the phase by 5,328,744 a frame, which puts frames 200 to 203
at a quarter turn, where the sine is 32767, and sets every sample of those frames to -8192. The
Q sums of range 50 then reach +32768. A copy of the RTL without the limit fails the run (``tile 1
of ping 2 beam 0 beat 6``, 1,280 beats differ).

Remaining holes
---------------

The holes below are those of commit 2ba96e9. The slice's two are among the top's.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Place
     - Class
     - Explanation
   * - ``rtl/ahb_slave.sv:100`` to ``:102``, the logic reset during the bridge phase
     - unreachable by design
     - The logic reset is the bus reset through a synchronizer that asserts at once, so it
       never falls while the bus reset leaves the slave in its bridge phase.
   * - ``rtl/channel_slice.sv:134``, ``scan_mode`` = 1
     - unreachable by design
     - ``scan_mode`` is 0 in functional mode. The scan shift simulation runs the bypass.
   * - ``rtl/corner_turn.sv:58``, ``:59`` (both arms) and ``:65`` (else), a set becoming full
     while another waits in the reader's queue
     - unreachable by design
     - There are two sets. While one waits in the queue the other is being read or refilled,
       and a refill takes 128 frames, so no second set can become full while one waits.
   * - ``rtl/gain_ctrl.sv:74``, gain index limited to 255
     - beyond the time limit
     - Needs range sample 256 or more at ``GAIN_SHIFT`` 0, a ping of at least 1,024 frames
       (1 ms), twice the ``workload`` run.
   * - ``rtl/gain_mult.sv:167``, a gained value half an LSB below +32768
     - real gap, not closed
     - Rounding up would overflow and the value is held at 32767. The bench's gain entries and
       taps are random, and no run aims an output at this value. A crafted gain entry over a
       known FIR output would close it.
   * - ``rtl/slice_cfg_bus.sv:79``, the round of marks timing out after 512 cycles
     - real gap, not closed
     - Needs a slice that misses the mark of a ping. The interface defines the outcome (commits
       wait for the next complete round), but the bench never drops a mark, and its model
       would have to follow a slice that stays in the old ping.
   * - ``rtl/slice_status.sv:35`` and ``:36``, more than 4 errors owed
     - unreachable by design
     - Needs a backlog of 3 and a frame error and an overrun in the same cycle. Both meet only
       on the head word of a dump frame after a short frame, which cannot recur in the next
       cycle, so the backlog never passes 1. This follows from the RTL and was not proved.
   * - ``rtl/tile_store_ctrl.sv:429``, ``TILE_ABANDONS`` saturating
     - beyond the time limit
     - Needs 65,535 abandoned tiles, at least 8 frames each, about 0.5 s of simulation.
