Reset read-back
===============

A lost reset in one of the top's clock-gated registers once showed only in the gate-level runs,
because every RTL run but ``reset_min`` starts from zeros, where a register without its reset
still reads its reset value. The ``reset_min`` run starts from a random state
(``+verilator+rand+reset+2``), and it now reads back every software-visible register at each of
its minimum resets (commit ca426e0).

.. list-table::
   :header-rows: 1

   * - Point in the run
     - What is read
     - Expected
   * - Both resets together at their minimum lengths, from the random start
     - every register of the interface document, all 42 ``COEF`` words, ``video_tvalid``,
       ``fabric_irq``, ``ahb_hreadyout`` and ``ahb_hresp``
     - reset values, outputs idle
   * - After every register is written away from its reset value, one frame error a slice is
       made and a commit is left pending
     - the same
     - the written values, ``FRAME_ERRORS`` 0x01010101, ``PING_COUNT`` 1, ``IRQ_STATUS`` 0x4,
       ``COMMIT.PENDING`` 1, ``fabric_irq`` 1
   * - ``ahb_hresetn`` alone for 4 bus cycles, first read in the first cycle after release
     - the same, and ``GAIN[255]``
     - every value kept
   * - ``sonar_rst_n`` alone for 120 ns
     - the same, and ``GAIN[255]``
     - reset values, outputs idle, the gain entry kept

The loaded values differ from the reset values in every defined bit, except ``COEF[k]`` (each
byte the complement of k, so only word 0 has every bit set), ``TILE_COUNT`` (127, since a count
above 128 is not allowed) and the counters. ``TILE_SKIPS`` and
``TILE_ABANDONS`` cannot be made nonzero without whole tiles, so their clearing is checked only
from the random start.

Bad case
--------

In a copy of the RTL under ``build/`` with the reset of ``u_regs.nco_freq`` (behind its clock
gate) removed, ``reset_min`` failed at both points where ``NCO_FREQ`` must read 0, and the
``registers`` run, which starts from zeros, passed:

.. code-block:: text

   MISS at 893.100 ns: register 008: expected 00000000, got cc6ef920
   [11.1 us] reset_min: after both resets from the power-up state, every register read with misses
   MISS at 46353.100 ns: register 008: expected 00000000, got ffffffff
   [56.6 us] reset_min: after sonar_rst_n alone, every register read with misses
   BENCH FAIL

The copy was not committed. On the unchanged RTL the run passes.

Bench time
----------

The run's simulated time grew from 235 us to 291 us. In the sign-off bench check on commit
af23ac1, which also holds the coverage additions, ``reset_min`` took 4.3 s and all ten runs 88 s,
against 86 s on commit 274665f. The run before this change was not timed by that check on its
own. On commit 2ba96e9 the check gave 94 s, on a machine with a load average of about 15.
