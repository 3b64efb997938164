Release 1.3
===========

Release 1.3 is commit 644b558: the design and flow of commit 235dc8f, the sign-off record file
written on its layouts (commit 7d5ab78) and a corrected comment in the lane gate wrapper. The
commits after it hold documents only. Since the second cut of
this release (commit 9aeaf6b, section Second cut):

* each lane of up to eight bits in the words of the four many-word latch stores has a clock gate
  of its own, so that no gated clock tree spans a whole store, and the slice's routing stage
  ends its global route without overflow (runs record lane gates);
* the top's repairs hold each share of a slice boundary path 0.1 ns inside the slice's budget;
* the flow gate judges the routing stage's global route overflow, and ``signoff/pending`` holds
  the top's 5 edges open;
* the bench has the run ``limits``, which drives the integrator sums to -32768 (runs record
  mutants);
* CI runs its checks as branches side by side, each level's mutant check in one of its own since
  commit 6c8259b.

Release run
-----------

``make signoff`` in a fresh clone of commit 644b558 with an empty ``build/``, at the default of 8
threads, beside a CI dry run. It took 1 hour 32 minutes. Its DEFs and GDS were byte for byte those of the
working build on which the record file was written.

.. code-block:: text

   SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS sonar_rx: 31 passed; not applicable: frozen, rebuilt, faults
   gate: OPEN flow_gate.sonar_rx.route_overflow        5 gcell edges over their adjusted capacity by 6 tracks at the routing stage's global route, 4 places in route_congestion.rpt (pending: ...)
   strict_antenna: PASS no marker in 31 categories
   signoff: every level and every own check passed

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``channel_slice``
     - ``sonar_rx``
   * - setup slack, slow corner
     - 0.000 ns (latch borrowing)
     - 0.000 ns (latch borrowing)
   * - hold slack, fast corner
     - +0.125 ns
     - +0.114 ns
   * - static drop, worst rail
     - 0.064% (VSS, 0.77 mV)
     - 0.154% (VDD, 1.85 mV, with each slice at its own run's power)
   * - power, typical corner, bench workload
     - 44.93 mW
     - 211.58 mW
   * - clock slew at register pins, typical corner
     - 73.0 ps
     - 77.7 ps
   * - DRC markers, KLayout decks
     - 0
     - 0
   * - mutants caught, all and control
     - 96.7% (29 of 30) and 85.0% (17 of 20)
     - 90.0% (27 of 30) and 80.0% (16 of 20)
   * - bench coverage, lines and branches
     - 99.62% and 99.08%
     - 98.62% and 97.85%
   * - cell area (placed, with spares)
     - 555,489 um2
     - 591,239 um2
   * - die area
     - 1.134 mm2 (810.72 x 1,398.60 um)
     - 6.959 mm2 (3,311.04 x 2,101.68 um)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan, both levels
     - pass; utilization 66.9% in the slice and 60.2% in the top's free core
   * - scan shift
     - pass: 4 chains of the slice, 20 chains of the top with its slices
   * - four-state reset
     - pass: every control output known after reset
   * - flow gate, both levels, slow and fast
     - pass in the slice; at the top every item passes but ``route_overflow`` (5 edges, 6 tracks),
       which ``signoff/pending`` holds open
   * - flat timing, flow extraction
     - pass in both modes at both corners; worst hold +0.254 ns slow, +0.104 ns fast
   * - flat timing, sign-off parasitics
     - pass in both modes at both corners; worst hold +0.250 ns slow, +0.063 ns fast
   * - slice budgets
     - pass: every margin at least 0.230 ns late and 0.076 ns early; slice clocks within 0.05 ns
       of their facing registers
   * - setup margins
     - pass: 0.075 ns in the slice alone, 0.293 ns at the top alone, 0.148 ns flat
   * - current density
     - pass: 0.351 of the limit at the top (Metal1), 0.237 in the slice
   * - stricter antenna reading, top's merged GDS
     - pass: no marker in 31 categories

Excerpts
--------

.. code-block:: text

   slew/func/slow_1p08V_125C pass 0 pins over; worst u_regs.rdata[11]$_DFF_PN0_/D 2.254 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C pass 0 pins over; worst max_cap10268/X 284.7 fF (at most 300)
   drop/VDD pass 0.15425 % (at most 1.5), 1.85 mV at port_pt_out_data_82_7513 (3305.83, 1867.6)
   flat_timing: func fast WNS -0.000 ns, TNS 0.000 ns, worst hold 0.104 ns, violating endpoints 0 setup 0 hold
   flat_timing: func fast WNS -0.000 ns, TNS 0.000 ns, worst hold 0.063 ns, violating endpoints 0 setup 0 hold  (sign-off's parasitics)
   slice_budgets: func slow 840 budgets compared, 0 groups missed and not listed, 4 s
   elem_*       u_slice2      0.230  func slow elem_data[3]            0.136  func slow elem_valid
   scan_in      u_slice0      1.895  func slow scan_in[3]              0.076  func fast scan_in[1]
   setup_margins: sonar_rx func slow: worst 0.293 ns at u_regs.rdata[24]$_DFF_PN0_/D (sonar_clk), largest borrow 1.939 of 3.654 ns in u_regs.g_coef*
   setup_margins: flat func slow: worst 0.148 ns at u_slice3/u_lane0.product_qq_low[23]$_DFF_P_/D (sonar_clk)
   current_density: Metal1       0.3507  VSS (1913.570, 1825.740) to (1913.620, 1825.445), 0.0912 mA over 0.26 um

Clock arrivals at each slice's registers and at the top registers that face them, func, in ns
(``build/slice_budgets/clock_func_CORNER.tsv``):

.. code-block:: text

   corner  slice     slice_registers  facing_registers  difference
   slow    u_slice0  3.100            3.100             -0.000
   slow    u_slice1  3.102            3.055             +0.046
   slow    u_slice2  3.100            3.084             +0.016
   slow    u_slice3  3.100            3.052             +0.048
   fast    u_slice0  1.349            1.330             +0.018
   fast    u_slice1  1.350            1.301             +0.049
   fast    u_slice2  1.349            1.302             +0.047
   fast    u_slice3  1.349            1.314             +0.035

Setup margins without the latch data pins, and each store's largest borrow, func at the slow
corner (``make setup-margins``; integration notes, section Setup margins):

.. list-table::
   :header-rows: 1

   * - Run
     - Worst slack (ns)
     - Largest borrow
     - Worst path out of a store (ns)
   * - ``channel_slice`` alone
     - 0.075 (``scan_out[0]``)
     - 1.748 of 3.602 ns (49%), working coefficients
     - 0.362, dump store
   * - ``sonar_rx`` alone
     - 0.293 (``u_regs.rdata[24]``)
     - 1.939 of 3.654 ns (53%), coefficient copy
     - 0.293, coefficient copy
   * - flat
     - 0.148 (``u_slice3/u_lane0.product_qq_low[23]``)
     - 1.939 of 3.654 ns (53%), coefficient copy; 52% in the slices' working coefficients
     - 0.189, slice 0's dump store

Spare cells (``make spare-lists``): 468 in 26 clusters in the slice (6,793 um2, 1.33% of its 35,190
cells other than fill), 396 in 22 clusters at the top (5,748 um2, 1.35% of 29,390).

The layout tool's estimate of nets ahead of set or reset pins that switching neighbours could flip
(found, then left with the worst share of the supply), from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``channel_slice``
     - ``sonar_rx``
   * - placement
     - 1, 0
     - 14, 1 (0.63)
   * - clock tree
     - none found
     - 3, 1 (0.63)
   * - routed repair
     - 3, 0
     - 21, 2 (0.68)

The second cut left none at its routed repairs (20 found at the top, 2 in the slice). The two nets
left at the top are long branches of the top's reset that repair strung from buffers (runs record
lane gates). No crosstalk analysis is run.

CI
--

A dry run of ``.ci/run`` in a fresh clone of commit 644b558, with an empty ``HOME`` and only the
tool paths in the environment, passed in 48 minutes 46 seconds beside the release run
(``ci: every check passed or is listed in signoff/pending``), with CI in three branches side by
side. The layout branch, with every own check's broken case (``gate-overflow-bad`` included), had
ended within about 25 minutes; the function branches set the time, since their mutant checks
(2,304 s in the slice and 2,769 s at the top under the release run's load) followed the bench and
coverage checks.

Commit 6c8259b runs each level's mutant check as a branch of its own, and changes nothing that
``make signoff`` builds or runs. Its dry run, alone on the machine, passed in 28 minutes 47
seconds: the slice's mutant check took 1,334 s and the top's 1,724 s, and they caught the same
mutants as the release run.

Second cut
----------

The second cut of release 1.3 was commit 9aeaf6b, with the design and flow of commit 672c97d.
No release run from a clean checkout was made of it. The release run of the commit before it
(3d4a6fa) passed the slice (29 checks) and failed the top on one tile bank SRAM pin over its slew
limit and a stale figure in the record file, which commit 672c97d mended; on the working build of
672c97d the top gave SIGNOFF PASS (30 checks) and every own check passed with ``signoff/pending``
empty. Its routing stage's global route ended with 9 edges in the slice and 8 at the top, the
coefficient words borrowed 63% of their window, and the top's drop and current density peaked
beside the west port buffers at 0.556% and 0.686 of the Metal1 limit; on this release's layout
they read 0.154% and 0.351, at other places, and the cause of the earlier peak was not traced.
A CI dry run of 672c97d passed in 58 minutes 41 seconds. The full record of that cut is this file
as of commit cd03dba.

First cut
---------

The first cut of release 1.3 was commit d8e32ae with the record file of commit 3feed15. Its release
run (97 minutes) gave SIGNOFF PASS for both levels, and its own checks held three misses open
through ``signoff/pending``: slice 3's scan chain output against its functional budget
(-0.114 ns) and flat setup at the end of that chain on the flow's extraction (-0.052 ns, the same
path read without the latch data pins). Its top's coefficient words borrowed 3.807 of 3.854 ns
from the reset. The full record of that cut is this file as of commit 08b6751.
