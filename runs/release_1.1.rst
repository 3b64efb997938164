Release 1.1
===========

Release 1.1 is commit 02ce4c6. Its RTL is that frozen at commit 4f6e64d, and its layout flow that
of commit c13cea2, which adds rounds on the slow corner's capacitance to the routed repair of
release 1.0 (runs record closure, section Loads and setup on the slow corner's capacitance); the
slice's layout is that of release 1.0, byte for byte. Commit b54550d after it changes a comment in
the routed repair's script and one figure of the closure record; the top built from it is byte for
byte the same.

The release run was ``make signoff`` in a fresh clone of commit 02ce4c6 with an empty ``build/``,
at the default of 8 threads, beside the CI dry run below. It took 84 minutes (1,220 s of it the
stricter antenna check) and ended with ``signoff: every level and every own check passed``. The
GDS and DEF of both levels that it built are byte for byte those of the working build on which
the figures of the README were taken.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 7.2614e+06 (at most 7e+06) [open: 7.26 mm2 against 7, ...]
   SIGNOFF OPEN sonar_rx (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

``sonar_rx`` is not signed off. Its one open item is the die area, 7.26 mm2 against 7 mm2, after
three attempts at the area (runs record area recovery), in ``signoff/pending``. Every other check
of both levels passed, DRC (2,017 s of KLayout decks at the top), LVS, electrical and the record
check included.

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - Figure
     - ``channel_slice``
     - ``sonar_rx``
   * - setup slack, slow corner
     - 0.000 ns (latch borrowing)
     - 0.000 ns (latch borrowing)
   * - hold slack, fast corner
     - +0.120 ns
     - +0.113 ns
   * - static drop, worst rail
     - 0.064%
     - 0.164% (with each slice at its own run's power)
   * - power, typical corner, bench workload
     - 45.84 mW
     - 215.68 mW
   * - clock slew at register pins, typical corner
     - 91.4 ps
     - 106.0 ps
   * - DRC markers, KLayout decks
     - 0
     - 0
   * - mutants caught, all and control
     - 96.7% and 80.0%
     - 86.7% and 75.0%
   * - bench coverage, lines and branches
     - 99.64% and 99.12%
     - 98.65% and 97.88%
   * - die area
     - 1.189 mm2
     - 7.261 mm2
   * - cells over all levels
     - 29,480
     - 135,175

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan, both levels
     - every item passes but ``check_floorplan.sonar_rx.die_area`` (open, pending)
   * - scan shift
     - pass: 4 chains of the slice, 20 chains of the top with its slices
   * - four-state reset
     - pass: every control output known after reset
   * - flow gate, both levels, slow and fast
     - pass; top hold +0.102 ns at the fast corner
   * - flat timing, flow extraction
     - pass in both modes at both corners; worst hold +0.327 ns (slow), +0.087 ns (fast)
   * - flat timing, sign-off parasitics
     - pass in both modes at both corners (excerpt below)
   * - slice budgets
     - pass: the slice meets the derived constraints in both modes at both corners; the closing
       budgets miss at some positions, as the integration notes list
   * - current density
     - pass: 0.331 of the limit at the top (Metal1), 0.132 in the slice
   * - stricter antenna reading, top's merged GDS
     - pass: no marker in its 31 rules (1,220 s)

Flat timing across both levels
------------------------------

``make flat-timing-signoff`` reads both levels' netlists and the parasitics that the two sign-off
runs extracted at each corner, with one session for each mode and corner. The excerpt is from the
func mode:

.. code-block:: text

   flat_timing: PASS flat_timing.func.slow.setup        WNS -0.000 ns, TNS 0.000 ns, 0 violating endpoints
   flat_timing: PASS flat_timing.func.slow.hold         worst 0.363 ns, total 0.000 ns, 0 violating endpoints
   flat_timing: PASS flat_timing.func.slow.parasitics   0 unannotated nets
   flat_timing: PASS flat_timing.func.fast.setup        WNS -0.000 ns, TNS 0.000 ns, 0 violating endpoints
   flat_timing: PASS flat_timing.func.fast.hold         worst 0.074 ns, total 0.000 ns, 0 violating endpoints
   flat_timing: PASS flat_timing.func.fast.parasitics   0 unannotated nets

The worst setup slack reads 0 because latch words borrow time; the first asynchronous path of the
slow report, the sonar reset's release into bank 7's address registers, has 1.135 ns to spare.
Scan mode gives the same setup result and worst hold +0.363 ns (slow) and +0.073 ns (fast).

CI
--

A dry run of ``.ci/run`` in a second fresh clone of commit 02ce4c6, with an empty ``HOME`` and
only the tool paths in its environment, passed in 45 minutes 39 seconds beside the release run:
``ci: every check passed or is listed in signoff/pending``. Commit a47b64e, after the release, runs
the bench at one, two and three MAC lanes side by side; a dry run of it, alone on the machine,
passed in 30 minutes 25 seconds.

Not done
--------

The top's own abstract and timing views (``sonar_rx.lef``, ``sonar_rx_*.lib``) are built but no
tool read them in this run. Global routing of the top still leaves 8 edges one track over the
tracks kept back in the routing stage's own pass, which detailed routing closes. No crosstalk
analysis was run.
