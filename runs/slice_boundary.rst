Slice boundary
==============

Release 1.2 signed the slice off against closing budgets that the top broke at several
positions, and a derived constraint set that only the project's own script timed stood beside
them. This record covers the work that made one slice constraint set the contract between the
levels, built the slices' clock and reset branches alike, and the routed repair and flat timing
faults that the new layouts brought. The figures after come from the layout of commit d8e32ae,
which the release run of release 1.3 rebuilt from a clean checkout.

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

Open
----

Scan chain output of slice 3
  ``make slice-budgets`` finds slice 3's ``scan_out[1]`` 0.114 ns over its 6.3 ns functional
  budget, and flat timing misses setup by 0.052 ns at the top's ``scan_out[13]``, the end of the
  same chain, in func. The top's share is its own scan port's 3.85 ns functional output delay and
  the chain wiring across the die, shift-mode hold cells included; the slice needs about 1.0 ns of
  what is left (its own sign-off keeps 0.156 ns at 6.3 ns), so the whole path keeps about 0.04 ns
  and flat timing's variation on the longer clock path takes it. Attempts: the budget at 6.0 ns
  and then 6.3 ns, and the top's repair held to the scan outputs' share (it could not shorten the
  wiring and stopped 0.12 ns short). Both are listed in ``signoff/pending``. The path carries
  scan data only in shift, where it has 40 ns.

Flip warnings of the routed repair
  The wire rule did not clear the repair's warnings on the final top: its routed repair still
  names five nets ahead of reset pins that neighbours could move, the worst (``net4538``) by 0.71
  of the supply. The rule doubles the spacing on each net's own layer only, and does not bound
  coupling from the layers above and below (runs record wire rules). No crosstalk analysis is run.

Global routing in the routing stage
  The routing stage's own global route ends with 14 edges in the slice and 3 at the top, each one
  track over the share that the layer adjustments keep back, with free tracks left; the
  global-route stage ends with 1 at each level, and detailed routing is clean. The slice's edges lie over
  the dump store's latch words, whose gated trees' upper nets now carry the wire rule. More
  congestion rounds (150, 400) changed nothing, smaller kept-back shares left 3 to 16 edges, and
  padding the dump store's and the coefficient store's cells took the counts to 7 and 10 but left
  the top's routed repair 0.6 ns short. The count stays open.
