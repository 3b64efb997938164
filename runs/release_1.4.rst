Release 1.4
===========

Release 1.4 adds the commit interrupt ``IRQ_STATUS.APPLIED`` as a metal-only change of the release
1.3 top (runs record metal-only change). The RTL, bench and scripts stay as released, and the
change is ``eco/commit_interrupt.patch`` with its own sign-off configuration,
``signoff/sonar_rx_eco.toml``.

Release run of commit bf52302
-----------------------------

``make signoff`` in a fresh clone of commit bf52302 with an empty ``build/``, at the default of 8
threads, beside a CI dry run of commit 356c360 for its first 45 minutes, which passed in 44
minutes 16 seconds.

* The slice was laid out again byte for byte as in release 1.3 (GDS sha256 ``7caaff00...``), and
  the top's start, rebuilt from the release 1.3 RTL, gave the release 1.3 DEF and GDS byte for
  byte (``0c1511fe...`` and ``0298ef7c...``).
* ``channel_slice``: SIGNOFF PASS, 29 checks, with the record compared.
* ``sonar_rx`` (the patched top, ``signoff/sonar_rx_eco.toml``): 26 checks passed, among them
  frozen (20 of 20 items, 0 cells added, removed, resized or moved, 51 nets rerouted), equiv, rtl,
  bench (16 of 16 items, the run ``applied`` included), coverage, gatesim (24 of 24), power, IR
  drop, routing and LVS, but slack failed in functional mode at the slow corner:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 94 s
         setup, func, slow: u_regs.step[1] to u_regs.rdata[27] -0.128 ns, and a second endpoint -0.091 ns

The run was stopped after about 1.5 hours, before the top's DRC, mutant, record and goal checks
and before the own checks, when a CI dry run beside it and a DRC run of the fix had taken the
machine's memory (the CI run's slice bench build was killed by the system), so that a CI dry run
of the release's last commit could run alone. Those checks are open for release 1.4. The
slice's run had ended with SIGNOFF PASS before.

The path is the register file's read of bit 27, which the patch does not change. Timed on the
same flow with the release 1.3 layout and its own sign-off parasitics, it keeps +0.410 ns. The
difference lies in one cell: ``_16167_``, a ``buf_1`` copy of the idle access, drives 106 fF in
the patch against 14 fF in release 1.3 (0.542 ns against 0.197 ns, and 0.55 ns more at the end of
the path), because the plan took it for two patch gates 300 um away. The flow's own timing of the
patch did not show it, since the flow reports the worst path only, which latch borrowing holds at
zero.

Fix, commit 36759f2
-------------------

The plan now gives a base net whose driver is of the smallest size a spare buffer beside that
driver when the patch's pins lie more than 60 um from the net's cells, and it counts such a
driver three times as far when it chooses among nets of equal function. ``_04291_`` (the
``buf_1`` copy) and ``_05373_`` (the old D net of ``rdata[3]``, a ``nand3_1``) now reach their far
patch pins through ``spare_03_buf_1`` and ``spare_03_buf_0``. Other weak nets found no free buffer
within 60 um of their driver and keep their branch.

On the fixed layout, in the working build (``signoff run signoff/sonar_rx_eco.toml --only ...``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  routing      6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  frozen       20 of 20 items passed   (0 cells added, removed, resized or moved; 53 nets rerouted)
   PASS  clocks       16 of 16 items passed
   PASS  lvs          12 of 12 items passed, 1071 s
   PASS  drc          3 of 3 items passed, 3226 s

The flow gate (``make gate-sonar_rx``: 0 failed, the routing stage's overflow open as listed in
``signoff/pending``), the scan shift simulation (20 chains, chain 17 at 1,624 flops) and the
four-state simulation pass on it too. The start and the slice are those of the release run.

Not run on the fix
------------------

The release run above is that of commit bf52302. A release run of the fix, ``make signoff`` from a
clean checkout with every own check, was not made: it takes about 1.5 hours, longer than was left.
The checks named above were run on the fix in the working build; the rest of the top's sign-off
(bench, coverage, mutants and gatesim on the patched RTL, power, IR drop, record and goals) and
the own checks on the fixed layout (flat timing, slice budgets, setup margins, current density and
the stricter antenna check) are open. The fix changes no RTL, so bench, coverage and mutants are
those of the release run and of CI.
