Top sign-off
============

The first whole sign-off runs of ``sonar_rx`` (``signoff run signoff/sonar_rx.toml``), the fixes
that they called for, and the run that stands for the first full pass. Each run read the
top's layout from ``make finish-sonar_rx`` and the slice's routed hand-off views in
``build/channel_slice/final``. All figures are at the slow corner (1.08 V, 125 C) unless stated.

First run: layout of commit 07f55a4
-----------------------------------

The run was stopped in its DRC step once the fixes below had changed the layout; every other
check had finished.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 24 s
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst[0], ...
   FAIL  crossings    1 of 2 items passed, 98 s
           fail unlisted/func: 2505 crossings with no [[crossing]] entry: ... sonar_rst_n (asynchronous) to u_xbar.has_tail[9] (sonar_clk) and 11 more
   FAIL  electrical   17 of 19 items passed, 103 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank4.u_sram.u_macro/A_DOUT[49] 66.25 fF (at most 64)
   FAIL  slack        46 of 48 items passed, 105 s
           fail recovery/func/slow_1p08V_125C: -0.050782 ns (at least 0), sonar_rst_n to u_link3.cfg_data[14]$_DFF_PP0_/RESET_B
           fail setup/func/slow_1p08V_125C: -0.19732 ns (at least 0), elem3_valid to u_slice3/elem_valid
   FAIL  rtl          7 of 8 items passed, 412 s
           fail sync/ahb_hresetn: the design's JSON says "sync": true, but ahb_hresetn resets registers only asynchronously
   PASS  gatesim      20 of 20 items passed, 418 s
   PASS  lvs          12 of 12 items passed, 561 s

Diagnosis and fixes:

* ``sonar_rst_n`` reached 2,421 registers and clock-gate enables in functional mode. Synthesis had
  merged the reset synchronizer's scan bypass (``scan_mode ? rst_n_in : stage2``) with the second
  stage into an AND-OR pair that kept the port on the reset tree whatever ``scan_mode`` held, so
  case analysis could not cut it. The bypass is now the kit's multiplexer inside the wrapper
  (commit 8160250).
* Flat timing carried the port's assertion through the whole reset tree into the slices' reset
  stages, 5.29 ns against the 5.0 ns bound (-0.497 ns at ``u_slice0/rst_stage``), and the top
  alone missed it by 0.051 ns at a link register. The pending row had named the pass-through
  outputs as the cause, which was wrong. The assertion spread is now bounded by one period,
  which the 120 ns minimum reset length covers many times over (commit 7758c5c).
* The top's fabric chain ended on the bridge's synchronizer of the sonar reset, whose input
  comes through that multiplexer, so the stitch's search for first stages, which looked only at
  the register that drives the data pin directly, missed it. Stitch and floorplan check now walk
  back through combinational cells; the check fails the old placed database with ``1 ending on a
  first stage`` (commit e31c8f4).
* The read-data capture registers of the tile banks stood up to 290 um along the bank edge. They
  are now put in the first row off their pins before the chains are stitched (544 registers,
  commit f927863).
* The element port buffers stand in the band, about 1.7 mm above their pins, since no row lies
  between the die edge and the slices; they became ``sg13g2_buf_8`` (commit f927863), until the port
  strip (commit 6ae51f0) gave them rows beside their pins.
* The unread AHB inputs and the bridge's crossings are listed with their reasons, and the bus
  reset is declared asynchronous (commits 85e7086 and e49f28c).

Second run: layout of commit 85e7086
------------------------------------

Structure, crossings, slack (48 of 48) and equivalence passed. Two checks failed:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 41 s
           fail nets: 1 nets break an antenna rule: port_elem0_data_1_6129 on Metal4 at u_slice0/elem_data[1] (ratio 1581.58, at most 200.00)
   FAIL  electrical   13 of 19 items passed, 100 s
           fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_bank0.u_sram.u_macro/A_DOUT[24] 89.47 fF (at most 64)

The gain SRAM stood at the foot of the logic channel, its halo meeting that of bank 0 below it,
so bank 0's capture registers had no row in front of their pins. The element wire of the
antenna failure ran from its port buffer down the die's west margin on Metal4 for 1.7 mm into
the slice pin. The gain SRAM now stands midway up the channel, and the die's margins beside the
slice row are closed below TopMetal1 (commit bdbb18e). Closing the plain channels between the
slices as well overflowed global routing along the south edge (30,623 overflowing edges in the
routing stage), so they stay open. A bridge repair of the antenna on the routed database
(``repair_antennas -jumper_only``) left the net at a ratio of 1,594 and was dropped. The run was
stopped when the layout was rebuilt.

