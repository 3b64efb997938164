Sonar receive block integration notes
=====================================

The block is built in two levels. The hardened partition ``channel_slice`` is placed once and
used four times (``u_slice0`` to ``u_slice3``) by the top ``sonar_rx``, which reads the slice as
an abstract (LEF) and one timing view per corner (Liberty). You integrate ``sonar_rx`` as one
hard macro with the views listed under Hand-off views. Figures marked as trial come from the
trial netlist at placement, with ideal clocks and estimated wires. Every other figure names the
run that made it. The layouts of both levels are those of commit d8e32ae (release 1.3), on the
outline of release 1.2 (commit d4c37c8). Figures that name commit d4c37c8 or 362a21e were taken on
the release 1.2 layout of the same outline and pins, before the slice constraint set, the clock and
reset branches, the wire rule and the spare cells, and were not all measured again. Figures that
name commit 9b5ce46, 4f6e64d, c13cea2 or
d07135d were taken on the earlier layouts of the 7.26 mm2 outline, with the same pin order and
grid but a slice 68 um taller and a top core margin of 10 um, and were not measured again.

Outline
-------

Both outlines follow from the cell area that is placed, scan flops and latches included, and from
the starting utilizations of the specification (63% in the slice, 56% in the top logic).
Utilization is the standard-cell area over the core that is left after macros, partitions and
their halos (5 um round the slice's SRAMs, 10 um round the top's). The figures are those of
commit d4c37c8.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - ``channel_slice``
     - ``sonar_rx``
   * - Cells after synthesis
     - 30,448 (2,139 flops, 5,121 latches)
     - 18,507 (5,011 flops, 1,344 latches)
   * - Cell area with scan flops
     - 500,402 um2
     - 473,003 um2
   * - Core
     - 800.16 x 1,383.48 um
     - 3,303.36 x 2,094.12 um
   * - Die
     - 810.72 x 1,398.60 um
     - 3,311.04 x 2,101.68 um (6.96 mm2, aspect 1.575)

The slice core width is set in ``flow/channel_slice/settings.tcl`` and its height follows from
the area. The top core width is four slices and three plain channels of 20 um, and its height
follows from the top's own cell area. The die is 0.04 mm2 inside the 7 mm2 of the specification
(runs record ``area recovery``).

Slice
~~~~~

The two history SRAMs stand as vertical strips on the west and east core edges, turned R90
(west) and R270 (east) so that their pins face inward. They are centred in height, so that the
front end (mixer, NCO, integrator) is placed south of them and the FIR adders, output and
configuration registers north of them. Rows under the strips and their halos are cut.

Top
~~~

The slices stand in a row on the south edge in slice order, all R0, with plain channels of
20 um that hold no cells, and a TopMetal1 strap runs down the middle of each channel. Their
lower left corners are at x = 3.84, 834.72, 1,665.60 and 2,496.48 um, all at y = 12.34 um
(final DEF of commit d4c37c8). The tile banks stand in two rows of four. The south row is
mirrored (MX) so that its pins face north, and the north row is R0 with its pins facing south,
so that both rows face the logic channel between them. Banks 0, 1, 4 and 5 form the south row
and banks 2, 3, 6 and 7 the north row, set A in the west half and set B in the east half. The
gain SRAM is placed at the west end of the channel, about 115 um in from the core edge to leave
room for the AHB-Lite slave and the west pins. Its east end stands midway between two TopMetal1
straps, because the channel's wires crowd north of the SRAM and peak at its east end, where a
strap's via stacks would take tracks from them. The pass-through stages ``u_pt_stage1`` and
``u_pt_stage2`` are held by regions 60 um wide at one third and two thirds of the die width.

Two rows of four banks were chosen over three rows because the slice row already sets the die
width at 3,311.0 um. Two rows with 20 um gaps and halos need 3,198 um, which leaves a gap of
105 um between the middle banks for the video port. A third row would add about 211 um of
height (0.77 mm2) and a second channel, and would gain no width.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Port
     - Mode func
     - Mode scan
     - Uncertainty, setup / hold
     - Reaches
   * - ``sonar_clk``
     - 7.692 ns (130 MHz)
     - 40 ns (25 MHz)
     - 0.2308 / 0.05 ns (func), 1.2 / 0.05 ns (scan)
     - the top's data path, the four slices and every SRAM
   * - ``fabric_clk``
     - 20 ns (50 MHz), asynchronous to ``sonar_clk``
     - 40 ns (25 MHz)
     - 0.6 / 0.05 ns (func), 1.2 / 0.05 ns (scan)
     - the AHB-Lite slave and the fabric half of the bridge

Both clocks enter on the west edge and are balanced inside the block, so you only drive the
ports. The block's own trees start at the ports (``sonar_clk`` reaches the top's registers at a
mean of 3.05 ns and the slices' registers and latches at 2.75 to 2.98 ns at the slow corner,
``make slice-budgets`` and ``make flat-timing`` at commit d07135d).

