Slice sign-off run
==================

The first whole sign-off run of ``channel_slice`` (``signoff run signoff/channel_slice.toml``) was
made on the layout of commit 8cbae53 with the checkout at commit 78eb290, in 17 minutes. Every
check that applies passed except ``record``, which needs ``runs/signoff.csv``: no run had been
recorded yet. The file was then written with ``--record`` on that layout.

The second whole run, on the checkout of commit bdbb18e, read a layout rebuilt from the
floorplan by ``make finish-sonar_rx`` after the shared placement and clock-tree scripts had
changed. The slice takes none of those changes (the capture placement is a setting of the top),
and the rebuilt DEF, netlist, LEF and Liberty views were byte for byte equal to the former ones.
That run ended ``SIGNOFF PASS channel_slice``.

The chain ends then changed the slice (commit c078649: each chain starts and ends at the flops
nearest its ports). Its third run, on that layout, failed ``gatesim`` only: the register file's
first read-address assertion broke in gate-level runs from an all-ones start (runs record ``top
sign-off``). The fourth run, by ``make signoff`` on commit db93201, with the stream now written
without time stamps, is the one on record:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 54 s
   PASS  bench        13 of 13 items passed, 194 s
   PASS  electrical   19 of 19 items passed, 202 s
   PASS  slack        42 of 42 items passed, 217 s
   PASS  clocks       10 of 10 items passed, 277 s
   PASS  routing      6 of 6 items passed, 447 s
   PASS  coverage     3 of 3 items passed, 454 s
   PASS  lvs          10 of 10 items passed, 497 s
   PASS  rtl          7 of 7 items passed, 735 s
   PASS  gatesim      20 of 20 items passed, 801 s
   PASS  ir           2 of 2 items passed, 833 s
   PASS  mutants      2 of 2 items passed, 908 s
   PASS  drc          3 of 3 items passed, 1386 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure (commit db93201)
     - Value
   * - Setup slack, func, slow / scan, slow
     - +0.170 / +20.36 ns
   * - Hold slack, func, slow / fast
     - +0.359 / +0.126 ns
   * - Clock latency, skew, port skew (slow)
     - 1.505 ns, 0.158 ns, 0.067 ns
   * - Clock slew at register pins (typical)
     - 88.6 ps
   * - Power on the workload
     - 52.8 mW (14.9 mW in the SRAMs)
   * - Static drop
     - 0.074% (0.89 mV), against the slice's share of 1.5%
   * - Utilization with the tree, repair and hold cells
     - 73.5%
   * - Cells placed, cell area
     - 37,543, 763,449 um2
   * - Coverage, lines and branches
     - 99.6%, 98.1%
   * - Mutants caught, all and control
     - 96.7%, 80.0%
   * - DRC markers (KLayout deck)
     - 0

The DRC run noted that density was not checked. The routed repair on this layout had +0.132 ns
setup at the slow corner and +0.100 ns hold at the fast one, with the SRAM clocks 0.64 to 0.67 ns
ahead of the registers at the slow corner and hold on the SRAM data pins of at least +0.468 ns
(slow) and +0.205 ns (fast), address +0.381 and +0.154 ns.

The mutant survivors are listed in ``runs/mutants.rst``. The first run's excerpt and figures
follow.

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
