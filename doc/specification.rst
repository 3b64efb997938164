Sonar receive block specification
=================================

The sonar receive block is the receive path of a 128-element acoustic-lens sonar head, between
its ADC interface and its image processor. Four copies of the hardened partition
``channel_slice`` each take 32 element streams, mix them to baseband, integrate and dump them
by four and compress the pulse with a complex FIR. The top level ``sonar_rx`` applies
time-varied gain, writes the slice outputs into a ping-pong tile store of eight SRAM banks and
reads each tile out beam-major as 64-bit AXI4-Stream video. An AHB-Lite port on the fabric
clock loads the settings, and a 145-bit bus of the capture DMA crosses the block through two
pipeline stages. The process is IHP SG13G2, the clock 130 MHz.

Ports and registers are given in the interface document (Sonar receive block interface).

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - partition
     - ``channel_slice``
     - ``u_slice0`` to ``u_slice3``
     - 27,000
     - 2 x 512x64 (history)
   * - top
     - ``sonar_rx``
     - one
     - 19,000 of its own
     - 8 x 512x64 (tile banks), 1 x 256x32 (gain)

The sizing parameter is ``MAC_LANES`` of ``channel_slice`` (1 to 3). It is set by its default,
since the top instantiates the slice without an override.

Data path arithmetic
--------------------

Every operation below is on two's-complement integers. ``>>>`` is an arithmetic right shift,
and sat16(v) limits v to -32768 to 32767. The reference model and the RTL must agree to the bit.

Element input
~~~~~~~~~~~~~

Each accepted word gives element index e (0 for a word with bit 15 set, then counting up) and
sample x = bits 13:0 as a signed 14-bit value. Frame f of a ping is counted from 0 at the ping
mark. A frame that runs past 32 words counts one frame error, at its 33rd word, and the
extra words are dropped. A word with bit 15 that comes after fewer than 32 words of the frame
before counts one error. A frame whose first word lacks bit 15 is read as extra words of the
frame before. Words before the first ping mark after reset are dropped without an error. Two
errors in one cycle give two ``status_frame_error`` pulses in consecutive cycles.

NCO
~~~

The NCO is shared by the slice's 32 elements. Frame f of a ping uses the phase
phi = (f x F) mod 2^32, where F is the applied ``NCO_FREQ``, so the phase restarts at each ping.
The cosine c and sine s of phi come from a 16-step CORDIC in rotation mode:

1. If bits 31:30 of phi are 01 or 10, add 2^31 to phi (modulo 2^32) and set the flag ``negate``.
2. Let z be phi as a signed 32-bit value, x = 19898 and y = 0 (x and y are 18-bit signed).
3. For i = 0 to 15: if z >= 0, then x' = x - (y >>> i), y' = y + (x >>> i), z' = z - A[i];
   otherwise x' = x + (y >>> i), y' = y - (x >>> i), z' = z + A[i].
4. c = sat(x), s = sat(y), where sat limits to -32767 to 32767. If ``negate``, c = -c and s = -s.

Phase 0 gives c = 32767 and s = -1. Frame 0 of a ping uses this constant, because the mark word
can arrive before the CORDIC could start.

A[i] = round(atan(2^-i) / 2 pi x 2^32):

.. code-block:: text

   536870912 316933406 167458907 85004756 42667331 21354465 10679838 5340245
   2670163   1335087   667544    333772   166886   83443    41722    20861

Mixer
~~~~~

For sample x with the frame's c and s:

.. code-block:: text

   mi = (x * c + 16384) >>> 15
   mq = (-(x * s) + 16384) >>> 15

The mixer output is e^(-j phi) times the sample, with both parts in -8192 to 8192.

Integrate and dump
~~~~~~~~~~~~~~~~~~

Range sample r of element e is the sum of the mixer outputs of frames 4r to 4r+3 of the ping,
each part limited by sat16. Each element has one complex accumulator. An element whose word is
missing from one of the four frames adds nothing for that frame. A ping mark discards the
partial sums of the ping before. The range sample is written to the dump store when element
e's word of frame 4r+3 arrives. Range samples are counted from 0 to 4095 within a ping; from
4096 on nothing is dumped.

Dump store
~~~~~~~~~~

The dump store has two banks of 32 complex entries. The range samples take the banks in turn,
across ping marks too: each range sample that is dumped goes to the other bank than the one
dumped before it. Each entry keeps the range sample, the ping parity, the run bit of the ping
and a first-of-ping flag. The FIR takes entries in the order (r, e), and moves to the other bank
after element 31. Because a frame's words can lie anywhere in its microsecond, range r+1 can be
dumped while the FIR still works on range r. The store tolerates every placement of frames
within their microseconds. Dumps are at least 4 frames apart, across ping marks too, so the
next write into a bank comes at least 7 frames (910 cycles) after the last word of the range
sample that it holds. The FIR needs 480 cycles for one range sample and starts it at most about
60 cycles after its first word (when the words of the range sample before came last in their
microsecond), so a bank is always free again before it is written. A write to an entry that
the FIR has not yet read, and does not read in the same cycle, is an overrun: it is counted as
a frame error, and the entry is overwritten.

The FIR takes the next entry of its range sample's bank when it is unread, belongs to the
current ping and is not the first of a ping. Otherwise it starts the next ping at element 0 of
a bank whose entry there is unread and flagged first of a ping, the one with another ping parity
than the current one if both banks hold such an entry, and drops every unread entry of the ping
before without counting an overrun. An entry of a ping that is not processed takes one cycle and no SRAM access. The first
output of an entry leaves the slice 25 cycles after the FIR takes it.

FIR
~~~

The FIR has T = 14 x ``MAC_LANES`` complex taps h[k] = hr[k] + j hi[k] (Q1.15). For element e:

