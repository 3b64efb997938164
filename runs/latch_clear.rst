Latch clears
============

Two latch stores have a clear: the slice's shadow coefficient words
(``u_config.g_shadow*.u_word``, 896 bits a slice) and the top's coefficient words
(``u_regs.g_coef*.u_word``, 1344 bits). The dump store, the integrator and the working
coefficients tie their clear off. Up to the first cut of release 1.3 (commit d8e32ae) every
store was one process a word in ``storage_latch``.

Cause
-----

Synthesis keeps registers by name for the RTL check, and that policy also keeps a latch's clear
out of the cell's reset pin. Each cleared bit became ``sg13g2_dlhrq_1`` with ``RESET_B`` on a
tie cell, its clear folded into the data (``D`` through a ``nor2b``) and into the gate. The reset
synchronizer's last stage therefore reached every cleared bit's data pin, and the latches spent
their borrowing on the reset's release:

.. code-block:: text

   heavy: u_regs.g_coef* borrows 3.807 of 3.854 ns at u_regs.g_coef[24].u_word.q[15]$_DLATCH_P_, from u_sonar_reset.stage2$_DFF_PN0_
   u_config.g_shadow*.u_word.*    896    896     1.841     3.674    50%  ... a word that borrows in turn

No synthesis setting lifts the rule under the register policy (tools notes, section Latch
clears).

Fix
---

``storage_latch`` has a parameter ``KIT_CELLS``. Where it is set, the word is one
``sg13g2_dlhrq_1`` a bit, placed in the RTL with ``reset_n`` on ``RESET_B``, as ``clock_gate``
places its gate cell. The shadow words and the top's coefficient words set it, and the other
stores keep one process a word. The instances are named ``...u_word.g_cells.g_bit[b].u_cell``,
which the latch patterns of both sign-off configurations and of ``make setup-margins`` still
match.

.. list-table:: Latch cells in the synthesized netlists
   :header-rows: 1

   * - Level
     - ``RESET_B`` on a reset net, before / after
     - ``RESET_B`` tied, before / after
   * - ``channel_slice``
     - 0 / 896
     - 5,121 / 4,225
   * - ``sonar_rx``
     - 0 / 1,344
     - 1,344 / 0

In the slice the 896 reset pins share one net, the scan-mode multiplexer of ``rst_stage`` and
``sonar_rst_n`` that also drives the flops' clears. ``D`` and ``GATE`` take the write data
register and the word's clock gate directly.

Results
-------

Figures from ``make setup-margins`` at the slow corner in func. Before is the layout of commit
d8e32ae. After is the final layout of release 1.3 (commit 672c97d, working build), which also carries the top's
repair on failing paths after the tree, the routed repair on scaled capacitance and the padding of
the coefficient words (runs record slice boundary). A first layout of the RTL change alone, on the
flow of d8e32ae, gave 70% in the coefficient words and 0.009 ns flat; it is not kept.

.. list-table:: Borrow against window, each level alone (ns)
   :header-rows: 1

   * - Store
     - Before
     - After
   * - ``u_regs.g_coef*``
     - 3.807 / 3.854 (99%), from ``u_sonar_reset.stage2``
     - 2.299 / 3.625 (63%), from ``u_regs.coef_wdata[28]``
   * - ``u_config.g_shadow*.u_word.*``
     - 1.841 / 3.674 (50%), from ``rst_stage``
     - 1.440 / 3.636 (40%), from ``u_config.shadow_data``
   * - ``u_config.u_working.*``
     - 2.266 / 3.615 (63%)
     - 1.820 / 3.634 (50%)
   * - ``u_dump_store.g_entry*.u_word.*``
     - 1.384 / 3.518 (39%)
     - 1.574 / 3.554 (44%)
   * - ``u_integrator.g_acc*.u_word.*``
     - 1.157 / 3.510 (33%)
     - 1.280 / 3.588 (36%)

.. list-table:: Worst setup slack without the latch data pins, func (ns)
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``channel_slice`` alone
     - 0.007
     - 0.046
   * - ``sonar_rx`` alone
     - 0.017 (``scan_out[13]``)
     - 0.151
   * - flat
     - -0.052 (``scan_out[13]``, pending)
     - 0.141
   * - latch clear pins (recovery), slice / top / flat
     - none timed
     - 0.323 / 0.876 / 0.368

