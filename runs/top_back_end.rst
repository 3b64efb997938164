Top back end
============

The top was taken from global route through the clock tree, detailed routing, a timing repair on
the routed database and the GDS merge, with ``make finish-sonar_rx``, and then through
``signoff run signoff/sonar_rx.toml --only timing,layout``. The top now reads the slice's routed
hand-off views (``build/channel_slice/final``) in synthesis, placement and timing, and its stages
share the slice's scripts, with the top's settings in ``flow/sonar_rx/settings.tcl``. Every stage
times the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners in one session. Synthesis to GDS
takes about two minutes on 8 threads (clock tree about 20 s, routing 10 s, routed repair 20 to
50 s), and the sign-off run about four.

The run used the committed RTL of 78eb290. For sign-off, the slice's ``[[macro]]`` in
``signoff/sonar_rx.toml`` named the routed views in place of the placed ones:
``build/channel_slice/final/channel_slice.lef`` and ``channel_slice_slow.lib``,
``channel_slice_typ.lib`` and ``channel_slice_fast.lib`` in the same folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, slow (ns)
     - TNS (ns)
     - Worst hold, slow / fast (ns)
     - Overflow
     - Router DRC
     - Cell area (um2)
   * - Global route (estimated wires)
     - +0.06
     - 0
     -
     - 0
     -
     - 707,014
   * - Clock tree (estimated wires)
     - +0.399
     - 0
     - +0.322 / +0.100
     -
     -
     - 745,354
   * - Detailed routing (extracted)
     - -0.667
     - -14.432
     - +0.197 / +0.028
     - 5
     - 0
     - 745,660
   * - Routed repair (extracted)
     - +0.107
     - 0
     - +0.379 / +0.125
     -
     - 0
     - 749,717
   * - Sign-off, timing and layout
     - +0.007
     - 0
     - +0.129 (fast)
     -
     - 0
     - 749,717

Global route
------------

With the slice's routed views the 17 overfull edges fell to 2, both at the east end of the gain
SRAM. The wires of the channel's west end run north of the SRAM on Metal3 and over it on Metal5,
and spread out again past its east end, where the demand peaked at x = 545 to 565 um (about 320
nets on Metal3 and 290 on Metal5 across the band north of the SRAM, against 290 and 260 further
west). The TopMetal1 strap at x = 567.7 um stood in that peak, and its via stacks down to the rails
take horizontal tracks on every layer below it. The gain SRAM now ends midway between two straps
(115 um in from the core edge instead of 150), which cleared that area. The two edges left were at
x = 2,628 um, where the pass-through bus, whose pins take every second Metal3 track, crosses a strap
beside the fan-out of bank 6. The top's Metal3 reserve for detailed routing was lowered from 0.3 to
0.2, since those long straight wires need none, and global route then had no overflow.

.. list-table::
   :header-rows: 1

   * - Top, global route
     - Before (placed views)
     - Routed views
     - Gain SRAM moved
     - Metal3 reserve 0.2
   * - Overfull edges (Metal3 / Metal5)
     - 11 / 6
     - 2 / 0
     - 1 / 1
     - 0 / 0
   * - WNS (ns)
     - 0.00
     - +0.04
     - +0.05
     - +0.06

The router's own global route at the start of detailed routing reports 5 edges after the tree and
the cells of the clock stage, and detailed routing ends with no violation.

Clock tree
----------

The slices stay on the clock net, and the tree builder allows for the clock tree path of their
routed timing views (1.44 to 1.47 ns at the slow corner, 0.69 to 0.70 ns at the fast one). The SRAM
clock pins are taken off the net and get their own buffers as in the slice. The top's SRAMs aim
0.7 ns ahead of the registers that capture their read data, 0.1 ns more than the slice, because
bank 0 sends its read data round the gain SRAM. ``fabric_clk`` has a tree of its own (147
registers, 0.41 ns). The tree stage adds 371 port buffers, 1,056 delay cells on the SRAM data and
mask pins that logic drives, and 454 antenna cells beside the slices' inputs and the gates that the
slices drive.

.. code-block:: text

   memory                     corner  sram  registers  captures  advance  (routed repair)
   u_bank0.u_sram.u_macro     slow   2.258     3.097     3.194    0.840
   u_bank7.u_sram.u_macro     slow   2.495     3.097     3.029    0.602
   u_gain_ctrl.u_sram.u_macro slow   2.489     3.097     3.193    0.608
   u_bank0.u_sram.u_macro     fast   1.108     1.442     1.531    0.334
   u_bank7.u_sram.u_macro     fast   1.163     1.442     1.378    0.279

The worst hold slack at the SRAM inputs after the routed repair is +0.462 / +0.192 ns (slow / fast)
on data, +0.417 / +0.176 ns on mask, +0.486 / +0.184 ns on address and +0.504 / +0.164 ns on
control.

The tree builder balanced the slices on estimated wires. With extraction the top's tree came out
about 0.7 ns later, while the TopMetal1 branch to each slice grew far less, so the slices'
registers saw the clock 0.45 to 0.55 ns before the registers that face them (``u_link0`` to
``u_link3``). In the first sign-off run this failed setup into the slices' scan inputs by 0.30 ns.
The routed repair now measures each slice and puts a delay cell in front of its branch, while that
leaves the slice no more than 0.15 ns after its facing registers at either corner:

