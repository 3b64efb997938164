Closure on the 7.26 mm2 outline
===============================

The violations that the first full pass left, and those that the new outline brought, were
taken class by class. The layout is that of commit 4f6e64d (RTL and flow), with the sign-off runs
of both levels on it. Flat timing uses both levels' netlists and the parasitics that sign-off
extracted at each corner.

Flat setup inside the slices
----------------------------

Flat timing missed setup by 0.021 ns on 12 slice endpoints (``u_fir_ctrl.next_elem`` to
``u_fir_ctrl.newest``), where the slice's own sign-off run gave +0.170 ns on the same path and
the same parasitics. Clock reconvergence pessimism was removed in both (0.362 ns flat), so the
shared clock path was not the cause. The data path itself was 0.16 ns slower flat, and every net
weighed a little more: the path's first net had 48.6 fF flat and 45.4 fF at sign-off.

.. code-block:: text

   flat (kit Liberty)      8  0.0486  0.3182  0.5754  3.9965 ^ u_slice2/u_fir_ctrl.next_elem[4]/Q
   sign-off                8  45.40   0.2988  0.5594  2.1573 ^ u_fir_ctrl.next_elem[4]/Q
   flat (platform copy)    8  0.0454  0.2986  0.5596  3.8967 ^ u_slice2/u_fir_ctrl.next_elem[4]/Q

Sign-off reads the open flow platform's copy of the cell Liberty (revision 0.1.3). The flow and
the flat script read the kit's revision 0.1.4, which gives input capacitance as a range whose
upper end the timer takes. With the platform's copy, the same path flat on the same parasitics
gives +0.169 ns. The flow and the flat script now read the platform's copy (commit ce539ed).

Hold on the top's outputs at the fast corner
--------------------------------------------

The flow gate missed hold by 0.009 ns at the fast corner on ``video_tuser[0]`` and
``pt_out_data[65]``, and flat timing by 0.018 ns, against their 0 ns minimum output delay. On the
new layout, with the platform's Liberty in the routed repair (hold margin 0.1 ns), the flow gate
gives +0.104 ns and flat timing with the sign-off parasitics +0.096 ns at the fast corner in both
modes. The pending rows ``flow_gate.sonar_rx.hold_fast``, ``flat_timing.func.fast.hold`` and
``flat_timing.scan.fast.hold`` are gone.

Static drop in the port strip
-----------------------------

See the record `port strip drop <strip_drop.rst>`_: the strip's upper VSS rail is tied to the
rail below at each strap's via stack. The top's sign-off run on the new layout passes its ir check.

Global routing
--------------

The new outline first overflowed global routing of the top by 126 edges: the 5 um halos crowded
the south row's read data at its pins, and the 10 um band between the slices and the south banks
crowded the slices' north pins. The top's halos went back to 10 um and the band to 20 um. The
gain SRAM's surroundings still overflowed after the clock tree (10 to 54 edges), mostly on
TopMetal1, whose few wires run on a wide pitch, so the top keeps nothing back on TopMetal1 and
less on Metal2 and Metal4. The slice keeps a tenth of Metal4; with less on Metal2 as well its
detailed routing left a spacing fault.

.. list-table::
   :header-rows: 1

   * - Level
     - Global route stage
     - Global route after the clock tree
     - Detailed routing
   * - ``sonar_rx``, first try on the new outline
     - 126
     - 843
     - 0 violations
   * - ``sonar_rx``, commit 4f6e64d
     - 3 (2 horizontal)
     - 11
     - 0 violations
   * - ``channel_slice``, commit 4f6e64d
     - 0
     - 2
     - 0 violations

Global routing of the top does not yet end without overflow. The remaining edges lie round the
gain SRAM at the west end of the logic channel and over the south bank row, one or two tracks
over their capacity, and detailed routing closes them.

Setup in the slice at sign-off
------------------------------

The slice's first sign-off run on the new layout missed setup by 0.165 ns on 15 endpoints,
``u_fir_ctrl.next_bank`` to ``u_fir_ctrl.newest[16]``, where the flow's routed repair, aimed at
0.1 ns, had ended at 0.000 ns. Sign-off scales the wires' capacitance by 1.12 at the slow corner.
One ``sg13g2_nand4_1`` on a long wire took 1.13 ns. With the repair aimed at 0.3 ns the slice's
slack check passes (commit d0f1b93).

Gate-level run from all ones
----------------------------

Sign-off's gate-level runs from an all-ones start fired ``queue_free`` at 4 ns in
``reset_min``, before the bench's first reset: the queue held a head that no push had made. The
check now starts at the sixteenth cycle, since the benches reset the block within ten (commit
4f6e64d). A first fix with a flag that only simulation reads was refused by sign-off's design
check (code outside synthesis that is not an assertion).

Top sign-off run
----------------

The whole sign-off run of ``sonar_rx`` on this layout (``--record``) passed every check that had
ended when the run was stopped, 26 groups in all: lock, design, size, placement, antenna, grid,
structure, crossings, equiv, parasitics, corners, electrical, slack (54 items), macros, clocks,
constrained, exceptions, sdc, bench, power, rtl, ir, coverage, routing, gatesim and mutants. The
KLayout DRC decks, LVS, levels, goals and record had not ended after 98 minutes, so the run has no
verdict, and its figures are not recorded in runs/signoff.csv. The goal on the die area will fail
(7.26 mm2 against 7), which ``signoff/pending`` lists.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 184 s
   PASS  ir           2 of 2 items passed, 862 s
   PASS  gatesim      20 of 20 items passed, 1011 s
   PASS  mutants      2 of 2 items passed, 1329 s

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass (db93201)
     - Now (4f6e64d)
   * - ``channel_slice`` sign-off
     - PASS, setup +0.170 ns, hold +0.126 ns
     - PASS (28 checks)
   * - flat setup, slow, sign-off parasitics
     - -0.021 ns
     - 0 violating endpoints in both modes
   * - flat hold, fast, sign-off parasitics
     - -0.018 ns
     - +0.096 ns (both modes)
   * - flow gate hold at the fast corner, top
     - -0.009 ns
     - +0.104 ns
   * - drop in the port strip (VSS)
     - 1.68%
     - ir check passes
   * - current density, worst share of the limit
     - 0.516 (top), 0.148 (slice)
     - 0.511 (top, Metal1), 0.132 (slice, Metal1)
   * - die area
     - 8.66 mm2
     - 7.26 mm2
