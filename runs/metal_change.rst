Metal-only change: the commit interrupt
=======================================

Release 1.4 adds ``IRQ_STATUS.APPLIED`` and its enable (specification, section Commit
interrupt) to the top of release 1.3 without touching a base layer. The RTL, bench and scripts
stay as released. The change is ``eco/commit_interrupt.patch``, which ``make eco-copy`` applies to
a copy in ``build/eco``. ``make`` rebuilds the release 1.3 layout from the released RTL, and the
patch stage (``make patch-sonar_rx``) patches it with spare cells. The figures below are those of
the patch stage at commit 36759f2 in the working build (runs record release 1.4 gives the release
run of commit bf52302, whose plan lacked the buffers of section Buffers on weak drivers).

Start of the change
-------------------

The start is the top's routed layout as released, written again by ``flow/start.tcl`` with its
GDS. Its DEF and GDS equal those of the release run of commit 644b558, and the slice is not laid
out again differently:

.. list-table::
   :header-rows: 1

   * - File
     - sha256, release 1.3 (release run of 644b558)
     - sha256, this change's start (release run of commit bf52302)
   * - ``sonar_rx`` DEF
     - ``0c1511fed00718fe3b8341348afffb6e9b7735e72d7790263793c23da72f1b5a``
     - the same
   * - ``sonar_rx`` GDS
     - ``0298ef7ca27df582c3688ff9c339b3a9666d6b0fc27309805e8310574d17efad``
     - the same
   * - ``channel_slice`` GDS
     - ``7caaff0085d1e13c59a5708fbcd0f6627d57ed55d98b9c10d4afb07cde8a0889``
     - the same, and the release 1.4 GDS of the slice

Patch logic
-----------

``scripts/patch_logic.py`` simulates the start's netlist and the synthesis of the patched copy on
16,384 random vectors (buses biased toward small and nearly full values, half of them in scan
mode) and pairs registers by name. Eight register pins differ: the D and reset pins of the three
new registers, and the D pins of ``irq_level`` and ``rdata[3]``. Each one's fan-in in the new
synthesis is cut at nets of the start with the same function, which leaves 10 gates. For
``rdata[3]`` the old D net is kept and the difference is ORed in (the read of bit 3 at the two
interrupt addresses, qualified by the idle access), 4 gates where the whole cone had 18. The load
enable of ``IRQ_ENABLE`` and its complement are taken as one signal, so that the mapping onto the
spares' kinds (``PATCH_MAP``) uses one multiplexer.

.. list-table:: Gates of the patch and the spares that they use
   :header-rows: 1

   * - Function
     - Cells (kind)
     - Spares
   * - ``IRQ_ENABLE`` bit 3: new register and its load
     - ``sdfbbp_1`` (dffr, set held high), ``mux2_1``
     - ``spare_03_dffr_0``, ``spare_03_mux2_0``
   * - ``IRQ_STATUS`` bit 3: new register, set at the fall of ``PENDING`` ahead of the write-1 clear
     - ``sdfrbpq_1`` (dff), 2 ``nand2_1``, 2 ``o21ai_1``, ``inv_2``
     - ``spare_03_dff_0``, ``spare_04_nand2_0``, ``spare_04_nand2_1``, ``spare_04_oai21_0``,
       ``spare_03_oai21_0``, ``spare_03_inv_1``
   * - Copy of ``PENDING``
     - ``sdfbbp_1`` (dffr, set held high)
     - ``spare_04_dffr_0``
   * - ``irq_level``: bit 3 ORed into the enabled causes
     - ``nand2_1``, ``inv_2``, ``a21oi_1``, ``nand2_1``
     - ``spare_03_nand2_0``, ``spare_03_inv_0``, ``spare_03_aoi21_0``, ``spare_03_nand2_1``
   * - ``rdata[3]``: bit 3 of both registers ORed into the old read
     - 3 ``nand2_1``, ``a21oi_1``, ``inv_2``
     - ``spare_01_nand2_0``, ``spare_01_nand2_1``, ``spare_02_nand2_0``, ``spare_02_aoi21_0``,
       ``spare_02_inv_0``
   * - Buffers on weak drivers (below)
     - 2 ``buf_2``
     - ``spare_03_buf_1`` (on ``_04291_``), ``spare_03_buf_0`` (on ``_05373_``)

