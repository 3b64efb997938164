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

Global routing of the top, second round
---------------------------------------

On commit 4f6e64d the edges over capacity lay in two places. At the global route stage all three
were horizontal, in the strip between bank 0's pins and the gain SRAM, at x = 482 to 540 um. Those
columns are TopMetal1 straps (at 487.8 and 537.0 um). Each strap reaches the Metal1 rails through
a via stack on every second rail, which takes two of every eighteen Metal3 and Metal5 tracks across
the strap's width. West of the SRAM's east end (561.6 um) the whole west end of the channel has
only the two strips beside the SRAM. The guides show 302 nets crossing the strap at 537 um in the
south strip, 40 of them bank 0's captured read data. After the clock tree, the routing stage's
own pass added the same columns and a few vertical edges at the corners of the banks' pin edges.

Each idea was judged at global route (seconds a run) before the back end was run:

.. list-table::
   :header-rows: 1

   * - Trial
     - Global route stage
     - Routing stage
   * - commit 4f6e64d
     - 3
     - 11
   * - routability-driven placement with the router's reserves
     - 6
     - not run
   * - gain SRAM at the middle of the channel
     - 21
     - not run
   * - gain SRAM three rows up
     - 1
     - not run
   * - reserves of 0.1 on Metal3 and 0.05 on Metal5
     - 1
     - not run
   * - the same with the SRAM one row up and Metal2 at 0.15 (commit a6d8068)
     - 0
     - 6 (vertical, at bank corners)
   * - the same with Metal2 at 0.1 and Metal4 at 0
     - 0
     - 5 (horizontal again at 525 um)

The gain SRAM now stands one row above the middle of the channel, so that the strip that also
carries bank 0's data has 7.56 um more, and the top keeps back 0.15 of Metal2, 0.1 of Metal3 and
0.05 of Metal5, since the detailed router had found room at these straps on every run. The global
route stage now ends with no overflow. The routing stage's pass on the final layout (commit
9b5ce46) leaves 8 edges one track over, vertical ones at the corners of bank 2, bank 6 and the
gain SRAM, where wires climb to Metal5 and TopMetal1 over the banks, and two horizontal ones at the
strap at 537 um. Detailed routing ends with no violation. This item stays open.

Reset into the slices
---------------------

On the layout of commit a6d8068, flat timing missed recovery by 0.443 ns at the slow corner at
``u_slice1/rst_stage``: the release from the sonar reset synchronizer reached the slices through
two dozen small buffers that repair had strung along the route. Synthesis fans the reset out
through inverter pairs, and the reset tree of the placement stage only followed buffers, so the
slice pins were never on it. A tree that followed inverters as well made it worse (-0.271 ns),
because repair buffered its long nets again. Each slice's reset pin is now driven from the
synchronizer through buffers of its own, at most 600 um apart along the channel and down to the
pin, and neither they nor their nets are repaired (commit 614fee9). Flat recovery then meets with
1.03 ns to spare at bank 7's address registers. The slices' reset arrives 2.6 ns (slice 0) to
4.7 ns (slice 3) after their mean clock, against the 3.5 ns that the slice was closed to, and the
slice meets its recovery with the later figure (section Slice constraints below).

Flat timing on the flow's extraction
------------------------------------

With the flow's own extraction scaled per corner (record `hand-off views <handoff_views.rst>`_),
flat timing misses setup at the slow corner by 0.042 ns on three endpoints of slice 0's gain
multiplier (``u_gain0.operand_q[1]`` to ``u_gain0.acc_q[19]``). On sign-off's parasitics the same
flat run has no violating endpoint. Routed repair aimed 0.35 ns past zero instead of 0.25 left
-0.032 ns; repair on capacitance scaled per corner made 1,761 hold buffers at the fast corner and
broke the register file's read path at the slow one by 1.8 ns. Both were taken back. The miss is
listed as ``flat_timing.flow.func.slow.setup`` in ``signoff/pending``, and flat timing's items on
the flow's extraction now carry the word ``flow`` so that the items on sign-off's parasitics stay
judged.

Sign-off of the top on the new layout
-------------------------------------