.. list-table:: Resets
   :header-rows: 1

   * - Port
     - Minimum length
     - Release
   * - ``sonar_rst_n``
     - 120 ns
     - asserts without a clock, released through a two-stage synchronizer on ``sonar_clk``: the
       top leaves reset 2 cycles after the port rises and the slices 3 cycles after
   * - ``ahb_hresetn``
     - four ``fabric_clk`` cycles (80 ns)
     - released by the system in step with ``fabric_clk``, and timed as an 8 ns input of that
       clock

Both resets are active low. In scan mode (``scan_mode`` = 1) the synchronizers and the slices'
reset stage are bypassed, so both ports act directly on the clear pins. The interface document
gives what each reset does alone.

Port budgets of the top
-----------------------

Every budget counts from the mean clock arrival at the top's registers of its clock
(``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``), so that it follows the clock tree. Every input
is driven by ``sg13g2_buf_4`` and every output loaded with 20 fF. The slack columns come from
flat timing of both levels on the hand-off SPEF (``make flat-timing`` at commit d07135d), setup
at the slow corner and hold at the fast one, in func.

.. list-table:: ``sonar_rx`` port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - func, max / min (ns)
     - scan, max / min (ns)
     - Setup / hold slack (ns)
   * - ``elemN_valid``, ``elemN_data`` in
     - ``sonar_clk``
     - 3.5 / 0.0
     - 10.0 / 0.0
     - 2.326 / 0.146
   * - ``video_tready`` in
     - ``sonar_clk``
     - 4.2 / 0.0
     - 10.0 / 0.0
     - 0.433 / 0.210
   * - ``video_tdata``, ``video_tvalid``, ``video_tlast``, ``video_tuser`` out
     - ``sonar_clk``
     - 4.2 / 0.0
     - 10.0 / 0.0
     - 1.561 / 0.233
   * - ``pt_in_*`` in
     - ``sonar_clk``
     - 3.85 / 0.0
     - 10.0 / 0.0
     - 0.386 / 0.457
   * - ``pt_out_*`` out
     - ``sonar_clk``
     - 3.85 / 0.0
     - 10.0 / 0.0
     - 1.996 / 0.159
   * - ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``, ``ahb_hready`` in
     - ``fabric_clk``
     - 8.0 / 0.0
     - 10.0 / 0.0
     - 5.338 / 0.129
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``, ``fabric_irq`` out
     - ``fabric_clk``
     - 8.0 / 0.0
     - 10.0 / 0.0
     - 10.570 / 0.139
   * - ``scan_in[18:0]`` in, ``scan_out[18:0]`` out
     - ``sonar_clk``
     - 3.85 / 0.0
     - 10.0 / 0.0
     - 0.383 / 0.136 (both chains' ends)
   * - ``scan_in[19]`` in, ``scan_out[19]`` out
     - ``fabric_clk``
     - 8.0 / 0.0
     - 10.0 / 0.0
     - as above
   * - ``sonar_rst_n`` in
     - none
     - at most 7.692 to every clear pin, no hold check
     - at most 20.0, no hold check
     -
   * - ``scan_en``, ``scan_mode`` in
     - none
     - held at 0
     - held at 1
     -

In scan mode the worst setup slack is 7.638 ns on the inputs and 25.600 ns on the outputs at the
slow corner, and the worst hold slack 0.129 ns at the fast corner (same run). The paths between
the two clocks are bounded to one ``sonar_clk`` period in func and to 20 ns in scan, and have no
hold check.

Slice budgets
-------------

The slice has one constraint set, and the top meets it at all four positions. Every boundary path
is split at the slice pin. The budgets are counted from the mean clock arrival at the slice's
registers (``at_mean_arrival``), like the top's port budgets. An input's late budget is the latest
time after that reference at which the top delivers it, and its early budget the earliest. An
output's late budget is the time that the top needs after the pin, and its early budget the
negated time after the reference until which the slice holds the old value. The slice's share is
what the period leaves: 7.692 ns less the 0.2308 ns setup uncertainty less the top's share.

The budgets stand in one table per mode and port group, ``constraints/channel_slice_budgets.tsv``.
``make slice-constraints`` writes both of the slice's constraint files from it
(``constraints/channel_slice_func.sdc`` and ``constraints/channel_slice_scan.sdc``, each marked as
generated), and the slice's sign-off configuration repeats the same figures under
``[[timing.port]]``, so that ``channel_slice``'s SIGNOFF PASS is against this set.
``make slice-constraints-check`` (in CI) fails when the committed files or the sign-off
configuration differ from the table, and ``make slice-constraints-bad`` shows it refuse a copy
with one budget changed.

.. list-table:: Slice port budgets in func (ns)
   :header-rows: 1

   * - Ports
     - Top's share, late
     - Slice's share, late
     - Early budget
     - Reason
   * - ``elem_*``
     - 4.0
     - 3.461
     - -0.2
     - 3.5 ns at the top's pin and up to 0.5 ns for its port buffer; the slice's hold cells on the
       element inputs take up to 0.2 ns of early arrival
   * - ``cfg_*``, ``sonar_rst_n``
     - 3.5
     - 3.961
     - 0.0
     - the top's link registers and its reset branch
   * - ``out_*``, ``status_*``
     - 3.5
     - 3.961
     - -0.1
     - the top's link registers; the slice holds its outputs at least 0.1 ns after its reference
   * - ``scan_in*``
     - 6.5
     - 0.961
     - 0.0
     - used in shift only; the top gives its own scan ports 3.85 ns in func, and the chain wiring
       across the die comes on top
   * - ``scan_out*``
     - 6.3
     - 1.161
     - -0.1
     - as above

In scan mode every input has 13.0 ns late (the elements -0.2 ns early, the rest 0.0) and every
output 13.0 ns late and -0.1 ns early, against the 40 ns shift period. Both modes drive every
input by ``sg13g2_buf_4`` and load every output with 20 fF, with 5% on-chip variation on cells
and nets. The scan data ports have paths in func, since the timer times the scan flops' data
pins while ``scan_en`` is held low, so they carry a functional budget of their own rather than an
exception.

The top's placement, clock tree and routed repair time the top's share of every configuration,
reset, output and status path beside the whole path, from the same table (a layout hook named in
``tools/README.rst``), so that repair closes the top to the budget and not only to the whole path's
slack. Outputs are held to their budget less the setup uncertainty and the 0.15 ns that the clock
tree plan allows between the levels, inputs to their budget less those 0.15 ns.

Budgets at the four positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make slice-budgets`` times the top's final layout flat, with the four extracted slices and the
hand-off SPEF of each corner, in both modes at the slow and fast corners. For every slice pin it
reads the latest and earliest arrival at an input and the latest and earliest required time at an
output on the worst ``sonar_clk`` path through the pin, counts them from the slice's reference,
and fails on any margin below zero. Its broken case (``make slice-budgets-bad``) cuts the
configuration inputs to 1 ns and sees the check refuse them. The table gives the worst margin of
each port group at each position over both modes and corners, late / early in ns
(``make slice-budgets`` in the release run of commit 644b558). Every worst figure comes from func.

.. list-table:: Margins of the top against the slice budgets (late / early, ns)
   :header-rows: 1

   * - Ports
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - ``elem_*``
     - 0.237 / 0.133
     - 0.240 / 0.131
     - 0.230 / 0.136
     - 0.238 / 0.133
   * - ``cfg_*``
     - 0.700 / 0.239
     - 1.888 / 0.097
     - 1.323 / 0.101
     - 1.298 / 0.159
   * - ``sonar_rst_n``
     - 0.389 / 1.077
     - 0.389 / 1.078
     - 0.429 / 1.050
     - 0.401 / 1.072
   * - ``scan_in``
     - 1.895 / 0.076
     - 1.541 / 0.149
     - 0.625 / 0.428
     - 0.603 / 0.499
   * - ``out_*``
     - 1.338 / 0.369
     - 1.069 / 0.372
     - 0.801 / 0.462
     - 1.239 / 0.338
   * - ``status_*``
     - 1.782 / 0.474
     - 2.203 / 0.385
     - 1.495 / 0.527
     - 1.019 / 0.515
   * - ``scan_out``
     - 2.068 / 0.230
     - 1.438 / 0.307
     - 1.027 / 0.490
     - 0.619 / 0.673

The top meets every budget at every position, by at least 0.230 ns late and 0.076 ns early. The
top's repairs hold each share of a boundary path 0.1 ns inside its budget (level setting
``budget_margin``). Held to the budget itself, the layout with lane clock gates had kept only
0.009 ns on slice 3's ``out_valid`` and 0.004 ns early on slice 2's ``cfg_data``, because a
slice's registers may run up to 0.15 ns after the registers that face them. Slice 3's scan chain
outputs run about 3 mm to the west ports, and they keep 0.619 ns since the top's repair after the
tree leaves the repeaters that placement put on them (runs record slice boundary). The elements are the tightest late group, because the top's pin budget of 3.5 ns fills
most of their share. In scan mode ``sonar_rst_n`` reaches the slices straight from the top's port through
the synchronizer's bypass, so no ``sonar_clk`` path passes the slice pin.

