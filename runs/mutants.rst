Mutants
=======

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control
logic, and needs 26 and 14 of them caught. It draws the same mutants on every run, so a survivor
stays until the bench shows it or the RTL around it changes. Run it with
``signoff run signoff/sonar_rx.toml --only mutants`` and the same for ``channel_slice``, each
about half an hour since the latch words with a clear became kit latch cells (1,898 s and
1,936 s in the sign-off runs on the working builds of release 1.3). A hung run counts as caught.

.. list-table::
   :header-rows: 1

   * - Level
     - d1bde57
     - 5d3838e
     - ca426e0
     - af23ac1
     - 2db432d
     - 644b558
   * - ``sonar_rx``, all
     - 22 of 30
     - 26 of 30
     - 26 of 30
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - ``sonar_rx``, control
     - 13 of 20
     - 15 of 20
     - 15 of 20
     - 15 of 20 (75.0%)
     - 14 of 20 (70.0%)
     - 16 of 20 (80.0%)
   * - ``channel_slice``, all
     - 27 of 30
     - 29 of 30
     - not run
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
     - 29 of 30 (96.7%)
   * - ``channel_slice``, control
     - 16 of 20
     - 16 of 20
     - not run
     - 16 of 20 (80.0%)
     - 15 of 20 (75.0%)
     - 17 of 20 (85.0%)

The runs on commits ca426e0 and af23ac1 drew the same mutants as those before. At the top 4 of
the 26 and 1 of the 15 were caught by a hung run, and one control mutant was replaced as
proved equivalent. The top's run took 588 s and the slice's 388 s on commit af23ac1.

The first run caught 22 of 30 and 13 of 20 at the top. Each survivor was worked out from the
specification to a behavior at the ports, and the bench got the check or stimulus that shows it
(commit 5d3838e): unaligned word accesses get ERROR and write nothing, a write of 0x3 to
``IRQ_STATUS`` leaves ``FRAME_ERROR`` set, a short dump frame in a ping that is not processed
gives no overrun, gain left shifts up to 11 bring the low product bits into the rounding, two
tiles skipped under skew count exactly 2, the counters read 0 after a mid-traffic reset,
integrator sums of +32768 are limited to 32767, and an FIR shift of 0 passes the accumulator
unrounded. Commit 6e400d0 then carried every slice's frame error counter past 16, which caught
bit 4 of slice 2's counter stuck at 0.

Commit ca426e0 reads every register back after each minimum reset from a random start (run
record Reset read-back). It caught no further drawn mutant, because none of the drawn lost resets
sits in a register that software reads, but it catches a lost reset there in any later draw.
Commit af23ac1 added back-to-back bus transfers, 34-word frames and tiles started by slices 1
and 3 (run record Coverage). They too left the same survivors. Commit 2ba96e9 then drove the
integrator's Q limit in the ``skew`` run. The checks were repeated on its bench (commits fd6fa92
at the top and a85dd05 in the slice, which change no run) and gave the same figures and
survivors, in 756 s and 580 s on a loaded machine.

Commit 9684d6c rebuilt the slice's output stage and parts of its FIR controller and NCO, which
moved part of the draw, so the survivors below carry the numbers of the new draw. One new
survivor at the top was a weakness of the bench: bit 26 of slice 3's rounding constant stuck
at 0 (top 17). That bit is the whole constant at an FIR shift of 27, and no run used a shift
above 17. Commit 2db432d starts the ``commit`` run at shift 27 with full-scale taps. The sums
there reach about 2^30, so the bit decides about half of ping 3's outputs, and the run now
catches the mutant. A copy of the output stage that clears bit 26 of the constant in every
slice fails the run at the first beat of ping 3's tile:

.. code-block:: text

   MISS at 204787.962 ns: tile 0 of ping 3 beam 0 beat 0: expected 0002000000040002, got 0002000000040000
     1869 of 2048 beats differ in that tile

