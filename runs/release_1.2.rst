Release 1.2
===========

Release 1.2 is commit 362a21e. Its RTL is that of commit a06165f, frozen again after the fourth
area attempt (runs record area recovery, section Fourth attempt), with the bench of commit
2db432d and the layout flow of commit d4c37c8, whose only change from release 1.1 is the top's
core margin of one row. Both levels were laid out again, since the slice is 68 um shorter.

The release run was ``make signoff`` in a fresh clone of commit 362a21e with an empty ``build/``,
at the default of 8 threads, beside the CI dry run below. It took 85 minutes (1,080 s of it the
stricter antenna check) and ended with ``signoff: every level and every own check passed``. The
GDS and DEF of both levels that it built are byte for byte those of the working build on which the
records of the fourth attempt were taken.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS sonar_rx: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are signed off. The top's goals (die area 6.96 mm2 at most 7, aspect 1.575 within
1.3 to 1.6, throughput) and its levels check, which needs the slice's own SIGNOFF PASS, passed,
as did DRC (2,316 s of KLayout decks at the top), LVS, electrical and the record check.
``signoff/pending`` no longer exists.

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - Figure
     - ``channel_slice``
     - ``sonar_rx``
   * - setup slack, slow corner
     - 0.000 ns (latch borrowing)
     - 0.000 ns (latch borrowing)
   * - hold slack, fast corner
     - +0.130 ns
     - +0.107 ns
   * - static drop, worst rail
     - 0.056%
     - 0.161% (with each slice at its own run's power)
   * - power, typical corner, bench workload
     - 43.54 mW
     - 206.92 mW
   * - clock slew at register pins, typical corner
     - 93.5 ps
     - 86.2 ps
   * - DRC markers, KLayout decks
     - 0
     - 0
   * - mutants caught, all and control
     - 100% and 75.0%
     - 86.7% and 70.0%
   * - bench coverage, lines and branches
     - 99.62% and 99.08%
     - 98.62% and 97.85%
   * - die area
     - 1.134 mm2 (810.72 x 1,398.60 um)
     - 6.959 mm2 (3,311.04 x 2,101.68 um)
   * - cells over all levels (logic cells)
     - 28,815
     - 132,544

Against release 1.1 the slice lost 36,206 um2 of placed cells (574,934 to 538,728 um2) and
2.3 mW, and the top's die 0.30 mm2.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan, both levels
     - every item passes, the die area included (6.96 mm2, at most 7)
   * - scan shift
     - pass: 4 chains of the slice (583 shift cycles), 20 chains of the top with its slices (1,670)
   * - four-state reset
     - pass: every control output known after reset
   * - flow gate, both levels, slow and fast
     - pass; top hold +0.107 ns and slice hold +0.141 ns at the fast corner
   * - flat timing, flow extraction
     - pass in both modes at both corners; worst hold +0.333 ns (slow), +0.129 ns (fast)
   * - flat timing, sign-off parasitics
     - pass in both modes at both corners (excerpt below)
   * - slice budgets
     - pass: the slice meets the derived constraints in both modes at both corners; the closing
       budgets miss at some positions, as the integration notes list
   * - current density
     - pass: 0.333 of the limit at the top (Metal1), 0.145 in the slice
   * - stricter antenna reading, top's merged GDS
     - pass: no marker in its 31 rules (1,080 s)

Flat timing across both levels
------------------------------

``make flat-timing-signoff`` reads both levels' netlists and the parasitics that the two sign-off
runs extracted at each corner, with one session for each mode and corner. The excerpt is from the
func mode:

.. code-block:: text

   flat_timing: PASS flat_timing.func.slow.setup        WNS -0.000 ns, TNS 0.000 ns, 0 violating endpoints
   flat_timing: PASS flat_timing.func.slow.hold         worst 0.374 ns, total 0.000 ns, 0 violating endpoints
   flat_timing: PASS flat_timing.func.slow.parasitics   0 unannotated nets
   flat_timing: PASS flat_timing.func.fast.setup        WNS -0.000 ns, TNS 0.000 ns, 0 violating endpoints
   flat_timing: PASS flat_timing.func.fast.hold         worst 0.124 ns, total 0.000 ns, 0 violating endpoints
   flat_timing: PASS flat_timing.func.fast.parasitics   0 unannotated nets

The worst setup slack reads 0 because latch words borrow time; the first asynchronous path of the
slow report, the sonar reset's release into bank 7's address registers, has 0.502 ns to spare.
Scan mode gives the same setup result and the same worst hold.

Flat timing also notes that slice 2's port registers are clocked 0.377 ns before the top's link
registers at the slow corner, more than the 0.3 ns that the slice budgets allow between the
trees (integration notes, section Clock tree plan). Setup and hold are met on those paths.

CI
--

A dry run of ``.ci/run`` in a second fresh clone of commit 362a21e, with an empty ``HOME`` and
only the tool paths in the environment, passed in 35 minutes 19 seconds beside the release run
(``ci: every check passed or is listed in signoff/pending``). It includes the new
``make output-hold-bad``, which saw all three of the slice's new assertions fire on its broken
copy.
