Slice sign-off run
==================

The whole sign-off run of ``channel_slice`` (``signoff run signoff/channel_slice.toml``) was made
on the layout of commit 8cbae53 with the checkout at commit 78eb290, in 17 minutes. Every check
that applies passed except ``record``, which needs ``runs/signoff.csv``: no run had been recorded
yet.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 52 s
   PASS  crossings    2 of 2 items passed, 82 s
   PASS  slack        42 of 42 items passed, 193 s
   PASS  clocks       10 of 10 items passed, 239 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  routing      6 of 6 items passed, 307 s
   PASS  rtl          7 of 7 items passed, 403 s
   PASS  lvs          10 of 10 items passed, 464 s
   PASS  gatesim      20 of 20 items passed, 514 s
   PASS  ir           2 of 2 items passed, 538 s
   PASS  mutants      2 of 2 items passed, 569 s
   PASS  drc          3 of 3 items passed, 1010 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for channel_slice: run once with --record, and commit it
   SIGNOFF FAIL channel_slice (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.265 / +2.859 / +3.075 ns
   * - Hold slack, func, slow / typical / fast
     - +0.333 / +0.202 / +0.122 ns
   * - Setup slack, scan, slow
     - +19.98 ns
   * - Clock latency, skew, port skew (slow)
     - 1.431 ns, 0.193 ns, 0.072 ns
   * - Clock slew at register pins (typical)
     - 95.9 ps
   * - Power on the workload
     - 52.6 mW (15.0 mW in the SRAMs)
   * - Static drop
     - 0.065% (0.78 mV), against the slice's share of 1.5%
   * - Die, core, utilization
     - 890.9 x 1,659.4 um, 880.3 x 1,644.3 um, 73.4% with the tree, repair and hold cells
   * - Cells synthesized, placed
     - 30,310, 37,518
   * - Coverage, lines and branches
     - 99.6%, 98.1%
   * - Mutants caught, all and control
     - 96.7%, 80.0%
   * - Router and DRC markers
     - 0, 0

The drop is low because the sign-off run feeds each supply over all its TopMetal1 pin shapes
(ideal supplies at the slice's pins); the top's share is judged at the top. The run's current
files feed the own current density check.
