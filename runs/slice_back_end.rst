Slice back end
==============

The slice was taken from its global-route database through the clock tree, detailed routing,
a timing repair on the routed database and the GDS merge, with ``make finish-channel_slice``,
and then through ``signoff run signoff/channel_slice.toml --only timing,layout``. Every stage
times the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners in one session. The whole
flow, floorplan to GDS, takes about 40 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, slow (ns)
     - TNS (ns)
     - Worst hold, slow / fast (ns)
     - Overflow
     - Router DRC
     - Cell area (um2)
   * - Clock tree (estimated wires)
     - +0.806
     - 0
     - +0.279 / +0.100
     -
     -
     - 753,939
   * - Detailed routing (extracted)
     - +0.059
     - 0
     - +0.258 / +0.061
     - 0
     - 0
     - 753,945
   * - Routed repair (extracted)
     - +0.104
     - 0
     - +0.311 / +0.101
     - 0
     - 0
     - 762,716
   * - Sign-off, timing and layout
     - +0.265
     - 0
     - +0.333 / +0.122
     -
     - 0
     - 762,716

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built, and each then gets a
buffer of its own beside the pin, fed from the tree net whose measured arrival comes nearest
0.6 ns ahead of the registers' mean. The tree builder's own buffer spacing was kept. A buffer
distance of 200 um made the tree 17 levels deep, with 1.69 to 1.78 ns of insertion delay
against 1.24 to 1.31 ns, and 400 um gave 13 levels. The first tap was picked from an estimated
branch delay and put one SRAM 0.73 ns ahead, so the eight best taps are now measured in turn.

.. code-block:: text

   memory               corner      sram registers  captures   advance
   u_history0.u_macro   slow       0.728     1.370     1.381     0.642
   u_history1.u_macro   slow       0.754     1.370     1.372     0.616
   u_history0.u_macro   fast       0.323     0.616     0.600     0.293
   u_history1.u_macro   fast       0.359     0.616     0.607     0.257

Only ``A_DIN[31:0]`` of each SRAM is written from logic. ``A_DIN[63:32]`` and every ``A_BM``
bit are held by tie cells, so 64 delay cells were placed rather than the 256 that the plan
budgets. The worst hold slack at the SRAM inputs after the routed repair is +0.513 ns (slow)
and +0.217 ns (fast) on data, and +0.360 ns and +0.126 ns on address. The hold repair runs with
``scan_en`` free, so that the shift paths get hold cells too. Most of the 1,148 hold cells of the
routed repair pad shift paths (``SCD``) from about +0.06 ns to the 0.1 ns margin.

Port buffers
------------

The first sign-off run failed ``electrical`` on four outputs (``scan_out[1]``,
``status_applied``, ``status_frame_error``, ``status_mark``) that a register drove with no
buffer between. The clock tree stage now puts a kept buffer on every port that meets logic
directly (104 ports). A first version named the buffers after their bus bits, and the brackets
in those names broke the parasitics of 104 nets in sign-off, so the names are now plain.

Not run
-------

The kit's DRC and LVS decks, equivalence of the routed netlist and the scan shift simulation
have not been run on this layout. The top still reads the slice's views from placement.
