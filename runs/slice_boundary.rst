Slice boundary
==============

Release 1.2 signed the slice off against closing budgets that the top broke at several
positions, and a derived constraint set that only the project's own script timed stood beside
them. This record covers the work that made one slice constraint set the contract between the
levels, built the slices' clock and reset branches alike, and the routed repair and flat timing
faults that the new layouts brought. The figures down to section Routed repair come from the layout
of commit d8e32ae. The sections from Scan chain outputs across the die on come from the layout of
commit 3d4a6fa, which a release run rebuilt byte for byte from a clean checkout, and whose slice
and top commit 672c97d keeps but for seven drivers that its routed repair sizes up (runs record
release 1.3).

Before
------

``make slice-budgets`` on the release 1.2 layout (late / early margin against the closing
budgets, ns, worst of both modes and corners):

.. code-block:: text

   sonar_rst_n  u_slice3     -1.950  func slow sonar_rst_n             1.683  func fast sonar_rst_n
   out_*        u_slice3     -0.671  func slow out_valid              -0.027  func slow out_q[14]
   scan_in      u_slice1     -2.007  func slow scan_in[2]              0.248  func fast scan_in[1]
   scan_out     u_slice3     -1.905  func slow scan_out[1]             0.581  func fast scan_out[0]
   status_*     u_slice2      2.373  func slow status_frame_error     -0.169  func slow status_applied

The slices' registers against the top registers that face them, func, slow corner:
-0.218, -0.156, -0.341 and -0.176 ns for slices 0 to 3; fast corner +0.016, +0.052, -0.070 and
+0.044 ns.

Causes and fixes
----------------

Reset to the slices
  Each slice's reset pin had a repeater chain of its own from the synchronizer at the west end,
  but each repeater was looked up by the name given to it, and the insertion appends a number, so
  only the repeater at the pin was chained and repair filled the rest of the 4.4 mm route with
  small buffers (``load_slew3963`` drove 405 fF at a 1.28 ns edge). The chains were first linked
  by the returned names (slice 3 at 4.25 ns against 3.5), and then replaced by one branch built
  like the clock's: repeaters to the top of the middle channel, a drop to a trunk in the port
  strip, a buffer between each pair of slices and one at each pin. Every slice's release now
  comes about 2.85 ns after its reference.

Slice clock branches
  The tree builder gave slice 2 a leaf beside its pin and the others a 420 um wire and a delay
  cell, so slice 2's gap changed sign between corners. The branches are now built alike after the
  tree (three stages of ``sg13g2_buf_16``), fed from the tap nearest the facing registers at both
  corners, and the routed repair delays only their common trunk. The slice's finish writes its
  mean register latency per corner, which the top aims with.

Top's share of the boundary paths
  The top's repair closed whole paths only, which had slack to spare, so the nets between slice 3
  and its link registers were left on small drivers over about a millimetre (``cfg_data[1]``
  through two ``sg13g2_buf_1`` at 1.2 ns each). A repeater every 600 um made it worse (route-stage
  setup -2.03 ns, ``cfg_*`` at slice 0 -2.39 ns). The top's placement, clock tree and routed
  repair now time the top's share of every configuration, reset, output and status path beside
  the whole path, from the slice's budget table (layout hook in ``tools/``).

Scan ports in func
  The timer times the scan flops' data pins with ``scan_en`` held low, so the scan ports have
  functional paths, and they are given budgets that the top meets: 6.5 ns in and 6.3 ns out
  (6.0 ns out missed by 0.038 ns at slice 3 once the wire rule was in). On the final layout slice 3's
  scan chain output still misses 6.3 ns by 0.114 ns (section Open).

Early side
  The early misses of release 1.2 followed the clock gap. With the branches alike they are met;
  the element inputs get an early budget of -0.2 ns and the outputs -0.1 ns, which the slice's
  own hold cells and clock-to-output cover.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Worst late margin, ``sonar_rst_n`` / ``out_*`` / ``scan_in`` / ``scan_out`` (ns)
     - -1.950 / -0.671 / -2.007 / -1.905
     - +0.627 / +0.847 / +0.893 / -0.114 (pending)
   * - Worst early margin (ns)
     - -0.169
     - +0.095
   * - Slice registers against facing registers, slow corner (ns)
     - -0.341 to -0.156
     - -0.057 to +0.057
   * - Same, fast corner (ns)
     - -0.070 to +0.052
     - +0.005 to +0.042
   * - Contract the slice signs off against
     - closing budgets, broken at four positions
     - the budget table, met at all four but for one scan output

Routed repair
-------------

The rebuilt layouts, with the wire rule, the spares and the budget paths, left the top's rounds
on the slow corner's scaled capacitance unsettled:

.. code-block:: text

   eco: round 1 on the slow corner's capacitance: 1 drivers over their load limit, worst setup -0.398 ns
   eco: round 2 on the slow corner's capacitance: 0 drivers over their load limit, worst setup -0.075 ns
   eco: round 3 on the slow corner's capacitance: 0 drivers over their load limit, worst setup -0.281 ns

