Release 1.6
===========

Release 1.6 mends two faults of release 1.5: tiles corrupted and skipped after 128 or more pings
without output, and a gain SRAM address that could still follow the sonar reset within the cycle
of a ``GAIN[j]`` write. Only the top's RTL changed, so the slice's layout is the same byte for
byte and the top is laid out anew by the normal flow.

Faults, causes and mends
------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend (commit)
   * - After 128 or more pings without output, the next processed ping's first tile is sent with
       older data in range sample 0 of the first elements of slices 1 to 3, and its second tile
       is skipped with ``video_tready`` high (``TILE_SKIPS`` 1, ``TILE_ABANDONS`` 1 where 2 are
       due).
     - Each slice's last position and current tile, the skipped tile and a filling set's ping
       were kept for any length of time, while ping numbers are compared modulo 256. A lagging
       slice's position of ping 3 read as later than ping 137, so the leading slices' first
       outputs were dropped as lost, and ping 3's partial tile read as later than every output
       of ping 137, so its set stayed filling and the second tile found no free set.
     - When a mark names ping n, the store drops what it keeps of ping n - 64: positions, current
       tiles and the skipped tile are forgotten and a filling set is abandoned and counted, so
       every compared ping number is within 64 of the newest (74a5c6f).
   * - A sonar reset just before the edge of a ``GAIN[j]`` write moves the gain SRAM's address
       input from j towards 0 while the write bit can still be taken, so the word can land in
       another entry of the kept curve.
     - Release 1.5 made the address register's input ``host_pending ? host_index : 0``, and
       ``host_pending`` takes the sonar reset asynchronously. The slices' pending bits and stored
       indexes, which also select the address, took it too, and by reasoning a slice's pending
       bit clearing before the bus request's can raise the write bit for an instant.
     - The address defaults to the bus request's index again, the slices' pending bits clear
       synchronously and their stored indexes have no reset. The address and data inputs then
       come only from registers that change at clock edges, and the reset can only withdraw the
       enable and the write bit (74a5c6f).

The specification, section Tile store, the interface's Video stream and design review rows 32 and
35 state the rules as they now are (45eae94). The README's sentence that a gain write "can be
lost, never misplaced" was not true of release 1.5 and is true now.

Tests
-----

Case 1 has a phase of its own, ``idle_pings``, in the run ``applied``, written from the
specification and the case by another author than the RTL's (29a3e01). The bench has the twelve
runs that the sign-off command allows, so the phase follows the run's first phase from both
resets. It drives the case as found: skews of 119, 34, 47 and 101 cycles, 136 pings of 8 frames
and one of 260, ``CTRL.RUN`` applying at pings 2, 4 and 137, unity gain and ``video_tready`` held
high. It checks that ``TILE_ABANDONS`` is 1 in ping 66 and 2 after the marks of ping 67, that
both tiles of ping 137 arrive and equal the model, and the counters and ``IRQ_STATUS`` at the
end. On the RTL of commit 1ad6fde it fails at ``MAC_LANES`` 2 and 3 with seeds 1, 2 and 3, with
the same six misses each (seed 1):

.. code-block:: text

   MISS at 682013.100 ns: TILE_ABANDONS 1 after the marks of ping 67, expected 2
   MISS at 1390217.466 ns: tile 0 of ping 137 beam 32 beat 0: expected f4b4f79cffe1f677, got f4b4f79c001d061a
     13 of 2048 beats differ in that tile
   MISS at 1561479.846 ns: tile 1 of ping 137 not received
   MISS at 1561479.846 ns: 1 tiles checked, expected 2
   MISS at 1562053.100 ns: TILE_SKIPS 1, TILE_ABANDONS 1 and FRAME_ERRORS 00000000, expected 0, 2 and 0
   MISS at 1562453.100 ns: register 018: expected 0000000a, got 0000000b

The bench prints only the first wrong beat of a tile, so the other 12 wrong beats were not matched
one by one with the beams of the case. The phase adds 1.38 ms of simulated time, and ``applied``
now takes about 121 s at ``MAC_LANES`` 2 instead of 11 s.