Trial without element port buffers
----------------------------------

On the same global route, the element and slice scan ports were left without a buffer of the
top. Sign-off's ``electrical`` then refused six scan ports that meet a slice pin with no buffer,
hold repair put delay buffers on the element wires in the band and made two new antenna
failures (ratios 743 and 339), and the routed repair ended at -0.416 ns. The buffers stay.

Third run: layout of commit bdbb18e
-----------------------------------

The run was stopped in its DRC step after 90 minutes, when later fixes had changed the layout.
The decks that had finished (the extra decks and the well deck) found nothing; the front-end and
back-end decks had not ended.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 64 s
   PASS  crossings    8 of 8 items passed, 102 s
   PASS  electrical   19 of 19 items passed, 216 s
   FAIL  slack        46 of 48 items passed, 217 s
           fail recovery/func/slow_1p08V_125C: -0.12961 ns (at least 0), u_sonar_reset.stage2$_DFF_PN0_/Q to u_bank4.sram_addr[1]$_DFF_PN0_/RESET_B; 5 of 2362 endpoints miss
           fail setup/func/slow_1p08V_125C: -0.45231 ns (at least 0), elem3_data[11] to u_slice3/elem_data[11]; 26 of 15541 endpoints miss
   PASS  clocks       16 of 16 items passed, 401 s
   PASS  gatesim      20 of 20 items passed, 440 s
   PASS  ir           2 of 2 items passed, 477 s
   ERROR lvs          12 of 13 items passed, 588 s
           error inside/channel_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   PASS  mutants      2 of 2 items passed, 823 s

The LVS error came from the slice's stream, which had been rebuilt with new time stamps after
its own sign-off run; the merge now writes none (commit a959fa5).

Open after this run: setup at the slow corner, -0.452 ns on 26 endpoints (the element inputs, whose
port wire to the buffer in the band and the buffer's wire back to the slice each carried about
0.75 pF, and the register file's read path from ``u_bridge.sonar_addr`` to ``u_regs.rdata``,
-0.43 ns), and recovery, -0.130 ns on 5 endpoints (the sonar reset's release into bank 4's
address registers). The routed repair had seen these paths 0.35 to 0.4 ns better than sign-off.

Fixes, each checked with ``signoff run ... --only corners,parasitics,slack,clocks,electrical`` on
a rebuilt layout:

* The register file's read path (commits dda8f72, 6d1bcfa, 3079dd3 and aad239a). The bridge now
  raises the access a cycle after it copies the request word, and the paths from the copied
  address to the read data have two cycles, which the register file's assertion
  ``steady_request`` checks in every bench run. The assertion fails all ten bench runs on the
  former bridge. Its first form tied a change of the word to the register file's state, and the
  slice's gate-level runs of ``reset_min``, which start from all ones, broke it before the reset
  had acted; the second form holds from the third cycle of any start.
* The reset trees (commits 13955b0 and 3b34caa). Repair had buffered the sonar reset along its
  route, 25 small buffers in series; placement now gives each synchronizer's output a tree of
  ``sg13g2_buf_8`` with at most eight loads each, kept from later repair. Recovery then passed.
* The chain ends (commit c078649). In functional mode slice 2's ``scan_out[0]`` left the slice
  3.47 ns after its clock and the top's ``scan_out[8]`` missed its 3.85 ns budget by 0.32 ns in
  the routed repair (0.525 ns flat). Each chain now starts and ends at the flops nearest its
  ports.
* The element inputs (commit 6ae51f0). Two rows of cells under the slices hold the element port
  buffers. After it, the timing checks found one endpoint: the reset tree into a clock gate's
  enable, -0.057 ns, whose buffers repair had shrunk and strung in series; keeping the tree from
  repair mended it.

