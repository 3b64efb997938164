Sonar receive block integration notes
=====================================

The block is built in two levels. The hardened partition ``channel_slice`` is placed once and
used four times (``u_slice0`` to ``u_slice3``) by the top ``sonar_rx``, which reads the slice as
an abstract (LEF) and one timing view per corner (Liberty). These notes give the outline, the
slice budgets, the pin orders and the clock tree plan that you need to integrate either level.
Figures marked as trial come from the trial netlist at placement, with ideal clocks and
estimated wires, and change with the RTL.

Outline
-------

Both outlines follow from the cell area that is placed, scan flops and latches included, and from
the starting utilizations of the specification (63% in the slice, 56% in the top logic).
Utilization is the standard-cell area over the core that is left after macros, partitions and
their halos (5 um round the slice's SRAMs, 10 um round the top's). The figures are those of
commit 4f6e64d.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - ``channel_slice``
     - ``sonar_rx``
   * - Cells after synthesis
     - 31,359 (2,571 flops, 5,121 latches)
     - 18,468 (5,011 flops, 1,344 latches)
   * - Cell area with scan flops
     - 534,435 um2
     - 472,499 um2
   * - Core
     - 800.16 x 1,451.52 um
     - 3,303.36 x 2,162.16 um
   * - Die
     - 810.72 x 1,466.64 um
     - 3,323.52 x 2,184.84 um (7.26 mm2, aspect 1.521)

The slice core width is set in ``flow/channel_slice/settings.tcl`` and its height follows from
the area. The top core width is four slices and three plain channels of 20 um, and its height
follows from the top's own cell area. The die is 0.26 mm2 over the 7 mm2 of the specification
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
20 um that hold no cells, and a TopMetal1 strap runs down the middle of each channel. The tile banks stand in two rows of four. The south row is
mirrored (MX) so that its pins face north, and the north row is R0 with its pins facing south,
so that both rows face the logic channel between them. Banks 0, 1, 4 and 5 form the south row
and banks 2, 3, 6 and 7 the north row, set A in the west half and set B in the east half. The
gain SRAM is placed at the west end of the channel, about 115 um in from the core edge to leave
room for the AHB-Lite slave and the west pins. Its east end stands midway between two TopMetal1
straps, because the channel's wires crowd north of the SRAM and peak at its east end, where a
strap's via stacks would take tracks from them. The pass-through stages ``u_pt_stage1`` and
``u_pt_stage2`` are held by regions 60 um wide at one third and two thirds of the die width.

Two rows of four banks were chosen over three rows because the slice row already sets the die
width at 3,323.5 um. Two rows with 20 um gaps and halos need 3,198 um, which leaves a gap of
105 um between the middle banks for the video port. A third row would add about 211 um of
height (0.77 mm2) and a second channel, and would gain no width.

Slice budgets
-------------

One constraint set holds in all four slice positions. Every slice data port is registered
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
0.05 ns), with 5% on-chip variation on cells and nets. At the trial placement the slice used
at most 1.2 ns of its share, and its worst port path kept 2.8 ns (outputs), 3.1 ns (element
inputs) and 3.5 ns (configuration inputs) of slack.

The views are written by ``make finish-channel_slice`` from the routed slice, one corner in each
session, from a copy of the functional constraints without the ``set_driving_cell`` lines,
because a driver in the constraints would be counted into every arc of the model. The top's
synthesis, placement and timing read these routed views (``build/channel_slice/final``), as
sign-off does. ``make views-channel_slice`` still writes the earlier views from the placed slice.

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

All west and east pins lie within the height of the logic channel, since the banks block Metal1
to Metal4. The pass-through group ends 10 um below the north bank row's halo. Each layer
keeps a pin on every second track, so the pins of one layer stand 0.84 um apart. The top routes
signals up to TopMetal1, and TopMetal2 carries power only. Its supply pins are on TopMetal2.

Scan chains
-----------

Every flop is swapped for ``sg13g2_sdfrbpq_1`` after the floorplan, with its shift enable on
``scan_en``, and the chains are stitched by location after a first global placement. Each
slice has four chains of about 1,900 flops on ``scan_in[3:0]`` and ``scan_out[3:0]``. At the top,
chains 16 to 18 hold the top's ``sonar_clk`` flops (about 2,295 each) and chain 19 its
``fabric_clk`` flops (147). A chain never mixes clocks, and a synchronizer's first stage is
moved to the head of a chain that would otherwise end on it.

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
leave for skew between the levels. The top's SRAM clock pins aim 0.7 ns ahead of the registers
that capture their read data, because bank 0 sends its read data round the gain SRAM.
