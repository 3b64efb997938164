Release 1.5
===========

Release 1.5 mends five faults that lost or corrupted data in release 1.4: a complete tile skipped
after a ping that ends just inside a tile, a dump store overrun at a ping change, a slice that
misses a ping mark stopping the video until a reset, a register read cut by a sonar reset ending
OKAY with data 0 (with the bus bridge's request word reloaded in a bus reset), and the gain SRAM's
controls cleared asynchronously by the sonar reset that the gain curve must survive. It also
carries the commit interrupt of release 1.4 in the RTL itself, and both levels are laid out anew.

Faults, causes and mends
------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend (commit)
   * - A complete tile is skipped with ``video_tready`` high after a ping that ends just inside a
       tile (pings of 8, 132 and 128 frames, ``TILE_COUNT`` 2: tile 0 of ping 3 lost,
       ``TILE_SKIPS`` 1).
     - A new tile could take only the set next in turn, and a set holding a tile that could no
       longer complete stayed filling until every slice had passed it, so the first output of the
       next ping found the reader in one set and the dead tile in the other.
     - A new tile takes either free set. A set is abandoned as soon as one slice passes its tile
       without delivering its last output, with the passing output counted in its own cycle, and
       an output of a tile that a slice has already passed starts no tile (1268b85).
   * - The next ping's range 0 overwrites the last range sample of element 31 before the FIR has
       read it, when a ping has an odd number of range samples (``FRAME_ERRORS`` 0x01010101, tile
       lost).
     - The dump bank was the parity of the range sample counted from each ping mark, and the FIR
       started every ping at bank 0, so bank 0 was written again four frames after its last write.
     - Range samples take the banks in turn across ping marks, and the FIR starts a ping at
       element 0 of the bank that holds its first entry (48112c3).
   * - A slice that misses one ping mark stops the video until a reset.
     - A slice toggles its ping bit only at a mark that it accepts, and the top named an output's
       ping from that bit against ``PING_COUNT``, so after one missed mark the slice's outputs were
       filed under the wrong ping for good.
     - The top records, at each slice's mark, the number of the ping that the mark began or
       joined under the slice's new ping bit, and names each output from that record (3addcc8).
   * - A register read cut by ``sonar_rst_n`` ends OKAY with data 0, and a bus reset reloads the
       request word that the sonar half may still copy.
     - The clock gates of the bridge's response and request words were open in their own domain's
       reset, so the response took the register file's reset value and the request the bus lines.
     - Each word loads only at its own handshake (b56b626).
   * - The gain SRAM's enable, write and address are cleared asynchronously by the sonar reset.
     - Their registers had the sonar domain's asynchronous clear, which could reach the macro's
       pins at any time relative to its clock.
     - The three registers have no reset and fall at the first clock edge of a reset (9c92fec), and
       the gain request word behind them is held through the reset, so a reset at a write's edge
       can change only the enable and the write bit (414cf5d). That last claim was not true of the
       RTL: the address register's input still followed the bus request's pending bit, which the
       reset clears asynchronously (runs record release 1.6).

A review of the changed rules, held on the plan alone, found six more faults (design review rows
31 to 36). The serious one: a slice that misses the mark of a ping whose tiles lie inside it
leaves both sets filling with tiles that it will never deliver, so the next ping's first tile was
still skipped. A set is now also abandoned when one slice has passed its tile's ping while
another is still in an earlier ping (3abb58d). The held gain request word (414cf5d) answers
another; the rest changed the specification's text only.

Tests
-----

Each case has a phase in a bench run, written from the specification and the case by another
author than the RTL's, and each phase failed on the RTL before its mend. The five cases were
first separate runs; the sign-off command allows twelve runs a level, so they became phases of
``ping`` (cases 1 and 2), ``frame_error`` (case 3 and the review's case) and ``sonar_reset``
(case 4), each phase starting from both resets.

.. list-table::
   :header-rows: 1

   * - Phase
     - On the RTL before the mend
   * - ``ping``: pings of 8, 132 and 128 frames, ``TILE_COUNT`` 2, then the same with
       ``video_tready`` high in 60% of cycles
     - tile 0 of pings 3 and 5 not received, ``TILE_SKIPS`` 1 and then 2
   * - ``ping``: ping 2's last frame back to back at the end of its microsecond, ping 3's first
       frames at the start
     - tile 0 of ping 2 not received, ``FRAME_ERRORS`` 0x01010101, ``TILE_ABANDONS`` 1
   * - ``frame_error``: one slice's first word of ping 3 without bit 14, or without bit 15
     - tiles 0 of pings 4 and 5 not received, ``TILE_SKIPS`` 1
   * - ``frame_error``: a slice misses the mark of a ping of two whole tiles (pings of 8, 132,
       256 and 256 frames)
     - on the first mend, without the second abandon rule: tile 0 of ping 4 not received,
       ``TILE_SKIPS`` 1
   * - ``sonar_reset``: 97 reads of ``GAIN[37]`` with ``sonar_rst_n`` asserted 20 to 260 ns
       after the address phase, and 97 writes swept the same way
     - 18 reads ended OKAY with data other than the entry's (37 ERROR, 42 OKAY and right);
       after the mend 37 ERROR and 60 OKAY and right, writes 20 ERROR and 77 OKAY, each
       matching the entry

Zero-delay simulation cannot show the second half of case 4 (a copy of the request word meeting
its reload) or case 5 (a clear reaching the SRAM's pins between edges), so the RTL asserts the
rules that those hazards break: ``request_held`` and ``response_held`` in the bridge and
``controls_held`` in the gain control. On a copy of the RTL with the bridge, gain control and
register file of release 1.4 and these assertions added, the sweep of ``sonar_reset`` (then the
run ``reset_read``) failed 2 times on ``request_held``, 193 on ``response_held`` and 194 on
``controls_held``, and ``fabric_reset`` and ``sonar_reset`` each stopped at their first breach.
On the mended RTL no run breaks them. The bridge's two qualified crossings in the sign-off
configuration, whose reasons say that the words are held, pass the crossings check.

The phases made the top's twelve runs 8.2 ms of simulated time together, and a sign-off run then
did not end, since its gate-level check repeats every run eight times and its mutant check about
fifty. Commits 0a5c5ed to a5297d0 cut the time that no check needs: the drain of
``backpressure`` now ends once only the two tiles that the writer skips by design are left
(385 us less), a ping that only serves the first commit has two frames instead of eight or ten,
``commit``, ``limits`` and the first phase of ``ping`` have shorter pings, ``skew`` no longer
loads a gain curve that it overwrites at once, and the drain gives up after 60 us instead of
200 us outside ``workload``. ``workload``, whose activity gives the power figure, is unchanged.
The runs now take 7.4 ms (626 s at ``MAC_LANES`` 2 in ``scripts/run_lanes.sh`` with the other two
lane counts beside it, against 639 s before in the same setting). A tile takes 128 us to fill and
the eleven other runs still check about 39 tiles, so most of the time is spent filling them.
With the shortened bench, on the RTL before the mends (commit 7f7e80d) at ``MAC_LANES`` 2 and 3,
every phase of the table above still reports its misses (the first phase of ``ping`` now fails
there too, since its short ping has become a tile turnover case), ``missed_mark_sets`` fails on
the first mend (commit 1268b85) and passes on main's RTL, and the sweep of ``sonar_reset`` fails
``request_held`` 2 times, ``response_held`` 195 and ``controls_held`` 194 on the release 1.4
bridge, gain control and register file (195 counts one breach at the reset that starts the
phase). Every run passes at ``MAC_LANES`` 1, 2 and 3 on the mended RTL.

Layout
------

The commit interrupt of release 1.4, until then the patch ``eco/commit_interrupt.patch``, is now in
the RTL, bench and model themselves (fe9b499), and both levels go through the normal flow again.
The patch stage and its configuration stay in the tree and run at commit 36759f2.

The first layout of the top with the folded RTL (commit fe9b499) stopped in the routed repair:
its first round resized four flops and rerouted 33 nets, and the router stopped after four
iterations with 73 markers beside the north bank row, where the nets outnumbered the tracks. A
second detailed route from that state cleared them all, so the routed repair now routes once more
where markers are left (f60a2ae). On the release's layout neither level needed it: each settled
in its first round with no driver over its load or slew limit.

.. code-block:: text

   eco: round 1 on the slow corner's capacitance: 4 drivers over their load or slew limit, worst setup -0.175 ns
   eco: round 1: 0 cells added, 33 nets routed again
   eco: round 1: markers left, routing in detail once more
   eco: round 3 on the slow corner's capacitance: 0 drivers over their load or slew limit, worst setup 0.000 ns

The slice's new dump-bank logic moved its placement, and its routing stage's global route now ends
3 edges over the tracks kept back (one track each, every edge with free tracks, where clock nets
under the double-spacing rule cross the logic), where release 1.3 had none. The global route's 50
rounds without an early end stop at the same 3 edges, since each has free tracks. The top ends 5
edges over, as before, at new places. Both stand in ``signoff/pending``, and the detailed routes
are clean. Listing the slice's row made the flow gate's broken case, which feeds the gate an
overflowing log, read as open rather than failed, so that case now runs with an empty pending
list and must be refused with the log's own figure (7e03302).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (644b558)
     - Release 1.5 (d266ef1)
   * - Slice cells after synthesis
     - 30,250
     - 30,316
   * - Top cells after synthesis
     - 18,482
     - 19,522
   * - Cell area, slice / top (um2)
     - 555,489 / 591,239
     - 554,406 / 608,880
   * - Wire, slice / top (m)
     - 1.343 / 3.493
     - 1.382 / 3.539
   * - Hold at the fast corner, slice / top (ns)
     - +0.125 / +0.114
     - +0.096 / +0.102
   * - Flat hold at the fast corner, flow extraction (ns)
     - +0.104
     - +0.055
   * - Setup without latch data pins, slice / top / flat (ns)
     - 0.075 / 0.293 / 0.148
     - 0.050 / 0.171 / 0.050
   * - Slice budget margins, late / early (ns)
     - 0.230 / 0.076
     - 0.234 / 0.123
   * - Top scan chains (flops)
     - 1,621, 1,621, 1,622
     - 1,645, 1,645, 1,645
   * - Routing-stage overflow, slice / top (edges)
     - 0 / 5
     - 3 / 5

A clean clone of commit 7e03302 with an empty ``build/`` (a CI dry run) laid both levels out byte
for byte as the working build (top DEF ``d09647e8...``, top GDS ``ece3d28c...``, slice GDS
``829cadd8...``), and its layout branch passed every own check, broken cases included.

Sign-off
--------

The release run was ``make signoff RECORD_LEVELS=sonar_rx`` in a clean clone of commit 3309741
with an empty ``build/``, from 00:25 to 02:51 (2 hours 26 minutes). It built both levels from
synthesis to GDS in about five minutes, byte for byte as the working build (top GDS MD5
``5ec9bc8a...``, slice GDS ``a5f943af...``), then ran the slice's sign-off (70 minutes) and the
top's (72 minutes), with the own checks that read no sign-off output beside them. Both levels
ended SIGNOFF PASS.

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 2089 s
   PASS  coverage     3 of 3 items passed, 2694 s
   PASS  drc          3 of 3 items passed, 2727 s
   PASS  bench        14 of 14 items passed, 2888 s
         note: the runs took 1289 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      22 of 22 items passed, 3369 s
   PASS  mutants      2 of 2 items passed, 4184 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

   PASS  slack        48 of 48 items passed, 157 s
   PASS  lvs          12 of 12 items passed, 2138 s
         note: black boxes, not checked inside: channel_slice (passed in .../signoff/channel_slice/report.json)
   PASS  power        4 of 4 items passed, 2218 s
         note: each channel_slice counts with the 45.41 mW of its own run
   PASS  gatesim      24 of 24 items passed, 3072 s
   PASS  drc          3 of 3 items passed, 3462 s
   PASS  mutants      2 of 2 items passed, 4298 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sonar_rx: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's power counts each slice copy with the power of the slice's own run only when that run
has passed. The record in ``runs/signoff.csv`` had been written by a power run with no passing
slice run, so it held 32.0 mW for the top, its own cells and SRAMs alone. The top's run of the
release therefore wrote its figures instead of comparing them (``RECORD_LEVELS=sonar_rx``), and
its record is committed as written (93818ca): 213.7 mW, of which 186.2 mW is the four slices and
the SRAMs. Every other figure it wrote equals the earlier record. The slice's run compared its
figures with the record and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``channel_slice``
     - ``sonar_rx``
   * - Power, typical corner, ``workload``
     - 45.41 mW
     - 213.65 mW
   * - Static drop, VDD
     - 0.051%
     - 0.167%
   * - Clock slew at register pins, typical corner
     - 101.8 ps
     - 87.0 ps
   * - Hold slack, fast corner
     - +0.096 ns
     - +0.102 ns
   * - Line and branch coverage
     - 99.6%, 99.1%
     - 98.9%, 98.1%
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 16 of 20
   * - Bench runs, simulator time in the bench check
     - 1,289 s
     - 1,346 s

The own checks of the same run:

.. code-block:: text

   strict_antenna: PASS no marker in 31 categories           (1,929 s)
   SCAN SHIFT PASS 4 chains, 192 bits checked               (slice)
   SCAN SHIFT PASS 20 chains, 960 bits checked              (top)
   FOUR STATE PASS every control output known after reset
   gate: 0 failed, 1 open                                   (each level and corner: route_overflow, pending)
   flat_timing: func fast WNS -0.000 ns, TNS 0.000 ns, worst hold 0.055 ns, violating endpoints 0 setup 0 hold
   setup_margins: flat func slow: worst 0.050 ns at u_slice2/u_lane0.product_rr_low[23]$_DFF_P_/D (sonar_clk)
   slice_budgets: func slow 840 budgets compared, 0 groups missed and not listed
   flat_timing: func fast WNS -0.000 ns, TNS 0.000 ns, worst hold 0.045 ns   (sign-off's parasitics)

The floorplan checks of both levels passed. Current density failed in the run as it could not
run: ``make signoff`` started it beside the sign-off runs, before their current files existed
(``no ir/*.current.csv``). Run in the same clone after the sign-off runs, it passed at 0.182 of
the Metal1 limit in the slice and 0.488 at the top, and commit 9b5a316 moves it after the runs.
The run's own verdict line was therefore ``signoff: failed: current-density-channel_slice
current-density-sonar_rx``.

Before the release run, the checks were run in the working build on the same layout, in several
runs, and not all of them ended: the slice's bench check failed once on a time-out of ``ping`` and
once on a build that the system killed for memory (peak 46 of 47 GB), with other runs beside it,
and the top's mutant, gate-level, DRC and LVS checks did not end beside the slice's run. Every
check that ended passed. Both configurations set ``patience = 4`` since then (d266ef1).

A CI dry run (``.ci/run`` with an empty ``HOME``) in a clean clone of commit cdb4bfe, after the
release run, passed in 66 minutes: ``ci: every check passed or is listed in signoff/pending``.

Not run or open
---------------

* The routing-stage overflow at both levels (pending).
* No crosstalk analysis. The top's routed repair leaves two long reset branches that its estimate
  says neighbours could flip, worst ``net4829`` at 0.71 of the supply.
* The top's mutant 92, ``'cur_valid[s] && (cur_ping[s] == a_ping[s])'`` stuck at 0 in
  ``u_store_ctrl.same_cur``, survives, and no better test was written (runs record mutants).