The RTL passes the same run. The run's simulated time stays at 616 us, and all runs took 97 s in
the sign-off bench check, against 100 s before the change on the same machine. The top's mutant
check took 822 s and the slice's 448 s. The new draw also left two survivors in control logic
that no legal input shows (top 104 and slice 110 below), and slice 16 of the old draw is no
longer drawn.

Commit 3035087 split each latch store word into lanes of up to eight bits, each behind a clock
gate of its own (runs record lane gates), which moved the draw in both levels. In the slice the
new draw first caught 28 of 30 and 17 of 20. One new survivor was a weakness of the bench: bit 16
of element 20's stored Q sum stuck at 0 (slice survivor 0). The integrator limits only the sum +32768, so a
stored sum that loses its sign bit shows only when a final sum of -32768 follows negative partial
sums, and no run reached the negative limit. Commit 235dc8f adds the run ``limits``, which drives
every sample to -8192 in four frames of one range in two pings, at phase 0 and near three quarters
of a turn, so that the I sums and then the Q sums of all 128 elements reach -32768. On a copy of
the integrator with either bit 16 stuck at 0 in element 20 it fails (5 beats differ), while
``skew`` and ``workload`` pass; the slice's check then caught 29 of 30 and 17 of 20. The second
new survivor (slice 3) is the shadow write strobe inverted in the gate of half-word 27's low
byte, which no legal input shows, for the reasons given under survivor 5 below. Slice 101, 107
and 108 are slice 100, 103 and 104 of the earlier draw. The release run of release 1.3 (commit
644b558) caught 29 of 30 (96.7%) and 17 of 20 (85.0%) in the slice, and 27 of 30 (90.0%) and 16
of 20 (80.0%) at the top, where every survivor is one of the table below (top 2 and 14 are top 3
and 15 of the earlier draw) and top 5, 105 and 109 are no longer drawn.

Survivors and why no legal input shows them
-------------------------------------------