The failing paths ran from the gain multipliers' operand registers, small scan flops that drive
145 to 168 fF of operand wiring in about 1 ns, and each round's repair at a 0.2 ns margin moved
so many nets that the next extraction undid it. Three runs side by side on the same routed
database settled the choice: five rounds at 0.2 ns still failed (-0.056 ns), five rounds at
0.1 ns met in the fourth, and a 0.25 ns main repair with 0.2 ns rounds met in the fifth. The top
now repairs 0.3 ns past zero at placement and 0.4 ns after routing, its rounds aim at 0.1 ns for
up to five rounds, and a scan flop may grow to double drive once its chain is stitched. In the
slice, repair keeps 15% of the slew and load limits in hand and holds every edge to 1 ns, and a
latch path that reads zero slack to within the timer's rounding (-0.000 ns) counts as met.

The slice's sign-off then missed setup by 0.010 ns from ``u_fir_ctrl.next_elem[1]`` to
``u_fir_ctrl.newest[22]``, through a NAND4 of the dump store's read multiplexer:

.. code-block:: text

     1  115.7811    2.0703    1.7439    7.8263 v _34993_/Y (sg13g2_nand4_1)

The setup repair had read the path as met behind the dump store's borrowing. Holding every edge
in the slice to 1 ns at the routed repair cleared it, and the same endpoints in flat timing, which
had missed by 0.127 ns, now meet.

Scan chain outputs across the die
---------------------------------

On the layout of commit d8e32ae slice 3's ``scan_out[1]`` missed its 6.3 ns functional budget by
0.114 ns, and flat timing missed setup by 0.052 ns at the top's ``scan_out[13]``, the end of the
same chain. The chain end runs about 3 mm from slice 3 to the west ports. The top's routed repair
had left it behind one buf_2 and one buf_4, which drove 0.44 pF with a 1.39 ns edge:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.058    0.191    2.140    3.754 ^ u_slice3/scan_out[1] (channel_slice)
        2    0.441    1.385    0.926    4.692 ^ rebuffer13692/X (sg13g2_buf_2)
        1    0.190    0.327    0.759    5.914 ^ max_length3364/X (sg13g2_buf_4)
                             0.130    6.043 ^ scan_out[13] (out)

Placement had buffered the wire with three repeaters (buf_4, buf_8, buf_4) and estimated it at
0.9 ns. The setup repair after the tree then sized every cell for slack and area together, and on
estimates that met by 1.8 ns it took two of the repeaters out and shrank the third to a buf_1
(995 buffers removed and 1,553 cells sized down over the top). The routed wire was slower than
those estimates, and the routed repair could not win the time back. The top's repair after the
tree now changes the cells of failing paths only (``cts_failing_paths_only`` in the top's settings;
the option is named in ``tools/``). The repeaters stay, and the same wire takes 1.63 ns from the
slice pin to the port on the routed layout, against 2.29 ns. The top's cell area grew by
about 8,200 um2 (1.4%).

Two runs that did not serve are kept here. Holding the top's repair to the scan ports' share of
the budget table, as the cfg, out and status ports are held, failed: the scan inputs come from the
top's own ports, whose input delay fills the share, so the repair chased scan inputs 1.5 ns over
it. Holding every edge at the top to 1 ns, as in the slice, was not tried alone.

Routed repair on sign-off's capacitance
---------------------------------------

With the repair after the tree changed, and the coefficient words' clears on their latch cells'
reset pins (runs record latch clear), the top's rounds on the slow corner's scaled capacitance
again ended short (-0.062 to -0.169 ns, gain multiplier and coefficient word paths), because the
main routed repair timed the routed wires without the 1.12 scale that the rounds and sign-off
apply. The routed repair now reads the slow corner's scaled extraction from the start, at both
levels, and the rounds only mend what the new routes change. On the final layouts the top's
repair settles in its second round and the slice's in its first.

Flip warnings of the routed repair
----------------------------------

On the final layouts the routed repair finds 20 nets at the top and 2 in the slice ahead of set or
reset pins that switching neighbours could flip, and leaves none (no ``RSZ-9971`` line in either
``7_eco.log``). The layout of commit d8e32ae had left five at the top, the worst (``net4538``) by
0.71 of the supply. Placement's estimate still names one at the top
(``u_sonar_reset_tree_0_311317``, 0.63 of the supply), which the later stages mend. The wire rule
doubles the spacing on each net's own layer only and does not bound coupling from the layers above
and below (runs record wire rules). No crosstalk analysis is run.

Open
----

Global routing in the routing stage
  The routing stage's own global route ends with 9 edges in the slice and 8 at the top, each one
  track over the share that the layer adjustments keep back (10 and 8 tracks), with free tracks
  left; the global-route stage ends with none in the slice and 1 at the top, and detailed routing
  is clean. The slice's edges lie over the dump store's latch words, whose 64 gated trees' upper
  nets carry the wire rule across the whole store; the top's lie over the coefficient words and
  beside the gain SRAM. With the rule's spacing taken back to the layer's own, the slice's count
  falls to 1 (global route demand 187,230 against 216,338), so the rule is the cause. More
  congestion rounds (150, 400), smaller kept-back shares (3 to 16 edges, Metal4 at 0.05: 13),
  padding the dump store's cells (14), a lower placement density (11), a density cap of 55% over
  the store's centre (36), global placement without the option that leaves the ports free, which in the layout tool
  also turns off its timing and routing aims (25), the upper clock nets on Metal3 to Metal5 (23) and copies of the clock gates (none made)
  did not clear it. A lasting cure needs each entry's latches placed together, so that its gated
  tree stays short, which the dump store's bit-sliced read multiplexers pull apart. Commit
  3035087 later gave each lane of eight bits a clock gate of its own, which ended the slice's
  overflow and left 5 edges at the top (runs record lane gates).