.. code-block:: text

   acc  = sum over k = 0 .. T-1 of h[k] * x[r-k]     (complex, exact, 40-bit accumulator)
   x[n] = 0 for n < 0 (before the ping start), so tap k of output r is 0 for k > r
   yi   = sat16((Re(acc) + R) >>> S)
   yq   = sat16((Im(acc) + R) >>> S)

where S is the applied ``FIR_SHIFT`` (0 to 31) and R = 2^(S-1) for S > 0, else 0. Lane l
computes taps 14l to 14l+13, one complex multiply-accumulate per cycle, and the lane sums are
added before rounding. One output takes 14 read cycles and one write cycle of the history SRAMs,
so consecutive outputs of a slice are at least 15 cycles apart and 32 outputs take 480 of the
520 cycles of four frames. The FIR skips, without output, every entry of a ping that is not
processed.

History memory schedule
~~~~~~~~~~~~~~~~~~~~~~~

Element e's history occupies addresses 16e to 16e+15 of both history SRAMs, each 64-bit word
holding two complex samples (bits 31:0 half 0, bits 63:32 half 1, each {Q, I}). Lane l uses
SRAM (l mod 2), half (l div 2). For output r every lane reads slots (r-14) mod 16 up to
(r-1) mod 16 in step, oldest first. Lane 0 has no use for slot r-14 and takes its newest tap,
x[r], from the dump store in that cycle. The write cycle then stores, at slot r mod 16 of both
SRAMs with the bit mask, x[r] for lane 0 and the oldest taps of lanes 0 and 1 (x[r-13] and
x[r-27]) for lanes 1 and 2, which need them from output r+1 on. No read touches the slot that is
written for the same output. With three lanes both halves of SRAM 0 are read in the same
cycle. Taps older than the ping start are replaced by zero in the lanes, so no output depends
on SRAM contents from before the ping or before reset.

Commit in the slice
~~~~~~~~~~~~~~~~~~~

``cfg_commit`` marks the shadow registers as pending. At the next ping mark the slice starts the
NCO with the shadow frequency and records the shadow run bit as that ping's run bit. It flags
the first dump entry of the ping. When the FIR takes that entry, it copies the shadow
coefficients and shift into its working set and pulses ``status_applied``, also when the new run
bit is 0. A commit that arrives in the cycle after a mark word is applied at the mark after. If
a frame error loses the flagged entry, the update moves to the next ping, so ``PENDING`` always
clears. After reset the shadow registers hold coefficients 0, frequency 0, run bit 0 and shift
15. Halves of the history SRAMs that no lane reads are written as zero, and SRAM 1 runs the same
schedule with one lane. Without a pending
commit, a ping takes the run bit and settings of the ping before.

Commit interrupt
~~~~~~~~~~~~~~~~

The register file keeps a copy of ``PENDING`` from the cycle before, and sets
``IRQ_STATUS.APPLIED`` (bit 3) in every cycle in which the copy is 1 and ``PENDING`` is 0. A
write that gets ERROR changes neither ``PENDING`` nor the copy, so each commit sets ``APPLIED``
exactly once, when its last slice has applied it. A write of 1 to bit 3 of ``IRQ_STATUS``
clears it, and a set in the same cycle wins. ``IRQ_ENABLE`` bit 3 lets ``APPLIED`` into the
interrupt register like bits 2:0, and bits 31:4 of both registers read 0.

``sonar_rst_n`` clears ``APPLIED``, its enable, ``PENDING`` and the copy together. A commit in
flight is then dropped, and the fall of ``PENDING`` under reset sets nothing. ``ahb_hresetn``
alone changes neither bit. A commit in flight goes on and sets ``APPLIED`` when it is applied,
and ``fabric_irq``, which is 0 during that reset, shows it after the release if it is enabled.
No reset sets ``APPLIED``.

Time-varied gain
~~~~~~~~~~~~~~~~

Each slice output (r, e, yi, yq) is looked up in the gain SRAM at entry
j = min(255, r >> ``GAIN_SHIFT``). The lookup is made for each output, so slices that are up to a
frame apart, or on different pings, each get the entry of the range sample they carry. With
m = bits 15:0 (unsigned) and n = bits 19:16 of the entry:

.. code-block:: text

   gi = sat16((yi * m * 2^n + 2^14) >>> 15)
   gq = sat16((yq * m * 2^n + 2^14) >>> 15)

There is one gain multiplier pair for each slice stream.

Tile store
~~~~~~~~~~

A tile is 128 beams by 32 range samples of 32-bit complex samples ({gq, gi}), 16 KiB, which
fills four 512x64 banks. Banks 0 to 3 form set A and banks 4 to 7 set B. Within a ping, tile n
covers range samples r0 + 32n to r0 + 32n + 31, and t = r - r0 - 32n is the range sample within
the tile. Outputs with r below r0, or at or beyond r0 + 32 x ``TILE_COUNT``, are dropped.

Beam b = 32s + e of slice s goes to bank (e + s) mod 4 of the tile's set, at word
(b div 4) x 16 + (t div 2), in half t mod 2 (bits 31:0 for even t), written with the bit mask.
The skew (e + s) lets four slices in step write four different banks in the same cycle. Each
slice has a one-word queue for each bank, and each bank takes one write a cycle, the lowest
slice first. One word is enough because a slice's consecutive outputs go to consecutive banks,
so its writes to one queue are at least 4 cycles apart even at one output a cycle, while a word
waits at most 3 cycles behind the lower slices. A slice gives at most one output in 15 cycles,
which leaves a wide margin.

