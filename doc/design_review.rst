Design review
=============

The plan of the sonar receive block was reviewed against the requirements before any design
work. The reviewers worked concrete cases through it and recomputed its budgets. Rows 1 to 11
come from the first review, rows 12 to 16 from a second review of the plan, rows 17 to 19 are
changes that the design made beyond the plan, rows 20 to 25 are gaps in the partition
boundary and the closure records that were found when the block was read as a hand-off to chip
integration, rows 26 to 30 come from the review of the metal-only change of release 1.4 (the
commit interrupt), held on its plan of spares, nets, layers and clock and scan connections, and
rows 31 to 36 from the review of release 1.5's changes to the tile store, the dump store, the
naming of an output's ping, the bus bridge and the gain SRAM's controls. A row is serious when its case gives wrong data, a
lost transfer or a missed target, and minor when it leaves behavior unstated or a layout step
unplanned.

The bench runs are listed in the specification, section Verification. Every bench run named
in rows 1 to 30 passes on commit 2ba96e9, and every run named below passes on release 1.6. The scan shift simulation and the floorplan check pass on the
placed layouts (run record Trial placement). Rows 9 and 10 are covered by the sign-off runs on
the layout of commit 4f6e64d and the flat timing of both levels (run record Closure).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Tile words were addressed by r mod 32. With the first tile at range sample 5, samples 32
       to 36 land in words 0 to 2 and every beam comes out rotated.
     - serious
     - The range sample is counted within the tile, t = r - r0 - 32n, for both the word and the
       half.
     - Bench run ``skew`` (r0 not a multiple of 32) and ``ping`` (r0 settings).
   * - 2
     - One gain entry was held for each range sample. With slice 3 running 90 cycles behind
       slice 0, the slices need entries r and r+1 at once for about 50 cycles, and about three
       beams get the wrong gain.
     - serious
     - The gain SRAM is looked up for each slice output (row 17).
     - Bench run ``skew``, which checks the gain of every beam.
   * - 3
     - The history was read newest first. With three lanes, lane 1 captures its oldest tap
       x[r-27] one edge after the write that should store it has been launched, so lane 2 uses a
       stale sample. With two lanes the schedule works only through an unregistered wire of
       about 400 um.
     - serious
     - Every lane reads slots r-14 up to r-1, oldest first, and lane 0 takes its newest tap from
       the dump store in the first cycle.
     - Bench run ``workload`` at ``MAC_LANES`` 1, 2 and 3, through the make target for all lane
       counts, since the sign-off run uses only the default of 2.
   * - 4
     - The dump buffer held only 32 entries. Frame 4r+3 at cycles 98 to 129 of its microsecond
       followed by frame 4r+7 at cycles 0 to 31 overwrites elements 30 and 31 before the FIR has
       read them.
     - serious
     - Two dump banks of 32 entries, chosen by the parity of r. The tolerated timing is given in
       the specification, section Dump store.
     - Bench run ``skew`` (frames alternately at the latest and earliest placement, back to
       back).
   * - 5
     - Each slice applied new settings at its own next ping mark. A write that lands between
       two slices' marks gives beams 0 to 31 other settings than beams 32 to 127, and a
       coefficient update of 28 writes can straddle a ping.
     - serious
     - Shadow registers and a commit, which the top sends to all four slices in the same cycle
       after every slice has reported the current ping mark.
     - Bench run ``commit``.
   * - 6
     - The first transfer after a reset was lost. An AHB write in the first cycle after
       ``ahb_hresetn`` rises ended OKAY while the logic behind the slave was still in reset, and
       a pass-through word in the first cycle after ``sonar_rst_n`` rises was dropped by a reset
       valid stage.
     - serious
     - The bus-facing registers take ``ahb_hresetn`` directly and hold ``ahb_hreadyout`` low
       until the logic behind them is out of reset. The pass-through stages have no reset.
     - Bench runs ``sonar_reset`` (pass-through word and the ERROR window after release),
       ``fabric_reset`` (a write in the first cycle after release) and ``reset_min`` (a read in
       the first cycle after ``ahb_hresetn`` at its minimum length).
   * - 7
     - Every slice port was registered, the reset, ``scan_en`` and ``scan_mode`` included. In
       shift the reset register passes chain data and clears the slice, and ``scan_en`` follows
       the chain, so all 16 slice chains fail.
     - serious
     - ``scan_en`` and ``scan_mode`` enter the slice unregistered, and ``scan_mode`` bypasses
       the slice's reset stage.
     - Scan shift simulation through every chain of the slice and of the top, on the stitched
       netlists, which passes on the placed layouts of both levels.
   * - 8
     - The outline figures did not follow the utilizations. A slice of 790 x 1,550 um is at
       56.5%, a band of 0.6 mm puts the top at 59%, and two bank rows need 3.22 mm of die width,
       not 3.19 mm. The corrected die lies only about 2% inside the aspect limit.
     - serious
     - The outline is derived with halos and delay cells (specification, section Floorplan).
       Two or three bank rows are decided at the trial floorplan from measured areas.
     - ``scripts/check_floorplan``, which reports each level's utilization, the aspect and the
       die width, at the trial floorplan and at RTL freeze. At RTL freeze the die is 8.66 mm2 at
       an aspect of 1.533, over the 7 mm2 limit; the cause and the remedies weighed are in the
       specification, section Outline at RTL freeze, and the item stays open.
   * - 9
     - The SRAM data and mask pins need 1.05 ns of hold at the slow corner, not 0.85 ns. With
       the 0.6 ns clock advance about 2,100 pins miss hold by 0.16 ns at the slow corner and
       0.05 ns at the fast corner. The advance must stay, because without it the read margin is
       0.25 ns.
     - serious
     - One delay cell (``sg13g2_dlygate4sd3_1``) on each data and mask pin, budgeted in cells
       and area.
     - The slack checks of both levels' sign-off runs on commit 4f6e64d and flat timing with
       the sign-off parasitics, hold +0.096 ns at the fast corner (run record Closure). The SRAM
       data and address pin hold is listed in the run record Slice sign-off run (commit
       db93201): at least +0.205 ns and +0.154 ns at the fast corner.
   * - 10
     - The slice SRAMs are turned, so their Metal4 supply bars run parallel to Metal5, and Metal5
       straps cannot connect them.
     - minor
     - Vertical TopMetal1 straps with stacked vias to the bars, at least one over each SRAM's
       short VDD strip, and VDDARRAY tied to VDD.
     - Sign-off run of the slice on commit 4f6e64d, whose grid, macros, lvs and ir checks pass
       (SIGNOFF PASS, run record Closure).
   * - 11
     - The outcome of an AHB access in flight when ``sonar_rst_n`` is asserted was not stated,
       nor how long after release accesses still fail.
     - minor
     - The access ends with ERROR and a write is not performed. The window after release is
       given in the interface document, section Reset of one domain alone.
     - Bench run ``sonar_reset``.
   * - 12
     - The top could not tell two pings apart. In a ping of exactly one tile with slice 0
       leading slice 3 by 130 cycles, slice 0's first output of the next ping abandoned the tile
       although all its input had arrived. Two held gain entries could not serve r = 31 of one
       ping and r = 0 of the next either.
     - serious
     - Every slice output carries a ping bit (``out_ping``), the gain is looked up for each
       output, and tile progress is kept per slice. A tile is abandoned only when a slice moves
       to the new ping before it has delivered the tile's last range sample.
     - Bench run ``ping``.
   * - 13
     - A commit that crosses a ping mark on its way reaches a leading slice after that mark and
       a lagging slice before it, so the beams change at two different pings.
     - serious
     - The top sends the commit one cycle after the fourth slice has reported the current ping
       mark, and a later request waits for the fourth mark of the next ping. A ping must last at
       least 8 frames.
     - Bench run ``commit``.
   * - 14
     - New coefficients were applied at the ping mark while the FIR was still filtering the
       last range sample of the previous ping, so the last outputs of that ping used the new
       values.
     - serious
     - The NCO takes its new setting at the input mark. The coefficients, the FIR shift and the
       run bit change when the FIR reaches the first dump entry of the new ping.
     - Bench run ``commit``.
   * - 15
     - Writes made after a commit leaked into the update that was still waiting for its ping.
     - serious
     - ``COMMIT.PENDING`` stays 1 until every slice has applied the update. Meanwhile a write to
       a shadow register or to ``COMMIT`` gets an ERROR response and changes nothing.
     - Bench run ``commit``.
   * - 16
     - After a skipped tile the image processor could not tell which range samples the next
       tile covers.
     - serious
     - ``video_tuser`` is 16 bits wide and carries the tile number (bits 7:1) and the ping
       number modulo 256 (bits 15:8) on every beat.
     - Bench run ``backpressure``.
   * - 17
     - The plan held two gain entries for each slice stream. They serve only two consecutive
       range samples, which is the wrong pair when two slices are on different pings (row 12).
     - serious
     - The gain SRAM is looked up once for each slice output. A slice gives at most one output
       in 15 cycles, so the four lookups and an AHB slot fit, and any skew or ping change is
       served without held entries.
     - Bench runs ``skew`` (gain of every beam), ``ping`` (slices on different pings) and
       ``registers`` (gain curve accessed while the data path uses it).
   * - 18
     - Registers for the stored words took the die to 8.66 mm2 against 7. As latch words written
       from the same cycle, a register that samples a word on the edge that opens it would take
       the new value in Verilator, where the netlist takes the old one.
     - serious
     - Latch words behind each word's clock gate and one held write register per store, written
       as a latch with a 1 ps delay that synthesis drops, so that every simulator gives the old
       value (specification, section Test).
     - Bench runs (all ten), sign-off's gate-level runs and the ``rtl`` and ``equiv`` checks of
       both levels. The reset of the top's ``COEF`` words and of the other registers behind
       clock gates is read back by ``reset_min`` from a random start, which the other runs,
       starting from zeros, cannot show.
   * - 19
     - A crossbar queue of one word loses a word if a slice pushes to it again while its head
       waits.
     - serious
     - A slice's writes to one queue are at least 4 cycles apart and a head waits at most 3; the
       assertion ``queue_free`` checks it from the sixteenth cycle of every run.
     - Every bench run, and ``make queue-free-bad``, whose copy pushes every word twice.
   * - 20
     - The slice was signed off against closing budgets that the top broke at four positions
       (``sonar_rst_n`` 5.45 ns after slice 3's reference against 3.5, slice 3's ``out_valid``
       0.671 ns short, scan ports up to 2.01 ns short, early margins to -0.169 ns), beside a
       derived set that only the project's script timed.
     - serious
     - One budget table per mode and port group writes the slice's constraint files and is
       repeated in its sign-off configuration; the top's reset branch, clock branches and repair
       were fixed at their causes (integration notes, section Slice budgets). Slice 3's scan chain
       outputs keep the repeaters that placement gives them (runs record slice boundary), and the
       top's repairs hold each share 0.1 ns inside its budget.
     - ``make slice-budgets`` (no margin below zero at any position; at least 0.230 ns late and
       0.076 ns early), ``make slice-constraints-check`` and ``-bad`` in CI, ``channel_slice``
       sign-off in the release run of release 1.3 (commit 644b558).
   * - 21
     - Slice 2's clock branch was 0.24 ns shorter than the others' and its gap to the facing
       registers changed sign between corners (0.377 ns early at the slow corner).
     - serious
     - The four branches are built alike after the tree, fed from one tap chosen at both corners,
       and only their common trunk takes delay cells.
     - ``make slice-budgets``, which records each slice's arrival and its facing registers' per
       corner (release run of release 1.3, commit 644b558).
   * - 22
     - Latch borrowing made the worst setup slack read 0.000 ns at both levels and flat, so no
       record gave the real margin.
     - minor
     - ``make setup-margins`` reports the worst slack without latch data pins and each store's
       borrow; the heaviest borrowers were traced to the reset folded into the latch words' data,
       and the words with a clear now take it on the latch cell's reset pin (runs record latch
       clear).
     - ``make setup-margins`` and ``-bad`` (CI) in the release run of release 1.3 (commit
       644b558).
   * - 23
     - No crosstalk analysis runs, and the routed repair warned that neighbours could flip nets
       ahead of set or reset pins (up to 0.67 of the supply).
     - minor
     - Clock nets above the leaves and every asynchronous reset net are routed at twice the
       spacing; no shielding command exists in the layout tool. The top's final routed repair
       leaves two long reset branches at up to 0.68 of the supply, listed as a weakness (runs record
       lane gates).
     - Flow gate item ``wire_rule`` and ``make gate-rule-bad`` (CI), runs records wire rules, slice
       boundary and lane gates.
   * - 24
     - A metal-only change had no spare cells to use.
     - minor
     - Clusters of spare cells at both levels, about 1.3% of each level's cells, listed with place
       and kind (integration notes, section Spare cells).
     - Floorplan check item ``spares`` and ``make check-floorplan-bad`` (CI), ``make spare-lists``
       in the release run of release 1.3 (commit 644b558).
   * - 25
     - The routing stage's own global route ended with 9 edges over their adjusted capacity in the
       slice and 8 at the top. The slice's lay where the 64 dump store words' gated trees, all of
       one shape, branched at the store's middle under the wire rule.
     - minor
     - Each lane of up to eight bits in the words of the four many-word latch stores has a clock
       gate of its own (``latch_word``), so that no gated tree spans a store; the slice now ends
       with none. The top's 5 edges at its bank row's strap via stacks stay pending with three
       attempts (runs record lane gates).
     - Flow gate item ``route_overflow`` and ``make gate-overflow-bad`` (CI), release run of
       release 1.3 (commit 644b558).
   * - 26
     - Every net that the patch touched was routed anew on Metal2 to Metal4. Five of them had
       wires above Metal4 in release 1.3 (3,018 um of Metal5 and 174 um of TopMetal1, with 40 Via4
       and 32 TopVia1 cuts), which the new routes no longer have, so the Metal5, Via4, TopVia1 and
       TopMetal1 masks differ from release 1.3.
     - serious
     - Open. Branches anchored on the old wires, which would have kept them, left shorts and
       notches where they met the old wires in the time given (runs record metal-only change).
       The shapes above Metal4 are only removed, never added, and the frozen check holds every
       other net on every layer to release 1.3. Release 1.5 lays the change out anew with the
       rest of the design, so this stays open for release 1.4 only.
     - Sign-off item ``frozen`` of the ECO's configuration, runs record metal-only change.
   * - 27
     - The change was first made in the RTL and bench themselves, and the top's start was a
       committed gate netlist. A clean checkout could then no longer rebuild release 1.3 from its
       RTL, and the ECO had no sign-off configuration of its own.
     - minor
     - The RTL, bench and scripts stay as released. The change is ``eco/commit_interrupt.patch``,
       applied to a copy in ``build/eco`` (``make eco-copy``), with its own configuration
       ``signoff/sonar_rx_eco.toml``. ``make`` rebuilds the start from the release 1.3 RTL.
     - CI's layout branch at commit 36759f2, which builds the start and the patch; the start's
       checksums in the runs record metal-only change. From release 1.5 the RTL holds the change
       and the patch runs at that commit only.
   * - 28
     - The three new flops all join one chain, which grows to the longest (1,624 flops against
       1,621 and 1,622), so the shift takes two cycles more than before.
     - minor
     - None for release 1.4. One flop in each of chains 16 to 18 would make the longest 1,623,
       one cycle less. Release 1.5 stitches every flop anew into three chains of 1,645.
     - Scan shift simulation of the patched top (``make scan-shift-sonar_rx``).
   * - 29
     - The base nets of equal function were found with ``scan_mode`` at 0 only. The reset's
       alternatives then included the synchronizer's output ahead of its scan bypass, so a new flop
       placed beside it would take a reset that follows a shifting flop in scan mode.
     - minor
     - Half of the random vectors now run with ``scan_mode`` at 1, so a net stands in for another
       only if both modes agree. The plan as built was not affected (its three reset nets lie
       below the bypass).
     - The patch's equivalence (sign-off items ``equiv`` and ``rtl``) and the scan shift and
       four-state simulations of the patched top.
   * - 30
     - The mapped patch logic reuses gate and wire names of the base netlist (``_14213_`` is also
       the old D net of ``irq_level``), so anything that merged it into the layout by name would
       short two nets.
     - minor
     - None needed. The plan names every net that it creates ``patch_*`` and joins the mapped
       gates to spares by their pins, never by name.
     - The frozen check's list of changed nets.
   * - 31
     - A slice misses the mark of a ping whose tiles lie inside it. The other three slices deliver
       those tiles whole, and the slice that missed the mark continues the earlier ping outside
       the tiles, so neither set completes and neither is passed by a slice that owes it an
       output. The next ping's first output finds both sets filling and its tile is skipped with
       ``video_tready`` high.
     - serious
     - A filling set is also abandoned as soon as one slice has passed its ping while another is
       still in an earlier ping, which happens only after a missed mark.
     - Bench run ``frame_error`` (its missed-mark phases).
   * - 32
     - Tiles are named by 8-bit ping numbers. A plain compare takes ping 0 after ping 255 as
       earlier and drops every later output, and an inequality compare takes a lagging slice's
       intact tile as passed.
     - minor
     - Ping numbers are compared modulo 256, a difference of 1 to 127 being later, and the tile
       store drops what it keeps of a ping when a mark names the ping 64 later, so every ping
       number that it compares is within 64 of the newest. The specification, section Tile
       store, gives both rules.
     - Bench runs ``workload`` and ``ping``, and ``applied`` (its phase ``idle_pings``, 133 pings
       without output).
   * - 33
     - The rule for the FIR's start of a ping named a bank by the parity of its first entry.
       After a burst of one-word frames overwrites a ping's first entry, the next ping's first
       entry has the FIR's own parity and would never start it.
     - minor
     - The FIR starts a ping at any unread entry flagged first of a ping at element 0 of either
       bank, and uses the parity only to choose when both banks hold one. The RTL already did
       this, and the specification now says so.
     - Bench runs ``frame_error`` and ``ping`` (its bank turnover phase).
   * - 34
     - A ``GAIN[j]`` write whose word reaches the SRAM's input registers one edge before a sonar
       reset is written by the SRAM at the next edge, while the acknowledge is cleared, so the
       bus would get ERROR for a performed write.
     - minor
     - None needed. The bridge's write toggle takes the bus reset only and toggles at the edge at
       which the SRAM takes the write, and the fabric half answers a cut access by that toggle.
     - Bench run ``sonar_reset`` (its ``GAIN[j]`` write sweep).
   * - 35
     - With the SRAM's control registers free of reset, the gain request word (index, data and
       write bit) still took the sonar reset, so a reset in the setup window of the write's edge
       could leave the write bit set while the address bits resolve to a mix of j and 0.
     - serious
     - The SRAM's address and data inputs come only from registers that no reset clears between
       clock edges: the gain request word, which has no reset and loads only at a ``GAIN[j]``
       access, the slices' pending bits, which clear synchronously, and their stored indexes,
       which have no reset. Only the bus request's pending bit clears asynchronously, and it can
       only withdraw the enable and the write bit, so a write goes to entry j or nowhere.
     - The assertions ``controls_held`` and ``inputs_steady`` in the gain control, in every
       bench run. Simulation without delays cannot show a register resolving late, and
       ``inputs_steady`` sees a change of the inputs only while the clock is low.
   * - 36
     - The dump store text gave the old reuse figure (3 frames) and kept one first-of-ping flag
       per bank, and did not say that the FIR moves to the other bank after element 31.
     - minor
     - The specification, section Dump store, gives the 7 frames (910 cycles) between writes to
       one bank and keeps the flag on each entry.
     - Bench run ``ping`` (its bank turnover phase).
