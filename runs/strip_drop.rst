Port strip drop
===============

The top's whole sign-off run on the layout of commit db93201 failed its static drop in the port
strip, the two rows of cells under the slices that hold the element port buffers and their hold
buffers:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 756 s
           fail drop/VSS: 1.6812 % (at most 1.5), 20.2 mV at hold10796 (3222.2, 18.687)

The strip's rails run at y = 11.34 um (VSS), 15.12 um (VDD) and 18.90 um (VSS), and the slices
stand at y = 19.90 um. The slices obstruct Metal1 to TopMetal1, and a TopMetal1 strap must keep
1.64 um from them, so under a slice the grid's straps end at y = 16.62 um. pdngen fills the
channel between the core edge and the slices with TopMetal2 pieces, 200 um long and alternating
VDD and VSS, and drops a via stack from each strap under a piece of its own net onto the rail of
that net. The lower VSS rail and the VDD rail are fed that way, with at most 295 um and 394 um
between vias. The upper VSS rail is out of the straps' reach, so it was fed only where a VSS
strap happened to come down a channel between slices. On the present outline that is at
x = 912 um and 1,822 um, which left the rail's east 1.8 mm hanging from one end.

Fix
---

The grid stage now runs ``flow/sonar_rx/grid_additions.tcl`` after pdngen (commit fa6ea4a).
It finds the strip's rails below the slices, and for each via stack on the lower rail of the
upper rail's net it copies the stack's Via1, Via2 and Via3 onto the upper rail and joins the two
stacks with a Metal4 bar. The upper rail then shares the lower rail's feeds from TopMetal2. The
bars leave Metal2 and Metal3 free for the pins of the cells beneath them, and no bar stands
within 10 um of a signal pin on a slice's lower edge or on the die's lower edge, so the element
wires keep their columns. On the present outline the stage lays 21 ties and skips one stack in
slice 3's element column. It reports the longest stretch of each strip rail without a via:

.. code-block:: text

   grid: 21 ties from the strip's upper VSS rail to the one below
   grid: strip rail VSS at y = 11.34 um, 24 vias, longest stretch without one 295.2 um
   grid: strip rail VDD at y = 15.12 um, 23 vias, longest stretch without one 393.6 um
   grid: strip rail VSS at y = 18.90 um, 23 vias, longest stretch without one 393.6 um

A strip of one row stops the grid stage. Its upper rail then has no rail of its net below it,
and on a trial the drop reached 4.6% on VDD and 1.8% on VSS.

``make drop-sonar_rx`` (commit 96c7f25) solves both supplies at the typical corner, fed at the
supply pins as sign-off feeds them. With ``POWER`` naming a sign-off run's
``power/instances.tsv`` it takes that run's instance powers, and each slice takes its own
sign-off power from ``runs/signoff.csv``. On the routed layout of commit db93201 it gives 1.73%
at hold10796, against sign-off's 1.68% at the same instance.

Results
-------

Both layouts were built from commit e544ef4 with the slice's hand-off views of its sign-off
run on commit db93201, once without and once with the ties. The drop is sign-off's
(``signoff run signoff/sonar_rx.toml --only ir``), at 242 mW with the slices' power. Timing is the
flow gate's.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 262 s
           drop/VDD: 0.22033 % (at most 1.5), 2.64 mV at load_slew9471 (1023.91, 2093.84)
           drop/VSS: 0.14092 % (at most 1.5), 1.69 mV at port_pt_out_data_15_5736 (3632.82, 2082.47)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Static drop, VSS
     - 1.04% (12.4 mV at hold10680, (3213.1, 18.7))
     - 0.14% (1.69 mV at port_pt_out_data_15_5736, (3632.8, 2082.5))
   * - Static drop, VSS, worst in the port strip
     - 12.4 mV (upper rail, east end)
     - 0.55 mV (lower rail)
   * - Static drop, VDD
     - 0.22% (2.63 mV)
     - 0.22% (2.64 mV)
   * - Static drop, VDD, worst in the port strip
     - 0.95 mV
     - 0.95 mV
   * - Setup slack, slow / hold slack, fast
     - +0.013 / +0.075 ns
     - +0.054 / +0.076 ns
   * - Overflow, global route (in routing)
     - 1 (3)
     - 1 (3)
   * - Router DRC
     - 0
     - 0

Each strip figure is the worst instance pin below y = 20 um in sign-off's voltage files. The
before figure is lower than the 1.68% of commit db93201 because that layout loaded the upper
row east of x = 1,822 um more (69 cells drawing 0.083 mW, against 55 cells drawing 0.049 mW).
The ties cut the global router's resource by 36 (1,647,140 against 1,647,104) and left
placement and timing within noise.

The present outline was also changed on trials. Each was taken to the clock tree and solved as
``make drop-sonar_rx DROP_STAGE=5_cts`` solves it, with the instance powers of the sign-off run
on commit db93201:

.. list-table::
   :header-rows: 1

   * - Setting changed
     - Die (um)
     - Ties
     - Longest stretch of the upper rail (um)
     - Worst in the strip, VSS / VDD (mV)
   * - none
     - 3,644.16 x 2,370.06
     - 21
     - 393.6
     - 0.59 / 1.00
   * - ``utilization`` 0.62
     - 3,644.16 x 2,343.60
     - 21
     - 393.6
     - 0.59 / 1.00
   * - ``slice_channel`` 30
     - 3,674.40 x 2,366.28
     - 21
     - 393.6
     - 0.72 / 0.72
   * - ``core_margin`` 14
     - 3,652.80 x 2,377.62
     - 21
     - 393.6
     - 0.59 / 1.00
   * - ``port_rows`` 3 (upper rail VDD)
     - 3,644.16 x 2,373.84
     - 34
     - 196.8
     - 0.68 / 0.56

Not done
--------

Only the ir check of sign-off was run on these layouts. The whole run, DRC and LVS of the ties
included, is still to come. The ties rely on pdngen laying strap stacks on the lower rail, which
it did on every outline above. Two other fixes were tried on the grid stage and dropped. A
second TopMetal2 stripe pair over the strip, 2 um wide, made pdngen fail 3,054 Metal1 to
TopMetal1 vias across the core. A voltage domain of its own for the strip built a good grid
there, but pdngen left it apart from the core's grid, and the connectivity check failed. The 56
warnings of a missing via between the slices' TopMetal1 pins and the first TopMetal2 strap,
whose overlap is 0.29 um, are older than this change and remain.