A tile is identified by its ping number and tile number. Each set is free, filling or full.
Each slice keeps the tile that it is currently writing. When a slice's output belongs to
another tile than its current one, the slice has passed its current tile, and it joins the new
tile: in the set that is already filling with that tile, else in a free set, which then starts
filling. The set next in turn is taken if it is free, else the other one, and the next set in
turn alternates with every set that starts filling. If neither set is free, the tile is
skipped: the outputs of every slice for that tile are dropped, and ``TILE_SKIPS`` counts the
tile once. A slice has passed a tile when any of its outputs, inside the tiles or not, carries
a later range sample or a later ping; only outputs inside the tiles start or join a tile. Ping
numbers are compared modulo 256, a difference of 1 to 127 being later. The store keeps no ping
number that long: when a mark names ping n, each slice's last position and current tile and the
skipped tile of ping n - 64 are dropped, and a filling set of that ping is abandoned as below.
An output of a tile that a slice has already passed starts no tile and is dropped. The queues serve a bank position (bank k of either set),
since a slice fills one set at a time.

A filling set becomes full when every slice has delivered the tile's last range sample
(t = 31, e = 31). It is abandoned, freed and counted in ``TILE_ABANDONS`` as soon as one slice
has passed the tile without delivering that sample, as soon as one slice has passed the tile's
ping while another is still in an earlier ping, or when a mark names the ping 64 after the
tile's, since the tile can then no longer complete. A slice falls a ping behind only when it misses a mark, and it then continues the
earlier ping and never delivers the tile. The output with which the slice passes counts in its own cycle, so the set that it
abandons is free for that output's own tile. A new ping therefore abandons a tile only when a slice moves to the new ping
before it has delivered the tile's last range sample, and a tile whose input was complete is
sent intact even while a leading slice already writes the next ping.

Corner turn and video
~~~~~~~~~~~~~~~~~~~~~

The reader takes full sets in the order in which they became full (set A first when both
become full in the same cycle). A set is offered to the reader 8 cycles after its last
delivery, so that every queued word is in the banks, and is freed in the cycle after its last
read is issued. It sends beams 0 to 127, beam b as 16 beats, beat j from word (b div 4) x 16 + j of
bank ((b mod 32) + (b div 32)) mod 4 of the set. The read pipeline is the address register, the
SRAM clock edge, the capture register at the bank pins, the bank-select register and the
``video_tdata`` register: four cycles from read address to port register. A skid buffer holds
the beats in flight when ``video_tready`` falls, and adds no latency while it is high. The reader
issues a read only while the skid buffer has room for every beat in flight.

Pass-through
~~~~~~~~~~~~

Two ``sonar_clk`` register stages without reset, placed at about one third and two thirds of the
die width, carry ``pt_in_*`` to ``pt_out_*``.

Memories and their timing
-------------------------

At the slow corner the 512x64 gives read data 6.42 to 6.56 ns after its clock, and the 256x32
5.13 ns. With 5% OCV, 0.231 ns of setup uncertainty and the scan flop's setup time of about
0.32 ns, this leaves about 0.25 ns of the 7.692 ns period. Every SRAM data output therefore
goes straight into a capture register placed at its pin, and the SRAM clock pins are fed about
0.6 ns ahead of the registers around them, which raises the read margin to about 0.85 ns. The
SRAM inputs need hold of up to 0.85 ns on the address and 1.05 ns on data and mask at the slow
corner (0.41 ns at the fast corner), so the advance makes hold worse. One delay cell
(``sg13g2_dlygate4sd3_1``) on each data and mask pin is budgeted, and the input setup slack of
over 5 ns absorbs it. ``A_DLY`` is tied to 1 and the BIST pins are tied off inside the wrappers
``sram_512x64`` and ``sram_256x32``.

Clocks, modes and resets
------------------------

The slices, the register file, the tile store, the video port and the pass-through run on
``sonar_clk``. The AHB-Lite slave runs on ``fabric_clk``, which is asynchronous to it. Signals
cross between the two clocks only in the clock-domain bridge and in the synchronizers that pass
each domain's reset state to the other. Every synchronizer has two stages and sits behind a
wrapper (``sync_2ff`` for signals, ``reset_sync`` for resets).

The bridge carries one register access at a time. The fabric side raises a request and the
sonar side answers with an acknowledge, each through a synchronizer. Address, write data and
read data stay unchanged from the request until the acknowledge, so they are never sampled
while they change. The constraints declare the two clocks asynchronous and limit every data
path of the bridge to one ``sonar_clk`` period (7.692 ns). This is shorter than the two
synchronizer stages that the request or acknowledge passes, so the data has settled before it
is used.

On the sonar side the bridge copies the request word and raises the access to the register file
one cycle later, and holds the word while it is busy, from the copy until the access ends. The
register file's address decode and read selection cross the logic channel, and its read data
loads from them only at an access, so the constraints give the paths from the copied address to
the read data two cycles. An assertion in the register file (``steady_request``) checks in every
bench run that an access finds the address unchanged since the cycle before. A write of
``NCO_FREQ`` or ``COEF[k]`` sends its upper half-word in the cycle after the access, taken from
the same held word, and a second assertion (``held_request``) checks that the word has not
changed by then.

Each slice builds a clock tree of its own. The top's tree drives the four slice clock pins and
the top's registers, and counts the slice's insertion delay, from its timing view, at each slice
clock pin. The top registers that face a slice are then clocked in step with the slice's port
registers. The only intended skew is the early clock of the SRAMs (section Memories and their
timing).

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``sonar_clk``
     - ``fabric_clk``
     - ``scan_mode``
     - ``scan_en``
     - Timed paths
   * - ``func``
     - 7.692 ns (130 MHz)
     - 20 ns (50 MHz)
     - 0
     - 0
     - all functional paths
   * - ``scan``
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - 1
     - 1
     - shift paths