The gates go to spares by ``scripts/patch_plan.py``: the new registers beside their siblings
(``irq_enable[2]``, ``irq_status[2]``), the gates first to the nearest free spare of their kind
and then moved and swapped while that shortens the longest wire path into each register (1,573 um
summed over the four patched D pins) and the wire. A first plan that minimised wire alone put the
``IRQ_ENABLE`` load two clusters away and missed setup by 0.155 ns in the flow's timing (0.120 ns
at sign-off); with the multiplexer and the path term it keeps 2.060 ns. No cell is added, moved
or removed. The old D driver of ``irq_level`` keeps its inputs on their nets and drives nothing.

Buffers on weak drivers
~~~~~~~~~~~~~~~~~~~~~~~

The release run of commit bf52302 missed setup by 0.128 ns on the read of ``rdata[27]``, a path
that the patch does not change: ``_16167_``, a ``buf_1`` copy of the idle access, had been given
two patch gates 300 um away and drove 106 fF against 14 fF (runs record release 1.4). The plan now
gives a base net whose driver is of the smallest size a spare buffer beside that driver when the
patch's pins lie more than 60 um from the net's cells, and it counts such a driver three times as
far when it chooses among nets of equal function. ``_04291_`` and ``_05373_`` now reach their far
pins through ``spare_03_buf_1`` and ``spare_03_buf_0``. Four other weak nets (``_14211_``,
``u_cfg_bus.pending``, ``irq_enable[2]``, ``irq_status[2]``) found no free buffer within 60 um and
keep their branch. Sign-off's slack check of the fixed layout passes in every mode and corner
(48 of 48 items).

New registers
-------------

Each new register takes the nearest ungated ``sonar_clk`` leaf with fewer than eight sinks, the
nearest ``scan_en`` net with room, and a reset from a net of the sonar reset tree below its scan
bypass with room (a net that already drives reset pins, so that the tree's wire rule covers it).
The three are stitched into chain 17 between ``u_regs.nco_freq[12]`` and ``u_regs.count_clear``,
which grows from 1,621 to 1,624 flops. The scan shift simulation of the patched top passes on all
20 chains (``make scan-shift-sonar_rx``), and the four-state simulation finds every control
output known after reset.

.. list-table:: Slack of the paths into and out of the changed registers (flow extraction, ns)
   :header-rows: 1

   * - Register (spare)
     - Corner
     - Into, setup
     - Into, hold
     - Out, setup
     - Out, hold
     - Clock slew
     - Against the leaf's other sinks
   * - ``irq_enable[3]`` (``spare_03_dffr_0``)
     - slow / fast
     - 2.064 / 5.209
     - 1.181 / 0.445
     - 4.688 / 6.337
     - 1.048 / 0.376
     - 0.136
     - 0.000
   * - ``irq_status[3]`` (``spare_03_dff_0``)
     - slow / fast
     - 2.621 / 5.484
     - 0.833 / 0.315
     - 4.930 / 6.436
     - 0.993 / 0.349
     - 0.136
     - 0.000
   * - ``pending_last`` (``spare_04_dffr_0``)
     - slow / fast
     - 5.391 / 6.626
     - 1.397 / 0.524
     - 6.117 / 6.916
     - 0.750 / 0.277
     - 0.102
     - -0.001
   * - ``irq_level``
     - slow / fast
     - 5.379 / 6.632
     - 1.043 / 0.393
     - 5.385 / 6.690
     - 1.620 / 0.555
     - 0.081
     - 0.000
   * - ``rdata[3]``
     - slow / fast
     - 2.635 / 5.480
     - 1.602 / 0.614
     - 6.491 / 7.086
     - 0.501 / 0.163
     - 0.091
     - -0.001

The figures come from ``build/sonar_rx/reports/patch_registers.rpt``, written by the patch's
splice session in functional mode. The clock arrives at the new registers 2.882 to 2.886 ns
(slow) and 1.401 to 1.402 ns (fast) after the port, as at their leaf's other sinks.

Routing and layers
------------------

The patch touches 53 nets: 20 new ones, 13 tie nets whose spare inputs left them, and 20 nets of
the start that gain or lose a pin. ``flow/patch_route.tcl`` routes them again, all of them anew, on
Metal2 to Metal4 in a window round their cells, with every other net's wire in the window held as
obstructions (about 635,000 of them) and the rest of the die closed. Its antenna check found one long
net over the ratio, which a Metal4 bridge cured (``repair_antennas -jumper_only``); the router's
own cure would have added diodes. ``scripts/patch_routes.py`` splices the new routes into the
layout, and ``flow/patch_splice.tcl`` reads it back, checks it with the router's checker (0
violations) and extracts it.