Routing: on every layout since the second run, global routing has left a few edges one track
over their capacity in the logic channel (4 before the clock tree and 4 in the routing stage on
commit 6ae51f0's trial, 2 and 3 with the layer adjustments of commit db93201), most of them north
of the gain SRAM where a TopMetal1 strap's via column crosses the wires that pass the SRAM. The
detailed router closed them with no violation each time. Moving the SRAM into the middle gap of
the north or the south bank row made it worse (12 and 17 edges before the clock tree), since the
wires that cross those rows then had to pass over it. This stays open.

Final run: layout of commit db93201
-----------------------------------

The whole run (``signoff run signoff/sonar_rx.toml --record``) took 44 minutes beside other
runs, and the KLayout DRC decks ended last. It read the slice's sign-off run of the same commit
for the slice's insides (``levels`` and LVS).

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 82 s
   PASS  electrical   19 of 19 items passed, 123 s
   PASS  crossings    8 of 8 items passed, 129 s
   PASS  slack        48 of 48 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  clocks       16 of 16 items passed, 313 s
   PASS  routing      6 of 6 items passed, 667 s
   PASS  rtl          7 of 7 items passed, 685 s
   PASS  gatesim      20 of 20 items passed, 695 s
   FAIL  ir           1 of 2 items passed, 756 s
           fail drop/VSS: 1.6812 % (at most 1.5), 20.2 mV at hold10796 (3222.2, 18.687)
   PASS  lvs          12 of 12 items passed, 933 s
   PASS  mutants      2 of 2 items passed, 1045 s
   PASS  drc          3 of 3 items passed, 2657 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 8.6644e+06 (at most 7e+06)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sonar_rx (not signed off): 28 passed; failed: ir, goals

Both failures stand in ``signoff/pending``. The drop row was added while the run was under way
and the goal row after it. A run of the drop check alone on the same layout then counted it as
open; the goal check needs the figures of a whole run, so its row was not tried that way.

.. list-table::
   :header-rows: 1

   * - Figure (commit db93201)
     - Before (commit bdbb18e)
     - After
   * - Setup slack, func, slow
     - -0.452 ns (26 endpoints)
     - +0.288 ns
   * - Recovery, func, slow
     - -0.130 ns (5 endpoints)
     - met
   * - Hold slack, func, fast / slow
     - met
     - +0.124 / +0.369 ns
   * - Setup slack, scan, slow
     - met
     - +7.211 ns
   * - Clock latency, skew, port skew (slow)
     -
     - 3.112 ns, 0.279 ns, 0.132 ns
   * - Static drop
     - not reached
     - 1.68% (VSS, port strip), against 1.5%
   * - Power on the workload
     -
     - 244.4 mW (215.7 mW in the slices and SRAMs)
   * - Cells of all levels, placed at the top
     -
     - 135,244, 32,496
   * - Die
     - 3,644.16 x 2,370.06 um
     - 3,644.16 x 2,377.62 um (8.66 mm2)
   * - DRC markers, LVS
     - not reached
     - 0 (density not checked by the deck run), clean

The routed repair on this layout had +0.388 ns setup at the slow corner and +0.102 ns hold at the
fast one. On extracted wires the SRAM clocks of the top stood 0.57 to 0.77 ns ahead of the mean
register arrival at the slow corner (0.61 to 0.86 ns ahead of their capture registers), and
hold on the SRAM inputs was at least +0.471 ns on data, +0.487 ns on mask, +0.48 ns on address
and +0.586 ns on control at the slow corner, and +0.187, +0.193, +0.172 and +0.184 ns at the
fast one.

Own checks on this layout, run in the order that ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets
     - pass at both levels, but for the die area (open)
   * - Scan shift through every chain
     - pass (4 slice chains, 192 bits; 20 top chains, 960 bits)
   * - Four-state simulation after reset
     - pass
   * - Flow gate
     - slice passes; top passes but for hold at the fast corner, -0.009 ns on outputs (open)
   * - Flat timing, flow extraction
     - func slow +0.131 ns, fast hold -0.006 ns on 5 video outputs (open), scan setup +7.216 and
       +8.828 ns
   * - Flat timing, sign-off parasitics
     - func slow -0.021 ns on 12 slice-internal endpoints, fast hold -0.018 ns on 25 outputs
       (open), scan setup +7.179 and +8.867 ns
   * - DC current density
     - pass, worst 0.516 of the limit (Metal1) at the top, 0.148 in the slice

The current density check first could not run on this layout (111 supply vias it could not find)
and was mended (commit 599c224). The function checks were repeated on commit 6e400d0, whose
bench adds frame errors: bench, coverage (98.4% lines, 96.9% branches), gate-level runs and
mutants (86.7% and 75.0%) passed at the top, and bench, coverage, gate-level runs and mutants
passed at the slice.

Open after this run: the static drop in the port strip, the flat timing misses and the flow
gate's fast hold above, the global routing overflow, and the die area. Over the port strip the
only TopMetal2 shapes are the grid's supply pin pieces along the core's south edge, 200 um long
and alternating VDD and VSS, and their TopMetal1 stubs end in the strip, so east of x = 1,822 um
the strip's VSS comes along the Metal1 rails from the TopMetal1 straps that run down the plain
channels. A second TopMetal2 stripe statement for a full-width pair over the strip, tried on the
grid stage alone, laid no strap there and left 1,221 missing-via warnings, so the fix needs the
supply pins moved off the strip.

