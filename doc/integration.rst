Sonar receive block integration notes
=====================================

The block is built in two levels. The hardened partition ``channel_slice`` is placed once and
used four times (``u_slice0`` to ``u_slice3``) by the top ``sonar_rx``, which reads the slice as
an abstract (LEF) and one timing view per corner (Liberty). You integrate ``sonar_rx`` as one
hard macro with the views listed under Hand-off views. Figures marked as trial come from the
trial netlist at placement, with ideal clocks and estimated wires. Every other figure names the
run that made it. The layouts of both levels are those of commit d4c37c8 (release 1.2, commit
362a21e, which builds them unchanged). Figures that name commit 9b5ce46, 4f6e64d, c13cea2 or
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

One constraint set is meant to hold in all four slice positions. Every slice data port is registered
inside the slice, and every top register that faces a slice sits in the logic channel just
above the south bank row. The budgets are counted from the mean clock arrival at the slice's
registers (``at_mean_arrival``), like the top's port budgets, and were sized for the farthest
position:

* The slice's north pins lie about 225 um below the logic channel (the south bank row and its
  halos), and at most 450 um to the side of the register that they face, so a wire crosses at
  most about 700 um on TopMetal1 with two repeaters.
* The top's share is then about 0.45 ns of clock-to-output, 0.5 ns of wire and repeaters, and
  0.3 ns of skew between the top's tree and the slice's, or 1.25 ns in all.
* ``sonar_rst_n`` comes from the top's one synchronizer at the west end, up to 2.7 mm from
  slice 3. With repeaters that takes about 2.5 ns, which still fits the same 3.5 ns budget.
* Each element pin of the top lies 18.9 um straight below its slice pin, and its port buffer
  stands in the two rows of the port strip between them, so the top adds only that buffer and
  about 20 um of wire to the 3.5 ns element budget of the specification. Before the strip, the
  buffer stood in the band 1.7 mm up, the element wire crossed its slice twice on TopMetal1, and
  sign-off missed setup on the element inputs by up to 0.45 ns.

.. list-table:: Slice port budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay (ns)
     - Output delay (ns)
     - Reason
   * - ``elem_valid``, ``elem_data``
     - func
     - 4.0 max, 0.0 min
     -
     - 3.5 ns at the top's pin and up to 0.5 ns for its port buffer and wire
   * - ``cfg_*``, ``sonar_rst_n``, ``scan_in``
     - func
     - 3.5 max, 0.0 min
     -
     - 1.25 ns at the top, 2.25 ns held in reserve
   * - ``out_*``, ``status_*``, ``scan_out``
     - func
     -
     - 3.5 max, 0.0 min
     - as above
   * - every data port
     - scan
     - 13.0 max, 0.0 min
     - 13.0 max, 0.0 min
     - 10 ns at the top's pins and up to 3 ns across the die

Both modes drive every input by ``sg13g2_buf_4`` and load every output with 20 fF. The clock
uncertainty is that of the specification (setup 0.2308 ns in func and 1.2 ns in scan, hold
0.05 ns), with 5% on-chip variation on cells and nets.

Budgets at the four positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make slice-budgets`` measures what the top gives each of the four positions. It times the top's
final layout flat, with the four extracted slices and the hand-off SPEF of each corner, in both
modes at the slow and fast corners. For every slice pin that the slice's SDC budgets, it reads the
latest and earliest arrival at an input and the latest and earliest required time at an output on
the worst ``sonar_clk`` path through the pin, and counts them from the slice's reference, the mean
clock arrival at its registers and latches (midway between early and late). It prints them against
the budgets that the slice was closed to. A late margin is the budget less what the top uses, and
an early margin is what the top leaves above the minimum budget. The reference lies at 2.483,
2.481, 2.238 and 2.482 ns in slices 0 to 3 at the slow corner, and at 1.128, 1.125, 1.003 and
1.125 ns at the fast one. Slice 2's clock branch is 0.24 ns shorter than the others'.

The table gives the worst margin of each port group in each position over both modes and both
corners, late / early in ns (``make slice-budgets`` on the layout of commit d4c37c8, in the
``make signoff`` run of commit 4579a0a). Every worst figure comes from func.

