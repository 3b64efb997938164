Release 1.3
===========

Release 1.3 is commit 9aeaf6b: the design and flow of commit 672c97d with the sign-off record
file written on its layout. The commits after it hold documents only. Since the first cut of
this release (commit d8e32ae, section First cut), the latch words with a clear take it on the
latch cell's own reset pin (runs record latch clear), the top's repair after the clock tree changes failing paths only, the routed
repair reads sign-off's scaled capacitance from its start and sizes up the drivers of pins over
their slew limit there, and the top's coefficient words keep a site free beside each latch (runs
record slice boundary). The three misses that the first cut listed as pending are met, and
``signoff/pending`` is empty.

No release run of ``make signoff`` from a clean checkout was made of commit 672c97d. The release
run of the commit before it is given first, since its failures led to the last fix; the sign-off
runs and own checks of commit 672c97d were then made on the working build.

Release run of commit 3d4a6fa
-----------------------------

``make signoff`` in a fresh clone of commit 3d4a6fa with an empty ``build/``, at the default of
8 threads, beside the first CI dry run. Its DEFs and GDS were byte for byte those of the working
build. It ran 90 minutes before it was stopped (below).

.. code-block:: text

   SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   FAIL  electrical   17 of 19 items passed, 136 s
   FAIL  record       17 of 18 items passed, 0 s
   SIGNOFF FAIL sonar_rx (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, faults

The electrical items were the slew at one tile bank SRAM pin, at the slow corner in both modes:

.. code-block:: text

   slew/func/slow_1p08V_125C 1 pins over; worst u_bank0.u_sram.u_macro/A_MEN 0.6257 ns (at most 0.5952)

A buf_2 drove that pin over 340 um of wire. The routed repair's rounds on the slow corner's
scaled capacitance sized up drivers over their load limit only, and the flow's own timer on the
same extraction read the pin at 0.635 ns. Commit 672c97d has the rounds size up the driver of
every pin over its slew limit as well: the round took the buffer to buf_4 (0.33 ns at the pin),
resized six other drivers over their load limit, and left the slice byte for byte as it was.

The record item was the top's count of timed endpoints, 30,929 against 28,325 in the record
file. The figure checks run with ``--record`` for the top had left out ``constrained``, which
gives that count, so the file kept the count of commit d8e32ae. The top's whole sign-off run of
commit 672c97d below wrote every figure again.

The own checks of that run passed as far as it went: floorplan and scan, scan shift, four-state,
flow gate, flat timing on both parasitics, setup margins, slice budgets and current density. The
run was stopped in the stricter antenna check once the fix was made.

Sign-off of commit 672c97d
--------------------------

The slice's layout of commit 672c97d is byte for byte that of commit 3d4a6fa, whose whole
sign-off run on the working build passed (with ``--record``, so its record check was not
compared); the release run of 3d4a6fa above passed it again with the record compared. The top's
whole sign-off run was made on the working build of commit 672c97d with ``--record``.

.. code-block:: text

   SIGNOFF PASS channel_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS sonar_rx: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``channel_slice``
     - ``sonar_rx``
   * - setup slack, slow corner
     - 0.000 ns (latch borrowing)
     - 0.000 ns (latch borrowing)
   * - hold slack, fast corner
     - +0.119 ns
     - +0.098 ns
   * - static drop, worst rail
     - 0.069%
     - 0.556% (6.68 mV at the west edge's port buffers, with each slice at its own run's power)
   * - power, typical corner, bench workload
     - 43.26 mW
     - 206.26 mW
   * - clock slew at register pins, typical corner
     - 75.6 ps
     - 109.6 ps
   * - DRC markers, KLayout decks
     - 0
     - 0 (2,546 s)
   * - mutants caught, all and control
     - 100% (30 of 30) and 75.0% (15 of 20)
     - 86.7% (26 of 30) and 70.0% (14 of 20)
   * - bench coverage, lines and branches
     - 99.62% and 99.08%
     - 98.62% and 97.85%
   * - cell area (placed, with spares)
     - 543,783 um2
     - 614,545 um2
   * - die area
     - 1.134 mm2 (810.72 x 1,398.60 um)
     - 6.959 mm2 (3,311.04 x 2,101.68 um)

Own checks
----------

``make`` on the working build of commit 672c97d:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan, both levels
     - pass; utilization 65.2% in the slice and 60.0% in the top's free core
   * - scan shift
     - pass: 4 chains of the slice, 20 chains of the top with its slices
   * - four-state reset
     - pass: every control output known after reset
   * - flow gate, both levels, slow and fast
     - pass, the wire rule on every clock net above the leaves and every reset net included
   * - flat timing, flow extraction
     - pass in both modes at both corners; worst hold +0.276 ns slow, +0.095 ns fast
   * - flat timing, sign-off parasitics
     - pass in both modes at both corners; worst hold +0.271 ns slow, +0.093 ns fast
   * - slice budgets
     - pass: every margin at least 0.264 ns late and 0.086 ns early; slice 3's scan chain outputs
       1.016 ns; slice clocks within 0.15 ns of their facing registers
   * - setup margins
     - pass: 0.046 ns in the slice alone, 0.151 ns at the top alone, 0.141 ns flat; the top's
       coefficient words borrow 2.299 of 3.625 ns
   * - current density
     - pass: 0.686 of the limit at the top (Metal1, VSS beside the west port buffers), 0.159 in
       the slice
   * - stricter antenna reading, top's merged GDS
     - pass: no marker in 31 rules (1,639 s)

Excerpts
--------

The top's electrical check after the fix, and the drop:

.. code-block:: text

   slew/func/slow_1p08V_125C 0 pins over; worst u_bank2.u_sram.u_macro/A_ADDR[2] 0.3733 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C 0 pins over; worst u_gain_ctrl.u_sram.u_macro/A_DOUT[29] 49.99 fF (at most 64)
   0.55633 % (at most 1.5), 6.68 mV at port_pt_in_data_48_7645 (4.871, 1867.6)

Flat timing on the flow's extraction and on sign-off's parasitics (``make flat-timing``,
``make flat-timing-signoff``), the slice budgets and the setup margins:

.. code-block:: text

   flat_timing: func slow WNS -0.000 ns, TNS 0.000 ns, worst hold 0.277 ns, violating endpoints 0 setup 0 hold
   flat_timing: func fast WNS -0.000 ns, TNS 0.000 ns, worst hold 0.095 ns, violating endpoints 0 setup 0 hold
   flat_timing: func fast WNS -0.000 ns, TNS 0.000 ns, worst hold 0.093 ns, violating endpoints 0 setup 0 hold  (sign-off's parasitics)
   slice_budgets: func slow 840 budgets compared, 0 groups missed and not listed, 11 s
   scan_out     u_slice3      1.016  func slow scan_out[0]             0.646  func fast scan_out[3]
   setup_margins: channel_slice func slow: worst 0.046 ns at g_lane1.u_lane1.sum_re[22]$_DFF_P_/SCD (sonar_clk)
   setup_margins: sonar_rx func slow: worst 0.151 ns at u_gain1.acc_i[19]$_DFF_P_/D (sonar_clk), largest borrow 2.299 of 3.625 ns in u_regs.g_coef*
   setup_margins: flat func slow: worst 0.141 ns at u_slice1/u_lane0.product_rr_high[23]$_DFF_P_/D (sonar_clk)

The drop and the current density both peak beside the port buffers of the pass-through inputs
on the west edge, 0.556% and 0.686 of the Metal1 limit, against 0.186% and 0.411 on the first
cut. Both stay inside their limits; the cause of the rise was not traced.

Clock arrivals at each slice's registers and at the top registers that face them, func, in ns
(``build/slice_budgets/clock_func_CORNER.tsv``):

.. code-block:: text

   corner  slice     slice_registers  facing_registers  difference
   slow    u_slice0  2.703            2.640             +0.063
   slow    u_slice1  2.705            2.788             -0.083
   slow    u_slice2  2.705            2.687             +0.018
   slow    u_slice3  2.705            2.562             +0.143
   fast    u_slice0  1.245            1.200             +0.045
   fast    u_slice1  1.246            1.252             -0.006
   fast    u_slice2  1.246            1.230             +0.016
   fast    u_slice3  1.246            1.199             +0.047

Spare cells (``make spare-lists``): 468 in 26 clusters in the slice (6,793 um2, 1.34% of its cells
other than fill), 396 in 22 clusters at the top (5,748 um2, 1.28%).

The routed repairs find 20 nets at the top and 2 in the slice ahead of set or reset pins that
switching neighbours could flip, and leave none (no ``RSZ-9971`` line in either ``7_eco.log``);
the first cut left five at the top, the worst by 0.71 of the supply.

CI
--

A first dry run of ``.ci/run`` in a fresh clone of commit a6888e1, whose build inputs were those
of 3d4a6fa, with an empty ``HOME`` and only the tool paths in the environment, failed after 78
minutes at the bench at one, two and three MAC lanes: every run read its latch cells as zero,
because the kit's latch model loses its delayed reset in that simulator (runs record latch
clear). Commit 3ef7ed4 gives that bench own models of the three kit cells that the RTL places,
and ``make lanes`` then passed at all three lane counts.

A second dry run, in a fresh clone of commit 672c97d, passed in 58 minutes 41 seconds beside the
top's sign-off run and the own checks (``ci: every check passed or is listed in signoff/pending``,
with ``signoff/pending`` empty). It includes ``make slice-constraints-check``,
``slice-constraints-bad``, ``setup-margins-bad`` and ``gate-rule-bad``, each refusing its broken
case. The sign-off bench's three-fold slowdown with the kit latch cells puts CI about half an hour
over the 30 minutes that it aims at.

First cut
---------

The first cut of release 1.3 was commit d8e32ae with the record file of commit 3feed15. Its release
run (97 minutes) gave SIGNOFF PASS for both levels, and its own checks held three misses open
through ``signoff/pending``: slice 3's scan chain output against its functional budget
(-0.114 ns) and flat setup at the end of that chain on the flow's extraction (-0.052 ns, the same
path read without the latch data pins). Its top's coefficient words borrowed 3.807 of 3.854 ns
from the reset. The full record of that cut is this file as of commit 08b6751.
