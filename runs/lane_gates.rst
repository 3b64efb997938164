Lane gates
==========

The routing stage's own global route ended with 9 edges over their adjusted capacity in the
slice and 8 at the top on the layout of commit 672c97d (runs record slice boundary, section
Open). Commit 3035087 gives each lane of up to eight bits in the words of the four many-word
latch stores a clock gate of its own. The slice's routing stage now ends its global route
without overflow. The top's ended with 4 edges, and with 5 once its repairs held the slice
boundary shares 0.1 ns inside their budgets (commit eb53648); they stay listed in
``signoff/pending``.

Cause
-----

Each of the dump store's 64 words (36 bits) was opened by one clock gate. The placer puts a
store's latches by bit, since each bit's write data and read multiplexer join the same bit of
every word, so that one word's 35 placed latches spread over the whole store (about 250 x
300 um). The tree builder then gave every word the same tree: the gate, an inverter beside it,
one ``sg13g2_buf_8`` at the middle of the store's latches and five or six leaf inverters spread
over it. In the two trees traced, that buffer stood at (409, 423) and (399, 454) um, and the
edges over capacity, at (403 to 453, 374 to 482) um, listed the upper nets of many such trees,
all under the double-spacing wire rule, and lay along the TopMetal1 strap at x = 414 um, whose
rail via stacks (eight cut columns, 3.2 um wide) take most of Metal2's and Metal4's tracks in
that column. The integrator's 32 sums and the top's 42 coefficient words had
the same shape on a smaller scale.

Attempts that missed
--------------------

All were judged at the routing stage's global route, on layouts built from the floorplan with
the changed script in a scratch copy of the project (none committed).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Slice edges
     - Why it missed
   * - Layout of commit 672c97d
     - 9
     - as above
   * - Each dump store word's cells held in a band of two rows, 200 um wide (64 placement
       regions)
     - 344
     - each bit's write data and read multiplexer then spanned 484 um of bands; wire 2.26 m
       against 1.94 m
   * - The words shared out over four boxes of 150 x 150 um (16 words each)
     - 1,021
     - the placer keeps other cells out of a group's box, so the read multiplexers and the
       rest were pushed round the boxes; placed wire 1.24 m against 0.99 m
   * - Rail via stacks of at most two cut columns under the TopMetal1 straps
     - 12
     - Metal2 and Metal4 gained 8% of their tracks, and the overflow moved to Metal3 and
       Metal5 at the same spot; at the top this left 10 edges and 16 router violations
   * - The upper clock nets allowed down to Metal3 or Metal2, on the narrower via stacks
     - 6, 2
     - the same spot, one track over

Fix
---

``rtl/latch_word.sv`` holds a word as lanes of up to eight bits, each with its own
``sg13g2_slgcp_1`` on the word's enable and scan enable, so that each gate drives its lane's
latches within Liberty's fanout limit of 8. The dump store (5 gates a word), the integrator sums
(5), the shadow coefficients (2) and the top's coefficient copy (4) use it; the working
coefficients, one word, keep one gate. The placer puts a lane's latches near each other, since
they share the gate: in the slice a dump store lane spans 81 um (median, half-perimeter) against
some 550 um for a whole word before, 288 of its 320 lane gates drive one buffer and the rest
their latches, and at the top each coefficient lane gate has one or two buffer levels. Function
and port behaviour are unchanged: the equivalence check proves the routed slice netlist against
the new RTL, and the benches run as before.

Results
-------

Before is the layout of commit 672c97d (the build of the stopped release run of commit cd03dba,
which has the same design and flow). After is the working build of commit 5fccd34 for the slice
and for the top with lane gates alone (``make THREADS=8 all``), and of commit eb53648 for the top
whose repairs also hold the slice boundary shares 0.1 ns inside their budgets (integration notes,
section Slice budgets); the slice of eb53648 is byte for byte that of 5fccd34. Edges and wire
come from the routing logs (``6_route.log``), cells, gates, tree cells and ruled wire from the
last routed database (``7_eco.odb``), fill cells left out. The release run of commit 644b558
rebuilt both final layouts byte for byte (runs record release 1.3).

