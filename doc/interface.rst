Sonar receive block interface
=============================

This document gives what you see at the ports and registers of ``sonar_rx`` and of its
hardened partition ``channel_slice``. The arithmetic of the data path is defined in the
specification, section Data path arithmetic.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sonar_clk``
     - in
     - 130 MHz data path clock (7.692 ns). Slices, gain, tile store, video and pass-through.
   * - ``fabric_clk``
     - in
     - 50 MHz bus clock (20 ns), asynchronous to ``sonar_clk``. AHB-Lite slave only.
   * - ``sonar_rst_n``
     - in
     - Active-low reset of the sonar domain. Asserted asynchronously, released through a
       two-stage synchronizer.
   * - ``ahb_hresetn``
     - in
     - Active-low bus reset, released synchronously to ``fabric_clk`` by the system.

In scan mode (``scan_mode`` = 1) both clocks run at 25 MHz and both reset synchronizers are
bypassed, so the reset ports act directly.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``sonar_rst_n`` must stay low for at least 120 ns, and ``ahb_hresetn`` for at least four
``fabric_clk`` cycles (80 ns). Both lengths cover the synchronizers in both domains, the
handshake of the clock-domain bridge and the reset register stage of the slices. Shorter
pulses are not supported. Both resets may be asserted together, in any order and in any
cycle of a transfer.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``sonar_rst_n`` alone clears the whole data path: the slices, the settings in the register
file, the gain multipliers, the tile store state, the corner-turn reader, the video output and
the counters. Every register in the sonar domain returns to its reset value, and the gain
curve in the gain SRAM is kept. ``IRQ_STATUS`` and ``IRQ_ENABLE`` read 0, ``APPLIED`` and its
enable included. A commit that is in flight is dropped with the slices' settings: ``PENDING``
returns to 0 with the reset, and ``APPLIED`` is not set, then or after the release. ``video_tvalid`` falls as soon as the reset is asserted, since the
sonar domain's reset synchronizer asserts asynchronously (a tile in progress on the video port
is cut off, and no further beat of it is sent). The
pass-through stages have no reset and keep moving data. The AHB slave stays in service: any
access that is in flight when the sonar domain enters reset, that starts while it is in
reset, or that starts in the first 4 ``fabric_clk`` cycles after the sonar domain has left
reset, ends with a two-cycle ERROR response, and a write that ends so is not performed. An
access whose acknowledge had already left the sonar domain when the reset came may instead end
OKAY, with its read data, up to 4 ``fabric_clk`` cycles after the assertion (5 if the assertion
falls in the setup window of a ``fabric_clk`` edge). A ``GAIN[j]`` write whose word had already
reached the gain SRAM when the reset came ends OKAY, since the gain curve is kept through the
reset. An access that starts in the first 9 ``fabric_clk`` cycles after ``ahb_hresetn`` rises
waits until then and is judged as if it started then.

Counting the ``sonar_clk`` edges after ``sonar_rst_n`` rises, the top's registers run from the
third edge and the slices' from the fourth, so the first element word taken is the one sampled
at the fourth edge. Every edge comes one later if the rise falls in the recovery window of the
synchronizer's first stage. The 4 ``fabric_clk`` cycles count from the second edge. An access
whose address phase is sampled within 4 ``fabric_clk`` cycles of it ends with ERROR, one sampled
more than 5 cycles after it ends normally, and one in between may end either way.

``ahb_hresetn`` alone clears the AHB slave and the fabric half of the bridge. ``ahb_hreadyout``
is 1 and ``ahb_hresp`` OKAY during reset. A register write that is in flight is either
completed in the sonar domain or not performed at all, never in part. The data path keeps
running, and the settings already written stay, ``IRQ_STATUS`` and ``IRQ_ENABLE`` included. A
commit that is in flight goes on, and ``APPLIED`` is set when all four slices have applied it,
during the reset or after. ``fabric_irq`` is 0 during reset, and follows the enabled bits of
``IRQ_STATUS`` again from the third ``fabric_clk`` edge after the release. The first access
after release may be placed in the first cycle after ``ahb_hresetn`` rises: the slave holds
``ahb_hreadyout`` low in its data phase until the logic behind the bus-facing registers is out
of reset, so the access is not lost. It waits at most 8 ``fabric_clk`` cycles longer than other
accesses.