Setup margins
-------------

Every word of the latch stores opens on the edge at which its write register loads, so it borrows
time from its window, and the worst setup slack reads 0.000 ns at both levels and in flat timing.
``make setup-margins`` looks past the borrowing. It times each level alone (the slice with its own
constraints, the top with the slice's Liberty view) and both levels flat as ``make flat-timing``
loads them, at the slow corner in both modes, and writes a table for each run into
``build/setup_margins``. The figures in this section come from ``make setup-margins`` in the
release run of commit 644b558.

The first table gives the worst setup slack over the flops, SRAMs, clock gates and output ports,
with the latch data pins left out. At the top alone the slices' pins count too, and their worst is
0.546 ns. The latch words with a clear take it on the latch cell's reset pin, and these pins are
timed as recovery checks of their own: 0.651 ns in the slice alone, 0.327 ns at the top alone and
0.327 ns flat, in func.

.. list-table:: Worst setup slack without the latch data pins (ns)
   :header-rows: 1

   * - Run
     - func
     - Endpoint in func (path group)
     - scan
   * - ``channel_slice`` alone
     - 0.075
     - ``scan_out[0]`` (``sonar_clk``)
     - 2.661
   * - ``sonar_rx`` alone
     - 0.293
     - ``u_regs.rdata[24]`` (``sonar_clk``)
     - 7.936
   * - flat
     - 0.148
     - ``u_slice3/u_lane0.product_qq_low[23]`` (``sonar_clk``)
     - 7.936

The second table gives, for each store in func, the largest time that one word borrows against the
most that it could borrow, and the worst setup slack of a path out of the store's words. The flat
columns give slice 0, and the four slices differ by under 0.01 ns.

.. list-table:: Latch stores in func (ns)
   :header-rows: 1

   * - Store
     - Borrow / window, alone
     - Path out, alone
     - Borrow / window, flat
     - Path out, flat
   * - ``u_dump_store.g_entry*.u_word.*``
     - 1.594 / 3.548 (45%)
     - 0.362
     - 1.593 / 3.636 (44%)
     - 0.189
   * - ``u_integrator.g_acc*.u_word.*``
     - 1.172 / 3.546 (33%)
     - 4.617
     - 1.172 / 3.634 (32%)
     - 4.444
   * - ``u_config.g_shadow*.u_word.*``
     - 1.360 / 3.562 (38%)
     - into ``u_config.u_working``
     - 1.360 / 3.650 (37%)
     - into ``u_config.u_working``
   * - ``u_config.u_working.*``
     - 1.748 / 3.602 (49%)
     - 4.178
     - 1.922 / 3.687 (52%)
     - 4.005
   * - ``u_regs.g_coef*``
     - 1.939 / 3.654 (53%)
     - 0.293
     - 1.939 / 3.654 (53%)
     - 0.293

Before release 1.3 was cut again, the top's coefficient words and the slice's shadow and working
words borrowed most of their window for one cause: synthesis folded each word's clear into its
data and gate, because the register policy that the RTL check needs keeps latch clears out of
the cells' reset pins, so the release of the reset reached every latch bit through a deep buffer
tree (99% in the coefficient words, 50% and 63% in the shadow and working words), and the working
words took the shadow words' borrow over. The words with a clear are now kit latch cells with the
clear on their reset pin (``storage_latch`` with ``KIT_CELLS``, runs record latch clear). What the
coefficient words still borrow comes from their write data register, which feeds all 42 words
through its buffer tree and launches on the edge that opens the word (63% of the window before
the lane gates, 53% with them, runs record lane gates); the worst path out keeps 0.293 ns, into
the AHB read data register. The dump store's worst path out, through its read multiplexer into
the FIR controller's memory address, keeps 0.189 ns flat (0.745 ns before the lane gates). In scan
the stores borrow at most 15% of their 19.8 ns window at the top, in flat timing and in the slice
alone. The fast corner is not run for these margins.

Pins
----

Every pin order below runs from west to east on a south or north edge and from south to north
on a west or east edge. Buses run from bit 0 up.

.. list-table:: ``channel_slice`` pins (Metal4, 1.92 um pitch, centred on the edge)
   :header-rows: 1

   * - Edge
     - Order
   * - south
     - ``sonar_clk``, ``sonar_rst_n``, ``elem_valid``, ``elem_data[15:0]``
   * - north
     - ``cfg_valid``, ``cfg_addr[6:0]``, ``cfg_data[15:0]``, ``cfg_commit``, ``out_valid``,
       ``out_ping``, ``out_range[11:0]``, ``out_elem[4:0]``, ``out_i[15:0]``, ``out_q[15:0]``,
       ``status_mark``, ``status_applied``, ``status_frame_error``, ``scan_en``, ``scan_mode``,
       ``scan_in[3:0]``, ``scan_out[3:0]``

The slice's supply pins are its TopMetal1 straps (VDD and VSS), and its signals route on Metal1
to Metal5.

.. list-table:: ``sonar_rx`` pins
   :header-rows: 1

   * - Edge
     - Layer and pitch
     - Order
   * - south
     - Metal4, as the slice
     - ``elemN_valid``, ``elemN_data[15:0]`` straight below the pins of slice N
   * - north
     - Metal4, 1.92 um, centred on the die
     - ``video_tdata[63:0]``, ``video_tvalid``, ``video_tlast``, ``video_tuser[15:0]``,
       ``video_tready``
   * - west, lower
     - Metal3 and Metal5 in turn, 0.42 um, the first on Metal3
     - ``sonar_clk``, ``fabric_clk``, ``sonar_rst_n``, ``ahb_hresetn``, ``ahb_hsel``,
       ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``,
       ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``, ``fabric_irq``, ``scan_en``,
       ``scan_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
   * - west, upper
     - Metal3 and Metal5 in turn, 0.42 um, the first on Metal3
     - ``pt_in_valid``, ``pt_in_side[15:0]``, ``pt_in_data[127:0]``
   * - east
     - Metal3 and Metal5 in turn, 0.42 um, as on the west edge
     - ``pt_out_valid``, ``pt_out_side[15:0]``, ``pt_out_data[127:0]``, each at the height of its
       ``pt_in`` bit

The pass-through keeps its bit order on both edges: bit i of ``pt_out_*`` leaves the east edge at
exactly the height at which bit i of ``pt_in_*`` enters the west edge, and on the same layer.

.. list-table:: ``sonar_rx`` pin positions (final DEF of commit d4c37c8, um)
   :header-rows: 1

   * - Group
     - Edge
     - First pin
     - Last pin
   * - ``elem0_valid`` to ``elem3_data[15]``
     - south, y = 0
     - x = 395.04 (``elem0_valid``)
     - x = 2,918.40 (``elem3_data[15]``)
   * - video
     - north, y = 2,101.68
     - x = 1,575.84 (``video_tdata[0]``)
     - x = 1,733.28 (``video_tready``)
   * - clocks, resets, AHB-Lite, scan
     - west, x = 0
     - y = 1,761.06 (``sonar_clk``, Metal3)
     - y = 1,819.44 (``scan_out[19]``, Metal5)
   * - ``pt_in_*``
     - west, x = 0
     - y = 1,825.74 (``pt_in_valid``, Metal3)
     - y = 1,886.22 (``pt_in_data[127]``, Metal3)
   * - ``pt_out_*``
     - east, x = 3,311.04
     - y = 1,825.74 (``pt_out_valid``, Metal3)
     - y = 1,886.22 (``pt_out_data[127]``, Metal3)

All west and east pins lie within the height of the logic channel, since the banks block Metal1
to Metal4. The pass-through group ends 10 um below the north bank row's halo. Each layer
keeps a pin on every second track, so the pins of one layer stand 0.84 um apart.

Supplies and static drop
------------------------

The block has one supply, VDD and VSS, and every SRAM's VDDARRAY is tied to VDD inside it. The
supply pins of ``sonar_rx`` are its TopMetal2 straps, 4.0 um wide and running east to west across
the whole die, one of each net every 60 um, and the 200 um pieces of TopMetal2 in the strip
below the slices. You must connect every strap of both nets from the chip's grid. Below them the
top carries TopMetal1 straps 3.2 um wide, one of which runs down each channel between the slices,
and joins the slices' TopMetal1 supply pins from TopMetal2.

The static drop is shared as 1.5% in the top, from the block's supply pins to the slice pins and
the top's cells, and 1.5% inside each slice, from its supply pins to its cells. Sign-off feeds
each level at every shape of its supply pins at the corner's supply, so the figures below assume
that the chip holds VDD and VSS at every TopMetal2 strap of the block. The chip's own drop up to
those straps is not in the block's 3% and must fit in what the chip leaves for it.

.. list-table:: Static drop, typical corner (1.20 V)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
     - Run
   * - ``sonar_rx``
     - 0.154% (1.85 mV)
     - 0.144% (1.72 mV)
     - 1.5%
     - release run of commit 644b558, ir check (estimate)
   * - ``channel_slice``
     - 0.047% (0.57 mV)
     - 0.064% (0.77 mV)
     - 1.5%
     - release run of commit 644b558, ir check

Both figures take the power of the bench's workload at the typical corner, with the cells and
SRAMs by their typical views. The top's figure is an estimate, because it counts each slice as
the power of the slice's own sign-off run (44.93 mW) rather than from the slice's layout.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - ``channel_slice``
     - ``sonar_rx``
   * - Metal1
     - rails, signals
     - rails
   * - Metal2 to Metal5
     - signals, Metal4 pins, Metal5 straps
     - signals, Metal3 to Metal5 pins, Metal5 straps over the banks
   * - TopMetal1
     - supply straps and pins
     - signals (slice ports across the south bank row), supply straps
   * - TopMetal2
     - not used
     - supply straps and pins only

The block uses every layer of the stack over its whole outline, and its abstract obstructs each
layer that it occupies (``write_abstract_lef -bloat_occupied_layers``), so the chip routes no
signal across it. Chip wires reach the block only at its pins, on Metal3 to Metal5 at the
edges and on TopMetal2 for the supply.

No crosstalk analysis is run on either level. In its place the clock nets above the tree's
leaves and every asynchronous reset net, the slices' reset pins included, are routed at twice
each layer's spacing (rule ``double_space``), the upper clock nets on Metal4 and above; the flow
gate checks that every such net keeps the rule in the final layout. The wires beside them are not
shielded, because the layout tool has no command for it, and the rule limits coupling to
neighbours on the same layer only (runs record wire rules).

Scan chains
-----------

Every flop is swapped for ``sg13g2_sdfrbpq_1`` after the floorplan, with its shift enable on
``scan_en``, and the chains are stitched by location after a first global placement. The
lengths below are those of release 1.5, which the scan shift simulation traced
(``make scan-shift-sonar_rx``). The latches of the latch words are in no chain (specification,
section Test).

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain at the top
     - Registers
     - Flops
     - Clock
   * - 4s+k (s, k = 0 to 3)
     - chain k of slice s, on the slice's ``scan_in[k]`` and ``scan_out[k]``
     - 535
     - ``sonar_clk``
   * - 16, 17, 18
     - the top's ``sonar_clk`` flops
     - 1,645 each
     - ``sonar_clk``
   * - 19
     - the top's ``fabric_clk`` flops
     - 147
     - ``fabric_clk``

The longest chain takes 1,645 shift cycles, 65.8 us at the 25 MHz shift clock. A chain never
mixes clocks, and a synchronizer's first stage is moved to the head of a chain that would
otherwise end on it.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a later change can be made in the metal layers
alone. The clusters are placed after the first global placement and after the scan stitching, so
the second placement works round them and no chain reaches them. Each cluster stands in two rows
(38.40 x 7.56 um, 261.3 um2) and holds the cells below.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Serves
   * - ``inv``
     - ``sg13g2_inv_2``
     - 2
     - inversion, a repeater
   * - ``buf``
     - ``sg13g2_buf_2``
     - 2
     - a repeater, a delay on a hold path
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - gating and decoding
   * - ``aoi21``, ``oai21``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a term added to an existing condition
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - a select or a hold path for a register
   * - ``dff``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - a register with a clear, or without reset while ``RESET_B`` stays tied high
   * - ``dffr``
     - ``sg13g2_sdfbbp_1``
     - 1
     - a register that is set or cleared at reset
   * - ``tielo``, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1
     - the cluster's own inputs, and a constant for the change

The kit has no flop without a reset pin, so a register without reset is a ``dff`` whose
``RESET_B`` is left on its tie cell, as synthesis maps one. Every input of a spare is held by a
tie cell of its cluster: set and reset inputs high, every other input low, clock pins included.
A tie cell takes at most eight inputs, the fanout limit of the cells' Liberty. Every output is
open. The spares are placed fixed, and every spare and tie net is under ``set_dont_touch``, so
no repair sizes, moves or removes them. Because a tie cell holds their clock pins, the spare flops
are no sinks of the clock tree, and sign-off counts them as tied registers, not as unclocked
ones.

.. list-table:: Spare cells by level (``make spare-lists`` on the layout of release 1.3)
   :header-rows: 1

   * - Figure
     - ``channel_slice``
     - ``sonar_rx``
   * - Clusters
     - 26
     - 22
   * - Column pitch x height pitch
     - 180 x 160 um
     - 260 x 130 um
   * - ``inv``, ``buf``, ``nand2``, ``nor2``
     - 52 each
     - 44 each
   * - ``aoi21``, ``oai21``, ``mux2``, ``dff``, ``dffr``, ``tiehi``
     - 26 each
     - 22 each
   * - ``tielo``
     - 104
     - 88
   * - Spare cells
     - 468, 1.33% of the 35,190 cells other than fill
     - 396, 1.35% of the 29,390 cells other than fill
   * - Spare area
     - 6,793 um2, 1.22% of the placed cell area
     - 5,748 um2, 0.97% of the placed cell area

The count was chosen at about 1.4% of each level's cells. That puts a cluster within about one
pitch of every gate of the logic area, which keeps the wires of a change of a few gates short,
for about 1% of the cell area. The clusters stand on columns set one pitch apart and
centred on the core. Along each column, every stretch where a cluster fits gets one cluster for
each pitch-by-pitch area of free rows in the column's band, spread evenly over the stretch. The
SRAMs with their halos and the pass-through regions take none, and neither does the band from
the top's south core edge to the top of the slice row, which holds the slices and the port strip
under them. A column that meets a region is moved sideways to a free stretch.

* In the slice the four columns stand at x = 116 to 656 um. Each outer column has two clusters
  south and two north of the history SRAMs, and each middle column has nine, about 155 um apart.
* At the top most columns have two clusters in the logic channel, about 125 um apart. The
  columns beside the pass-through regions and the column west of the gain SRAM have one, and the
  column through the gap between banks 1 and 4 has three, south of the channel, in it and north
  of it.

The slice's columns were first set 190 um apart. The top's routed repair then missed setup on the
slow corner's scaled capacitance by 0.21 ns on the gain multiplier of slice 0 after its three
rounds, because the slice's new timing views changed the top's synthesis and placement. At 180 um
both levels close in the first round. Any other change of the slice's timing views can move the
top's closure as much.

Every spare is named ``spare_NN_KIND_I``, for cluster NN and the I-th cell of its kind, and its
tie nets ``spare_NN_low_I`` and ``spare_NN_high_I``, so ``get_cells spare_07_*`` gives one
cluster. ``make spare-lists`` writes the list of each level from its final DEF, with the cell,
cluster and place of every spare, to ``runs/spare_cells_channel_slice.txt`` and
``runs/spare_cells_sonar_rx.txt``. The floorplan check reports the spares in an item of their own
and counts the spare flops apart from the chains. A cell named as a spare but wired into the logic
counts as a design cell again, so a spare flop that a change takes into use must be stitched into
a chain like any other.

To use a spare, take ``set_dont_touch`` off the spare and its tie net first, since the layout tool
refuses to disconnect a pin of either. Then move its inputs from the tie net to the logic and
connect its output.

The spare lists mark each spare ``used`` or ``free``. Release 1.5 lays both levels out anew, and
every spare of both levels is free. The metal-only change of release 1.4 used 20 of the top's
spares, and its patch stage, which runs at commit 36759f2, is described in runs record
metal-only change.

Clock tree plan
---------------

The SRAM clock pins must be fed about 0.6 ns ahead of the registers around them, because the
512x64 gives its read data 6.42 to 6.56 ns after its clock at the slow corner. At placement,
with ideal clocks, the read path into a capture register keeps 0.27 ns in the slice and 0.10 ns
at the top. The clock tree stage will build the advance as follows:

#. Take every SRAM clock pin off the clock net before the tree is built, so that the tree
   builder balances the registers alone.
#. Build the register tree, with a bound on skew.
#. Hang each SRAM clock pin on a buffer of the tree whose arrival is 0.6 ns ahead of the mean
   arrival at the registers, one level above the leaves, and place that buffer beside the
   SRAM's clock pin.
#. Source the constraints again after the tree, so that the port budgets follow it, and report
   the arrival at every SRAM clock pin against its capture registers.
#. Repair hold with a margin of 0.1 ns. The advance makes hold into the SRAM inputs worse (up to
   1.05 ns at the slow corner), which one ``sg13g2_dlygate4sd3_1`` on each data and mask pin
   covers.