.. list-table:: Margins against the closing budgets (late / early, ns)
   :header-rows: 1

   * - Ports
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - ``elem_*``
     - 0.253 / -0.060
     - 0.251 / -0.057
     - 0.004 / 0.065
     - 0.252 / -0.057
   * - ``cfg_*``
     - 0.971 / 0.232
     - 0.695 / 0.106
     - 0.550 / 0.197
     - 0.826 / 0.101
   * - ``sonar_rst_n``
     - 0.215 / 1.003
     - -0.420 / 1.197
     - -1.836 / 1.682
     - -1.950 / 1.683
   * - ``scan_in``
     - -1.438 / 0.079
     - -2.007 / 0.248
     - -1.792 / 0.428
     - -1.855 / 0.432
   * - ``out_*``
     - 2.477 / -0.061
     - 2.437 / -0.075
     - 1.406 / -0.051
     - -0.671 / -0.027
   * - ``status_*``
     - 2.762 / 0.106
     - 2.946 / 0.123
     - 2.373 / -0.169
     - 0.381 / 0.091
   * - ``scan_out``
     - -0.966 / 0.166
     - -1.856 / 0.335
     - -1.345 / 0.314
     - -1.905 / 0.581

The closing budgets hold in all four positions on the late side of the element, configuration
and status ports, and of the outputs of slices 0 to 2. They do not hold for the rest:

* ``sonar_rst_n`` arrives up to 5.45 ns after the reference of slice 3, against 3.5 ns. Each
  slice's reset pin is driven from the synchronizer at the west end through repeaters of its own,
  and slice 3 lies farthest along the route.
* Slice 3's ``out_valid`` leaves the top 0.671 ns less than its output budget. The slice's own
  path to the pin is shorter than the budget allows, so the slice still meets the derived set
  below, and flat timing meets setup on the path.
* The scan ports miss their functional budget of 3.5 ns by up to 2.01 ns. The top gives its own
  scan ports 3.85 ns in func, more than the slice's budget before any wire. These paths end on
  the scan data pins, which only shift uses, and shift is timed at 40 ns.
* The early margins of the element inputs, outputs and status ports reach -0.169 ns, because the
  top's link registers are clocked later than the slice's port registers (up to 0.377 ns later
  for slice 2 at the slow corner, section Clock tree plan). Flat timing meets hold on every one
  of these paths.

Derived constraints
~~~~~~~~~~~~~~~~~~~

The constraint set that holds in all four positions is derived from these measurements. For each
mode and corner, ``make slice-budgets`` takes at every pin the worst of the four positions (the
latest and earliest arrival at an input, the latest and earliest time that the top needs at an
output), writes them into a copy of the slice's SDC as its input and output delays
(``build/slice_budgets/channel_slice_derived_MODE_CORNER.sdc``), and times the slice's final
netlist alone against it with the slice's extraction of that corner. Its verdict is the check's.
On the layout of commit d4c37c8 the slice meets every derived set:

.. list-table:: Slice timing against the derived constraints
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func
     - slow
     - 0.000 (latch borrowing)
     - 0.387
   * - func
     - fast
     - 0.000 (latch borrowing)
     - 0.114
   * - scan
     - slow
     - 0.000 (latch borrowing)
     - 0.387
   * - scan
     - fast
     - 0.000 (latch borrowing)
     - 0.114

``make slice-derived-bad`` gives the configuration inputs 7.5 ns and sees the slice's timing
refuse it (-1.243 ns, CI dry run of the release commit). Use the derived sets as the slice's
constraints at this top. A new top floorplan needs them measured again. In scan mode
``sonar_rst_n`` reaches the slices straight from the top's port through the synchronizer's bypass,
so no ``sonar_clk`` path passes the slice pin, and the slice's own 13 ns budget stands for it.

Setup margins
-------------