Case 2 cannot be seen in simulation without delays, which shows no register resolving late. The
gain control now asserts the rule that the hazard breaks: ``inputs_steady`` checks at each rising
edge that the address and data inputs of the SRAM's registers have not changed since the falling
edge before and that the enable and write inputs have not risen. A reset that asserts while the
clock is low, the half period before the edge that takes those inputs, is the case of the fault
(1.2 ns before the edge), and the check sees it there. It does not see a change while the clock
is high: its tick is a clock edge, and the sign-off command's simulator takes no clocking event
that joins the reset to the clock. After the mend no such change is possible, since every
register behind those inputs changes only at a clock edge. The ``sonar_reset`` run's sweep of
resets 20 to 260 ns after the address phase of 97 reads and 97 writes of ``GAIN[j]``, in 2.5 ns
steps, meets the low half of an access's edge twice. On a copy of the RTL with the gain control of
release 1.5 and ``inputs_steady`` added:

.. list-table::
   :header-rows: 1

   * - Simulator
     - ``inputs_steady`` failures
   * - the project's simulator, four states
     - 3: at 418.5 us (a read of ``GAIN[37]``) and 501.5 us (a write of ``GAIN[j]``) in the sweep,
       and at the first clock edge, where ``controls_held`` fails too, since the registers
       without reset still hold X
   * - the sign-off command's simulator, two states
     - the run stops at the first failure, at 418.5 us (the read of ``GAIN[37]``), as the
       simulator stops on a failed assertion; none at the first clock edge

On the mended RTL neither simulator reports a failure, and every run passes at ``MAC_LANES`` 1,
2 and 3 (``scripts/run_lanes.sh`` on commit 29a3e01).

Layout
------

The slice's RTL and flow are unchanged, and it was rebuilt byte for byte (GDS MD5
``a5f943af...``, as in release 1.5). The top's first layout of commit 74a5c6f met setup and hold,
but sign-off's electrical check refused one pin: ``max_cap10495/X``, a ``sg13g2_buf_1`` that
drives a 1.6 mm scan net down to ``u_link0.out_q[6]``, at 306.8 fF against its 300 fF, where
the routed repair's rounds had read 294.3 fF on the flow's extraction. The rounds on the top now
check loads and slews with the slow corner's capacitance scaled by a further 1.06 (e33d239).
Their first round then took two such buffers one size up and routed 4 nets again, and the second
found none. The slice has no such setting and its rounds are unchanged.

.. code-block:: text

   eco: round 1 on the slow corner's capacitance: 2 drivers over their load or slew limit, worst setup 0.000 ns
   eco: round 1: 0 cells added, 4 nets routed again
   eco: round 2 on the slow corner's capacitance: 0 drivers over their load or slew limit, worst setup 0.000 ns

The top's routing-stage global route now ends 7 edges over the tracks kept back, by 8 tracks,
where release 1.5 had 5 edges and 5 tracks. All five places of the congestion report lie along
the south bank row's upper edge: four near release 1.5's edges at x = 529 and 1,710 um, and one
at x = 817 um, y = 1,620 um, 3 tracks over. The detailed route is clean, and the item stays in
``signoff/pending`` with its new figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (d266ef1)
     - Release 1.6 (1292de4)
   * - Top cells after synthesis
     - 19,522
     - 19,849
   * - Top cell area (um2)
     - 608,880
     - 621,911
   * - Top wire (m)
     - 3.539
     - 3.710
   * - Top hold at the fast corner (ns)
     - +0.102
     - +0.073
   * - Top routing-stage overflow (edges, tracks)
     - 5, 5
     - 7, 8

Sign-off
--------

