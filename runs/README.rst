Runs
====

Each run that decided something has a record here. The table gives the figures at the last
stage that each run reached, at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty, ideal clocks before the clock tree. Hold is the worst hold slack
in functional mode. Overflow is the global router's count of overfull edges. DRC is the
count of markers that the router's checker leaves, or that the kit's KLayout decks find where a
sign-off run reached them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `trial synthesis <trial_synthesis.rst>`_
     - a3f2b71
     - ``channel_slice``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 591,688
   * - `trial placement <trial_placement.rst>`_
     - e381299
     - ``channel_slice``
     - placement
     - +0.27
     - 0
     - -0.69
     - 183,582 (trial global route)
     - not run
     - 705,891
   * - `trial placement <trial_placement.rst>`_
     - e381299
     - ``sonar_rx``
     - placement
     - +0.10
     - 0
     - -0.68
     - 9 (trial global route)
     - not run
     - 662,227
   * - `chain order <chain_order.rst>`_
     - 0c6fca3
     - ``channel_slice``
     - global route
     - +0.29
     - 0
     - -0.66
     - 0
     - not run
     - 705,891
   * - `chain order <chain_order.rst>`_
     - 0c6fca3
     - ``sonar_rx``
     - global route
     - 0.00
     - 0
     - -0.68
     - 17
     - not run
     - 662,555
   * - `slice back end <slice_back_end.rst>`_
     - 8cbae53
     - ``channel_slice``
     - ECO, sign-off timing
     - +0.27
     - 0
     - +0.12 (fast)
     - 0
     - 0
     - 762,716
   * - `top back end <top_back_end.rst>`_
     - 3c916f1
     - ``sonar_rx``
     - ECO, sign-off timing
     - +0.01
     - 0
     - +0.13 (fast)
     - 0
     - 0
     - 749,717
   * - `slice sign-off <slice_signoff.rst>`_
     - 8cbae53
     - ``channel_slice``
     - whole sign-off run
     - +0.265
     - 0
     - +0.122 (fast)
     - 0
     - 0 (KLayout deck)
     - 762,716
   * - `slice sign-off <slice_signoff.rst>`_
     - db93201
     - ``channel_slice``
     - whole sign-off run
     - +0.170
     - 0
     - +0.126 (fast)
     - 0
     - 0 (KLayout deck)
     - 763,449
   * - `top sign-off <top_signoff.rst>`_
     - bdbb18e
     - ``sonar_rx``
     - whole sign-off run (DRC stopped)
     - -0.452
     - -4.244
     - met
     - 1
     - 0 (router)
     - 
   * - `top sign-off <top_signoff.rst>`_
     - db93201
     - ``sonar_rx``
     - whole sign-off run
     - +0.288
     - 0
     - +0.124 (fast)
     - 2 (3 in routing)
     - 0 (KLayout deck)
     - 706,018
   * - `port strip drop <strip_drop.rst>`_
     - fa6ea4a
     - ``sonar_rx``
     - routed repair, sign-off ir check
     - +0.054
     - 0
     - +0.076 (fast)
     - 1 (3 in routing)
     - 0 (router)
     - 
   * - `area recovery <area_recovery.rst>`_
     - 32ee543
     - ``channel_slice``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 532,644
   * - `area recovery <area_recovery.rst>`_
     - 32ee543
     - ``sonar_rx``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 470,837
   * - `closure <closure.rst>`_
     - 4f6e64d
     - ``channel_slice``
     - sign-off
     - met
     - 0
     - met
     - 0 (2 after the clock tree)
     - 0
     - 534,435
   * - `closure <closure.rst>`_
     - 4f6e64d
     - ``sonar_rx``
     - sign-off
     - met
     - 0
     - met
     - 3 (11 after the clock tree)
     - see the record
     - 472,499
   * - `closure <closure.rst>`_
     - 9b5ce46
     - ``sonar_rx``
     - sign-off (figure checks)
     - met
     - 0
     - +0.110 (fast)
     - 0 (8 in routing)
     - 0 (KLayout deck on 614fee9)
     - 583,030
   * - `closure <closure.rst>`_
     - c13cea2
     - ``sonar_rx``
     - sign-off (figure checks)
     - met
     - 0
     - +0.113 (fast)
     - 0 (8 in routing)
     - 0 (router's checker; sign-off routing passes)
     - 583,036
   * - `area recovery <area_recovery.rst>`_, fourth attempt
     - d4c37c8
     - ``channel_slice``
     - sign-off
     - met
     - 0
     - +0.130 (fast)
     - 0
     - 0 (KLayout deck)
     - 538,728
   * - `area recovery <area_recovery.rst>`_, fourth attempt
     - d4c37c8
     - ``sonar_rx``
     - sign-off
     - met
     - 0
     - +0.107 (fast)
     - 0 (3 in routing)
     - 0 (KLayout deck)
     - 584,235
   * - `wire rules <wire_rules.rst>`_
     - 2248182
     - ``channel_slice``
     - sign-off slack, electrical, clocks
     - met
     - 0
     - +0.125 (fast)
     - 0 (16 in routing)
     - 0 (router)
     - not measured
   * - `wire rules <wire_rules.rst>`_
     - 2248182
     - ``sonar_rx``
     - sign-off slack, electrical, clocks
     - met
     - 0
     - +0.122 (fast)
     - 0 (2 in routing)
     - 0 (router)
     - not measured
   * - `slice boundary <slice_boundary.rst>`_, first cut of release 1.3
     - d8e32ae
     - ``channel_slice``
     - sign-off
     - met
     - 0
     - +0.122 (fast)
     - 1 (14 in routing)
     - 0 (KLayout deck)
     - 545,844
   * - `slice boundary <slice_boundary.rst>`_, first cut of release 1.3
     - d8e32ae
     - ``sonar_rx``
     - sign-off
     - met
     - 0
     - +0.095 (fast)
     - 1 (3 in routing)
     - 0 (KLayout deck)
     - 596,455
   * - `latch clears <latch_clear.rst>`_ and `slice boundary <slice_boundary.rst>`_, release 1.3
     - 3d4a6fa (slice kept by 672c97d)
     - ``channel_slice``
     - sign-off
     - met
     - 0
     - +0.119 (fast)
     - 0 (9 in routing)
     - 0 (KLayout deck)
     - 543,783
   * - `latch clears <latch_clear.rst>`_ and `slice boundary <slice_boundary.rst>`_, release 1.3
     - 672c97d
     - ``sonar_rx``
     - sign-off
     - met
     - 0
     - +0.098 (fast)
     - 1 (8 in routing)
     - 0 (KLayout deck)
     - 614,545
   * - `lane gates <lane_gates.rst>`_, release 1.3
     - 644b558
     - ``channel_slice``
     - sign-off
     - met
     - 0
     - +0.125 (fast)
     - 0 (0 in routing)
     - 0 (KLayout deck)
     - 555,489
   * - `lane gates <lane_gates.rst>`_, release 1.3
     - 644b558
     - ``sonar_rx``
     - sign-off
     - met
     - 0
     - +0.114 (fast)
     - 0 (5 in routing)
     - 0 (KLayout deck)
     - 591,239

   * - `release 1.4 <release_1.4.rst>`_, release run
     - bf52302
     - ``sonar_rx`` (patched)
     - sign-off
     - -0.128 (func, ``rdata[27]``)
     - 
     - 
     - 0 (5 in routing)
     - 
     - 591,239
   * - `metal-only change <metal_change.rst>`_, release 1.4
     - 36759f2
     - ``sonar_rx`` (patched)
     - patch, sign-off checks in the working build
     - met (slack 48 of 48 items)
     - 0
     - +0.114 (fast, flow)
     - 0 (5 in routing)
     - 0 (router's check)
     - 591,239
   * - `release 1.5 <release_1.5.rst>`_, release run
     - 3309741
     - ``channel_slice``
     - sign-off (SIGNOFF PASS)
     - met
     - 0
     - +0.096 (fast)
     - 0 (3 in routing)
     - 0 (KLayout deck)
     - 554,406
   * - `release 1.5 <release_1.5.rst>`_, release run
     - 3309741
     - ``sonar_rx``
     - sign-off (SIGNOFF PASS)
     - met
     - 0
     - +0.102 (fast)
     - 0 (5 in routing)
     - 0 (KLayout deck)
     - 608,880
   * - `release 1.6 <release_1.6.rst>`_, release run
     - 1292de4
     - ``channel_slice``
     - sign-off (SIGNOFF PASS)
     - met
     - 0
     - +0.096 (fast)
     - 0 (3 in routing)
     - 0 (KLayout deck)
     - 554,406
   * - `release 1.6 <release_1.6.rst>`_, release run
     - 1292de4
     - ``sonar_rx``
     - sign-off (SIGNOFF PASS)
     - met
     - 0
     - +0.073 (fast)
     - 0 (7 in routing)
     - 0 (KLayout deck)
     - 621,911

Cell area counts standard cells with scan flops and without macros, except for the trial
synthesis, which is before the scan flop swap. The pictures ``channel_slice_final.png`` and
``sonar_rx_final.png`` are drawn from the final DEFs of release 1.6 by ``make run-pictures``.

The `metal-only change <metal_change.rst>`_ record gives the ECO of release 1.4 on the release 1.3
top, and `release 1.4 <release_1.4.rst>`_ its release run. The picture ``sonar_rx_patch.png``
shows the patch's nets on the patched layout of commit 36759f2. The `release 1.5 <release_1.5.rst>`_
record gives the mends of five faults, the new layout of both levels and the release run of
``make signoff`` from a clean checkout of commit 3309741. The `release 1.6 <release_1.6.rst>`_ record gives the mends of
two faults of release 1.5, the new layout of the top and the release run from a clean checkout of
commit 1292de4.

The `release 1.0 <release_1.0.rst>`_, `release 1.1 <release_1.1.rst>`_,
`release 1.2 <release_1.2.rst>`_ and `release 1.3 <release_1.3.rst>`_ records give the release
runs of ``make signoff`` from clean checkouts of commits 1b40d97, 02ce4c6, 362a21e and, for
release 1.3, 644b558, with the flat timing reports across both levels.

Records without a layout figure: `mutants <mutants.rst>`_ (the bench against the sign-off
command's mutants), `reset read-back <reset_readback.rst>`_ (every register read back after each
minimum reset from a random start), `coverage <coverage.rst>`_ (the bench's line and branch
coverage at both levels), `register economy <top_register_economy.rst>`_ (registers removed from
the top, with area by unit from synthesis) and `hand-off views <handoff_views.rst>`_ (the SPEF
of each corner and the slice budgets at the four positions, on the layout of commit 4f6e64d).