``scan_mode`` and ``scan_en`` are held by case analysis in both modes. In scan mode both clocks
come from the tester, and the scan ports are timed with 10 ns of input and output delay.

Resets
~~~~~~

Each domain has one active-low reset. Every reset is asserted asynchronously and released in
step with its clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Registers
     - Release
   * - ``sonar_rst_n``
     - top registers on ``sonar_clk``
     - Through a synchronizer on ``sonar_clk``, 2 cycles after the port rises.
   * - ``sonar_rst_n``
     - slices
     - Through the synchronizer and one register stage in each slice, 3 cycles after the port
       rises.
   * - ``ahb_hresetn``
     - bus-facing registers of the AHB slave
     - Directly. The system releases the port in step with ``fabric_clk``, and the release is
       timed as recovery and removal.
   * - ``ahb_hresetn``
     - logic behind the bus-facing registers, fabric half of the bridge
     - Through a synchronizer on ``fabric_clk``.
   * - none
     - pass-through stages
     - No reset.

Each domain's reset state also passes a synchronizer into the other domain, which lets the
bridge end an access with ERROR while the sonar domain is in reset. The pass-through stages have
no reset because they belong to the DMA's pipeline, and their output is known two cycles after a
known input.

In scan mode ``scan_mode`` bypasses both reset synchronizers and the slices' reset stage, so
the reset ports reach the registers directly (section Test).

The interface document gives what a reset of one domain alone does and the minimum length of
each reset (sections Reset of one domain alone and Minimum reset lengths).

Floorplan
---------

The die is wider than tall. The four slices stand in a row along the south edge, slice 0 at the
west, all in orientation R0, with plain channels of 20 um between them (the requirements allow
25 um). Each slice's element pins lie just above the die's south edge, straight above the top's
``elemN_*`` pins. Two rows of standard cells run under the slices (the port strip); they hold
the element ports' buffers, each between its top pin and the slice pin above it.

Inside a slice, the two history SRAMs stand as vertical strips along the west and east edges,
with their pins facing inward. The MAC lanes and the SRAM capture registers lie between the
strips. The front end (mixer, NCO and integrator) is placed south of the strips, and the FIR
adders and the output and configuration registers north of them, next to the slice's north
pins.

Above the slices lies the top band. It holds a north row of four tile banks along the north edge
with their pins facing south, and a south row of four banks just above the slices with their
pins facing north. The logic channel between the rows contains the bank controllers and capture
registers, the crossbar, the gain multipliers, the corner-turn reader, the video registers and
the pass-through stages. The AHB slave, the clock-domain bridge and the gain SRAM are placed at
its west end. The slice ports cross the south bank row on TopMetal1, which is why ``cfg_*`` is
kept narrow. The video pins sit at the middle of the north edge and are reached over the north
row on TopMetal1, or through a gap between its middle banks. The pass-through runs from west to
east in the channel on Metal3 and Metal5.

.. list-table::
   :header-rows: 1

   * - Macro
     - Level
     - Place
     - Orientation
     - Pins face
   * - west history SRAM
     - slice
     - west edge
     - R90
     - east
   * - east history SRAM
     - slice
     - east edge
     - R270
     - west
   * - tile banks, north row
     - top
     - north edge
     - R0
     - south
   * - tile banks, south row
     - top
     - above the slices
     - MX
     - north

Sizes
~~~~~

The sizes below are first estimates from the planned cell counts at about 18.5 um2 a cell. The
trial synthesis and the trial floorplan will replace them, and the outline is fixed from the
measured areas at RTL freeze. Utilization means standard-cell area over the core area left after
macros, partitions and their 10 um halos, as the floorplan check script measures it. The
channels beside and between the slices carry no cells and are not counted in the top's core
area.

The macros measure 784.5 x 191.3 um (512x64) and 416.6 x 118.8 um (256x32), so with halos
they take 804.5 x 211.3 um = 0.170 mm2 and 436.6 x 138.8 um = 0.061 mm2. A delay cell on an
SRAM data or mask pin takes 16.3 um2.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Slice
     - Top band
   * - logic cells
     - 27,000 x 18.5 um2 = 0.4995 mm2
     - 19,000 x 18.5 um2 = 0.3515 mm2
   * - delay cells
     - 2 x 128 pins x 16.3 um2 = 0.0042 mm2
     - (8 x 128 + 64) pins x 16.3 um2 = 0.0178 mm2
   * - core at the starting utilization
     - 0.504 / 0.63 = 0.800 mm2
     - 0.369 / 0.56 = 0.659 mm2
   * - macros with halos
     - 2 x 0.170 = 0.340 mm2
     - 8 x 0.170 + 0.061 = 1.421 mm2
   * - total
     - 1.140 mm2
     - 2.080 mm2
   * - outline
     - 1.140 mm2 / 0.790 mm = 1,442 um, rounded to 790 x 1,445 um (62.8%)
     - 2.080 mm2 / 3.250 mm = 640 um high

The die width is set by the bank rows. Four banks with halos need 4 x 804.5 = 3,218 um, and
the slice width of 790 um is chosen so that the slice row, 4 x 790 + 3 x 20 = 3,220 um, matches
it. A die width of 3,250 um leaves 15 um at each end. The die is then 3,250 x (1,445 + 640) um
= 3,250 x 2,085 um, or 6.78 mm2 with an aspect of 1.56.

The room left inside follows from these figures. In a slice the two strips take 2 x 211.3 um
of the width and leave 367 um for the MAC lanes, and they take 804.5 um of the height and leave
640 um for the front end and the FIR adders. In the band the two bank rows take 2 x 211.3 um of
the 640 um and leave a logic channel 217 um high. A slice has 89 signal ports on its north edge,
which take 89 x 3.28 um = 292 um of TopMetal1 tracks across the south bank row and leave about
500 um of the slice width for power straps. The 145 pass-through pins on each side take 203 um
of the channel's 217 um at a pitch of 1.4 um.

