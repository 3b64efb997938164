Slice boundary
==============

Release 1.2 signed the slice off against closing budgets that the top broke at several
positions, and a derived constraint set that only the project's own script timed stood beside
them. This record covers the work that made one slice constraint set the contract between the
levels, built the slices' clock and reset branches alike, and the routed repair and flat timing
faults that the new layouts brought. The figures after come from the layout of commit a55448e,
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
  comes about 2.95 ns after its reference.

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
  (6.0 ns out missed by 0.038 ns at slice 3 once the wire rule was in).

Early side
  The early misses of release 1.2 followed the clock gap. With the branches alike they are met;
  the element inputs get an early budget of -0.2 ns and the outputs -0.1 ns, which the slice's
  own hold cells and clock-to-output cover.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Worst late margin, ``sonar_rst_n`` / ``out_*`` / scan ports (ns)
     - -1.950 / -0.671 / -2.007
     - +0.517 / +0.359 / +0.367
   * - Worst early margin (ns)
     - -0.169
     - +0.124
   * - Slice registers against facing registers, slow corner (ns)
     - -0.341 to -0.156
     - -0.036 to -0.008
   * - Same, fast corner (ns)
     - -0.070 to +0.052
     - -0.047 to -0.010
   * - Contract the slice signs off against
     - closing budgets, broken at four positions
     - the budget table, met at all four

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
slice, repair keeps 15% of the slew and load limits in hand, and a latch path that reads zero
slack to within the timer's rounding (-0.000 ns) counts as met.

Open
----

Flat setup behind the dump store
  Flat timing misses setup by up to 0.127 ns on eight endpoints ``u_fir_ctrl.newest[*]`` in every
  slice, on the flow's extraction, and ``make setup-margins`` reads the same. The slice alone
  reads 0.000 ns there: the dump store's words borrow up to 1.39 ns and leave the read path out of
  them no slack, and flat timing gives latch paths the variation of the top's longer clock path
  without taking back the common part. Release 1.2 had 0.016 ns on the same path, with the slices'
  clock 0.3 ns earlier. A repair with 15% of the slew and load limits in hand did not help
  (-0.068 ns before it, -0.127 ns with it on the rebuilt layout); a cap of 0.5 ns on the words' borrowing during the slice's setup repair
  cleared the slice, but the rebuilt top then failed its routed repair by 1.9 ns on the
  coefficient store. It is listed in ``signoff/pending``. Sign-off of each level passes, and the
  flat check on sign-off's parasitics is in the release record.

Global routing in the routing stage
  The routing stage's own global route ends with 14 edges in the slice and 2 at the top, each one
  track over the share that the layer adjustments keep back, with free tracks left; the
  global-route stage ends with 1 and 2, and detailed routing is clean. The slice's edges lie over
  the dump store's latch words, whose gated trees' upper nets now carry the wire rule. More
  congestion rounds (150, 400) changed nothing, smaller kept-back shares left 3 to 16 edges, and
  padding the dump store's and the coefficient store's cells took the counts to 7 and 10 but left
  the top's routed repair 0.6 ns short. The count stays open.