The slice's timing views are written after its tree, so that the top sees the advance and the
slice's insertion delay.

The top's tree is built by the same stage, with the slices' clock pins as sinks, so that the tree
builder sets the top's latency by the clock tree path of the slices' timing views. The branches
that it gives the slices are then taken off and built again alike (``flow/slice_clock.tcl``): a
trunk buffer midway along the port strip feeds one buffer between each pair of slices, which feeds
one beside each slice's clock pin, all ``sg13g2_buf_16`` over wires of about 830 um and 415 um.
The trunk is fed from the tap of the tree that puts the slices' registers nearest the registers
that face them at both corners, counting the slice's mean register latency behind its pin, which
the slice's finish stage writes for each corner (``channel_slice_CORNER.latency``). The routed
repair then puts delay cells in front of the trunk alone, the cell that most lowers the largest
gap over slices and corners in each round. Left to the tree builder, slice 2 got a leaf beside
its pin and the others a 420 um wire and a delay cell, so its registers ran 0.34 ns before the
facing ones at the slow corner and level with them at the fast one.

``make slice-budgets`` records the mean clock arrival at each slice's registers and at the top
registers that face it (``build/slice_budgets/clock_MODE_CORNER.tsv``). Release 1.3, func, in the
release run of commit 644b558:

.. list-table:: Slice clock against the facing registers (ns)
   :header-rows: 1

   * - Slice
     - Slow, slice / facing / gap
     - Fast, slice / facing / gap
   * - ``u_slice0``
     - 3.100 / 3.100 / -0.000
     - 1.349 / 1.330 / +0.018
   * - ``u_slice1``
     - 3.102 / 3.055 / +0.046
     - 1.350 / 1.301 / +0.049
   * - ``u_slice2``
     - 3.100 / 3.084 / +0.016
     - 1.349 / 1.302 / +0.047
   * - ``u_slice3``
     - 3.100 / 3.052 / +0.048
     - 1.349 / 1.314 / +0.035