The pass-through stages are placed at about one third and two thirds of the die width (1,083 um
and 2,167 um), so no segment is longer than about 1.1 mm. The two outer segments have
7.692 - 3.85 - 0.231 = 3.61 ns for the wire and for the register's setup or clock-to-output
time.

Outline margins
~~~~~~~~~~~~~~~

Because the bank rows fix the width, only the height follows the cell area, and both limits of
the outline act on it. An aspect of at most 1.6 needs a height of at least 3,250 / 1.6 =
2,031 um, 54 um (2.6%) below the estimate. That height is reached when the cell area of both
levels comes in 4.3% below the estimate. The area limit of 7 mm2 allows a height of at most
2,154 um, which is reached with 5.8% more cell area. The arrangement with two rows of four banks
therefore holds only while the measured cell area lies between about 4% below and 6% above the
estimate, and you must check the trial synthesis against this window before the outline is
frozen.

If the trial floorplan gives less, the banks go in three rows (three, three and two) with a
second logic channel. Note that the band height is then set by the three rows rather than by
the cell area, so the top's utilization falls below 56%. If it gives more, the die passes
7 mm2, and a smaller ``MAC_LANES`` is the remedy, since it shrinks all four slices.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was first frozen at commit 3079dd3 with a die of 3,644.16 x 2,377.62 um (8.66 mm2),
because scan flops of 63.5 um2 took 68% of the slice's cell area. The freeze was reopened for
area (runs record ``area recovery``), set again at commit 4f6e64d (7.26 mm2), reopened once more
and set at commit 9684d6c. Words that are written seldom or one at a time are latch words
(section Test), the crossbar queues keep one word, the slice stages that serve one output at a
time keep each value once, the side pins alternate between two layers and the TopMetal1 straps
are fitted to the slice row. The outline follows from the cell areas of the netlists that enter
the floorplan, scan flops and latches counted at their own size, and from the starting
utilizations of 63% in the slices and 56% in the top logic. The scripts compute it in
``flow/channel_slice/floorplan.tcl`` and ``flow/sonar_rx/floorplan.tcl``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Slice
     - Top band
   * - cells entering the floorplan
     - 30,448 cells, 2,139 scan flops, 5,121 latches, 500,402 um2
     - 18,507 cells, 5,011 scan flops, 1,344 latches, 473,003 um2
   * - core for the cells at the starting utilization
     - 500,402 / 0.63 = 794,289 um2
     - 473,003 / 0.56 = 844,648 um2
   * - macros with halos
     - two strips with 5 um halos, 2 x 196.3 x 794.5 = 311,920 um2
     - 8 tile banks and the gain SRAM with 10 um halos
   * - core
     - 800.16 x 1,383.48 um, 5 um margins
     - 3,303.36 x 2,094.12 um, with 20 um channels between slices and 20 um between the slices
       and the south bank row, 3.78 um margins
   * - outline
     - 810.72 x 1,398.60 um
     - 3,311.04 x 2,101.68 um

The die is 6.96 mm2 with an aspect of 1.575, inside the limit of 7 mm2 by 0.04 mm2 (0.6%) and
inside 1.3 to 1.6. Both margins are small. By the floorplan scripts' arithmetic, about 7,000 um2
more in each slice, or about 24,000 um2 more top logic, would take the die over 7 mm2, and about
17,000 um2 less in each slice would take the aspect over 1.6. The slice width of 800 um puts the
aspect near 1.5 to 1.6; the area barely depends on it.

Since release 1.3 both outlines stand in the floorplan settings as fixed dimensions
(``die_size`` in ``flow/channel_slice/settings.tcl`` and ``flow/sonar_rx/settings.tcl``), so a
change of cell area moves the utilization and never the outline. The derivation above runs again
with ``OUTLINE=derive`` (``scripts/derive_outline.sh``). The floorplan check holds each die to
its fixed size and reports the utilization inside it: 65.6% in the slice and 59.7% in the top's
free core on the layout of release 1.3, with the spare cells.

Power
-----

The block has one supply (VDD and VSS), and every SRAM's VDDARRAY is tied to VDD.

A slice carries its grid on Metal5 and TopMetal1, with its supply pins on TopMetal1. Its SRAMs
are turned, so their Metal4 supply bars run from east to west, parallel to Metal5. The grid
therefore connects them with vertical TopMetal1 straps and stacked vias down to Metal4. The VDD
bars of the periphery are only 38.8 um long, next to the pin edge of each SRAM, so at least one
strap must lie over that strip of each SRAM. The TopMetal1 straps stand at a fixed pitch of
65.6 um from a 16.4 um offset. With the slice's fixed outline and the SRAMs against the core's
west and east edges, this puts one strap over each strip: at x = 184.1 um over the west SRAM's
strip (157.8 to 196.6 um) and at x = 643.3 um over the east SRAM's (614.1 to 652.9 um), 6.4 um
or more from the strips' ends. The macro grid joins that strap to every Metal4 bar under it. A
change of the outline or of the SRAM positions must keep a strap over each strip, and the
sign-off macros check fails an SRAM that does not reach the grid.

The top carries TopMetal2 straps, which are used for power only, TopMetal1 straps with gaps
left for the slice ports that cross the south bank row, and Metal5 straps over its banks, which
cross the banks' vertical Metal4 bars. The top joins the slices' TopMetal1 supply pins from
TopMetal2.