Each survivor below was worked out from the specification. None has a legal input that shows it
at the ports, so none got a bench check. They are weaknesses of the bench, not passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Number
     - Mutant
     - Reason
   * - top 3 (2 in the draw of commit 3035087)
     - ``u_store_ctrl.full_pipe_valid`` never reset
     - The register still shifts while the domain is in reset, and a reset of 120 ns (15
       cycles, 17 with the synchronizer) fills its 8 stages with the zeros of the cleared
       tile state before the reader can use it.
   * - top 5
     - ``u_slice0.u_config.delayed_valid`` inverted in the enable of shadow half-word 15's
       clock gate (``rtl/slice_config.sv:87``)
     - See below.
   * - top 15 (14)
     - ``u_slice1.u_input.count`` never reset
     - Until the first mark after reset the input accepts nothing and reads the count nowhere,
       and the mark loads it with 1.
   * - top 24, slice 107
     - ``u_nco.finish`` inverted (top, slice 0), ``u_nco.limited`` inverted (slice)
     - The cosine and sine settle about 22 cycles after a frame starts and are used at the next
       frame start, at least 32 cycles later. Only a frame of fewer than 22 words shows the
       difference, and that is a frame error, after which the ping is undefined.
   * - top 97
     - ``!rst_n`` stuck at 1 in the enable of crossbar head gate ``g_slice[3].g_queue[1]``
     - The gate stays open, so the head reloads from the stage that feeds the queue in every
       cycle. That stage holds the waiting word until the slice's next output reaches it, at
       least 9 cycles later, and a head waits at most 3 cycles, so every reload writes the same
       value.
   * - top 102
     - ``u_bridge.fabric_idle`` stuck at 1
     - The flag holds a bridge start back while the acknowledge of the access before is still
       high. The ``registers`` run now makes six back-to-back transfer pairs (commit af23ac1),
       which reach that wait (run record Coverage), and on a copy of the RTL with the flag tied
       to 1 the run passes. The acknowledge therefore falls before the early request is seen,
       and the mutant only lets an access that follows another at once end a bus cycle sooner.
       The interface gives the round trip only as about 4 bus cycles plus 5 data path cycles.
   * - top 103
     - Bit 0 of the constant in ``&round_age`` inverted, so a round of marks times out at 510
       instead of 511 cycles
     - The four marks of a ping come within one frame time (130 cycles) plus the bus delays,
       and the next ping's marks at least 8 frames later. The two limits differ only for a mark
       that arrives 510 to 511 cycles after the first, which the allowed skew excludes.
   * - top 104
     - ``u_slice0.u_output.limit_valid`` inverted as the load condition of ``out_q``
     - ``out_q`` then loads in every cycle but the last before the port and holds in that one.
       The sum and the shift hold from the first cycle after the lanes finish, so the value it
       holds is the right one whenever ``out_valid`` is 1. It differs only while ``out_valid``
       is 0, and the top's slice link takes the output word only with ``out_valid``.
   * - top 105
     - ``u_slice0.u_dump_store.write_valid`` stuck at 1 in the enable of entry 46's clock gate
     - The entry then also opens when the write index passes 46 without a write, and takes the
       held entry of the last write. The index follows every input word, so this happens in the
       frames of range r+2 on an entry of range r that the FIR read several frames
       before, and the entry is written again before it is read. A copy with the whole enable
       at 1 (a different mutant) fails ``workload`` and ``skew`` at beam 14.
   * - top 109
     - ``u_slice3.u_input.in_valid`` stuck at 1 in the logic of ``beyond_next``
     - Idle data is judged as a word and can set or clear the flag that stops dumps beyond
       range 4095. The flag is 0 until frame 16,383 of a ping, so only a ping of 16.4 ms or
       more shows it, far beyond the bench's time limit.
   * - slice 3 (draw of commit 3035087)
     - ``u_config.delayed_valid`` inverted in the enable of the clock gate of shadow half-word
       27's low byte (``rtl/slice_config.sv:88``)
     - As survivor 5 below: the half-word takes the right data one cycle late, and the working
       set never loads in that cycle.
   * - slice 100 (101 in the draw of commit 3035087)
     - ``u_fir_ctrl.range[11]`` stuck at 0
     - Range samples from 2,048 on need a ping of 8,192 frames or more, 8 ms of simulation.
   * - slice 103 (107)
     - ``u_fir_ctrl.tap_valid`` never reset
     - It is loaded from a reset register in every cycle, so the shortest reset clears it.
   * - slice 104 (108)
     - ``u_input.is_mark`` stuck at 0 in the logic of ``frame_start``
     - A mark word also has the head bit set, so once the slice is in a ping the head branch
       raises ``frame_start`` anyway. Only the first mark after reset loses its frame start, and
       it touches only ping 1, which is never processed because a commit applies at ping 2 at
       the earliest.
   * - slice 110
     - ``u_integrator.dump_valid`` never reset
     - It is loaded from ``add_valid && add_dump`` in every cycle, and ``add_valid`` is reset,
       so the register is 0 from the first clock edge of any reset. A write in that cycle
       leaves the dump store's unread flags at 0, which the reset holds, so the entry is never
       read.

Survivor 5
~~~~~~~~~~

With the mutant, shadow half-word 15 (the imaginary part of tap 7) opens when the delayed write
address is 15 and no write is under way, and stays shut during the write itself. The write
address of the slice follows ``cfg_addr``, which the top holds between writes, and the shared
write data register loads only at a write. A write of ``COEF[7]`` therefore lands one cycle late
with the right data, and until the next configuration write the half-word reloads that same
value in every cycle. The next write moves the address and raises the valid in the same cycle,
so the half-word never takes another word's data. After a reset the address is 0, and the
latch is held clear while the reset lasts.