Every slice lies within 0.05 ns of its facing registers at both corners, inside the plan's
0.15 ns. The four slices' own arrivals differ by at most 0.002 ns; the gaps differ because the
top's tree reaches the facing registers of the four slices up to 0.05 ns apart. The top's SRAM clock pins aim
0.7 ns ahead of the registers that capture their read data, because bank 0 sends its read data
round the gain SRAM.

The slices' reset pins, which stand on their south edges beside the clock pins, are reached the
same way: repeaters from the sonar reset synchronizer to the top of the middle channel, one drop
down that channel to a trunk buffer in the port strip, a buffer between each pair of slices and
one at each pin (``flow/reset_tree.tcl``). The release reaches every slice 2.79 to 2.83 ns after its
reference, against the 3.5 ns budget.

Hand-off views
--------------

Plain ``make`` builds both levels from the RTL to these views, in ``build/sonar_rx/final`` and
``build/channel_slice/final``. They are built files and never committed. The slice's views are
those that the top's own synthesis, layout and sign-off read. Each corner's views are written in
a session of their own, because with several corners loaded the fast view gets the slow
clock-to-output. The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C, SRAMs at -55 C).

.. list-table::
   :header-rows: 1

   * - File (``LEVEL`` is ``sonar_rx`` or ``channel_slice``)
     - What it is
     - How it is made
   * - ``sonar_rx.gds``
     - the top's layout, merged with the kit's cell and SRAM layouts and the slice's GDS
     - ``flow/merge_gds.py`` from ``sonar_rx.def``, without time stamps
   * - ``channel_slice.gds``
     - the slice's layout with the kit's cell and SRAM layouts
     - ``flow/merge_gds.py`` from ``channel_slice.def``
   * - ``LEVEL.def``
     - the routed layout after the routed repair
     - ``flow/finish.tcl``, from ``7_eco.odb``
   * - ``LEVEL.v``
     - the routed netlist, scan chains and fill included
     - ``flow/finish.tcl`` (``write_verilog``)
   * - ``LEVEL.lef``
     - the abstract, pins with every occupied layer obstructed
     - ``flow/finish.tcl`` (``write_abstract_lef -bloat_occupied_layers``)
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - the timing model of each corner
     - ``flow/finish.tcl`` (``write_timing_model``), from the functional SDC without its
       ``set_driving_cell`` lines and the routed repair's extraction at nominal capacitance
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the parasitics of each corner
     - ``flow/finish.tcl``, from the routed repair's extraction (below)
   * - ``LEVEL_func.sdc``, ``LEVEL_scan.sdc``
     - the constraints of each mode
     - copies of ``constraints/LEVEL_MODE.sdc``