The whole sign-off run of ``sonar_rx`` on the layout of commit 614fee9 took 38 minutes alone, the
KLayout decks 2,268 s of it. DRC, LVS, levels, slack, ir, gatesim, mutants and the rest passed;
two checks failed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 576 s
           fail rules/Metal_Spacing/Metal5: 1 ... u_gain_ctrl.lookup_entry[11] at 365.825 1800.015 um
   FAIL  clocks       14 of 16 items passed, 303 s
           fail slew/func/typ_1p20V_25C: 170.03 ps (at most 150), u_regs.g_coef[23].u_word.q[8]$_DLATCH_P_/GATE; 21 of 6355 pins over

* The routing mark is a 10 nm notch where a Metal5 patch of the gain lookup net meets its own
  wire over the gain SRAM. The router's own checker passes it over the whole die. The routed repair
  now takes up that net's wires and routes it again (``eco_reroute_nets``), and the check passes.
* The slew marks lie on coefficient latch words of the register file. Their gated branches reach
  latches on both sides of the gain SRAM, 160 um apart, from one leaf inverter. Building the tree
  with a sink slew limit changed the whole tree and broke the register file's read path by 0.45 ns,
  so it was taken back. The routed repair now sizes up the tree cell in front of every clock pin
  over 120 ps at the slow corner, or the one before it at the largest size, ahead of the load
  repair (104 cells in two rounds). The worst clock pin is then 109.5 ps at the typical corner.
* Sizing up after the load repair had left two repair buffers 4 fF over their 300 fF limit. Moved
  ahead of it, two other buffers of the repair in the strips beside the gain SRAM stay over,
  316.9 and 309.7 fF at the slow corner, since their routes grew round the SRAM after the repair.
  Repairing loads 30% under the limit instead of 15% put two flops' outputs at 338 fF and a latch
  read path at -0.198 ns, so it was taken back. The two pins are listed in ``signoff/pending``.

On the final layout (commit 9b5ce46) the run of the checks that give the recorded figures
(``--only`` bench, size, placement, macros, grid, routing, antenna, power, ir, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, crossings and goals, with
``--record``) passed every one but electrical and goals, both open on their pending rows. Flat
timing on its parasitics has no setup violation in either mode and worst hold +0.363 ns (slow)
and +0.083 ns (fast), and current density reaches 0.332 of the limit (Metal1). The whole run is
the release run (runs record release 1.0).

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

Loads and setup on the slow corner's capacitance
------------------------------------------------

After release 1.0 two items of the top stayed open on the layout of commit 9b5ce46: two buffers
of the routed repair drove more than their Liberty limit at sign-off's slow corner, and flat
timing on the flow's own extraction missed setup by 0.009 ns.

.. code-block:: text

   FAIL  electrical  capacitance/func/slow_1p08V_125C: 2 pins over; worst max_cap8489/X 316.9 fF (at most 300),
                     max_cap8495/X 309.7 fF (at most 300)
   flat_timing: OPEN flat_timing.flow.func.slow.setup   WNS -0.009 ns, TNS -0.010 ns, 2 violating endpoints

Both have one cause. The routed repair times the routed wires as extracted, with the capacitance
of the typical extraction at both corners, and the wires of the cells that it adds on estimates.
Sign-off and the flow's slow views scale the capacitance by 1.12. The two ``sg13g2_buf_1`` that
the repair had put in the strips beside the gain SRAM drove 283 fF by the typical extraction;
their routes grew round the SRAM after the repair, and at 1.12 they were over the 300 fF of
their Liberty. The setup miss is the carry chain of slice 0's gain multiplier,
``u_gain0.operand_q[1]`` (a scan flop, 1.0 ns from clock to output under its load) to
``u_gain0.acc_q[19]``, which the repair had met with less than the 0.25 ns that it aims past zero
once the capacitance grows by 12%. A margin of 30% on loads and repair on capacitance scaled at
both corners had each been tried before and taken back (sections above).