.. list-table:: Wire of the patch's 53 nets by layer, start against patch (``scripts/patch_wires.py``)
   :header-rows: 1

   * - Layer
     - Start
     - Patch
   * - Metal2
     - 440 um
     - 267 um
   * - Metal3
     - 1,388 um
     - 6,383 um
   * - Metal4
     - 799 um
     - 2,860 um
   * - Metal5
     - 3,018 um
     - 0
   * - TopMetal1
     - 174 um
     - 0
   * - Via1, Via2, Via3
     - 197, 156, 64 cuts
     - 214, 263, 366 cuts
   * - Via4, TopVia1
     - 40, 32 cuts
     - 0

Five of the nets (``u_bridge.sonar_write``, ``u_cfg_bus.pending``, ``net3869``, ``_05016_``
and ``_05373_``, the old D net of ``rdata[3]``) had wire on Metal5 in release 1.3, and three of
them on TopMetal1. Routed anew on Metal2 to Metal4 they lose it, so the Metal5, Via4, TopVia1 and
TopMetal1 masks differ from release 1.3 by removed shapes; no shape is added above Metal4 and no
other net's wire changes on any layer. These attempts to keep every layer above Metal4 missed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Incremental route in place with the routing layers lowered to Metal4
     - The router takes every net with wire above its top layer for new work: 385,652 violations.
   * - Incremental route in place with the layers above Metal4 closed in the global route
     - 255 nets changed, 123 of them above Metal4: the detailed router moves neighbours to make
       way, whatever their layer.
   * - Touched nets keep their wires, with the whole layer range open
     - 48 nets gained shapes on Metal5.
   * - Held-wire window, each net that only gains a pin keeps its wire and gets a branch net,
       anchored first on an old pin and then on a piece of its old wire
     - The old vias block small pins (57 violations); on wire pieces, the branches left shorts
       and spacing faults where they met their old wires, which were not closed in the time given.
   * - Held-wire window, every touched net routed anew on Metal2 to Metal4 (kept)
     - Only the patch's nets change; 5 lose their wires above Metal4.

Frozen check and equivalence
----------------------------

``signoff/sonar_rx_eco.toml`` holds ports, pins, pin order, outline, placement and base layers,
and every metal and cut layer, to the start, with the patch's own nets excepted: its 20 new
``patch_*`` nets and the 33 nets of the start that it touches. On the patch of commit 36759f2 the
frozen check gave 20 of 20 items, with 0 cells added, removed, resized or moved and 53 nets
rerouted (51 in the release run of bf52302). ``equiv`` proves the patched netlist equal to the
synthesis of the patched copy (6 of 6 items on commit 36759f2), and ``rtl`` matched the patched
netlist to the patched RTL in the release run of bf52302.

Spares left
-----------

Of the top's 396 spare cells 20 are used, all in clusters 1 to 4 (``runs/spare_cells_sonar_rx.txt``
marks them): 7 ``nand2``, 3 ``inv``, 2 ``buf``, 2 ``aoi21``, 2 ``oai21``, 1 ``mux2``, 1 ``dff`` and
2 ``dffr``. Clusters 1 and 3 have no ``nand2`` left, cluster 3 no ``buf``, ``aoi21``, ``oai21``,
``mux2`` or flop, and cluster 4 no ``nand2``, ``oai21`` or ``dffr``. The other 18 clusters are
whole.

.. image:: sonar_rx_patch.png
   :width: 700

The picture shows the register file's part of the top after the patch, with only the patch's 53
nets drawn over the cells (``make run-pictures`` on commit 36759f2).

Open
----

The masks above Metal4 differ from release 1.3 by the removed wires of five nets (above). The
patch's timing in the table is the flow's; the release run's sign-off gives the judged figures.
No crosstalk analysis covers the new wires.