In scan the slice alone borrowed up to 16.316 of 19.733 ns (83%) in its working words, because
its scan constraints let ``sonar_rst_n`` arrive 13 ns after the clock and the reset reached the
shadow words' data. After the fix the largest borrow there is 2.790 of 19.788 ns (14%), and the
slice's worst scan endpoint is a shadow bit's clear pin at 2.406 ns. At the top and flat the scan
figures are at most 16% of the window.

The top's coefficient words still borrow more than half their window, now from the write data
register that loads all 42 words through its buffer tree on the edge that opens the word, so
they are listed as heavy again; the paths out of them keep 1.674 ns. The dump store and the
integrator did not change; their figures moved with the new placement. ``make equiv-channel_slice``
proved the slice's final netlist equal to its RTL.

Layout
------

The clears bring the reset nets to every cleared bit, and the wire rule doubles their spacing
(runs record wire rules). Ruled nets grew from 470 clock and 58 reset nets to 556 and 207 in the
slice, and from 492 and 321 to 543 and 736 at the top, since the word gates now drive their latch
gates directly and the tree builder gives them trees. At the top the routed repair's rerouting
then left 2,174 router violations in the coefficient array. A site of padding on each side of its
latches cleared them (``padded_cells`` in the top's settings).

Bench and mutants
-----------------

The sign-off bench runs in Verilator, where each kit latch is a process of its own, so the
cleared words cost about three times the bench time that the whole design took before. The
project's own simulator runs the ten runs in about 46 s, as before (51 s on commit d8e32ae on the
same machine).

The new text of ``storage_latch`` moved the top's mutant draw. One drawn mutant left the clear
off one shadow bit of slice 3 (``u_slice3.u_config.g_shadow[4]``, bit 5), and no run caught it,
so the top's bar over all modules fell to 25 of 30. The ``sonar_reset`` run now sets every
coefficient bit before the reset and recovers with only the first two taps written, small taps
and an 8-bit shift. With that clear forced off, the run fails:

.. code-block:: text

   MISS at 359697.150 ns: tile 0 of ping 2 beam 96 beat 0: expected fe88f5c201cf0124, got fe8ef59c01aa0120
   BENCH FAIL

.. list-table:: ``make function-LEVEL`` (lock, design, bench, coverage, mutants)
   :header-rows: 1

   * - Figure
     - Commit d8e32ae
     - Kit cells
     - Kit cells and the new reset run
   * - ``channel_slice`` wall time (s)
     - 402
     - 1,120
     - 1,282
   * - ``channel_slice`` bench runs (s)
     - 77
     - 230
     - 228
   * - ``channel_slice`` lines / branches (%)
     - 99.619 / 99.083
     - 99.618 / 99.078
     - 99.618 / 99.078
   * - ``channel_slice`` mutants, all / control
     - 30 of 30 / 15 of 20
     - 30 of 30 / 15 of 20
     - 30 of 30 / 15 of 20
   * - ``sonar_rx`` wall time (s)
     - 525
     - 1,366
     - 1,196
   * - ``sonar_rx`` bench runs (s)
     - 89
     - 292
     - 267
   * - ``sonar_rx`` lines / branches (%)
     - 98.622 / 97.852
     - 98.620 / 97.847
     - 98.620 / 97.847
   * - ``sonar_rx`` mutants, all / control
     - 26 of 30 / 14 of 20
     - 25 of 30 (fails) / 14 of 20
     - 26 of 30 / 14 of 20

The coverage counts lost two lines and one branch, both in ``storage_latch``, whose text
changed.

The first CI dry run after the change failed at the bench at one, two and three MAC lanes, every
run of every lane count (``register 100: expected c0de0000, got 00000000``). That bench is built
in Verilator with the kit's cell models, and the kit's latch model takes its reset through a
delayed copy that only its specify block drives; the simulator drops specify blocks, so the latch
cells sat in reset. The project's own simulator and the sign-off command's bench, which builds
its cells from Liberty, were not affected. The lanes bench now takes own models of the three kit
cells that the RTL places (``tb/cell_models.v``), written from their Liberty functions.

Other checks
------------

The release run of release 1.3 ran every own check and both sign-off runs on the final layout
(runs record release 1.3).