Under the slices the TopMetal1 straps end about 3.3 um short of the port strip's upper rail,
because they must keep their spacing from the slices' obstruction. The grid stage therefore
ties that rail to the next rail of its net below, at each via stack that a strap drops there,
with the lower three vias of the stack and a Metal4 bar. The ties keep 10 um clear of the
element pins, and the strip needs two rows or more for them.

The static IR drop must stay within 3% on each rail. Because the drop in the top and the drop
inside a slice add, the limit is shared as 1.5% at the top, from the block's supply to the
slice pins and the top's cells, and 1.5% inside a slice, from its supply pins to its cells.
Each level's sign-off limits hold its own share. DC current density is checked by the
project's own script against the limits in the technology LEF, from the current files of the
sign-off run.

Test
----

The block has full scan with 20 chains, and chain n runs from ``scan_in[n]`` to
``scan_out[n]``. Every register is a mux-D scan flop (``sg13g2_sdfrbpq_1``), the synchronizers
and the pass-through stages included. Every clock gate is an integrated gate with a scan enable
(``sg13g2_slgcp_1``) behind the wrapper ``clock_gate``, and ``scan_en`` forces it open, so
every register shifts.

.. list-table::
   :header-rows: 1

   * - Chain n
     - Registers
     - Flops
   * - 4s+k (s = 0 to 3, k = 0 to 3)
     - chain k of slice s, on the slice's own scan ports
     - 535
   * - 16, 17, 18
     - the top's ``sonar_clk`` registers
     - 1,645 each
   * - 19
     - the top's ``fabric_clk`` registers
     - 147

The longest shift takes 1,645 cycles.

No chain mixes clocks or partitions. A synchronizer's first stage must drive nothing but its
second stage, so the chain passes from each first stage straight into its second stage and never
ends on a first stage. The chains are stitched by placement after a first global placement.

``scan_en`` and ``scan_mode`` reach the slices unregistered. A register on them would follow the
chain data during shift. ``scan_en`` is buffered as a tree in both levels. In scan mode the reset
synchronizers and the slices' reset stage are bypassed, so the reset ports act directly, and a
shift never resets a register while the tester holds both resets high.

The SRAMs are not in the chains, and their BIST pins are tied off in the wrappers. Their
contents are tested only through the functional paths.

Words that are written seldom or one at a time are held in latches, which the chains do not
include. Each word is a row of latches (``sg13g2_dlhrq_1``, behind the wrapper
``storage_latch``) that the word's clock gates open in the first half of the cycle after a write,
and all words of a store load from one shared, scanned write data register. The word then reads
exactly as a register loaded at the same edge would, and a register that samples it on that edge
still takes the old value. In the stores of many words (coefficient copy, dump store, integrator
sums, shadow coefficients) each lane of up to eight bits of a word has a clock gate of its own,
all on the word's enable (wrapper ``latch_word``), so that a lane stays within the kit's fanout
limit of 8 and no clock tree spans a whole store (runs record lane gates). The working coefficients, one word, keep one gate.

.. list-table::
   :header-rows: 1

   * - Store
     - Words
     - Latches
     - Read by
   * - register file ``COEF[k]`` copy (top)
     - 42 x 32 bits
     - 1,344
     - the AHB read data register
   * - dump store entries (slice)
     - 64 x 36 bits
     - 2,304
     - the FIR control's registers
   * - integrator sums (slice)
     - 32 x 34 bits
     - 1,088
     - the integrator's adder input register
   * - shadow coefficients (slice)
     - 56 x 16 bits
     - 896
     - the working set
   * - working coefficients (slice)
     - 28 x 32 bits
     - 896
     - the lanes' coefficient operand registers

``scan_en`` opens every word gate, so during shift every latch of a store is transparent and
follows its write data register, and a store leaves shift holding that register's last value.
The latches are tested in capture cycles: a pattern loads the write data register and a word's
enable through the chains, the word is written in one capture cycle and read into a scanned
register in a later one. Sign-off lists each store under ``[[allow]]`` as a latch array with
this reason.

Verification
------------

The reference model computes, from the element words and the register writes, every video beat,
the counters and the interrupt, bit for bit as the section Data path arithmetic defines. It is
written from this specification before the RTL. The self-checking testbench drives ``sonar_rx``
at its ports and compares every beat with the model. It is written from this specification by
another author than the RTL's.

Throughput
~~~~~~~~~~

The 128 beams at 250 kS/s give 32 video samples per microsecond, which is the required
throughput. The video port carries 2 samples a beat and up to 130 beats per microsecond, which
is 260 samples per microsecond and about eight times the need. A tile of 128 x 32 samples is
filled in 32 x 4 frames = 128 us (16,640 cycles) and read in 2,048 cycles. A tile is therefore
skipped only when ``video_tready`` is held low for more than about 14,600 of the 16,640 cycles in
which the writer fills the other set.

Bench runs
~~~~~~~~~~

