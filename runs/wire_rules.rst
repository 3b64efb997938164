Wire rules
==========

No crosstalk analysis runs on this block. The layout's repair only estimates, from the wires'
coupling, which nets ahead of set and reset pins switching neighbours could flip, and on the
top's layout of commit ea6da91 its routed repair left three such nets, the worst moved by 0.67
of the supply. The routing stage now routes two classes of nets under a wire rule
(``double_space``) that doubles the spacing on every layer, so that the next track on each side
stays free:

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - ``channel_slice``
     - ``sonar_rx``
   * - Clock nets above the leaves
     - every net of each clock's tree that reaches no register, latch or SRAM, from the clock
       port through buffers, inverters and clock gates, and the nets into the slices' clock pins
     - 476
     - 655
   * - Asynchronous resets
     - every net from a reset source (synchronizer output, reset stage or port) through
       buffers, inverters and delay cells to ``RESET_B`` and ``SET_B`` pins, and at the top to
       the slices' ``sonar_rst_n`` pins; nets held by tie cells are left out
     - 69
     - 341

The rule is made and given to these nets before global routing, and the routed repair gives it
again to any net of these classes that it adds (none needed it, since a buffer put into a ruled
net hands the rule on). The flow gate checks, in the last routed database, that every such net
carries the rule, and ``make gate-rule-bad`` shows the item failing when one net loses it. The
final DEFs list 545 ruled nets in the slice and 997 at the top, where one buffer output that the
repair left driving logic alone keeps the rule. The tree builder's own rule stays on two leaf
nets of the slice and nine of the top.

The rule keeps the width of each layer. The upper clock nets keep to Metal4 and above, the
layers that the flow's clock wire estimates assume. The wires beside the ruled nets are not
shielded, because the layout tool has no command for it (Tools, section Wire rule).

Results
-------