.. code-block:: text

   block     corner   pin   insertion  registers  facing    gap   (after the routed repair)
   u_slice0  slow   1.617     1.453     3.070     3.153  -0.083
   u_slice3  slow   1.607     1.454     3.061     3.036  +0.025
   u_slice0  fast   0.841     0.696     1.537     1.491  +0.046
   u_slice3  fast   0.820     0.696     1.516     1.394  +0.122

Before the delay cells the gaps were -0.45 to -0.55 ns (slow) and -0.06 to -0.14 ns (fast).

Routing and repair
------------------

Routing runs up to TopMetal1 for signals, with plain fill cells and a second round of antenna
repair where the detailed routes still break a rule (two scan input nets once did). Detailed
routing ends with 0 violations and 0 antenna violations. The estimates before routing take the
technology LEF's resistance, about a quarter of what the extraction gives on the top's long wires
(2.0 ohm/um on signal nets and 3.4 on clock nets against 0.52), so setup falls from +0.40 ns after
the tree to -0.67 ns once routed. The platform's fitted wire values were tried in the estimates
instead, and made it worse (-1.37 ns routed), because one resistance then fits neither the Metal2
and Metal3 tree nor the TopMetal1 branches to the slices. The routed repair now also runs
``repair_design`` with a 15% margin and aims setup 0.25 ns past zero, since sign-off scales the
extracted capacitance by 1.12 at the slow corner.

The element ports had no buffer of their own, because the port buffer step took a slice pin for
no logic, and sign-off failed ``port_buffers`` on 72 of them. Every port that meets a slice now
gets a buffer. No row lies between the die edge and the slices, so these buffers stand in the
channel above the slice row. A strip of rows under the slices was tried for them, but the slices'
halo and the row cutting left it no row, and it was taken out again.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, slow (ns)
     - Hold (ns)
     - Failed
   * - A
     - first routed top
     - -0.297
     - +0.119
     - slack (14 ends into the slices' scan inputs), electrical (30 slews, 70 loads, one tree fanout of 9)
   * - B
     - slice clock delay, ``repair_design``, tap loads counted as they are taken
     - +0.012
     - +0.058
     - electrical (6 bank 0 read data loads, 72 port buffers)
   * - C
     - port buffers, SRAM aim from capture registers
     - -0.178
     - +0.119
     - slack (27 ends, bank 0 read data), electrical (5 bank 0 read data loads)
   * - D
     - SRAM advance 0.7 ns
     - -0.071
     - +0.130
     - slack (1 end), electrical (2 bank 0 read data loads)
   * - E
     - as D, without the strip under the slices
     - +0.007
     - +0.129
     - electrical (7 bank 0 read data loads)

Run E passes placement, grid, macros, antenna, parasitics, corners, slack, routing, clocks,
constrained, exceptions, sdc, power and ir (63.4 mW). One check fails:

.. code-block:: text

   FAIL  electrical   capacitance/func/slow_1p08V_125C: 7 pins over; worst u_bank0.u_sram.u_macro/A_DOUT[28]
                      144.5 fF (at most 64), u_bank0.u_sram.u_macro/A_DOUT[27] 142 fF (at most 64)

The gain SRAM stands 21 um above bank 0's pin row. The read data of the bits under it leave through
that slot and round the gain SRAM, and repair can place no buffer near those pins, since the two
halos leave no row between. Two rows left free in the slot (the gain SRAM raised by two rows) and a
buffer beside each far read pin were tried: the legalizer put the buffers north of the gain SRAM,
setup fell to -0.59 ns on bank 0, and both were taken out again. The setup slack of +0.007 ns is
thin. Run D, with the same scripts and a die 18.9 um taller, missed by 0.071 ns on one end of the
register file's write decode (``u_bridge.sonar_addr[2]`` to ``u_regs.nco_freq[30]``), which the
routed repair read 0.14 ns better than sign-off.

Not run
-------

The kit's DRC and LVS decks, the strict antenna deck of the kit notes, flat timing across both
levels, equivalence of the routed netlist and the scan shift simulation have not been run on this
layout. The merged GDS holds a second copy of some SRAM subcells (named with ``$1`` and ``$2``)
from the slice's own GDS. The slice was rebuilt to GDS with the shared scripts changed here, in a
copy of the checkout, and gave the figures of its own record at every stage (routed repair +0.104
ns, hold +0.311 / +0.101 ns), but it was not signed off again.

The run used the RTL of 78eb290. The clock gates that later commits add to the top's register
groups are not in this layout.

On the gated RTL
----------------

After the top's clock gates (commit a303fd5) the top's logic shrank until the logic channel
that its area gives could not hold the west pin stack, and the floorplan stopped. The pin stack
now sets a floor on the core height (commit 1911fa2): the die is 3,644 x 2,370 um, 8.64 mm2,
aspect 1.54. From synthesis to GDS the top then took about a minute on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage (commit ea4ae21)
     - WNS slow (ns)
     - Worst hold slow / fast (ns)
     - Overflow
     - Router DRC
   * - Placement
     - +0.10
     - 
     - 
     - 
   * - Global route
     - +0.06
     - 
     - 0
     - 
   * - Routed repair
     - -0.051
     - +0.336 / +0.106
     - 
     - 0

The worst path runs from ``elem3_valid`` into ``u_slice3``: the element port buffers sit in the
logic channel above the slices, so each element wire crosses its slice twice on TopMetal1. Flat
timing of both levels (``make flat-timing``) misses at func slow by -0.497 ns on nine
pass-through outputs, from the second stage to the east pins; func fast, scan slow and scan fast
pass. Both misses stand in the pending list. No whole sign-off run of the top has been made on
this layout, and bank 0's read-data load faults of the run above are not yet mended.