You select a run with the plusarg ``+test=NAME``. At ``MAC_LANES`` 2 the top's twelve runs took
736 s together (8.8 ms of simulated time) on commit 29a3e01, one after the other in
``scripts/run_lanes.sh`` while the other two lane counts and a sign-off run of the bench and
coverage ran beside them. ``workload`` took 44 s of that, ``ping`` and ``frame_error``, which hold
the phases of release 1.5, took 92 s and 154 s, and ``applied`` took 121 s, of which its phase
``idle_pings`` (1.4 ms of simulated time) takes about 110 s. A run spends most of its time
filling the tiles that it checks, at 128 us a tile, and a ping that only serves a commit has two
frames, except in ``idle_pings``, whose pings without output have the 8 frames that the
interface requires. The runs are this slow since the latch words with
a clear are kit latch cells. They took 88 s on commit af23ac1, before those cells, and 30 s before
the latch words. In every run, assertions check that the pass-through takes exactly two cycles,
that the video port keeps the AXI4-Stream rules and that the AHB-Lite responses keep the
protocol. An assertion in the crossbar (``queue_free``) checks that a word never reaches a queue
whose head is still waiting, which the one-word queues rely on. The target
``make queue-free-bad`` runs ``skew`` on a copy of the RTL whose crossbar pushes every word again
one cycle later, and the assertion must fail there. In the slice, ``output_spacing`` checks that no
output enters the output stage while another is on its way to the port and that the FIR
controller's tags and shift hold meanwhile, and ``newest_held`` and ``write_held`` check that the
newest and oldest taps are unchanged since the cycle before lane 0's first tap and the history
write, which take them without registers of their own. The target ``make output-hold-bad`` runs
``workload`` on a copy whose lanes report every output twice and whose newest tap steps during
the schedule, and all three must fail there. In the bridge, ``request_held`` and ``response_held``
check that its request and response words change only at their own handshakes, in reset too,
and in the gain control ``controls_held`` checks that the gain SRAM's enable, write and address
equal their inputs of the cycle before, so that no asynchronous clear reaches them. All three
failed on the bridge, gain control and register file of release 1.4 (runs record release 1.5).
In the gain control ``inputs_steady`` checks at each rising clock edge that the address and
data inputs of those registers have not changed since the falling edge before and that the
enable and write inputs have not risen, so that a sonar reset between edges can only withdraw
an access. It failed in the ``sonar_reset`` run on the gain control of release 1.5 (runs record
release 1.6).

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``workload``
     - All 128 elements at 1 MS/s for several tiles, every sample checked against the model.
       Prints ``FIGURE video_msps X``, the video samples per microsecond over the whole tiles
       after the first, which must be at least 32. Its activity is used for the power
       analysis.
   * - ``skew``
     - The four streams skewed by up to one frame (130 cycles), frames alternately at the latest
       and the earliest placement in their microsecond and back to back, a first range sample
       r0 that is not a multiple of 32, the gain of every beam, and Q sums of +32768 at
       range 50, which the integrator limits.
   * - ``commit``
     - Coefficient, FIR shift, NCO and run updates committed with skewed slices, at FIR shift 27
       with full-scale taps first and then at shifts 17 and 14. All 128 beams must change at the
       same ping. A commit that lands near a ping mark, a commit that waits
       while the FIR still filters the last range sample of the previous ping, which closes a
       tile, and writes and commits while ``PENDING`` is 1, which must get ERROR and change
       nothing.
   * - ``sonar_reset``
     - ``sonar_rst_n`` alone in mid-traffic, with video, pass-through and an AHB access in
       flight that must get ERROR. An AHB access and a pass-through word in the first cycle
       after the reset ends, and the ERROR window after release. Then reads of ``GAIN[37]``
       with ``sonar_rst_n`` asserted for 130 ns from 20 to 260 ns after the address phase in
       steps of 2.5 ns, each ending ERROR or OKAY with the entry's word, and writes of
       ``GAIN[100]`` to ``GAIN[196]`` swept the same way, each entry holding the new word exactly
       when its write ended OKAY, with its neighbours unchanged, and ``ahb_hresetn`` alone while
       the bus lines differ from the last request.
   * - ``fabric_reset``
     - ``ahb_hresetn`` alone in mid-traffic and in each cycle of an access, and an access in the
       first cycle after it ends. The data path must keep running.
   * - ``reset_min``
     - Both resets at their minimum lengths, alone and together, from a random start state, and
       asserted in each cycle of a transfer across the clock-domain bridge. Every register, every
       ``COEF`` word and the idle outputs are read back after the resets together, after
       ``ahb_hresetn`` alone (every value kept, the first read in the first cycle after release)
       and after ``sonar_rst_n`` alone (reset values, the gain curve kept).
   * - ``backpressure``
     - ``video_tready`` held low long enough that the writer skips tiles. The skip counter, the
       interrupt and the tile and ping numbers in ``video_tuser`` after the gap, and the
       AXI4-Stream rules under a random ``video_tready``.
   * - ``ping``
     - Ping and run changes, a short ping that abandons a tile, a ping of exactly one tile with
       slice 0 leading slice 3 by 130 cycles (the tile must be sent intact), and the settings of
       tiles per ping and r0. Then pings of 2, 132 and 128 frames with two tiles per ping, where
       the next ping's first tile must take the set of the abandoned partial tile while the
       reader holds the other, also with ``video_tready`` high in 60% of cycles. Then a ping of
       132 frames whose last frame comes back to back at the end of its microsecond, followed by
       a ping whose first frames come back to back at the start of theirs, with no overrun.
   * - ``limits``
     - Every sample -8192 in frames 168 to 171 on all 128 elements, at phase 0 in ping 2 and near
       three quarters of a turn in ping 4, so that the I sums and then the Q sums of range 42 reach
       -32768 through negative partial sums. The integrator passes -32768 unchanged, so a stored
       sum that loses its sign bit shows in the last three outputs of the tile, which covers
       ranges 13 to 44.
   * - ``frame_error``
     - Frames with too few and too many words on each stream (a word after the 33rd is dropped
       without a second count), counted per slice, the interrupt, and recovery at the next
       frame. Then one slice misses a ping mark, its first word lacking bit 14 or bit 15, and the
       tiles of the next pings must be sent. Last, a slice misses the mark of a ping whose two
       tiles the other slices deliver whole, and the next ping's tiles must be sent with no
       skip.
   * - ``registers``
     - Every register read and written, reset values, byte and halfword accesses (ERROR),
       unmapped addresses, back-to-back transfers, and the gain curve written and read over AHB
       while the data path uses the gain SRAM.
   * - ``applied``
     - The commit interrupt, over eleven applied commits with the slices skewed by 0, 40, 90
       and 130 cycles, each of which must set ``APPLIED`` once, and one that a reset drops.
       Reads of ``COMMIT`` placed cycle by cycle find the first cycle in which ``PENDING``
       reads 0, and a write of 1 to bit 3 of ``IRQ_STATUS`` in the cycle before, in and
       after it must leave ``APPLIED`` set, set and clear. Writes to ``COMMIT`` while
       ``PENDING`` is 1, one of them in the cycle before the fall, get ERROR and neither set
       ``APPLIED`` nor start a commit. ``IRQ_ENABLE`` bit 3 alone raises ``fabric_irq`` and
       bits 2:0 do not. ``ahb_hresetn`` alone across the fall leaves ``APPLIED`` set once
       with its enable kept, and ``fabric_irq`` 0 during the reset and 1 after.
       ``sonar_rst_n`` alone in the middle of a commit clears both bits, and the dropped
       commit sets nothing afterwards. Then, after both resets, the phase ``idle_pings``
       runs 137 pings with the streams skewed by 119, 34, 47 and 101 cycles and randomly
       placed frames, at ``TILE_COUNT`` 2 and unity gain. Pings 2 and 3 are processed and
       end two range samples into tile 0, pings 4 to 136 of 8 frames carry no output, and
       ping 137 of 260 frames is processed again. The 133 pings without output take the
       partial tile of ping 3 past the 128 pings after which its number, compared modulo
       256, reads as later than the newest ping. ``TILE_ABANDONS`` must read 1 in ping 66
       and 2 after the marks of ping 67, both tiles of ping 137 must be sent with the
       model's data, ``TILE_SKIPS`` must stay 0, and ``IRQ_STATUS`` must match the model.
       On the RTL of commit 1ad6fde the phase fails at ``MAC_LANES`` 2 and 3: 13 or 14 beats
       of tile 0 of ping 137 hold an older tile's samples, tile 1 is skipped and
       ``TILE_ABANDONS`` stays 1.