The routed repair now ends with rounds on the slow corner's capacitance (``flow/eco.tcl``, commit
c13cea2). Each round extracts the routed wires, gives the slow corner their capacitance times 1.12
and the fast corner its own, and lists the drivers over their load limit. It takes each one drive
strength up in its place, repairs setup with a margin of 0.05 ns where the slow corner's worst
slack is negative, legalizes the changed cells with all others held, and routes the nets whose
pins moved again. The fast corner's hold is not repaired in these rounds. On the top the first
round sized up the two buffers to ``sg13g2_buf_2`` and the inverter behind
``u_gain0.operand_q[1]`` (``_13893_``) to ``sg13g2_inv_2``, and routed 6 nets again; the second
round found nothing to do. The slice's first round found no driver over its limit and no negative
slack, so its layout is unchanged (GDS, DEF, netlist and views byte-identical), and its sign-off
run of release 1.0 stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 9b5ce46
     - Layout of c13cea2
   * - worst load at the slow corner, sign-off
     - 316.9 fF against 300 (2 pins over)
     - electrical passes (19 of 19 items)
   * - flat setup, slow, flow's extraction
     - -0.009 ns, 2 endpoints
     - no violating endpoint, both modes
   * - flat hold on sign-off's parasitics, slow / fast
     - +0.363 / +0.083 ns
     - +0.363 / +0.074 ns
   * - top hold at the fast corner, sign-off
     - +0.110 ns
     - +0.113 ns
   * - top wire length, sign-off
     - 3,458,540 um
     - 3,456,550 um

The rows ``sonar_rx:electrical:capacitance/*/slow_1p08V_125C`` and
``flat_timing.flow.func.slow.setup`` are gone from ``signoff/pending``. The run of the figure
checks with ``--record`` on this layout (bench, size, placement, macros, grid, routing, antenna,
power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
crossings, goals) passed every check but goals, which stays open on the die area alone; its
figures are in ``runs/signoff.csv``.

The repair's setup step in these rounds warned that the neighbours of one net of the sonar
reset's buffer chain to bank 7 (``net5122``, 114 um on Metal5 between ``load_slew5124`` and
``load_slew4329``) could move it by 0.62 of the supply. No crosstalk analysis is run on either
level, and sign-off has no such check; the warning is listed in the README as a weakness.

Global routing in the routing stage
-----------------------------------

The routing stage's own global route on the final layout leaves 8 edges one track over the
capacity that the layer adjustments keep back, and every one of them has free tracks; the router
ends its rounds there. They lie at the south edge of the north bank row (banks 2 and 6, vertical
Metal4 edges into the gcells of their pins), at the corners of the gain SRAM, and beside the
TopMetal1 strap east of it. A second whole route after the antenna repair, with 100 rounds that
do not end early, was tried (on the layout of c13cea2, not kept): it ended at 7 edges in the same
places, since the rounds stop once only kept-back tracks are used. Of the 95 nets on those edges,
7 are clock nets with the tree's double-spacing rule. Detailed routing ends with no violation,
and sign-off's routing check passes. The item stays open.

On the 6.96 mm2 outline of the fourth area attempt (commit d4c37c8) the same pass ends with 3
edges one track over the kept-back capacity (two on Metal2, one on Metal4), all with free
tracks, in the tightest area at (460.8, 1,728.0) to (489.6, 1,756.8) um beside the gain SRAM.
The global-route stage ends with no overflow. Detailed routing again ends with no violation.

.. code-block:: text

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (460.8, 1728.0) (489.6, 1756.8) um: 136% of what detailed routing can fill; 3.8% of the die is above 100%.

Antenna check across the slice edge
-----------------------------------

The top's router sees the slices through their abstracts, which carry no gate areas, and the
kit's antenna deck takes a diode anywhere on a net as protecting all of it, also where only a
higher metal joins the diode. ``scripts/strict_antenna.sh`` (``make strict-antenna``, in ``make
signoff``) runs the kit's deck with two changes made at run time: a diode counts for a layer only
once the layers up to it join diode and gate, and every net is judged by the limits without a
diode. It reads the top's merged GDS, the slices' layout included. ``make strict-antenna-bad``,
in ``make ci``, gives it a gate on a 500 um Metal1 wire with no diode, which it refuses on every
layer from Metal1 up.

On the top's merged GDS of commit c13cea2 it found no marker in any of its 31 rules (1,203 s on
4 threads); on the release 1.0 GDS of both levels, with the deck made by hand the same way, it
found none either (top 988 s, slice 412 s).

.. code-block:: text

   strict_antenna: sonar_rx read in 1203 s
   strict_antenna: PASS no marker in 31 categories