Top level ports (``sonar_rx``)
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Description
   * - ``elemN_valid`` (N = 0 to 3)
     - 1
     - in
     - sonar
     - south
     - Word strobe of element stream N, which feeds slice N. No ready.
   * - ``elemN_data``
     - 16
     - in
     - sonar
     - south
     - Bits 13:0 two's-complement sample, bit 14 first frame of a ping, bit 15 element 0 of a frame.
   * - ``video_tdata``
     - 64
     - out
     - sonar
     - north
     - Two range samples of one beam. Bits 31:0 even range sample, bits 63:32 odd; each is {Q[15:0], I[15:0]}.
   * - ``video_tvalid``
     - 1
     - out
     - sonar
     - north
     - AXI4-Stream valid.
   * - ``video_tready``
     - 1
     - in
     - sonar
     - north
     - AXI4-Stream ready.
   * - ``video_tlast``
     - 1
     - out
     - sonar
     - north
     - Last beat of each beam (every 16th beat).
   * - ``video_tuser``
     - 16
     - out
     - sonar
     - north
     - Bit 0 first beat of a tile. Bits 7:1 tile number within its ping, bits 15:8 ping number
       modulo 256. Bits 15:1 are valid on every beat of the tile.
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - 
     - in
     - fabric
     - west
     - AHB-Lite slave inputs. ``ahb_hburst`` and ``ahb_hprot`` are ignored.
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - 
     - out
     - fabric
     - west
     - AHB-Lite slave outputs, all driven from registers.
   * - ``fabric_irq``
     - 1
     - out
     - fabric
     - west
     - Level interrupt: OR of the enabled bits of ``IRQ_STATUS``, from a register. It follows a
       change of ``IRQ_STATUS`` or ``IRQ_ENABLE`` within one ``sonar_clk`` cycle and 4
       ``fabric_clk`` cycles.
   * - ``pt_in_data[127:0]``, ``pt_in_side[15:0]``, ``pt_in_valid``
     - 145
     - in
     - sonar
     - west
     - Pass-through bus of the capture DMA.
   * - ``pt_out_data[127:0]``, ``pt_out_side[15:0]``, ``pt_out_valid``
     - 145
     - out
     - sonar
     - east
     - The pass-through bus exactly two ``sonar_clk`` cycles later. No reset.
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     - 
     - west
     - Scan shift enable and scan mode. Both 0 in functional mode.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 20
     - in, out
     - 
     - west
     - Chains 4s+k are chain k of slice s; 16 to 18 the top's ``sonar_clk`` registers, 19 its
       ``fabric_clk`` registers.

Pass-through
~~~~~~~~~~~~

``pt_out_*`` equals ``pt_in_*`` as sampled two ``sonar_clk`` edges earlier, bit for bit, in every
cycle and whatever the state of either reset. There is no logic at either port. Bit i of
each bus leaves the east edge at the height at which it enters the west edge. The pin order,
from south to north on both edges, is ``pt_in_valid``, ``pt_in_side[0]`` to ``[15]``, then
``pt_in_data[0]`` to ``[127]``, and the same for ``pt_out_*``.

Element streams
~~~~~~~~~~~~~~~

Each stream carries frames of 32 words, elements 0 to 31 in order, once per microsecond
(130 ``sonar_clk`` cycles). The words of one frame can lie anywhere in its microsecond and can
come back to back, so two frames can follow each other without a gap. A word with bits 15 and
14 set is a ping mark: it starts frame 0 of a new ping. Bit 14 is read only on words that have
bit 15 set. The four streams' frames start within one frame time (130 cycles) of each other.

A frame whose element count is not 32 is a frame error: a word with bit 15 set that comes after
fewer than 32 words of the previous frame, or a 33rd word without bit 15. The extra words are
dropped. Each frame error is counted in ``FRAME_ERRORS`` and sets ``IRQ_STATUS.FRAME_ERROR``. The
range samples of a ping in which a frame error occurred are not defined, but the stream
recovers at the next word with bit 15 set. Words before the first ping mark after reset are
dropped.

A ping must last at least 8 frames. This covers the skew of the streams, the delay of the
status and configuration buses and the commit rule below.

Video stream
~~~~~~~~~~~~