Every word of the latch stores opens on the edge at which its write register loads, so it borrows
time from its window, and the worst setup slack reads 0.000 ns at both levels and in flat timing.
``make setup-margins`` looks past the borrowing. It times each level alone (the slice with its own
constraints, the top with the slice's Liberty view) and both levels flat as ``make flat-timing``
loads them, at the slow corner in both modes, and writes a table for each run into
``build/setup_margins``. The figures in this section come from ``make setup-margins`` on the layout
of release 1.2, run at commit 48b2fb3.

The first table gives the worst setup slack over the flops, SRAMs, clock gates and output ports,
with the latch data pins left out. At the top alone the slices' pins count too, and their worst is
0.472 ns.

.. list-table:: Worst setup slack without the latch data pins (ns)
   :header-rows: 1

   * - Run
     - func
     - Endpoint in func (path group)
     - scan
   * - ``channel_slice`` alone
     - 0.016
     - ``u_fir_ctrl.newest[31]`` (``sonar_clk``)
     - 2.400
   * - ``sonar_rx`` alone
     - 0.039
     - ``u_gain0.acc_i[18]`` (``sonar_clk``)
     - 7.193
   * - flat
     - 0.016
     - ``u_slice2/u_fir_ctrl.newest[31]`` (``sonar_clk``)
     - 7.193

The second table gives, for each store in func, the largest time that one word borrows against the
most that it could borrow, and the worst setup slack of a path out of the store's words. The flat
columns give the slice that keeps the least of its window (``u_slice2``) and the worst path out of
the four slices.

.. list-table:: Latch stores in func (ns)
   :header-rows: 1

   * - Store
     - Borrow / window, alone
     - Path out, alone
     - Borrow / window, flat
     - Path out, flat
   * - ``u_dump_store.g_entry*.u_word.*``
     - 1.352 / 3.542 (38%)
     - 0.507
     - 1.352 / 3.550 (38%)
     - 0.392
   * - ``u_integrator.g_acc*.u_word.*``
     - 1.191 / 3.527 (34%)
     - 4.564
     - 1.191 / 3.534 (34%)
     - 4.450
   * - ``u_config.g_shadow*.u_word.*``
     - 1.870 / 3.673 (51%)
     - into ``u_config.u_working``
     - 1.869 / 3.681 (51%)
     - into ``u_config.u_working``
   * - ``u_config.u_working.*``
     - 2.262 / 3.610 (63%)
     - 3.737
     - 2.352 / 3.617 (65%)
     - 3.623
   * - ``u_regs.g_coef*``
     - 3.633 / 3.728 (97%)
     - 0.985
     - 3.633 / 3.728 (97%)
     - 0.985

No store misses, but the top's coefficient words keep only 0.095 ns of their window. Their worst
path is the release of the sonar reset, because synthesis folds each word's clear into its data and
its gate, so the reset tree from the synchronizer at the west end reaches every word. The shadow
words of the slice borrow about half of theirs, and the working words take that borrow over from
them. In scan the stores borrow at most 18% of their 19.8 ns window at the top and in flat timing.
The slice alone borrows up to 83% in scan, because its scan constraints let ``sonar_rst_n`` arrive
13 ns after the clock and the reset reaches the shadow words' data. The fast corner is not run for
these margins.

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
     - 0.161% (1.94 mV), worst rail
     - 
     - 1.5%
     - release run of commit 362a21e, ir check (estimate)
   * - ``channel_slice``
     - 0.056% (0.68 mV), worst rail
     - 
     - 1.5%
     - release run of commit 362a21e, ir check

Both figures take the power of the bench's workload at the typical corner, with the cells and
SRAMs by their typical views. The top's figure is an estimate, because it counts each slice as
the power of the slice's own sign-off run (43.54 mW) rather than from the slice's layout.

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

Scan chains
-----------

Every flop is swapped for ``sg13g2_sdfrbpq_1`` after the floorplan, with its shift enable on
``scan_en``, and the chains are stitched by location after a first global placement. The
lengths below are the placement stage's of commit 4f6e64d. The latches of the latch words are
in no chain (specification, section Test).

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain at the top
     - Registers
     - Flops
     - Clock
   * - 4s+k (s, k = 0 to 3)
     - chain k of slice s, on the slice's ``scan_in[k]`` and ``scan_out[k]``
     - 642 (k = 0), 643 (k = 1 to 3)
     - ``sonar_clk``
   * - 16, 17, 18
     - the top's ``sonar_clk`` flops
     - 1,621, 1,621, 1,622
     - ``sonar_clk``
   * - 19
     - the top's ``fabric_clk`` flops
     - 147
     - ``fabric_clk``

The longest chain takes 1,622 shift cycles, 64.9 us at the 25 MHz shift clock. A chain never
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

.. list-table:: Spare cells by level (``make all`` and ``make spare-lists`` at commit 86db07b)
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
     - 468, 1.34% of the 35,002 cells other than fill
     - 396, 1.38% of the 28,679 cells other than fill
   * - Spare area
     - 6,793 um2, 1.30% of the placed cell area
     - 5,748 um2, 1.10% of the placed cell area

The count was chosen at about 1.4% of each level's cells. That puts a cluster within about one
pitch of every gate of the logic area, which keeps the wires of a change of a few gates short,
for a little over 1% of the cell area. The clusters stand on columns set one pitch apart and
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

The top's tree is built by the same stage. The tree builder balances each slice's clock pin by
the clock tree path of the slice's routed timing view, so that the slice's registers and the top
registers that face it (``u_link0`` to ``u_link3``) see the clock together. The tree builder
balances on estimated wires, and the extracted tree runs later than the TopMetal1 branch that feeds
each slice, so the routed repair measures each slice against its facing registers and puts delay
cells in front of the slice's branch. It adds a cell only while that leaves the slice's registers
at most 0.15 ns after the facing registers at either corner, half the 0.3 ns that the budgets
leave for skew between the levels. On the layout of commit d4c37c8 slices 0, 1 and 3 got one
delay cell each. Slice 2, whose registers ran 0.203 ns before the facing ones at the slow corner
but 0.005 ns after them at the fast one, got none, and flat timing on sign-off's parasitics puts
its port registers 0.377 ns before the top's link registers at the slow corner, while setup and
hold are met on every path between them. The top's SRAM clock pins aim 0.7 ns ahead of the
registers that capture their read data, because bank 0 sends its read data round the gain SRAM.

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
written with the typical capacitance at every corner, so the slow view is slightly optimistic
and the fast view slightly pessimistic on the slice's internal wires.

What was run on each view
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Run
     - Result
   * - ``channel_slice.gds``
     - release run of commit 362a21e: DRC (KLayout decks), LVS, antenna, routing, grid
     - SIGNOFF PASS
   * - ``sonar_rx.gds``
     - release run of commit 362a21e (runs record release 1.2)
     - SIGNOFF PASS, DRC (KLayout decks) and LVS clean
   * - ``channel_slice.lef``
     - the top's sign-off run, check macros (the LEF is the one that the top was built with, and
       its pins match the Liberty and the RTL)
     - pass
   * - ``channel_slice_*.lib``
     - the top's sign-off timing reads them at every corner; ``make flat-timing`` times the same
       paths through the slice's netlist and SPEF
     - the top's slack check passes (54 items). The model's accuracy against the layout is not
       judged by sign-off, so the top's sign-off slack is an estimate; flat timing is the
       reference
   * - ``LEVEL_*.spef``
     - ``make flat-timing`` in the release run of commit 362a21e, both modes at the slow
       and fast corners
     - every run meets setup and hold (worst hold +0.129 ns at the fast corner). On the sign-off
       run's parasitics flat timing has no violation either (worst hold +0.124 ns,
       ``make flat-timing-signoff``)
   * - ``LEVEL.v``
     - the slice's netlist against its RTL by equivalence (``make equiv-channel_slice``, CI);
       both levels' sign-off checks equiv, rtl and gatesim (the bench on the netlists)
     - pass
   * - ``LEVEL_*.sdc``
     - sign-off checks sdc, constrained and exceptions of both levels
     - pass
   * - slice SDC at the top
     - ``make slice-budgets`` in the release run of commit 362a21e
     - the closing budgets miss at some positions; the slice meets the derived constraints in
       both modes at both corners (Budgets at the four positions)
   * - ``sonar_rx.lef``, ``sonar_rx_*.lib``
     - none
     - not checked. The top's own abstract and timing model have not been read by any tool,
       and its figures at the chip must be taken as estimates until they are

The static drop and power figures rest on the typical views and, at the top, on the slices'
own power, and are estimates in the sense of the section Supplies and static drop.