The model keeps ``PENDING``, ``IRQ_STATUS`` and ``IRQ_ENABLE`` as the section Commit interrupt
describes. Every run that reads the two registers compares their whole words with it, so
``APPLIED`` and bits 31:4 are checked wherever they are read. A bus access can only start at
a ``fabric_clk`` edge, and the bridge latency is not fixed, so ``applied`` places an access in a
chosen ``sonar_clk`` cycle from the clock periods. It delays the applying ping by a few cycles
until the bus edge at the chosen offset from its last mark has the same distances to the next
four ``sonar_clk`` edges as the first probe had. Accesses from such edges reach the register file
the same number of cycles after the edge, so a write placed at the offset of the first 0 read of
``COMMIT`` lands in the cycle in which ``PENDING`` falls.

The bound of four cycles from the bank read address to the ``video_tdata`` register cannot be
seen at the ports, so three assertions in the RTL hold it in every run: a read loads the bank's
address register in the next cycle (``tile_bank``), reaches the bank-select register four cycles
after it is issued (``corner_turn``), and enters the video register in the next cycle when the
skid buffer is empty (``video_out``).

The sign-off command runs the testbench on the RTL and on the netlists, with coverage and
mutants, at the default ``MAC_LANES`` of 2. The target ``make lanes`` runs every bench run at
``MAC_LANES`` 1, 2 and 3 in turn, on a copy of the RTL with only the default changed, because the
history schedule differs at each size and the sign-off run sees only one.

Own checks
~~~~~~~~~~

The project's own scripts cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1

   * - Check
     - What it covers
   * - floorplan check (``scripts/check_floorplan``)
     - On the placed design of each level and the flow's settings: utilization, aspect, die
       area, channel widths, pin sides and order, macro orientation, routing layers and scan
       chains. It runs in CI.
   * - scan shift simulation (``scripts/scan_shift.sh``)
     - A marked pattern shifted through every chain of each level on the stitched netlist, with
       the length and inversions traced from the netlist. At the top the slice chains pass
       through the slice netlists. It runs in CI.
   * - four-state simulation (``scripts/four_state.sh``)
     - Both resets released at their minimum lengths, then 400 cycles with idle inputs: no
       control output of the top or of a slice is unknown. It runs in CI.
   * - flat timing (``scripts/flat_timing.tcl``)
     - The top's routed netlist with the four slice netlists in place of their views, each with
       its own parasitics, timed at the slow and fast corners in both modes against every
       timing target. ``make flat-timing`` reads the flow's extraction and
       ``make flat-timing-signoff`` the sign-off run's. Both run in ``make signoff``, and
       ``make flat-timing-bad`` is its broken case.
   * - slice budgets (``scripts/slice_budgets.tcl``)
     - The slice's port budgets at each of its four positions, from the top's final layout timed
       flat at the slow and fast corners in both modes: the arrival at every budgeted input and
       the required time at every budgeted output, counted from the slice's mean register clock
       arrival. It runs in ``make signoff``, and its broken case in CI.
   * - clock skew and insertion delay
     - The flat timing run writes the clock arrival at every register and SRAM of both levels
       (``MODE_CORNER.clocks.rpt`` in ``build/flat_timing``: earliest, mean and latest arrival
       and skew by level and clock, each slice's gap to the top, and each SRAM's clock advance).
       The clock tree stage of each level reports its SRAM clock advance, and
       ``make slice-budgets`` the slice registers against the top registers that face them.
   * - DC current density (``scripts/current_density.py``)
     - Every supply wire and via segment of a sign-off run's static drop analysis, with its
       current from that run, against the technology LEF's limits. It runs in
       ``make signoff``, and ``make current-density-bad`` is its broken case.