Each completed tile is sent as beams 0 to 127 in order, each beam as 16 beats, beat j carrying
range samples 2j and 2j+1 of the tile. A tile is 2,048 beats. ``video_tuser[0]`` is 1 on the
first beat of the tile, and ``video_tlast`` on beats 15, 31 and so on. The AXI4-Stream rules
hold: once ``video_tvalid`` is 1, the beat and its side bits stay until a cycle with
``video_tready`` = 1. With ``video_tready`` held at 1, the stream runs at one beat a cycle
without a gap inside a tile.

Tiles are sent in the order in which they complete. A tile whose set is still held by the
reader when the writer needs that set is skipped whole: none of it is sent, ``TILE_SKIPS``
counts it and ``IRQ_STATUS.SKIP`` is set. A tile that cannot be completed because a slice
moved on to the next ping before it delivered the tile's last range sample is abandoned: none
of it is sent, ``TILE_ABANDONS`` counts it and ``IRQ_STATUS.ABANDON`` is set. It is abandoned
when a slice's next output shows that it moved on, and at the latest when the ping 64 after the
tile's starts, which matters only where the slices give no output in between. Because every tile
carries its tile and ping number in ``video_tuser[15:1]``, the image processor can place every
tile after any gap.

Channel slice ports (``channel_slice``)
---------------------------------------

Every input except ``sonar_clk``, ``scan_en`` and ``scan_mode`` is registered inside the slice, and
every output comes from a register. ``sonar_rst_n`` passes a register stage of the slice that
``scan_mode`` bypasses.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Description
   * - ``sonar_clk``
     - 1
     - in
     - south
     - Clock.
   * - ``sonar_rst_n``
     - 1
     - in
     - south
     - Reset from the top's synchronizer.
   * - ``elem_valid``, ``elem_data[15:0]``
     - 17
     - in
     - south
     - Element stream, as ``elemN_*``.
   * - ``cfg_valid``
     - 1
     - in
     - north
     - Write strobe of the configuration bus.
   * - ``cfg_addr[6:0]``
     - 7
     - in
     - north
     - Slice register address (table below).
   * - ``cfg_data[15:0]``
     - 16
     - in
     - north
     - Write data.
   * - ``cfg_commit``
     - 1
     - in
     - north
     - One-cycle pulse: apply the shadow registers at the next ping mark.
   * - ``out_valid``
     - 1
     - out
     - north
     - One FIR output. At most one in any 15 consecutive cycles.
   * - ``out_ping``
     - 1
     - out
     - north
     - Ping parity of the output: toggles at each ping mark, 0 before the first.
   * - ``out_range[11:0]``
     - 12
     - out
     - north
     - Range sample r within the ping.
   * - ``out_elem[4:0]``
     - 5
     - out
     - north
     - Element e.
   * - ``out_i[15:0]``, ``out_q[15:0]``
     - 32
     - out
     - north
     - FIR output, two's complement.
   * - ``status_mark``
     - 1
     - out
     - north
     - One-cycle pulse for each ping mark accepted at the element input.
   * - ``status_applied``
     - 1
     - out
     - north
     - One-cycle pulse when a committed update has taken full effect in the FIR.
   * - ``status_frame_error``
     - 1
     - out
     - north
     - One-cycle pulse for each frame error or dump store overrun.
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     - north
     - Not registered.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 4, 4
     - in, out
     - north
     - The slice's four chains.

Outputs leave in the order (ping, range sample, element). Output r of a ping comes after
every output of the ping before.

Slice configuration registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Written over ``cfg_*`` into shadow registers. They take effect as described under Commit.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Register
     - Description
   * - 0 to 83
     - coefficient k, real part at 2k, imaginary part at 2k+1
     - Tap k (0 to 41), Q1.15. Taps from 14 x ``MAC_LANES`` on are ignored.
   * - 96, 97
     - NCO frequency bits 15:0, 31:16
     - Phase step per frame.
   * - 98
     - control
     - Bit 0 run, bits 12:8 FIR output shift.

Other addresses are ignored.

Top registers
-------------