The SDCs source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so that the port budgets count
from the mean clock arrival of the layout that you time them on. You need that file, or a
procedure of the same name that returns ``-clock CLOCK -reference_pin PIN`` for a register near
the mean, to read them.

The kit has one set of extraction rules for OpenRCX (``IHP_rcx_patterns.rules``), and it holds a
single model (``DensityModel 0``). ``define_process_corner -ext_model_index`` can only choose
that model, ``-corner_cnt`` has no effect in the layout tool, and ``adjust_rc``, which scales an
extraction in OpenROAD, is not implemented there. The routed repair therefore extracts once
with these rules, and each corner's SPEF is that extraction with its capacitance unit set to
1.12 pF (slow), 1 pF (typical) or 0.88 pF (fast), which scales every ground and coupling
capacitance by that factor. Resistance is the same at every corner, and no temperature
coefficient of the metal is applied. This is the scaling that sign-off applies to its own
extraction of the same rules, about 11% from nominal at each extreme. The Liberty views were
written with the typical capacitance at every corner, so on the slice's internal wires the slow
view is slightly optimistic. The fast view is slightly pessimistic for setup but slightly
optimistic for hold, the check that the fast corner is for, since its wires are heavier than
the fast corner's.

What was run on each view
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Run
     - Result
   * - ``channel_slice.gds``
     - the release run of commit 644b558: DRC (KLayout decks), LVS, antenna, routing, grid
     - SIGNOFF PASS
   * - ``sonar_rx.gds``
     - the release run of commit 644b558 (runs record release 1.3)
     - SIGNOFF PASS, DRC (KLayout decks) and LVS clean
   * - ``channel_slice.lef``
     - the top's sign-off run, check macros (the LEF is the one that the top was built with, and
       its pins match the Liberty and the RTL)
     - pass
   * - ``channel_slice_*.lib``
     - the top's sign-off timing reads them at every corner; ``make flat-timing`` times the same
       paths through the slice's netlist and SPEF
     - the top's slack check passes (48 items). The model's accuracy against the layout is not
       judged by sign-off, so the top's sign-off slack is an estimate; flat timing is the
       reference
   * - ``LEVEL_*.spef``
     - ``make flat-timing`` in the release run of commit 644b558, both modes at the slow and
       fast corners
     - setup and hold are met everywhere (worst hold +0.104 ns at the fast corner). On the
       sign-off run's parasitics flat timing has no violation either (worst hold +0.063 ns,
       ``make flat-timing-signoff``)
   * - ``LEVEL.v``
     - the slice's netlist against its RTL by equivalence (``make equiv-channel_slice``, CI);
       both levels' sign-off checks equiv, rtl and gatesim (the bench on the netlists)
     - pass
   * - ``LEVEL_*.sdc``
     - sign-off checks sdc, constrained and exceptions of both levels
     - pass
   * - slice SDC at the top
     - ``make slice-budgets`` in the release run of commit 644b558; ``make
       slice-constraints-check`` in CI
     - every margin at every position at least 0.230 ns late and 0.076 ns early (Budgets at the
       four positions)
   * - ``sonar_rx.lef``, ``sonar_rx_*.lib``
     - none
     - not checked. The top's own abstract and timing model have not been read by any tool,
       and its figures at the chip must be taken as estimates until they are

The static drop and power figures rest on the typical views and, at the top, on the slices'
own power, and are estimates in the sense of the section Supplies and static drop.