The late write could show only if the working set loaded in the cycle after a ``COEF[7]``
write. The working set loads when the FIR reaches the first range sample after a commit, and
every shadow write while the commit is pending gets ERROR, so a coefficient write comes at
least a whole bridge access before the ``COMMIT`` write and more than 8 frames before the
working set loads. No legal input shows the mutant. The proof in the mutant check cannot decide
it, because it cuts the latch words out.

Release 1.4 draw
----------------

The top's sign-off draws its mutants on the RTL with the ECO's patches applied
(``signoff/sonar_rx_eco.toml``, files under ``build/eco``). In the CI dry run of commit 356c360 the
bench caught 27 of 30 (90%) and 16 of 20 control mutants (80%); the slice's own draw on the
released RTL gave 29 of 30 and 17 of 20, as in release 1.3. The top's survivors are
``u_store_ctrl.full_pipe_valid`` and ``u_slice1.u_input.count`` never reset, ``u_slice0.u_nco.finish``
inverted, and among the control mutants ``u_xbar``'s head gate enable held by ``!rst_n``,
``u_bridge.fabric_idle`` stuck at 1, a constant bit of ``u_cfg_bus.round_open`` and
``u_slice0.u_output.limit_valid`` inverted. None lies in the register file's new logic, and the
one mutant drawn there (``u_regs.irq_level`` stuck at 0, in the working build's draw before the
ECO copy) was caught by the run ``applied``. The new survivors outside the change have no better
test yet. Line and branch coverage on the patched RTL were 98.62% and 97.86% in the same run.

Release 1.5 draw
----------------

In the release run of commit 3309741 the bench caught 28 of 30 (93%) and 16 of 20 control mutants
(80%) at the top, and 29 of 30 and 17 of 20 in the slice, whose survivors are those of the slice
draw above. Five of the top's six survivors are those of the release 1.4 draw:
``u_store_ctrl.full_pipe_valid`` never reset, ``u_slice0.u_nco.finish`` inverted, ``u_xbar``'s
head gate enable held by ``!rst_n``, ``u_bridge.fabric_idle`` stuck at 1 and
``u_slice0.u_output.limit_valid`` inverted.

The sixth is new, in the tile store's release 1.5 logic: mutant 92 holds
``cur_valid[s] && (cur_ping[s] == a_ping[s])`` at 0 in ``same_cur``
(``rtl/tile_store_ctrl.sv:210``), so an output of the tile that its slice is already filling no
longer counts as such. It then asks for a set only where no filling set holds its tile
(``match_set``), the skipped tile is not its own (``match_skip``) and no other slice is ahead of
it (``lost``). Either abandon rule needs a slice that has passed the tile or its ping. In the
cycle of the abandon the set still matches, and from the next cycle that slice is ahead of every
slice still delivering the tile, and stays ahead, since a slice's position only advances and
clears only at reset, so ``lost`` holds. A tile skipped for want of a set is in ``match_skip``
until a slice ahead of it skips the next one. By this reasoning the output is dropped with or
without the mutant, and the clock gate of the slice's tile registers, which the mutant also opens
at outputs of the same tile, loads the same values. This is reasoning, not a proof: the proof in
the mutant check did not decide it, and whether an input shows this mutant stays open. No better
test was written for it in this release.

Release 1.6 draw
----------------

In the release run of commit 1292de4 the bench caught 28 of 30 and 16 of 20 control mutants at
the top, and 29 of 30 and 17 of 20 in the slice. The survivors are the same mutants, by number and
site, as in the release 1.5 draw at both levels; the top's mutant 92 now stands at
``rtl/tile_store_ctrl.sv:226``. The reasoning on mutant 92 above takes a slice's position to clear
only at reset. It now also clears when a mark names the ping 64 after the position's, and by then
no slice gives outputs of that ping, since a slice's outputs carry its latest ping number or the
one before, so the slice ahead stays ahead for as long as the dropped output's ping can occur. This
is still reasoning, not a proof, and no better test was written for it.