Before is the build of commit ea6da91 and after the build of ``make THREADS=4 all`` at commit
2248182, which also reran the top from synthesis because the slice's hand-off views changed.
The third column for the top is that rebuilt layout routed and repaired without the rule, by
the routing and repair scripts of the same commit less their wire rule lines, in a scratch
folder that was not committed. Flip
warnings give the nets found and the nets left by the repair at each stage. The softest clock
edge is the flow gate's note at the slow corner, and wire lengths are summed over the routed
database (the gate's figure) or reported by the router.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice before
     - slice after
     - top before
     - top after
     - top after, no rule
   * - Flip warnings at placement (found / left)
     - 1 / 0
     - 1 / 0
     - 13 / 3
     - 10 / 0
     - 10 / 0
   * - Flip warnings after the tree
     - 2 / 0
     - 2 / 0
     - 13 / 1
     - 7 / 0
     - 7 / 0
   * - Flip warnings at the routed repair
     - 5 / 0
     - 3 / 0
     - 34 / 3 (0.67)
     - 10 / 0
     - 9 / 0
   * - Wire after the routed repair, router (um)
     - 1,398,585
     - 1,413,725
     - 3,461,080
     - 3,213,134
     - 3,232,258
   * - Wire of the ruled nets (um)
     - 94,910
     - 101,743
     - 175,290
     - 134,861
     - not measured
   * - Global route overflow in the routing stage (edges)
     - 6
     - 16
     - 3
     - 2
     - 0
   * - Detailed router markers, routing and routed repair
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Softest clock edge at a register, flow, slow corner (ns)
     - 0.140
     - 0.146
     - 0.129
     - 0.141
     - not measured
   * - Clock slew at register pins, sign-off, typical corner (ps)
     - 93.5
     - 99.0
     - 86.2
     - 92.3
     - not run
   * - Routed repair: setup at the slow corner, hold at the fast corner (ns)
     - 0.000, +0.141
     - 0.000, +0.137
     - 0.000, +0.107
     - 0.000, +0.104
     - 0.000, +0.095
   * - Sign-off hold at the fast corner (ns)
     - +0.130
     - +0.125
     - +0.107
     - +0.122
     - not run
   * - Current density, worst share of the limit (Metal1)
     - 0.145
     - 0.145
     - 0.333
     - 0.319
     - not run

The ruled nets' length before is that of the same selection on the old layout. The sign-off
figures before come from the release 1.2 run on the same layout. After, the sign-off groups
``slack``, ``electrical`` and ``clocks`` passed at both levels (54, 19 and 10 items in the slice,
54, 19 and 16 at the top) and ``ir`` passed, with ``make current-density-LEVEL`` on its output
(``SIGNOFF_OUT=build/so_ir_after``; before ``build/so_ir_before``). Flow gates pass at both
corners of both levels.

The flip warnings are gone at the top, but the table shows that the rule is not what removed
them. The placement and tree stages, which run before the rule, changed with the new top, and
the same layout without the rule leaves no warning either. On the old top layout, taking up and
routing again only the nets of the two classes (a scratch run on the database of commit
ea6da91) left three nets at 0.67 of the supply both without the rule (``net5158``) and with it
(``net5160``). The rule cut the coupling of ``net5158`` from 0.091 to 0.009 pF, but the new
route of ``net5160`` ran beside two other nets of about 1.7 mm (``net2635`` and
``u_link2.cfg_data[6]``) for much of its 1.5 mm, and its coupling rose from 0.047 to 0.118 pF.
Doubled spacing roughly halves the coupling to a neighbour on the same layer. It does not bound
how far a net runs beside others, and it does nothing for wires above and below. The slice's
count at the routed repair fell from 5 to 3 on an unchanged placement and tree.

Faults and fixes
----------------

Global route overflow
  With the rule on every signal layer, the slice's routing stage first overflowed 39 edges of
  global routing, with 213,156 of 777,357 tracks in demand against 190,244 before. Each ruled net
  takes two tracks, and the upper nets of the dump store's gated trees cross a column of
  TopMetal1 via stacks at x = 375 to 417 um, where the 6 edges of the old layout were too. Twice the width changed nothing in
  global routing. Keeping the upper clock nets to Metal4 and Metal5 brought the count to 16, all
  one track over the share kept back with free tracks left, and the detailed router finished
  without a marker. The top has 2, against 0 on the same layout without the rule. The 16 edges stay open. A wider gap between the TopMetal1
  straps and the dump store's latches, or via stacks on every second rail there, would give the
  column back its tracks, which is a grid change.

Width
  The router took twice the width on every layer without a marker (Metal1 to Metal5 in the
  slice, Metal2 to TopMetal1 at the top). The wider clock wires made the registers' clock later
  in the routing stage, since the tree was sized for plain wires: the mean arrival at the slow
  corner was 1.310 ns against 1.243 ns with spacing alone in the slice, and 2.882 ns against
  2.763 ns at the top (2.830 ns without the rule). The rule keeps each layer's width.

Top routed repair
  The rebuilt top stopped in the routed repair
  (``eco: round 3 on the slow corner's capacitance: 0 drivers over their load limit, worst setup -0.088 ns``),
  on paths from ``u_gain0.operand_q`` to ``u_gain0.acc_q``. Without the rule the same layout
  stopped at -0.070 ns. The operand nets run 500 to 800 um from one small scan flop, and the
  rounds time the nets that they reroute on estimates, which read these up to 0.14 ns better
  than their extraction. The rounds were set to aim at 0.2 ns, and the repair met in its second round.
  On the later layout with the slices' budget paths they undid each other at 0.2 ns, and they now
  aim at 0.1 ns for up to five rounds (runs record slice boundary).

Not run or open
---------------

* No crosstalk analysis, no shielding and no check of noise on data nets. The construction
  bounds spacing, and the repair's warnings, which read the extracted coupling, stand in for the
  check.
* Sign-off's routing check holds nets with a rule to the LEF's spacing only, so the doubled
  spacing rests on the router and on the flow gate's check of the assignment.
* No full sign-off, DRC, LVS, flat timing or slice budgets were run on the new layout.
* The tree builder still puts its own rule on the upper nets before the wire rule replaces it.
  Building the tree with ``-apply_ndr none`` would leave one rule (a change to the clock tree
  script).
* At the top, ``u_sonar_reset``'s release reaches many pins through a chain of about 28 repair
  buffers, because the reset tree follows only buffers and not the inverter pair that synthesis
  puts after the synchronizer. Following the inverters there would turn the chain into a tree
  with shorter nets (a change to the reset tree script).