The release run was ``make signoff RECORD_LEVELS=sonar_rx`` in a clean clone of commit 1292de4
with an empty ``build/``, from 08:06 to 10:32 (2 hours 26 minutes). It built both levels from
synthesis to GDS, byte for byte as the working build (top GDS MD5 ``d166c4c6...``, top DEF
``1be08fa8...``, slice GDS ``a5f943af...``), then ran the slice's sign-off (66 minutes) and the
top's (73 minutes), with the own checks that read no sign-off output beside them, then flat timing
on sign-off's parasitics and current density. Both levels ended SIGNOFF PASS, and make's last line
was ``signoff: every level and every own check passed``.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 1774 s
         note: the runs took 1272 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      22 of 22 items passed, 3480 s
   PASS  mutants      2 of 2 items passed, 3978 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

   PASS  electrical   19 of 19 items passed, 133 s
   PASS  slack        48 of 48 items passed, 135 s
   PASS  bench        16 of 16 items passed, 2254 s
         note: the runs took 1466 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        4 of 4 items passed, 2629 s
         note: each channel_slice counts with the 45.41 mW of its own run
   PASS  gatesim      24 of 24 items passed, 2942 s
   PASS  drc          3 of 3 items passed, 3473 s
   PASS  mutants      2 of 2 items passed, 4390 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sonar_rx: 30 passed; not applicable: frozen, rebuilt, faults, record

The slice's figures equal the record. The top's run wrote its figures, as the new layout changes
them, and they are committed as written (95ddfcb).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``channel_slice``
     - ``sonar_rx``, release 1.5
     - ``sonar_rx``, release 1.6
   * - Power, typical corner, ``workload``
     - 45.41 mW
     - 213.65 mW
     - 213.51 mW
   * - Static drop, VDD
     - 0.051%
     - 0.167%
     - 0.238%
   * - Clock slew at register pins, typical corner
     - 101.8 ps
     - 87.0 ps
     - 141.9 ps
   * - Hold slack, fast corner
     - +0.096 ns
     - +0.102 ns
     - +0.073 ns
   * - Line and branch coverage
     - 99.6%, 99.1%
     - 98.9%, 98.1%
     - 98.8%, 97.9%
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - Bench runs, simulator time in the bench check
     - 1,272 s
     - 1,346 s
     - 1,466 s

The own checks of the same run:

.. code-block:: text

   strict_antenna: PASS no marker in 31 categories           (1,570 s)
   SCAN SHIFT PASS 4 chains, 192 bits checked               (slice)
   SCAN SHIFT PASS 20 chains, 960 bits checked              (top)
   FOUR STATE PASS every control output known after reset
   gate: 0 failed, 1 open                                   (each level and corner: route_overflow, pending)
   flat_timing: func fast WNS -0.000 ns, TNS 0.000 ns, worst hold 0.066 ns, violating endpoints 0 setup 0 hold
   setup_margins: flat func slow: worst 0.046 ns at u_store_ctrl.delivered[0]$_DFFE_PN0P_/D (sonar_clk)
   slice_budgets: func slow 840 budgets compared, 0 groups missed and not listed
   flat_timing: func fast WNS -0.000 ns, TNS 0.000 ns, worst hold 0.032 ns   (sign-off's parasitics)
   current_density: 0 over their limits                    (Metal1 0.182 slice, 0.339 top)

The worst setup margin without latch data pins moved from 0.171 ns to 0.046 ns at the top, and
it now ends at the tile store's ``delivered`` flags: the path runs from slice 3's mark through the
ping that the mark names and the new expiry compare into the abandon term and the set allocation.
The top's coefficient words borrow 70% of their window, against 52% on release 1.5's layout, and
their worst path out keeps 0.767 ns. The top's clock slew at register pins rose from 87.0 to
141.9 ps at the typical corner, inside sign-off's 150 ps. These were read, not mended: each meets
its limit, and the release asks for no other work.

A CI dry run (``.ci/run`` with an empty ``HOME``) in a clean clone of commit 95ddfcb, after the
release run, passed in 67 minutes: ``ci: every check passed or is listed in signoff/pending``. Its
mutant checks counted more mutants as hung than the release run did, with the same survivors.

Not run or open
---------------

* The top's routing-stage overflow (pending), and the slice's (3 edges, unchanged).
* ``inputs_steady`` sees a change of the gain SRAM's inputs only while the clock is low.
* No crosstalk analysis.
* The bench's runs take 1,466 s of simulator time at the top and 1,272 s in the slice, against
  the sign-off command's guidance of 40 s.
* The top's mutant 92 survives, as in release 1.5 (runs record mutants).
* The top's routed repair leaves three nets ahead of reset pins that its estimate says
  switching neighbours could flip, worst ``net7361`` at 0.79 of the supply.