The AHB-Lite slave decodes a 4 KiB window. Every access must be a 32-bit word access
(``ahb_hsize`` = 2) on a word address. A byte or halfword access gets an ERROR response and
writes nothing. An address that no register uses reads 0 and ignores writes. Bits that a row
does not name read 0 and ignore writes, and ``COUNT_CLEAR`` reads 0. Every access goes through
the clock-domain bridge to the register file in the sonar domain, so the slave holds
``ahb_hreadyout`` low for the bridge's round trip. An access ends after 6 to 8 wait states, a
performed write to ``NCO_FREQ`` or ``COEF[k]`` after 7 to 9, and an access to ``GAIN[j]`` after 8
to 12. An access whose address phase is sampled in the cycle in which the one before ends, or in
the next, can wait up to 2 cycles more. Busy and idle transfers get a zero-wait OKAY.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - RW, shadow
     - 0x0000_0F00
     - Bit 0 ``RUN``, bits 12:8 ``FIR_SHIFT``. Sent to the slices, applied by a commit.
   * - 0x004
     - ``COMMIT``
     - RW
     - 0
     - Writing 1 to bit 0 requests a commit. Reads bit 0 ``PENDING``: 1 from the write until all
       four slices have applied the update.
   * - 0x008
     - ``NCO_FREQ``
     - RW, shadow
     - 0
     - Phase step per frame, in units of 2^-32 of a turn.
   * - 0x00C
     - ``GAIN_SHIFT``
     - RW
     - 0
     - Bits 2:0. Range sample r uses gain entry min(255, r >> ``GAIN_SHIFT``).
   * - 0x010
     - ``TILE_FIRST``
     - RW
     - 0
     - Bits 11:0, r0: first range sample of tile 0 of each ping.
   * - 0x014
     - ``TILE_COUNT``
     - RW
     - 0
     - Bits 7:0, tiles per ping, 0 to 128. 0 writes no tile.
   * - 0x018
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Bit 0 ``SKIP``, bit 1 ``ABANDON``, bit 2 ``FRAME_ERROR``, bit 3 ``APPLIED``. Write 1 to
       clear.
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bits 3:0, enables for the bits of ``IRQ_STATUS``.
   * - 0x020
     - ``TILE_SKIPS``
     - RO
     - 0
     - Tiles skipped because the reader held the set, 16 bits, saturating.
   * - 0x024
     - ``TILE_ABANDONS``
     - RO
     - 0
     - Tiles abandoned at a ping change, 16 bits, saturating.
   * - 0x028
     - ``FRAME_ERRORS``
     - RO
     - 0
     - Byte s counts frame errors and overruns of slice s, saturating at 255.
   * - 0x02C
     - ``PING_COUNT``
     - RO
     - 0
     - Bits 7:0, pings begun since reset (the number sent in ``video_tuser[15:8]``).
   * - 0x030
     - ``COUNT_CLEAR``
     - WO
     - 
     - Writing 1 to bit 0 clears ``TILE_SKIPS``, ``TILE_ABANDONS`` and ``FRAME_ERRORS``.
   * - 0x100 + 4k
     - ``COEF[k]``
     - RW, shadow
     - 0
     - k = 0 to 41. Bits 15:0 real part, bits 31:16 imaginary part, Q1.15.
   * - 0x400 + 4j
     - ``GAIN[j]``
     - RW
     - not reset
     - j = 0 to 255, the gain curve in the gain SRAM. Bits 15:0 mantissa (unsigned, 2^-15
       units), bits 19:16 left shift. Bits 31:20 are stored and read back.

Registers marked shadow are the top's copy of the slices' shadow registers. Each write to one
of them is sent to all four slices over ``cfg_*`` before the access completes. ``COEF[k]`` for k
at or above 14 x ``MAC_LANES`` is stored and read back, and has no effect.

Commit
~~~~~~

A write of 1 to ``COMMIT`` sets ``PENDING``. The top sends ``cfg_commit`` to all four slices in the
same cycle, one cycle after the fourth slice has reported the mark of the current ping on
``status_mark``. Where requests meet gives the time by which a ``COMMIT`` write must come to be
served by that mark. Each slice then applies the update at its next ping mark, so all 128
beams change at the same ping. At that mark the slice starts its NCO with the new frequency.
The new coefficients, FIR shift and run bit take effect when the FIR reaches the first range
sample of that ping, so every output of the ping before uses the old values. The slice then
pulses ``status_applied``, and ``PENDING`` clears when all four slices have done so.

