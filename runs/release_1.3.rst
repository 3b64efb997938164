Release 1.3
===========

Release 1.3 is commit d8e32ae with the sign-off record file of commit 3feed15. Its RTL is that of
release 1.2 (commit a06165f). The slice has one constraint set, written from a budget table and
read by its sign-off; the top is held to it at the four positions; the slices' clock and reset
branches are built alike; clock nets above the leaves and asynchronous reset nets carry a wire
rule; both levels carry spare cells; and ``make setup-margins`` reports the margins that latch
borrowing hides (runs records slice boundary and wire rules).

The release run was ``make signoff`` in a fresh clone of commit d8e32ae with an empty ``build/``,
at the default of 8 threads. Its DEFs and GDS are byte for byte those of the working build. The
record file of release 1.2 no longer matched the new layout, so while the run went on, the figure
checks were run with ``--record`` on the run's own build in the same checkout (the top's power
once the slice's run had passed, since it counts each slice at its own run's power), before either
level's record check read the file; that file is commit 3feed15, and no other file of the
checkout changed. It took 97 minutes, beside the CI dry run below.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS sonar_rx: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - Figure
     - ``channel_slice``
     - ``sonar_rx``
   * - setup slack, slow corner
     - 0.000 ns (latch borrowing)
     - 0.000 ns (latch borrowing)
   * - hold slack, fast corner
     - +0.122 ns
     - +0.095 ns
   * - static drop, worst rail
     - 0.068%
     - 0.186% (with each slice at its own run's power)
   * - power, typical corner, bench workload
     - 43.17 mW
     - 205.61 mW
   * - clock slew at register pins, typical corner
     - 106.8 ps
     - 134.4 ps
   * - DRC markers, KLayout decks
     - 0
     - 0 (862 rules, 2,544 s)
   * - mutants caught, all and control
     - 100% (30 of 30) and 75.0% (15 of 20)
     - 86.7% (26 of 30) and 70.0% (14 of 20)
   * - bench coverage, lines and branches
     - 99.62% and 99.08%
     - 98.62% and 97.85%
   * - cell area (placed, with spares)
     - 545,844 um2
     - 596,455 um2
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
     - pass, with the new items ``outline`` (both dies at their fixed size) and ``spares``;
       utilization 65.6% in the slice and 59.7% in the top's free core
   * - scan shift
     - pass: 4 chains of the slice, 20 chains of the top with its slices
   * - four-state reset
     - pass: every control output known after reset
   * - flow gate, both levels, slow and fast
     - pass, the wire rule on every clock net above the leaves and every reset net included
   * - flat timing, flow extraction
     - open: setup -0.052 ns at ``scan_out[13]`` in func at the slow corner (pending); scan mode
       and the fast corner met; worst hold +0.310 ns slow, +0.079 ns fast
   * - flat timing, sign-off parasitics
     - pass in both modes at both corners; worst hold +0.325 ns slow, +0.086 ns fast
   * - slice budgets
     - open: every margin at every position at least 0.095 ns but slice 3's ``scan_out`` in func,
       -0.114 ns (pending); slice clocks within 0.06 ns of their facing registers
   * - setup margins
     - pass with the flat func run held open: 0.007 ns in the slice alone, 0.017 ns at the top
       alone, -0.052 ns flat (pending); the top's coefficient words borrow 3.807 of 3.854 ns
   * - current density
     - pass: 0.411 of the limit at the top (Metal1), 0.209 in the slice
   * - stricter antenna reading, top's merged GDS
     - pass: no marker in 31 rules (1,259 s)

The run ended with ``signoff: every level and every own check passed``; the own checks count a miss that ``signoff/pending`` lists as open, not as passed.

Excerpts
--------

Flat timing on sign-off's parasitics (``make flat-timing-signoff``) and on the flow's extraction:

.. code-block:: text

   flat_timing: func slow WNS -0.000 ns, TNS 0.000 ns, worst hold 0.325 ns, violating endpoints 0 setup 0 hold
   flat_timing: func fast WNS -0.000 ns, TNS 0.000 ns, worst hold 0.086 ns, violating endpoints 0 setup 0 hold
   flat_timing: OPEN flat_timing.flow.func.slow.setup   WNS -0.052 ns, TNS -0.052 ns, 1 violating endpoints

The slice budgets and the setup margins:

.. code-block:: text

   slice_budgets: OPEN func slow u_slice3 scan_out late at scan_out[1], margin -0.114 ns
   setup_margins: channel_slice func slow: worst 0.007 ns at g_lane1.u_lane1.product_qq_high[21]$_DFF_P_/D (sonar_clk)
   setup_margins: sonar_rx func slow: worst 0.017 ns at scan_out[13] (sonar_clk), largest borrow 3.807 of 3.854 ns in u_regs.g_coef*
   setup_margins: flat func slow: worst -0.052 ns at scan_out[13] (sonar_clk)

Clock arrivals at each slice's registers and at the top registers that face them, func, in ns
(``build/slice_budgets/clock_func_CORNER.tsv``):

.. code-block:: text

   corner  slice     slice_registers  facing_registers  difference
   slow    u_slice0  2.791            2.831             -0.040
   slow    u_slice1  2.793            2.736             +0.057
   slow    u_slice2  2.789            2.846             -0.057
   slow    u_slice3  2.789            2.820             -0.031
   fast    u_slice0  1.226            1.221             +0.005
   fast    u_slice1  1.227            1.185             +0.042
   fast    u_slice2  1.225            1.212             +0.013
   fast    u_slice3  1.225            1.214             +0.011

Spare cells (``make spare-lists``): 468 in 26 clusters in the slice (6,793 um2, 1.33% of its cells
other than fill), 396 in 22 clusters at the top (5,748 um2, 1.34%).

The routed repair's flip warnings on the final top (``build/sonar_rx/7_eco.log``); the slice's
routed repair finds three such nets and leaves none:

.. code-block:: text

   [INFO RSZ-9970] Found 14 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.
   [WARNING RSZ-9971] Switching neighbours could flip 5 net(s) ahead of set or reset pins: net4538 may move by 0.71 of the supply.

On release 1.2 the same repair left three nets, the worst by 0.67 of the supply.

CI
--

A dry run of ``.ci/run`` in a fresh clone of commit 7141fe8, whose build inputs are those of
d8e32ae, with an empty ``HOME`` and only the tool paths in the environment, passed in 39 minutes
58 seconds beside the release run (``ci: every check passed or is listed in signoff/pending``). It
includes ``make slice-constraints-check``, ``slice-constraints-bad``, ``setup-margins-bad`` and
``gate-rule-bad``, each refusing its broken case.
