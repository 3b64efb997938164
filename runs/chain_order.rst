Scan chain order and slice congestion
=====================================

The trial global route of the slice overflowed on 183,582 edges (Metal2 at 115% and Metal4 at
101% of capacity), all in the corridor between the history SRAM strips. Wider slices and a
utilization of 50% did not cure it.

Diagnosis
---------

The congestion map and the wire spans showed that the chain stitching was at fault, not the
RTL. The last sort of the chain order used the position along the row alone, which threw away
the row order, so each chain ran down the x order of the whole die and jumped nearly the full
height at almost every link. The 7,587 links spanned 2,694 mm vertically against 112 mm
horizontally, about 45% of the slice's 6.2 m of wire, all on its only vertical layers. The
second placement then pulled the register arrays (``u_dump_store``, ``u_integrator``,
``u_config``) along their chains into strips about 300 um tall and 20 um wide, which stretched
their read multiplexers. The Metal5 grid (3% of its tracks), the via stacks of the TopMetal1
straps, the SRAM pins, the halos and the density were each measured and ruled out.

Fix
---

The stitch script now sorts by position first and by row last. The links total 63 mm vertical
and 66 mm horizontal.

.. list-table::
   :header-rows: 1

   * - Slice, global route
     - Before (e381299)
     - After (0c6fca3)
   * - Overflow, Metal1 to Metal5
     - 1,420 / 92,272 / 1,453 / 88,185 / 252
     - 0 / 0 / 0 / 0 / 0
   * - Usage, Metal2 and Metal4
     - 115%, 101%
     - 26%, 24%
   * - Signal wire
     - 6.20 m
     - 2.24 m
   * - WNS, TNS
     - -0.99 ns, -13.46 ns
     - +0.29 ns, 0

At the top the same fix left 17 overfull edges, 11 on Metal3 and 6 on Metal5, all in one column
at x = 562 to 569 um across the logic channel at the east end of the gain SRAM. There 814 nets
cross a section in which the SRAM takes Metal3 from 139 of the channel's 297 um and a TopMetal1
strap's via stacks cut tracks. It is not fixed yet and must be before detailed routing.

Clock gating
------------

Clock-gate inference in synthesis was tried at both levels in the same round. Synthesis gated
7 enables on 38 bits in the slice (which kept their multiplexers) and 211 of 5,004 enabled bits
at the top, because an enable that can be unknown after reset loses its gate. Placed, the slice
grew by 1,000 um2 and lost 0.02 ns, and the top saved 3,600 um2 but took 88 more repair buffers
and the top's WNS at global route fell from 0.00 to -0.03 ns. Inference is therefore left off.
The RTL's own clock gates (153 in the slice) stay, and the floorplan check follows ``scan_en`` to
every one of them.