.. list-table::
   :header-rows: 1

   * - Figure
     - slice before
     - slice after
     - top before
     - top, lane gates
     - top, with margin
   * - Routing stage's global route, edges over adjusted capacity
     - 9
     - 0
     - 8
     - 4
     - 5
   * - Its tightest area, share of what detailed routing can fill
     - 117%
     - 92%
     - 127%
     - 136%
     - 144%
   * - Its wire (m)
     - 1.943
     - 1.911
     - 4.268
     - 4.147
     - 4.153
   * - Global-route stage, edges over adjusted capacity
     - 0
     - 0
     - 1
     - 0
     - 0
   * - Routed signal wire after the routed repair (m)
     - 1.392
     - 1.355
     - 3.625
     - 3.511
     - 3.502
   * - Clock gates
     - 153
     - 593
     - 119
     - 245
     - 245
   * - Clock tree cells (area, um2)
     - 1,579 (20,809)
     - 1,224 (16,437)
     - 1,322 (19,095)
     - 1,598 (17,447)
     - 1,547 (17,640)
   * - Nets under the wire rule, clock and reset
     - 556, 205
     - 739, 209
     - 541, 707
     - 860, 498
     - 773, 543
   * - Wire of the ruled nets (mm)
     - 116.3
     - 63.5
     - 231.8
     - 162.5
     - 172.2
   * - Cells, cell area (um2)
     - 34,823, 543,783
     - 35,190, 555,489
     - 31,009, 614,545
     - 31,221, 612,064
     - 29,390, 591,239
   * - Mean register clock arrival after the tree, slow corner (ns)
     - 0.967
     - 1.172
     - 2.049
     - 2.110
     - 2.338
   * - Nets that switching neighbours could flip, found and left by the routed repair
     - 2, 0
     - 3, 0
     - 20, 0
     - 15, 1 (0.70)
     - 21, 2 (0.68)

The slice's cell area rose by 11,706 um2 (2.2%), its utilization from 65.2% to 66.9% inside the
fixed outline (limit 73%). In the slice the sign-off run of commit 5fccd34 read 44.93 mW against
43.26 mW, 6.74 mW of it in the clock network, and 73.0 ps of clock slew at register pins against
75.6 ps.

The top
-------

On the final layout the top's 5 edges (6 tracks) lie at four places: three where vertical wires
of the top's logic pass a TopMetal1 strap's rail via stacks at the south bank row's upper edge,
(526, 1,642), (814, 1,620) and (1,706, 1,620) um, the last two at the gaps beside banks 1 and 4,
and one at the pass-through input pins on the west edge (0, 1,901) um. Global routing of the same
layout without the wire rule also ends with 5 edges, so the rule is not their cause. On the layout
with lane gates alone, rail via stacks of two cut columns left 10 edges and 16 router violations,
and the upper clock nets on Metal3 or Metal2 upward 6 and 8 edges. The count stays open in
``signoff/pending`` (``flow_gate.sonar_rx.route_overflow``), which the flow gate reads; ``make
gate-overflow-bad`` shows the item failing on an excerpt of a routing log that overflows.

The routed repair leaves two nets at the top that switching neighbours could flip, the worst
``net4237`` at 0.68 of the supply. Both are branches of the top's reset that repair strung from
buffers: ``net4237`` runs 1,988 um from a ``sg13g2_buf_16`` to the link registers, and on the
layout with lane gates alone ``net4455`` ran 1,666 um from another down the channel between
slices 0 and 1 to the port strip, with no repeater since the slices' halos leave no row in the
channel. Placement's estimate already named such a branch (0.63). Three times the spacing on the
four reset nets longer than 1 mm did not lower the estimate (0.70 on ``net4455``), and the routed
repair's rounds then ended 0.004 ns short, so the trial was dropped. No crosstalk analysis is run
(runs record wire rules).