While ``PENDING`` is 1, a write to ``CTRL``, ``NCO_FREQ``, ``COEF[k]`` or ``COMMIT`` gets an ERROR
response and changes nothing, so an update that is waiting cannot take later writes, and
no second commit is started. Reads are
always served. A write to a read-only register ends OKAY and changes nothing.
``ahb_hrdata`` is valid only in the last cycle of an OKAY read. When hardware sets a bit of ``IRQ_STATUS``
in the same cycle in which a write of 1 clears it, the bit stays set.

``IRQ_STATUS.APPLIED`` is set in the cycle in which ``PENDING`` falls, that is the first
``sonar_clk`` cycle in which ``PENDING`` is 0 after a cycle in which it was 1. It is therefore set
exactly once for each commit that all four slices have applied, and reads 1 from the next cycle
on. Software can therefore enable it in ``IRQ_ENABLE`` and wait for
``fabric_irq`` instead of polling ``PENDING``. A write to ``COMMIT`` that gets an ERROR response
starts no commit and sets nothing. A write of 1 to bit 3 of ``IRQ_STATUS`` in the same cycle
in which ``APPLIED`` is set leaves it set. Like the other causes, ``APPLIED`` reaches
``fabric_irq`` through the interrupt register of the sonar domain and the two-flop synchronizer
and output register of the fabric domain.

A ping begins when the first slice reports its mark while no round of marks is open, or when
a slice reports a second mark before the open round is complete. ``PING_COUNT`` counts these,
and the first ping after reset is ping 1. A round that is not complete 512 cycles after its
first mark is dropped, so a slice that misses a mark stops commits only until the next complete
round. When a slice reports a mark, the top records the number of the ping that the mark began
or joined against the slice's new ``out_ping``. An output's ping number is the number recorded
for its slice and its ``out_ping``, so a slice that misses a mark gives outputs of the right ping
again from its next mark.

Because a commit waits for a complete round, the first commit after reset is applied at ping 2,
and ping 1 always runs with the reset settings (``RUN`` = 0).

Run bit
~~~~~~~

A ping is processed when ``RUN`` was 1 in the slices' applied settings at its mark. The slices
track frames and report marks whatever the run bit, but the FIR produces no output for a ping
that is not processed. After reset ``RUN`` is 0, so nothing reaches the tile store until software
has set ``RUN`` and committed.

Tile geometry and gain
~~~~~~~~~~~~~~~~~~~~~~

``TILE_FIRST``, ``TILE_COUNT`` and ``GAIN_SHIFT`` act at once. Change them only while no ping is
processed; otherwise the tiles in flight hold undefined data, although the stream format stays
intact.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Gain SRAM
     - AHB access to ``GAIN[j]`` and gain lookups of the data path in the same cycle
     - The data path wins. The AHB access waits at most 4 ``sonar_clk`` cycles, since each slice
       output takes one lookup and outputs come at most once in 15 cycles per slice. An output
       whose range sample uses entry j in the cycle of the write gets either the old or the new
       word, never a mix. The order is free.
   * - Slice shadow registers
     - Commit against a ping mark
     - With no other access in flight, a ``COMMIT`` write whose address phase is sampled 36 ns or more
       before the ``sonar_clk`` edge that samples the fourth slice's mark word of ping p at its
       element port is applied at ping p+1 by every slice. One sampled less than 27 ns before
       that edge, or later, waits for the fourth mark of ping p+1, and one in between may be
       applied at either ping.
   * - Slice shadow registers
     - Write while a commit is pending
     - ERROR response, nothing changed.
   * - Tile set
     - Writer needs a set that the reader still holds
     - The writer skips the whole tile. A set that the reader releases in the same cycle is
       still taken as held, and a set that is abandoned in the same cycle is taken as free.
   * - Tile bank
     - Writes of several slices in one cycle
     - Each slice has a queue of one word for each bank. A bank takes one write a cycle, the
       lowest slice first among the queue heads. No write is lost, and every queued word is
       written within 4 cycles. The order between slices is free.
   * - Bridge
     - ``sonar_rst_n`` asserted during an access
     - ERROR response, write not performed, as under Reset of one domain alone.
   * - Bridge
     - ``ahb_hresetn`` asserted during an access
     - The access is abandoned. A write is either performed whole or not at all.
