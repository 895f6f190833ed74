Verification
============

The top-level testbench (``tb/kingpost_tb.sv``, module ``kingpost_tb``) is
self-checking and is written from :doc:`interface`. It drives every port of
``kingpost`` and judges only what the ports show, so the same bench runs on
the RTL and on a netlist. The SRAM models in ``tb/models/`` report each write
with its ``clk_core`` edge to the package ``kp_mem_pkg``, and this is how the
bench sees a mark being committed, and the word order of each March C-
element, without reaching into the design. The
reference model (``model/kp_ref.py``) writes the script cases in
``tests/cases/`` that three kinds of run replay.

Structure
---------

A module process drives the ports 0.2 of a core period after each
``clk_core`` edge and samples them at 0.8, so each sample predicts the
handshakes of the next edge. The write taps, ring posts, command events and
the stream ready come from queues that the test procedures fill. Each test is
a static task of the class ``bench``. Verilator does not wake the design on a
write made inside a class method, so the class writes copies of the
AXI4-Lite, TAP, reset and ``scan_mode`` inputs (``drv_*``) and a module
process applies them every 50 ps. The AXI4-Lite master serves its callers in the order they asked,
because a background loop that releases the port and asks again in the same
time step would otherwise hold it for good.

The clock process can stop ``clk_core`` and ``clk_cfg`` before a rising edge
of ``clk_core`` and start them again later, so ``clk_cfg`` keeps its phase.
Just before each ``clk_core`` edge it records the core readies and outgoing
valids, and before each ``clk_cfg`` edge the AXI4-Lite ones, which is how the
reset pulse cases see what an edge samples. A reset pulse that must be placed
to the picosecond after an edge is driven by a module process of its own, and
the 50 ps process ANDs it into the reset that it applies.

The bench keeps its own account of what the ports have seen:

* every accepted page, as a mark with its bit index, function, acceptance
  edge and commit edge, or as a drop that sets ``OVERFLOW``;
* the windows as written, with the earlier windows that a page may still see
  while a register write or a ``rst_cfg_n`` assertion settles;
* every post, with its acceptance and leave edges;
* the inflight log and queue state as the events leave them, for the
  snapshot;
* the counters, flags and holds that the registers must read.

A mark is committed at the first reported SRAM write of its word with its bit
set, or at the edge that accepts the harvest beat that returns it. Where the
outcome of a page depends on a timing that the interface leaves open, the page
is an optional mark. It is then counted as either a mark or a drop, and a
harvest may or may not return it.

To run the bench as CI does, from the repository root::

   signoff run signoff/kingpost.toml --only lock,design,bench --out build/signoff-ci

Each run's log is ``bench/run.NAME.log`` under the output folder, with a
``.cmd`` file beside it that repeats the run. ``make cases`` writes the case
files again from the reference model, and ``make cases-check`` fails when a
committed case differs from a fresh one.

Runs
----

Every run ends with a drain, a harvest of all 2,048 words and a check of the
counters and flags. The six figures are printed by exactly one run each. A
run lists the first five misses of the mark bound, and the first failing
trial of each reset or MBIST sweep, and then counts the rest in one more
failure line, so that it reaches its later cases.

.. list-table::
   :header-rows: 1
   :widths: 12 36 36 16

   * - Run
     - Drives
     - Checks
     - Figures
   * - ``workload``
     - Spread single-page writes on all four taps (functions 0 to 3), three
       full harvests while the taps run
     - Every mark returned once, counters. This run gives the power activity.
     - ``marks_per_kcycle``
   * - ``harvest``
     - Full harvest with ``harv_tready`` high, a count of 0, the wrap from word
       2047, a START during a harvest, random ``harv_tready``, harvests under
       continuous marks, 40 harvest reads racing a mark's read-merge-write on
       one word
     - Harvest rules, ``tlast``, ``HARV_BUSY``, ``HARV_ERR``, field widths
     - ``harvest_bits_per_cycle``
   * - ``post_bound``
     - Posts with nothing pending, a post that passes one waiting on a full
       bank, four taps marking each bank in turn while a post waits and a
       harvest runs, pairs of beats that need one bank presented together,
       the admission order case, a lone beat to each bank soon after stream
       traffic to it, back-to-back posts of one function under continuous
       marks, a lone post and four back-to-back posts of each function under
       marks of that function, cases C1 to C4, posts behind stream marks that
       fill each bank's buffer, posts accepted at the edge at which the
       previous post of their function leaves, the ring input hold case, a
       post held by earlier marks while posts of other functions are
       presented back to back, own-page cases 0 to 5, 3,000 edges of
       admission stress
     - Mark bound, post rules, pass time, ring input hold, admission
       readies, admission grants, admission order, quiet admission, own
       page, admission wait, admission share
     - ``mark_commit_cycles_max``, ``post_pass_cycles_max``
   * - ``merge``
     - 64 marks to one word from one tap, 128 KB transfers as 32 single-page
       writes over four taps, 48 marks to one bit from each tap, four taps
       sending to distinct words of each bank in turn, two-page writes across
       each pair of neighbouring banks from four taps, three words of each
       bank in random order from four taps, pairs of taps with two-page writes
       from bank 7 to bank 0 on neighbouring words, one mark to each quiet
       bank
     - Taps' readies stay high in stream mode, bank share, unhindered mark
     - ``merge_bubbles``
   * - ``quiesce``
     - Case ``quiesce.hex``: holds, HOLD_ACK, snapshots with commands
       inflight, a second START, a quiesce against a running harvest
     - Snapshot beats against the reference model, holds, ``cev_ready``
     -
   * - ``window``
     - Case ``window.hex`` with writes that cross a boundary of 2\ :sup:`20`
       pages on every tap, register access, writes to unlisted addresses
       that differ from a window register in bit 9, 10 or 11, ``WIN_CTRL``
       writes with strobes 0111 and 1000 in every window, each window register
       written alone in every window, a read and a write in one cycle, an
       overflow W1C against a drop at 24 delays over both ``clk_cfg`` phases,
       one mark or drop a cycle
     - Windows, drops, ``OVERFLOW``, counters, SLVERR, every window register
       after the unlisted writes and after each single-register write
     -
   * - ``resets``
     - Traffic on every port, then each reset alone asserted mid-cycle:
       ``rst_core_n`` for 120 cycles, ``rst_cfg_n`` for 11 cycles during an
       AXI4-Lite transfer, ``trst_n`` during a scan. Then each reset alone
       again with ``scan_mode`` high, and the reset pulses of the table
       below
     - Reset rules, accesses in the first cycles after release, register
       reads during the core reset, registers, counters and the TAP
       instruction cleared by each reset in scan mode, every ready and valid
       of the domain low at the edge after each pulse
     -
   * - ``tap_reset``
     - ``trst_n`` low with ``tck`` stopped from power-up under traffic, then the
       TAP, with scans through every arc of its controller, then an MBIST run
       aborted by ``trst_n`` with ``tck`` stopped
     - Functional traffic with the TAP in reset, IDCODE, BYPASS for unused
       codes, the instruction and data left by paused scans, TDO low in the
       pause states, MBIST status after the abort
     -
   * - ``mbist``
     - A March C- run through the TAP, runs with a stuck-at fault in bank 3,
       inflight-log SRAM 2 and the queue-state SRAM, a run with a fault in
       word 255 of bank 6 that appears only after the last write of element
       M4, a run with a stuck-at bit in word 17 of all 13 macros, a core reset
       during a run, a run during which MBIST_CTRL is scanned with 0 and then
       1, eight captures of MBIST_STATUS with a core reset pulse just before
       the capture edge
     - DONE, FAIL and mask, cycle count against SRAM activity, the word order
       and data of every March write, five writes a word, every word left at
       0, traffic held off during a run, MBIST status after a core reset
     - ``mbist_cycles``
   * - ``random``, seeds 1 to 3
     - Case ``random_N.hex`` with gaps on the taps and events (25%), random
       ``harv_tready`` (70%), ``ring_out_ready`` (60%) and AXI4-Lite readies
     - Every rule, harvests and snapshots against the reference model
     -

The ``resets`` run ends with four sweeps of reset pulses. In each trial the
edge in question must find every ready and outgoing valid of the domain low,
so that nothing is transferred there.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Traffic
     - Pulse
     - Edge in question
   * - A post held on ``ring_out`` with ``ring_out_ready`` low
     - Both clocks stopped, ``rst_core_n`` low for 20 ns, clocks started with
       ``ring_out_ready`` high
     - The first ``clk_core`` edge
   * - A read of ID or a write of HARV_BASE, accepted 1 to 6 core cycles
       before the clocks stop (12 trials)
     - Both clocks stopped, ``rst_cfg_n`` low for 20 ns, clocks started with
       ``axil_rready`` and ``axil_bready`` high
     - The first ``clk_cfg`` edge, and no response in the next 8
   * - The same requests with the clocks running (12 trials)
     - ``rst_cfg_n`` low from 600 ps to 1,500 ps after the ``clk_cfg`` edge
       0, 2, 4, 6, 8 or 10 core cycles after the accepting edge
     - The next ``clk_cfg`` edge, and no response in the next 8
   * - Taps, posts, events and a harvest under way
     - ``rst_core_n`` low for 1 to 998 ps between two ``clk_core`` edges, at
       8 widths and offsets
     - The next ``clk_core`` edge

After each pulse the bench's model takes the reset of that domain as the
Resets table of :doc:`interface` gives it, as for the longer resets of the
run.

Figures as measured with the command above:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Value
     - Goal
   * - ``marks_per_kcycle``
     - ``workload``
     - 2261
     - at least 2000
   * - ``harvest_bits_per_cycle``
     - ``harvest``
     - 64
     - at least 64
   * - ``mbist_cycles``
     - ``mbist``
     - 2565
     - under 20,000
   * - ``mark_commit_cycles_max``
     - ``post_bound``
     - 6
     - at most 8
   * - ``post_pass_cycles_max``
     - ``post_bound``
     - 4
     - at most 4
   * - ``merge_bubbles``
     - ``merge``
     - 0
     - 0

Check rules
-----------

Each failure message begins with the name of its rule. The rules follow the
sections named in the table, which are those of :doc:`interface` unless
another page is given.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Rule
     - What the bench requires
     - Section
   * - mark bound
     - A mark accepted while a post waits, from the edge that accepts the
       post up to and including the edge at which it leaves, is committed at
       most 8 cycles after its acceptance. A post's own-page mark counts as
       accepted at the edge L that accepts the post on ``ring_out``, and is
       held to the bound when another post of any function waits at L. A mark
       that misses the bound still counts in ``mark_commit_cycles_max``.
     - Write taps, Ring posts
   * - own page
     - In the own-page cases of ``post_bound``, post A of function 0 (page
       0x1005 in a window from page 0x1000) leaves at L while a second post
       waits there. It is post B of function 0 in cases 0, 2 and 4 and a post
       of function 1 in cases 1, 3 and 5. In cases 0 to 3 A is sent while
       ``ring_out_ready`` is low and waits in the ring output register, so
       the ring input is not held for it, and the bench raises
       ``ring_out_ready`` for the edge that accepts the second post, so that A
       leaves at that edge. The taps are idle in cases 0 and 1 and loaded in
       cases 2 and 3. In case 4 eight earlier marks of function 0 hold A, so
       that B is accepted before L, and in case 5 eight marks of function 1
       hold the post of function 1, which is accepted before A and leaves
       after it. A's own-page mark is written by L + 8, and B leaves by the
       later of P + 4 and C + 4 when it is accepted at L, or of L + 5 and
       C + 4 when it is accepted before L. A case fails as testing nothing
       when its second post is accepted after L or has left by L, and cases 4
       and 5 also when it is accepted at L.
     - Ring posts, Pass time
   * - pass time
     - A post whose earlier marks are still pending at P, with ``ring_out_ready``
       high from P + 1 to its leave and no other post waiting at any edge of
       its wait, leaves by the later of P + 4 and C + 4. A post behind an
       earlier post of its function that left at L, with no post of another
       function waiting during its wait, leaves by the later of L + 5 and
       C + 4, where C counts the marks of its function accepted up to L + 1
       and the own-page mark of the earlier post. Where other posts wait
       beside it, a post of either kind may leave up to ``PASS_MOVES`` (11)
       edges later, for three posts that leave ahead of it, three edges each,
       and two edges after an acceptance. A post with a mark of unknown
       commit edge among these is not judged. In ``post_bound`` a post of
       function 13, held by eight earlier marks in bank 2, waits while posts
       of other functions with nothing pending are presented back to back,
       and must leave within the same allowance.
     - Ring posts, Pass time
   * - ring input hold
     - In ``post_bound`` posts of functions 4 and 5 with nothing pending wait
       while ``ring_out_ready`` is low, the first in the ring output register
       and the second ready behind it. A post of function 6 is first presented
       at the edge at which ``ring_out_ready`` rises and takes the first post.
       It must not be accepted before the edge that takes the second post.
     - Ring posts
   * - admission wait
     - In admission mode, a beat on tap i is accepted at most
       ``ADMIT_MODE_WAIT_MAX`` (192) cycles after the later of the first edge
       that samples it and X + 1, where X is the edge at which a post is first
       presented in the current admission mode. While a post waits, it is
       accepted at most ``ADMIT_WAIT_MAX`` (96) cycles after the later of the
       first edge that samples it and the edge that accepted the first post
       of the current run of waiting posts. The bench checks every held beat
       at every edge of every run against both bounds, prints the worst wait
       of each tap on each basis at the end of each run, and prints both for
       the admission stress of ``post_bound``.
     - Write taps
   * - admission share
     - Over the admission stress, no tap takes fewer than half the beats of
       the busiest tap.
     - Write taps
   * - reset pulses
     - After each pulse of the table above, every ready and outgoing valid of
       the domain is low at the edge in question, and no AXI4-Lite response
       follows for a request that the pulse dropped.
     - Conventions, Resets
   * - admission readies
     - From the second cycle of admission mode on, ``wtap_ready[i]`` is never
       high without a valid beat and never high for two cycles running.
     - Write taps
   * - admission grants
     - From the second cycle of admission mode on, at most one
       ``wtap_ready`` is high in a cycle, and two beats whose marks fall in
       one bank are never accepted at consecutive edges. A bank that is
       granted a reservation is skipped in the next cycle, because its flag
       is one cycle old. A beat whose window may still change is left out.
     - :doc:`mark_path`, Admission arbiter and crossbar
   * - admission order
     - In the admission order case of ``post_bound``, a lone beat on tap t
       leaves the round-robin pointer at t + 1, and two beats for free banks
       presented together on taps t + 1 and t + 3 are granted tap t + 1
       first. Two beats for bank 7 on taps 2 and 3, which four departing
       posts keep from the grants until both are urgent, go to tap 2 first,
       the leader. With one departing post, which blocks bank 7 for fewer
       cycles than make a tap urgent, they also go to tap 2 first. While tap 3
       alone leads, a beat of tap 1 for a free bank is granted without moving
       the pointer, so beats of taps 0 and 2 presented after it go to tap 0
       first. Each part fails as testing nothing when its beats are accepted
       earlier than the urgency it needs (``ADMIT_URGENT``, 10 edges from the
       first sample).
     - :doc:`mark_path`, Admission arbiter and crossbar
   * - quiet admission
     - A beat presented in admission mode while no other tap holds a beat, for
       a bank that has no work left, is accepted 4 edges after it is first
       sampled: three edges in the tap register, the grant and the ready. The
       bench applies this in the lone-beat case of ``post_bound``, which has no
       harvest and presents the beat 2 x (``COALESCE_DEPTH`` + 2) cycles after
       the post is accepted. A post is accepted only once every stream mark
       has reached its bank, so by then the bank has written its buffer
       entries, its slot and its input register. The case writes distinct
       words, so the bank's work count equals its remaining port cycles and
       is 0.
     - :doc:`mark_path`, Ingress lanes and Reservation rule
   * - merge
     - In the one-word cases of the ``merge`` run, a tap that holds a beat in
       stream mode never sees ``wtap_ready`` low once its first beat is
       accepted.
     - Write taps
   * - unhindered mark
     - In the ``merge`` run, a lone stream-mode mark to a quiet bank is written
       ``UNHINDERED_COMMIT`` (5) edges after its acceptance, for every bank.
     - :doc:`mark_path`, Timing of one unhindered mark
   * - post order
     - Posts of one function leave in the order they were accepted.
     - Ring posts
   * - post after marks
     - At the edge that accepts a post on ``ring_out``, every earlier mark of
       the post is committed (at that edge or before).
     - Ring posts
   * - post pass bound
     - A post accepted at edge P with no earlier mark uncommitted at P and no
       earlier post of its function waiting leaves by P + 4 when
       ``ring_out_ready`` is high at edges P + 1 to P + 4. A post with an
       earlier mark of unknown commit edge is judged only when no write or
       harvest of that mark's word falls from P + 1 to its leave. In
       ``post_bound`` posts of functions 3, 7, 11 and 15 are accepted at the
       edge at which the previous post of their function leaves, with its own
       page outside the window, and each case fails as testing nothing when
       the post is accepted at another edge.
     - Ring posts, Pass time
   * - ring_in_ready
     - Low while four posts wait, and never high with no post presented.
     - Ring posts
   * - harvest
     - Every mark accepted before the START and not yet returned is in the
       stream, no bit is returned that no mark set, ``tlast`` is on the last
       word, and one harvest or snapshot owns the stream at a time.
     - Harvest
   * - snapshot
     - The beats match the model, and ``cev_ready`` is low and no event is
       accepted from the first snapshot beat presented to the edge that
       accepts the end beat.
     - Quiesce and snapshot
   * - resets
     - Core readies and valids fall within 0.05 of a period of the assertion,
       no transfer is accepted in reset or during the 256-cycle clear, and
       every SRAM word is written with 0 before the first ready. With
       ``scan_mode`` high each reset port still resets its domain.
     - Resets, Conventions
   * - registers
     - Counters, ``OVERFLOW`` (a set wins over a clear in the same cycle),
       ``INFLIGHT``, ``HOLD``, ``STATUS``, fields, strobes and SLVERR. A write
       to an unlisted address changes no register, and a write of one window
       register changes none of the other three of its window or of any other
       window.
     - Registers
   * - bank share
     - While four taps send marks to distinct words of one bank in stream
       mode, every tap has at least 40 beats accepted by the time the first
       has 64, as the bank's round-robin arbiter requires.
     - :doc:`pipeline`, Stages
   * - TAP and MBIST
     - IR capture 0001, IDCODE, BYPASS, MBIST status fields, a run under
       20,000 cycles that leaves every word at 0, and ``trst_n`` without
       ``tck``. A stuck-at bit in every macro sets every bit of the failing
       mask. A scan of MBIST_CTRL that shifts 0 and then 1 during a run leaves
       RUN at 1 and the run going, because the register changes only at
       Update-DR. Instruction and IDCODE scans that wait three edges in
       Pause-IR or Pause-DR, then go back to Shift or on to Update from
       Exit2, load the instruction and read the register in full, with TDO
       low from Exit1 to Exit2. An instruction scan that leaves Capture-IR
       for Exit1-IR loads the captured 0001, and a scan that goes from
       Update-IR straight to Select-DR reads IDCODE under it. A walk of
       MBIST_CTRL from Capture-DR through Exit1-DR, Pause-DR and Exit2-DR to
       Update-DR and on to Select-DR, with TDI high, leaves RUN at 0. The
       runs take all 32 arcs of the controller (``runs/probes/tap_arcs.py``).
     - Test access port
   * - MBIST status after a core reset
     - After a run and RUN 0, with MBIST_STATUS in the instruction register
       and the TAP in Run-Test/Idle, ``rst_core_n`` is low for 3 to 8 ns
       within the two ``tck`` periods before the capture edge. The capture
       reads the run's own status (DONE 1, the cycle count, FAIL and the
       failing mask) or 0. Five trials follow passing runs and three follow
       runs with a stuck-at bit in bank 5.
     - Test access port, Resets
   * - March order
     - Every SRAM write of a run belongs to the element that its number
       gives (M0 up with 0, M1 up with 1, M2 up with 0, M3 down with 1, M4
       down with 0), and a passing run writes each word exactly five times.
       A fault that appears only for element M5 is reported with its macro.
     - :doc:`test_logic`, MBIST

The bench allows these margins where the interface gives no cycle count.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Allowance
     - Value
     - Use
   * - ``ADMISSION_ENTRY``
     - 3 samples
     - The admission readies rule starts at the third sample with
       ``ring_in_valid`` high, that is after the first cycle of admission mode.
   * - ``WINDOW_LEAD``, ``WINDOW_SETTLE``
     - 3, 6 cycles
     - A page accepted from 3 edges before a window write or a
       ``rst_cfg_n`` assertion to 6 edges after it may see either window. The
       bench announces each window write two ``clk_cfg`` cycles before it
       presents it.
   * - ``W1C_SETTLE``
     - 6 cycles
     - A drop this close to an ``OVERFLOW`` clear may leave the flag either
       way.
   * - ``HOLD_LAG``
     - 8 cycles
     - ``cev_hold`` follows a START or RELEASE within this time.
   * - ``MBIST_HANDOVER``
     - 24 cycles
     - From Update-DR of RUN to the SRAMs being held by MBIST.
   * - ``STARVE_LIMIT``
     - 3,000 cycles
     - A tap or post waiting longer for its ready fails, as does any post that
       has waited 400 cycles with ``ring_out_ready`` high. Each run prints
       the longest such wait of a post.

Readings of the interface
-------------------------

The bound of 8 cycles applies from the edge that accepts the post. A beat
whose ready was raised before the post was first presented may still be
accepted in the first cycle of admission mode without a reservation, and
nothing bounds it. Case C3 presents four marks of the post's function in the
cycle after the post is presented. They are accepted at the first edge of
admission mode and committed 5, 7, 9 and 11 cycles later, and the post is
accepted some cycles after them. C3 prints their latencies and checks what
the interface requires, namely that a mark accepted once the post waits is
held to the bound and that the post leaves only after these earlier marks
are committed. Marks admitted while a post is presented but not yet accepted
are measured the same way, and each run prints their longest commit.

A post's own-page mark is issued at the edge L that accepts the post on
``ring_out``, as if a one-byte write were accepted there. The post no longer
waits at L, so its own-page mark is held to the 8-cycle bound exactly when
another post of any function waits at L, a post accepted at L included. A
post accepted at L therefore makes an own-page case as valid as one accepted
before L. The exclusions of the next paragraphs (a bit already set, a page of
uncertain window) apply to own-page marks as to tap marks.

A post that leaves at edge L no longer waits at L, so a post of its function
accepted at L has no earlier post of its function waiting, and the first row
of the Pass time table applies to it. At an edge that accepts one post on
``ring_in`` and another on ``ring_out``, the bench therefore takes the
leaving post as neither ahead of the new post nor beside it, and a new post
with nothing pending must leave by P + 4.

The post pass bound covers posts that have nothing pending at P. The Pass
time table gives a post with pending marks its latest edge before the moves
that other posts make, and the section bounds those moves: at most three
posts leave ahead of a ready post, each moving it three edges, and an
acceptance keeps ``ring_out_valid`` low for two more. The bench holds a post
to the table's figure where no other post waits beside it, and to the figure
plus these 11 edges where others do (the pass time rule). For a post behind
an earlier post of its function, posts of the same function never move it,
since they leave in order and the earlier one has left at L. Every post with
earlier work pending is also measured from its last condition (acceptance,
the earlier post's leave or the last earlier mark's commit), and each run
prints the longest such time and the number of posts that took longer than
4 cycles, with no bound.

No post is accepted while another is ready to leave and waits to be
presented on ``ring_out``, unless ``ring_out_ready`` was low at the last
edge. The bench does not see when a post becomes ready, so it checks this
only in the ring input hold case, where the second post has been ready for
several cycles when ``ring_out_ready`` rises. With ``ring_out_ready`` high,
the edge that first presents the second post also takes it, and the new post
may be accepted from that edge on.

The SRAM writes don't show when some marks are committed. A mark whose bit
an earlier mark has set, with no harvest since, shows in the next write of
its word, even when that write is made for other marks, so the writes give
only a lower limit of its commit edge (:doc:`interface`, Write taps). A page
of uncertain window is an optional mark, and the bench does not know whether
the engine holds it at all. For the mark bound the bench takes the first
write that shows the bit, which is a lower limit, and it leaves such marks
out of the figures. For the post pass bound it uses the fact that such an
earlier mark can be committed after P only by a write or a harvest of its
word between P + 1 and the leave. A post with nothing else pending is judged
when neither falls there, and is otherwise counted as not judged. Once the
post leaves, or a harvest returns the word, such a mark is committed and no
longer counted.

Random seed 19 at ``COALESCE_DEPTH`` 8 shows the case. Function 6 has marks
for bits 40256 and 40257 accepted at edges 12233 and 12235, both bits already
set by earlier marks. A write of their word at edge 12236 shows both bits,
which is only a lower limit of their commit edges. The post of function
6 is accepted at edge 12236. The engine's pending report for function 6
clears after its next write of the word, at edge 12238, and the post leaves
at edge 12242, which is C + 4 in :doc:`interface`, so the design is correct.
Random seed 29 at depth 8 shows the same on the own-page mark of an earlier
post of function 12.

For the second row of the Pass time table (a post behind an earlier post of
its function), C is the last commit among the marks of the function accepted
up to L + 1 that are still uncommitted at the post's acceptance or accepted
after it, and the own-page mark of the earlier post. A post for which such a
mark has an unknown commit edge, or is still uncommitted when the post
leaves, is not judged.

A reset may be asserted at any time, with or without a clock, and needs no
minimum assertion time (:doc:`integration`, Resets). The logic of the domain
is therefore in reset from the assertion until its synchronizer releases it
two edges after the reset port rises, and the bench requires every ready and
outgoing valid of the domain low at the first edge after a pulse, whatever
the state of the port. This covers the readies of an idle AXI4-Lite port and
a response that was valid before the pulse and not yet taken. In the
stopped-clock sweep, a request stopped 1 core cycle after its acceptance still
waits for its response, at 2 and 3 cycles the response is valid, and from 4
cycles on it has been taken. Every trial is judged.

The capture edge of MBIST_STATUS is the rising edge of ``tck`` at which the
TAP is in Capture-DR, two ``tck`` periods after the edge that enters
Select-DR-Scan from Run-Test/Idle. A core reset loses a run in progress, and
the interface does not say whether it clears the status of a finished run, so
the bench accepts either the run's own status or a capture of 0, never DONE 1
with other fields.

The 96-cycle wait bound of :doc:`interface` (Write taps) counts from the
acceptance of the first post of the current run of waiting posts. A run ends
at the first edge at which no post waits. A post no longer waits at the edge
that accepts it on ``ring_out``, and a post accepted at that edge does, so a
departure and an acceptance at the same edge keep the run going. The
192-cycle bound counts from X + 1, the first edge of admission mode.
Admission mode lasts while a post waits or is presented, so it ends at the
first edge at which neither holds, and X is the first edge after that at
which ``ring_in_valid`` is high. A beat is checked against both bounds at
every edge of admission mode, whether it is then accepted or still held, so
a beat still held at the end of a run counts with its wait so far. The
second bound covers a tap that runs of waiting posts shorter than 96 cycles
would keep waiting while posts are presented without a break, which the
admission share rule also shows.

No time horizon is needed for a page of uncertain window. A window register
write accepted on AXI4-Lite at edge a loads the window at edge a + 2, and the
lookup of a beat accepted at edge A is registered at edge A + 1 in stream
mode and at edge A - 3 in admission mode. Every page accepted from edge a + 6
on therefore sees the new window, which ``WINDOW_SETTLE`` covers. No part of
that path depends on ``COALESCE_DEPTH``. After it, the page holds a post
only through its mark, whose commit in stream mode has no bound in the
interface and takes longer at a larger depth, so the rule above takes it from
the writes instead of a fixed time.

A harvest read takes a mark inside the engine some cycles before the bench
sees the beat. A mark whose deadline or post leave finds its word still
ahead in a running harvest is therefore left to that harvest, which must
return it.

Review cases
------------

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Row
     - Run
     - Case
   * - 1
     - ``post_bound``
     - Four taps send marks of function 0 to each bank in turn while its post
       waits with ``ring_out_ready`` low and a harvest runs. A third of the
       beats hold two pages of one word and a third span two banks. In C4, posts of
       function 11 wait on an earlier mark and on each other's own-page marks
       with ``ring_out_ready`` high, and four taps present marks of function 11
       for four words of bank 5. Each mark is held to the bound
       (``mark_commit_cycles_max``).
   * - 2
     - ``post_bound``
     - The same cases. A deadlock shows as a tap or post waiting past its
       limit or a drain that does not finish.
   * - 3
     - ``post_bound``
     - Two back-to-back posts of function 0 under continuous marks of
       function 0, with posts of function 5 among them. Post order and post
       after marks are checked on every post. The 4-cycle bound applies only to
       the function 5 posts, since the function 0 posts always have marks
       pending.
   * - 4
     - ``harvest``
     - Harvests started under continuous marks, each checked to return every
       mark accepted before its START.
   * - 5
     - ``merge``, ``workload``
     - 128 KB transfers over four taps into one word (``merge_bubbles``), and
       the sustained rate (``marks_per_kcycle``).
   * - 6
     - ``harvest``
     - 40 harvest reads racing the read-merge-write of a mark on one word.
   * - 7
     - ``tap_reset``
     - ``trst_n`` low with ``tck`` stopped, then functional traffic. The
       netlist run from random initial states is part of the gate-level
       sign-off check, which this bench check does not include.
   * - 8
     - ``resets``
     - Each reset alone, asserted mid-cycle during transfers on every port,
       with accesses in the first cycles after its release, and the reset
       pulses of 1 ps to 20 ns, with the clocks running or stopped.
   * - 9
     - ``window``
     - Overflow drops against a W1C in both ``clk_cfg`` phases, and counters
       with one event a cycle. A START that acted twice would set
       ``HARV_ERR`` or ``SNAP_ERR``, which every counter check reads.
   * - 12, 13, 14
     - ``post_bound``
     - Cases C1, C2 and C3.
   * - 15
     - ``quiesce``
     - An ISSUE sent after ``cev_hold`` rises and before the HOLD_ACK, which
       the snapshot must contain.
   * - 45
     - ``post_bound``
     - A post of function 13 held by earlier marks while posts of other
       functions with nothing pending are presented back to back, the ring
       input hold case, and the pass time rule on every post that waits
       beside others.
   * - 46
     - ``post_bound``
     - Posts of functions 3, 7, 11 and 15 accepted at the edge at which the
       previous post of their function leaves, with nothing pending, held to
       P + 4 by the post pass bound.

Two model cases in :doc:`models` are checked more loosely than written. The
bench allows a tap 3,000 cycles for its ready, not 32, and it cannot see when a
mark enters its bank, so in C2 it checks that the function 8 marks commit and
the harvest completes, not their time in the bank.

Results
-------

On the current RTL every run passes at ``COALESCE_DEPTH`` 2, 4 and 8. With
the command above, ``post_bound`` writes every own-page mark at L + 6 in the
six own-page cases, and ``mark_commit_cycles_max`` is 6. In cases 0, 1 and 3
the second post is accepted at L, and in case 2, where marks of function 0
from the load hold A, three edges before it. The four posts accepted where
the previous post of their function leaves pass in 4 cycles. In the ring
input hold case the post of function 6 is accepted one edge after the
second post leaves. The post of function 13 held by earlier marks leaves 5
edges after the later of P + 4 and C + 4, behind one post of another
function that was accepted while it waited.

Over the admission stress the taps take 487, 528, 526 and 520 beats, and
their worst waits are 12, 6, 8 and 8 cycles from the first post of the run
of waiting posts and 13, 12, 13 and 13 cycles from the first edge of
admission mode. Over the whole of ``post_bound`` the worst waits are 12, 11,
13 and 13 cycles against the bound of 96, and 23, 25, 27 and 29 cycles
against the bound of 192, the largest of any run. The longest wait of one
post with ``ring_out_ready`` high is 25 cycles. The pass time rule judges 37
lone posts, 36 posts behind an earlier post of their function and 149 posts
beside other posts in ``post_bound``, and none leaves later than its figure.
The posts beside others leave at most 7 edges after the table's figure.

These checks were written for defects at the ports of release 1.2's RTL that
the current RTL mends: own-page marks written after the mark bound, a tap
starved in admission mode, readies and valids that a short reset pulse left
open, and MBIST results lost in a core reset. On a copy of the tree with the
RTL files of release 1.2 (commit 67d6542), the command above fails eight of
the twelve runs with these lines.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Rule
     - Runs
     - Failing lines on release 1.2's RTL
   * - own page
     - ``post_bound``
     - A's own-page mark is written at L + 10, 10, 12, 12, 10 and 14 in cases
       0 to 5. In case 5 the post of function 1 leaves one edge before A, so
       the case also reports that it tests nothing.
   * - mark bound
     - ``post_bound``, ``window``, ``resets``, ``tap_reset``, ``random``
       seeds 1 to 3
     - Own-page marks issued while another post waits are written 9 or more
       cycles after L. In ``post_bound`` 385 marks miss the bound and
       ``mark_commit_cycles_max`` reads 25.
   * - admission share
     - ``post_bound``
     - In the admission stress tap 0 takes 8 beats against 577 to 581 on the
       other taps.
   * - admission wait
     - ``post_bound``
     - A beat on tap 0 is still held 193 cycles after the first edge of
       admission mode, and tap 0 waits up to 1,304 cycles on that basis.
       From the first post of a run of waiting posts it waits at most 95
       cycles, because on this RTL posts stop waiting between acceptances.
   * - post pass bound
     - ``post_bound``
     - The next post of each function is accepted one edge before the
       previous post leaves, so the four cases report that they test
       nothing.
   * - admission order
     - ``post_bound``
     - The beats for bank 7 are accepted before both taps can be urgent, and
       tap 1 is not granted while tap 3 leads, since this RTL has no urgent
       lanes, so both parts report that they test nothing.
   * - reset pulses
     - ``resets``
     - ``ring_out_valid`` and ``cev_ready`` are 1 at the first edge after
       the stopped-clock core pulse. 10 of 12 stopped-clock trials and 10 of
       12 running trials leave ``rvalid``, ``bvalid`` or an AXI4-Lite ready
       high, and all 8 short core pulses leave a ready or valid high.
   * - MBIST status after a core reset
     - ``mbist``
     - All 8 captures read 00000001, against 0a050001 after a passing run and
       0a050083 after a run with the stuck-at bit.

The commit tracker of commit 43b64d9 neither holds the ring input while a
ready post waits to be sent nor activates a post before the earlier post of
its function has left. On a copy of the tree with that tracker,
``post_bound`` fails and the other eleven runs pass. The posts accepted
where the previous post of their function leaves pass in 5 cycles (post pass
bound and pass time), and the post of function 6 is accepted one edge before
the second post leaves (ring input hold). The post of function 13 leaves 389
edges after the later of P + 4 and C + 4, behind 97 posts of other
functions, and in the admission stress more posts leave over 11 edges after
their figure (pass time). The own-page cases pass there.

The twelve runs simulate 287 us together and take 12 to 17 seconds one
after another on one core, depending on the machine's load, inside the 40
seconds that sign-off allows.

The architecture accepts ``COALESCE_DEPTH`` 2 to 8, and sign-off runs the
bench only at the default of 2. ``make ci-depths``, a step of ``make test``,
copies the RTL with the top's default set to 4 and to 8
(``tb/depth_bench.py``), builds the bench with Verilator and runs the twelve
runs and random seed 19 at each depth. A run passes only when it exits
normally with ``BENCH PASS`` as its last line, with no ``BENCH FAIL``, error
or failed assertion. The step fails on a copy of the RTL whose ring path
takes one more cycle for every post (nine of the thirteen runs fail at depth
8), and when it can't find the depth in the top. On the current RTL all 13
runs pass at each depth, and the step takes 75 seconds on four threads, most
of it the two builds.

Mutants and coverage
--------------------

You run the bench, coverage and mutant checks together with::

   signoff run signoff/kingpost.toml --only lock,design,bench,coverage,mutants --out build/signoff-mut

Both checks need every run to pass with no mutant on. The draws with
``--seed 2`` and ``--seed 3`` are run with ``--only mutants`` and an output
folder of their own. On the current RTL they give these results.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Default draw
     - ``--seed 2``
     - ``--seed 3``
   * - Mutants, all logic
     - 26 of 30
     - 28 of 30
     - 28 of 30, 3 proved equivalent and replaced
     - 25 of 30, 1 proved equivalent and replaced
   * - Mutants, control logic
     - 14 of 20
     - 20 of 20, 1 proved equivalent and replaced
     - 16 of 20, 2 proved equivalent and replaced
     - 19 of 20, 1 proved equivalent and replaced
   * - Line coverage
     - 90%
     - 99.10% (1,425 of 1,438)
     -
     -
   * - Branch coverage
     - 90%
     - 98.55% (610 of 619)
     -
     -

The figures of the default draw and of coverage are those of CI's run on a
fresh clone of commit 101d89e, and the draws with ``--seed 2`` and
``--seed 3`` were run on the same commit. Run signoff-fifteenth, on the same
RTL with the bench before the TAP scans, set mutant 6 (the ``fresh_near``
survivor) aside by the sign-off command's own rule, without proof, drew
another in its place, which the bench caught, and read 29 of 30; why the
rule took the mutant in that run only was not traced.

The draw with ``--seed 3`` misses the bar of the default draw by one mutant.
Its five survivors are listed with their reasons below.

These cases catch mutants that the other runs let through. With the mutant
on, each case fails the run named.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Mutant
     - Behaviour that it changes
     - Case and run
   * - ``element == 3'd3`` stuck at 0 in the MBIST address direction
     - Element M3 runs up instead of down
     - March order check, ``mbist``
   * - ``drain[2]`` stuck at 1 in the MBIST controller
     - DONE rises before the compare of the last read (2,561 cycles)
     - Fault in word 255 of bank 6 from element M5 on, ``mbist``
   * - ``~rst_n`` stuck at 0 in the configuration reset synchronizer
     - ``rst_cfg_n`` has no effect with ``scan_mode`` high
     - Resets with ``scan_mode`` high, ``resets``
   * - ``write_addr_q[9]`` stuck at 0 in the enable of window 0
     - A write to 0x908 changes ``WIN_PAGES[0]``
     - Unlisted aliases of the window registers, ``window``
   * - ``write_strb_q[3]`` stuck at 1 in the ENABLE of window 13
     - A write with strobes 0111 changes ENABLE
     - ``WIN_CTRL`` strobes in every window, ``window``
   * - ``look_high_below_q`` stuck at 1 in the window distance of lane 0
     - A page 2\ :sup:`20` pages past the window base is marked
     - Writes that cross a boundary of 2\ :sup:`20` pages, ``window``
   * - ``!found`` stuck at 1 in the crossbar arbiter of bank 2
     - Two taps take every slot of the bank, and the other two wait
     - Bank share, ``merge``
   * - ``res_p1`` inverted in bank 2
     - The bank refuses every other insert, so readies fall under writes to
       one word
     - Merge check, ``merge``
   * - ``adm_bank1[0]`` stuck at 1 in the admission arbiter (lane 0)
     - A beat of tap 0 whose second insert goes to an even bank is granted in
       the cycle after another beat reserved that bank, so the two beats are
       accepted at consecutive edges. The commit times stay within the bound.
     - Admission grants, with the pairs of beats that need one bank,
       ``post_bound``
   * - ``work_q[1]`` inverted in bank 6
     - The work count reads 2 high or low, and under writes at half the bank's
       rate it climbs to its ceiling of 63. A lone beat presented once the
       bank is quiet then waits 46 edges instead of 4.
     - Quiet admission, with the lone beats after a busy bank, ``post_bound``
   * - The round-robin pointer of the admission arbiter updated on every lane
       that is not granted
     - The pointer rests at tap 0 or tap 3, so grants do not rotate
     - Admission order, ``post_bound``
   * - The leader search skipping the lane two or three places after the
       pointer
     - Another urgent lane leads, or none, and the pointer moves with every
       grant
     - Admission order, ``post_bound``
   * - Lane 3 counting its wait four at a time
     - Tap 3 becomes urgent after two cycles and is granted ahead of tap 2
     - Admission order with one departing post, ``post_bound``
   * - The failure flag of one collar inverted
     - The flag toggles while it holds, and the controller, which takes it
       once at the end of the run, sees a stuck-at bit in every other word
       as a pass
     - A stuck-at bit in word 17 of every macro, ``mbist``
   * - RUN taken from the data register in every TAP state, not at Update-DR
     - A scan of MBIST_CTRL drops RUN while it shifts, so the run restarts
     - MBIST_CTRL scanned with 0 and then 1 during a run, ``mbist``
   * - ``PAUSE_IR`` declared as ``logic [3:1]``, so that its code 0xB
       becomes 0x3, the code of Pause-DR
     - Exit1-IR with TMS low enters Pause-DR, and an instruction scan that
       pauses leaves the instruction unchanged
     - Scans through Pause-IR, ``tap_reset``. Sign-off's ``faults`` check
       plants it as ``tests/faults/tap_pause_ir.patch``.
   * - One arc of the TAP controller led to another state: Exit2-IR with TMS
       high to Update-DR, Pause-DR with TMS low to Shift-DR, Exit2-DR with
       TMS low to Pause-DR, Capture-IR or Capture-DR with TMS high to Exit2,
       Update-IR or Update-DR with TMS high to Select-IR
     - The scan leaves another instruction or RUN value, or the next scan
       starts in another state
     - Paused scans and the walks from Capture and Update, ``tap_reset``
   * - TDO taken from the register in Pause-IR or in Pause-DR
     - TDO is 1 during a pause
     - TDO in the paused scans, ``tap_reset``
   * - A WIN_PAGES write of window 3 also loading ENABLE
     - WIN_PAGES writes clear ENABLE, since bit 31 of the page count is 0
     - Each window register written alone, ``window``
   * - The epoch of function 8 flipped by the activation of a post of another
       function in post slot 2, and not by its own
     - A post of function 8 waits for marks accepted after it
     - Four back-to-back posts of each function under its marks, pass time,
       ``post_bound``
   * - A lane's second insert taken before its grant
     - The second page of a two-page write is lost when its bank is busy
     - Two-page writes across neighbouring banks, ``merge``
   * - A merge at bank 0 of one lane's second word with another lane's first
       word
     - A page of a write that crosses from bank 7 to bank 0 is written into
       the next word
     - Pairs of two-page writes from bank 7 to bank 0, ``merge``
   * - A new insert never started straight from the input register in bank 3
     - Every insert waits one cycle in the buffer
     - One mark to each quiet bank, unhindered mark, ``merge``
   * - ``~out_ready_seen_q`` stuck at 1 in the commit tracker's
       ``ready_held``
     - The ring input opens in the cycle after every post leaves, so a post
       presented then is accepted while a ready post still waits to be sent
     - Ring input hold, ``post_bound``

The pairs of beats are presented after a lone beat on the same tap, which
moves the round-robin pointer past that tap, so the other tap is granted
first. The busy phase of the lone-beat case writes in four bursts, each shifted
by one cycle against the bank's two-cycle slots, because the faulty count
climbs in only one of those four alignments.

The default draw leaves two survivors, one in a bank and one in the commit
tracker. No run at ``COALESCE_DEPTH`` 2 can catch either, and a proof shows
why for each. You run both proofs and their fault cases with ``make
mutant-proof`` (SymbiYosys, output in ``FORMAL_OUT``). It takes about seven
minutes, so CI leaves it out. On the current RTL all 16 jobs end as expected
in 376 s.

Survivor 29, ``hs_tag[src]`` stuck at 1 in bank 1, sets the tag of the second
waiting harvest request to 1 while that request waits. A bank at this depth
has two request places, and a proof shows that the second is never written, so
the wrong tag never reaches ``hret_tag``.

Survivor 6 sticks bit 0 of ``slot_q[i]`` at 1 in ``slot_q[i] == WAIT`` in the
commit tracker's ``fresh_near``, and is drawn for slot 1. The slot states are
encoded as FREE 0, WAIT 1 and OWN 2, so the changed compare also matches a
free slot, and no other. The term of a free slot still needs ``active_q`` and
``fresh_q`` together. ``fresh_q`` often stays set after a post leaves, but
``active_q`` never does, because every change of a slot to free or own clears
it or finds it clear, and only a waiting slot sets it. The tracker proof below
shows this.

The harvest proof is split at the harvest port of one bank, whose rules are in
``formal/kp_harvest_rules.sv``. On ``kp_harvest``, k-induction proves that
requests to one bank are at least 8 cycles apart, that none is sent during
initialization, and that each follows a cycle with ``hroom`` set, as well as
the controller's own assertion. It assumes the rules that the bank keeps. Each
return carries the tag of the oldest request not yet returned, ``hroom_q`` is
set in every cycle that follows one with neither reset nor initialization, and
initialization starts only with a reset. On ``kp_bank``, k-induction proves
these rules, the bank's own assertions and that the second place is never
written, assuming the rules of the controller. Every signal that the rules
read leaves a register on its side, so the rules of each side in a cycle
depend only on earlier cycles of the other, and the two proofs hold together.
The spacing holds across two harvests as well, because the proof of the
controller shows that a harvest ends only after every word that it read has
returned.

The bank proof also assumes the insert rules of :doc:`mark_path` (Admission
arbiter and crossbar, Banks, Reservation rule), and these are not proved. A
stream insert comes only while ``room_q`` is set, and never in the cycle of a
reservation pulse or the two cycles before it, because the lanes drain before
admission starts. A reserved insert comes in the cycle after its pulse, and a
pulse follows a cycle with ``res_ok_q`` set and never comes two cycles
running. No insert comes while the bank clears its words. The SRAM read data
are left free. The argument still covers the wiring of ``kp_mark_path`` (each
bank's flag counts in the OR that the controller reads as ``init_busy``, and
every bank gets the one tag), the insert rules, and the depths other than 2.

The bank proof passes with the mutant at a spacing of 8, and without it at a
spacing of 7. With the mutant at a spacing of 6 it fails, because ``hroom_q``
falls while a request may still come. A check of the returned tags alone fails
with the mutant at a spacing of 4, where a second request waits more than one
cycle, and the bank without the mutant passes that check over the same 275
steps. At spacings of 5 and 6 the second place is written, but bounded runs of
300 steps found no wrong tag there. A spacing of 9 fails on ``kp_harvest``,
where a cover reaches two requests to one bank exactly 8 cycles apart. A cover
of a second request arriving while one waits is reached at step 261 with no
spacing and is not reached in 280 steps with a spacing of 8. Its absence
beyond that bound rests on the induction.

The tracker proof (``formal/kp_commit_proof.sv``) runs on
``kp_commit_tracker`` alone. Every input is free, ``rst`` included, and the
only assumption is a reset in the first cycle. After that reset, k-induction at depth 10 proves for
every slot that the state code 3 never occurs, that a free slot never has
``active_q`` and ``fresh_q`` set together, and that the slot's term of
``fresh_near`` is the same with bit 0 of the state stuck at 1 as without. As
helpers it proves that only a waiting slot has ``active_q`` set, that the slot
in the ring output register and the slot that a post leaves are waiting, and
that a slot in OWN is the one that ``own_valid_q`` names. The tracker's own
four assertions are proved with them. The tracker has no parameter, so the
result holds at every coalescing depth.

Note that the flags through which the tracker sees a post leave have no
reset. In the cycle after a reset of a single cycle it can see a stale leave,
so the helper for the leaving slot skips that cycle. Because the core reset
synchronizer holds ``rst`` for at least two cycles outside scan mode, the
design never meets this case.

On a copy with survivor 6 in slot 1, the same proof also shows that the
tracker's ``fresh_near`` equals the terms as written in every reachable state,
so the copy behaves exactly as the tracker does. The jobs give these results.
The covers count only after two cycles of reset at the start and none later.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Job
     - Tracker
     - Result
   * - ``tracker-fresh``
     - As written
     - Proved at depth 10 (closes at 2)
   * - ``tracker-fresh-mutant``
     - Survivor 6 in slot 1
     - Proved at depth 10
   * - ``tracker-keep-active``
     - A slot that a post leaves keeps ``active_q``
     - ``free_slot_idle`` fails at step 10, as it must
   * - ``tracker-mutant-no-reset``
     - Survivor 6, and no reset of ``active_q``
     - ``fresh_near_same`` fails at step 1, as it must
   * - ``tracker-cover``
     - As written
     - A fresh post in slot 1 and a send that it holds back are reached at
       step 10, and slot 1 free again after a post at step 15

At depths 4 and 8 every run passes (``make ci-depths``). The faults of
``adm_bank1[0]`` in lane 0, and of ``work_q[1]`` and ``hs_tag[src]`` in every
bank, applied by hand, each fail a run at both depths. There a harvest request
can wait 12 or 22 cycles, and the ``hs_tag[src]`` fault fails the ``workload``
and ``harvest`` runs.

Each survivor of the default draw, applied by hand to a copy of the RTL,
passes all twelve runs of the bench at depth 2. With the random run of seed
19 added, survivor 29 in bank 1 alone fails ``workload`` and ``harvest`` at
depths 4 and 8, and survivor 6 passes all 13 runs at both depths, as its proof
predicts.

The other draws leave the survivors of the next table. Each was applied by
hand to a copy of the RTL and run with every run of the bench, which passes
with it at the default depth, for the reasons given. Applied at depth 8, the
first and the sixth fail ``post_bound`` there.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Why no run at ``COALESCE_DEPTH`` 2 fails
   * - ``--seed 2``: ``new_work == 2'd0`` stuck at 1 in bank 6, so the work
       count leaves out stream entries and harvest requests
     - At depth 2 a bank holds at most two stream entries when admission
       starts and takes one harvest request in eight cycles, so a reserved
       insert granted with the low count is still written within the mark
       bound. At depth 8 the buffered stream entries push it past the bound,
       and ``post_bound`` fails there.
   * - ``--seed 2``: ``accept && any_free`` inverted in the age order of
       slot 3 against slot 2
     - The mutant writes the age bit in every cycle without an acceptance in
       which slot 2 is the free slot that the next post would take, instead
       of at the acceptance. ``ring_in_ready`` rises one edge after a free
       slot is seen and the lowest free slot is taken, so slot 2 is taken
       only after such a cycle. Slot 3 can't be taken in between, and if it
       frees in between its age bits are cleared before it holds a post
       again. The mutant changes no output.
   * - ``--seed 2``: ``ready_to_go[3]`` stuck at 0 where the send decision
       looks for an older ready post
     - Slot 3 then never holds back a younger ready slot, but the loop takes
       the last slot that finds no older ready post, and slot 3 comes last.
       When slot 3 is ready and older, both it and the younger slot find
       none, and slot 3 is still sent. When slot 3 is not ready, the term is
       0 either way. The mutant changes no output by this reading of the
       code, which the sign-off command did not prove.
   * - ``--seed 2``: ``grant[b][i] & lane_res[i]`` inverted for lane 2 in
       the reserved flag of bank 2
     - Bank 2 takes lane 2's reserved inserts as stream inserts and adds two
       more to its work count, which delays later reservations of that bank
       by up to two cycles. The interface gives no admission time except the
       wait bound, which this keeps by far.
   * - ``--seed 2``: ``data_q[j][67:64] == func`` stuck at 1 in the
       activation of waiting posts
     - A post behind an earlier post of its function waits to become active
       until every older post behind an earlier post of another function has
       become active. That other function's earlier post has then not left,
       and it leaves ahead of the held post, which the Pass time section
       allows for with three edges for each post that leaves ahead. The pass
       time rule holds such a post to the table's figure plus that allowance,
       and no run exceeds it.
   * - ``--seed 2``: ``u_run_sync.q`` stuck at 1 in the condition that keeps
       DONE when RUN falls
     - DONE differs only when RUN falls at the one core edge at which the run
       ends, and the interface does not say whether a run that RUN ends at
       that edge is done.
   * - ``--seed 3``: bit 23 of bank 7's pending report (function 11, epoch 1)
       stuck at 0
     - At depth 2 every mark that only its bank reports is written by the
       time the tracker, four edges behind the last report of the lane, lets
       the post go: stream entries left in the bank when a post is accepted
       are written by P + 4, and an admitted mark by A + 5. The posts behind
       stream marks that fill each bank's buffer catch this fault at depth 8.
   * - ``--seed 3``: ``done_sync`` inverted in bit 10 of the cycle count of
       MBIST_STATUS
     - The count of every complete run is 2565, whose bit 10 is 0, and the
       field is not valid while DONE is 0.
   * - ``--seed 3``: bit 4 of ``rob_valid_q & emit_select_q`` stuck at 1 in
       the harvest controller
     - The stream shows a word as valid whether or not it has returned. At
       depth 2 ``hroom_q`` is set in every cycle outside reset and
       initialization (the bank proof above), so the controller issues one
       read a cycle and every word has returned within the lead before its
       turn.
   * - ``--seed 3``: ``b_merge_q`` stuck at 0 in the merge into the second
       waiting buffer entry of bank 0
     - At depth 2 the room flag lets a stream insert reach the bank with two
       entries waiting only when the head entry leaves at that edge or the
       next, and the reservation rule keeps a reserved insert to at most one
       other entry, so a merge always finds its entry at the head. A probe on
       every run of the bench found no merge into the second entry.
   * - ``--seed 3``: ``same11`` for one pair of lanes stuck at 0
     - Two lanes whose second words match are not merged, so one of
       them waits a cycle. The interface promises merging without a lost
       cycle only for writes to one word, and a second insert comes only from
       a write that spans two words.
   * - ``--seed 3``: bit 1 of the slot number inverted where a post in slot 2
       that becomes active clears its ``fresh_q``, so slot 0's flag is cleared
       instead
     - Slot 2's flag is already 0, since that post was accepted behind an
       earlier post of its function. It becomes active at the edge after the
       earlier post is sent, and a post accepted with nothing ahead of it is
       then at most one edge old, because no post is accepted in the cycle
       after a ready post is sent. In the next cycle no post can be sent,
       since the earlier post is still in the ring output register or the
       tracker sees it leave, and after that the fresh post's flag no longer
       counts. The mutant changes no output.

A mutant that leaves ``split_any`` stuck at 1 puts an empty entry in a
lane's FIFO for a beat whose pages are all dropped. The lane never drains
after such an entry, so a presented post is never accepted, and the runs
that present posts hang or fail on their starvation limits.

Only Verilator runs these checks. The gate-level runs are a separate sign-off
check and were not part of these measurements.

Admission stress bench
----------------------

The worst case for the two admission bounds of :doc:`interface` (Write
taps) puts every tap, every own page and a harvest on one bank, which the
random functions and banks of ``post_bound`` rarely reach. A second bench of
the same top, ``tests/admission_stress_tb.sv`` (module
``admission_stress_tb``), drives that case. It is entered in
``signoff/kingpost.toml`` as an ``[[extra_bench]]`` with four runs, banks 0, 3,
5 and 7 with seeds 1 to 4, so the coverage and mutant checks run it, while the
bench check and a release do not. It keeps the clocking, drive and sample
times and reset release of the main bench, and judges only the ports and the
SRAM write reports.

Every function's window is enabled and holds 8,192 pages, and the bench picks
only pages whose bit index has the chosen bank in bits [8:6]. For 6,000 edges
it drives:

* four taps that always hold a beat, each of a random function, a single page
  or two pages of one bitmap word, one page in ten repeated so that some marks
  fall on a bit already set, and one in four, while a harvest runs, just ahead
  of its reads;
* a post on ``ring_in`` in every cycle, with its own page on the same bank and
  two posts in five of the function before it;
* ``ring_out_ready`` low for 10 to 70 cycles and then high for 4 to 30, or for
  150 to 400 one time in four, so that up to four posts wait and leave in
  bursts three edges apart, and at other times pass one by one;
* harvests of all 2,048 words with ``harv_tready`` high, each START written as
  soon as the last beat of the one before is taken.

A drain, a last full harvest and a check of ``MARK_COUNT``, ``DROP_COUNT``,
``POST_COUNT``, ``OVERFLOW`` and ``HARV_ERR`` end each run.

A mark is committed at the first SRAM write of its word that shows its bit. A
harvest writes its word with zero, so a mark still uncommitted at that write
was taken by the harvest when the harvest's beat of the word shows its bit,
and is then committed at the zero write. Otherwise the next write that shows
the bit commits it. A mark whose bit is already held by an open mark, or
which shares a harvest's beat with another uncommitted mark of its bit, has
its commit edge only as a lower limit, and the bench counts those marks
apart. The sections in the table are those of :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Rule
     - What the bench requires
     - Section
   * - own-page bound
     - An own-page mark issued at the edge L that accepts its post on
       ``ring_out``, while another post waits at L, is committed by L + 8.
     - Ring posts, Write taps
   * - mark bound
     - A tap mark accepted at an edge A at which a post waits is committed by
       A + 8.
     - Write taps
   * - admission wait
     - A held beat is accepted within 192 edges of the later of the first edge
       that samples it and the first edge of admission mode, and while a post
       waits within 96 edges of the later of the first edge that samples it
       and the acceptance of the first post of the current run of waiting
       posts. Each beat that is held too long fails once on each basis.
     - Write taps
   * - admission share
     - No tap takes fewer than half the beats of the busiest tap.
     - Write taps
   * - post order, post after marks
     - Posts of one function leave in order. At the leave, every mark of the
       function accepted from a tap up to the post's acceptance, and the
       own-page mark of every earlier post of the function, is committed. A
       mark that a harvest cleared before the leave is judged by that
       harvest's beat.
     - Ring posts
   * - harvest
     - A mark committed before a harvest's zero write of its word, and every
       mark accepted before the START, is in that harvest. No bit comes back
       that no mark set, every mark is returned by the end of the run, and
       the 2,048 beats follow one a cycle.
     - Harvest

The rules were seen to fail on RTL changed by hand, in all four runs each. A
lane 0 that never becomes urgent fails the admission wait, and the share in
three runs. A harvest that clears bit 5 of every beat, or sets bit 9, fails
the harvest rule. A post that leaves without waiting for its marks fails post
after marks, and posts made active youngest first fail post order. A
reservation limit of 7 or 13 instead of 3 fails the own-page bound (L + 9).
The mark bound of tap marks shares its code with the own-page bound, and no
change tried made a tap mark later than A + 5.

These are the figures of the four runs on the current RTL. You get them with
``signoff run signoff/kingpost.toml --only design,bench,coverage``, whose
coverage check builds this bench and runs it, and each run's log is in
``coverage/line1/`` under the output folder. The check runs the four even
while a run of the main bench fails, though it then gives no coverage figure.
The four runs take about 2 seconds together.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst wait while a post waits, and from the first edge of admission
       mode, taps 0 to 3 (edges)
     - Own-page marks held to L + 8, worst, on a set bit
     - Tap marks held to A + 8, worst
     - Posts
   * - ``bank=0,seed=1``
     - 30, 30, 30, 30; 35, 34, 31, 35
     - 653, L + 8, 75
     - 1,865, A + 5
     - 777
   * - ``bank=3,seed=2``
     - 28, 31, 32, 34; 32, 35, 34, 34
     - 588, L + 8, 68
     - 1,957, A + 5
     - 711
   * - ``bank=5,seed=3``
     - 29, 33, 33, 33; 30, 33, 33, 33
     - 546, L + 8, 62
     - 1,980, A + 5
     - 691
   * - ``bank=7,seed=4``
     - 32, 30, 29, 36; 34, 34, 31, 37
     - 614, L + 8, 91
     - 1,893, A + 5
     - 760

In each run every tap takes 362 to 385 beats, four full harvests run at one
beat a cycle, and a harvest takes 3 to 7 marks from the bank. Own-page marks
meet the bound with no cycle to spare. Over banks 0 to 7 and seeds 1 to 6,
with ``COALESCE_DEPTH`` 2, 4 and 8 set in copies of the RTL as ``make
ci-depths`` sets it, all 144 runs pass, with a worst wait of 41 edges on
either basis, every own-page mark by L + 8 and every tap mark by A + 5.

On release 1.2's RTL (every file of ``rtl/`` that has changed since commit
67d6542, taken from that commit) all four runs fail. In each, beats of tap 0
are held past both wait bounds and own-page marks miss their bound. The runs
on banks 0 and 5 reach their end: tap 0 takes 136 and 131 beats against 567
and 569 on each other tap, and waits up to 211 and 212 edges while a post
waits and 373 and 359 edges from the first edge of admission mode, while the
other taps wait at most 11 and 22 edges on the two bases. Own-page marks are written as late as L + 50, 373
and 386 of them miss the bound, and tap marks stay within A + 5. The runs on
banks 3 and 7 stop at their 25th error.

Where every run of the main bench passes, the four runs add no coverage and
catch no mutant of the default draw that the main bench misses: sign-off
reports the same 99.1% of lines, 98.5% of branches and 28 of 30 and 20 of 20
mutants for the main bench alone.

Netlist and layout checks
-------------------------

The sign-off command does not trace scan chains, simulate MBIST on the
netlist, or measure the Vt mix, the hold buffer area and the reserved M7
bands. The project's own checks cover these. You run each one as a make
target, or all of them with ``make netlist-checks``, and ``make signoff`` runs
them on the final database. Each check reports its progress, ends with a PASS
or FAIL line that gives its figure, and exits non-zero on failure. A missing
database, a parse error or a time-out counts as a failure. ``make
netlist-faults`` runs every check on a broken copy of its input and succeeds
only if each check fails there.

``SCAN_DB`` and ``MBIST_DB`` are the final database unless you set them.
``scan-shift`` and ``mbist-netlist`` follow the hand-off views of
:doc:`handoff` rather than figures of their own, so make builds
``kingpost_scan.json`` and ``kingpost_tap.json`` in ``HANDOFF_OUT`` first.
The scan view is written from the final database, and ``scan-shift`` fails
unless ``SCAN_DB`` is that same database.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Passes when
   * - ``scan-chains``
     - ``SCAN_DB``
     - 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` within one flop
       of each other, every scan flop is on a chain, a ``DLLx1`` on the
       launching clock sits at each change between the ``clk_cfg`` and
       ``clk_core`` trees, no chain ends on a synchronizer's first stage,
       and every spare flop is left out as described below. The check also
       writes the chain definition (order, polarity, lockup latches).
   * - ``scan-shift``
     - netlist of ``SCAN_DB``, ``kingpost_scan.json``
     - With ``scan_mode`` and ``scan_en`` high and both clocks at 100 MHz in
       phase, each chain of the scan view is driven at its ``scan_in`` port
       with a 0011 pattern and a marker that names it. Its ``scan_out`` port
       shows them exactly its listed length later, with its listed polarity,
       and every cell that the view lists shows the pattern exactly as many
       cycles late as there are flops up to it.
   * - ``four-state``
     - RTL, in Icarus
     - From the time each reset has been held for four edges of its clock
       (two of ``tck``), no ready, valid, ``harv_tlast``, ``harv_tuser``,
       ``cev_hold`` or ``tap_tdo`` is X or Z. The run covers power-up with
       all resets asserted, their release, light traffic and each reset alone.
   * - ``vt-share``
     - ``MIX_DB``
     - SLVT cells are at most 25% of the standard cells by count, and the
       hold buffers that ``repair_timing -hold`` inserts (``hold<N>``) take
       under 10% of the standard-cell area. Taps, fillers and macros are not
       counted.
   * - ``m7-bands``
     - ``BANDS_DB``
     - No wire, via, pin or cell shape on M7, V6 or V7 enters band k, from
       x = 9.6 k to 9.6 k + 3.168 um from the die origin. On a database with
       global routes only, an M7 guide that lies inside a band fails.
   * - ``mbist-netlist``
     - netlist of ``MBIST_DB``, ``kingpost_tap.json``
     - Driving only the TAP with the codes and the sequence of the TAP view,
       IDCODE reads the view's value after reset and by its opcode, the IR
       captures the view's value, RUN is set, the status is polled to DONE,
       FAIL and the mask read 0, the cycle count is under 20,000, and every
       SRAM model has been read and written.
   * - ``spare-cells``
     - ``SPARE_DB`` (the final database)
     - Every spare cluster holds the mix of :doc:`floorplan`, its gates and
       tie cells are ``dont_touch`` and its flops are not, every spare input
       is on the cluster's own tie net, no spare output drives a load, and
       every spare flop is clocked from the ``clk_core`` tree.
   * - ``gate-sizes``
     - copy of ``SCAN_DB``
     - Eight more spare clusters are added and the 16 window clock gates are
       stepped through ``ICGx1`` to ``ICGx4``. ``scan-chains`` then passes
       and leaves the eight spare flops out, and ``scan-shift`` (with a scan
       view written from the copy) and ``mbist-netlist`` pass on it.

The scan view gives no polarity inside a chain, so a listed cell passes in
either polarity, while the ``scan_out`` port must show the chain's listed
one. A lockup latch is sampled while its clock is high and a flop at the
falling edge. Before the run, the scan view must list each scan port once,
give each chain as many flops as its length, place each lockup latch after
the flop count it gives, agree with its own clock runs, and name cells that
the netlist holds with the same master. The TAP view must give the three
instructions with distinct codes, the five status fields, one macro for
each mask bit and the three sequences, and every step of a sequence must be
one that the bench can follow. Anything else in either file fails the run
before it starts.

Spare flops
~~~~~~~~~~~

``scan-chains`` leaves a register off the chains only if its instance name
begins with ``spare_``, and it fails on such a register unless it also meets
every rule of the table. It reports how many spare flops it left out. A scan
flop that is on no chain fails as before, whatever its name.

.. list-table::
   :header-rows: 1

   * - Pin or property
     - Rule
   * - Master
     - A non-scan flop, with no ``SI`` or ``SE`` pin (for example
       ``DFFHQNx1_ASAP7_75t_L``)
   * - ``D``
     - On a net that a ``TIELO`` or ``TIEHI`` cell alone drives, with no port
   * - ``Q`` or ``QN``
     - Open, or on a net with no other pin and no port
   * - ``CLK``
     - Traced through buffers, inverters and clock gates to the ``clk_core``
       port, as from a leaf net of its tree

Netlist models
~~~~~~~~~~~~~~

The netlist runs use Verilator with cell models built from the kit's TT
Liberty, models of the clock gates and the testbench's SRAM models, all
without delays. They check connectivity and function. Shift hold timing is
judged by sign-off. Yosys does not turn the kit's clock gate statetable into
a model, so ``checks/clock_gate_cells.v`` models ``ICGx1_ASAP7_75t_R`` to
``ICGx4_ASAP7_75t_R``, the sizes that the repairs may give a window clock
gate. Each run first reads the kit's SEQ RVT Liberty and stops unless each of
these cells is a ``latch_posedge_precontrol`` gate with ICGx1's statetable,
and it stops with a FAIL line that names the cell if the netlist holds any
other ICG cell, such as another flavour from a threshold swap. Verilator has
no unknown state, so the spare cells' tied inputs and open outputs are judged
by the chain trace, and the runs only show that they compile and pass with
them.

Runs whose netlist, models and bench are the same share one compiled bench
under ``CHECKS_OUT/models``, since compiling takes about three minutes and
the view fault cases change only the bench's inputs.

Fault cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Broken input
     - Expected failure
   * - ``scan-chains-fault``
     - A scan flop's ``SI`` opened, and the last flop of chain 0 named as a
       synchronizer's first stage
     - ``FAIL scan-chains``, and the line that names the synchronizer
   * - ``scan-shift-fault``
     - One flop's ``SE`` tied low, which the trace does not see
     - ``FAIL scan-shift``
   * - ``scan-json-fault``
     - Copies of the scan view with ``scan_out[4]`` and ``scan_out[5]``
       swapped, with the lockup latch one flop late, and with chain 7 a flop
       longer than its cell list
     - ``FAIL scan-shift`` for two chains, for one misplaced cell, and for
       the view itself
   * - ``mbist-netlist-fault``
     - A stuck-at bit in the SRAM model of bank 6
     - ``FAIL mbist-netlist`` naming ``u_mark.u_bank[6].u_ram.u_macro`` by
       the TAP view's mask bit
   * - ``tap-json-fault``
     - Copies of the TAP view with MBIST_CTRL at 1010, and with IDCODE
       0x14B50002
     - ``FAIL mbist-netlist`` with no DONE, and with the IDCODE read
   * - ``gate-sizes-fault``
     - One window clock gate made ``ICGx1_ASAP7_75t_SL``
     - ``FAIL scan-shift`` naming that cell
   * - ``spare-cells-fault``
     - One spare NAND2 input moved onto a flop's output net, and three
       broken spare flops: a scan master, a load on ``QN``, and a clock on a
       tie cell
     - ``FAIL spare-cells``, and ``FAIL scan-chains`` with a line for each
       of the three flops

Results
~~~~~~~

On the final database of run route-ninth (commit 76c633c, ``make signoff``
from a fresh clone, ``runs/signoff-seventh.rst``), every check passed and
every fault case failed as it should: 16 chains of 712 or 713 flops with one
lockup latch, the shift pattern through every chain, 33 control outputs known
in all 5,819 samples, SLVT 8.05% of 77,621 cells, 4,810 hold buffers at 3.17%
of the cell area, no M7 wire or via in a band, and MBIST on the netlist done
in 2,565 cycles with no failure. Hold buffers are found by
their instance name, so buffers that an ECO adds under other names would not
be counted, and the four-state run uses the testbench's models of the
asynchronous flop and the clock gate.

The checks of commit 0d8061a, which follow the hand-off views, were then run
on that same database, one target at a time in the order of the table, with
``CHECKS_THREADS=4`` and an empty ``CHECKS_OUT``. The views were rebuilt from
the database and equal those of release 1.0. Each time includes the make
steps before the check. Five runs compiled a bench (the good netlist and the
spare copy for each bench, and the netlist with a tied ``SE``), and the other
runs used one of these.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``scan-chains``
     - PASS, 16 chains of 712 to 713 flops, one lockup latch, no spare flops
     - 7 s
   * - ``scan-shift``
     - PASS, every chain in its listed length and polarity, all 11,397
       listed cells at their place
     - 205 s
   * - ``mbist-netlist``
     - PASS, 2,565 cycles, IDCODE 0x14B50001 after reset and by its opcode
     - 172 s
   * - ``gate-sizes`` (then named ``spare-cells``)
     - PASS, eight spare flops left out, four gates of each size; shift and
       MBIST pass on the copy
     - 344 s
   * - ``scan-chains-fault``
     - failed as expected
     - 20 s
   * - ``scan-shift-fault``
     - failed as expected, chain 10 and 288 of its listed cells off
     - 171 s
   * - ``scan-json-fault``
     - failed as expected in all three copies
     - 31 s
   * - ``mbist-netlist-fault``
     - failed as expected, naming bank 6's macro
     - 9 s
   * - ``tap-json-fault``
     - failed as expected in both copies
     - 20 s
   * - ``gate-sizes-fault`` (then named ``clock-gate-fault``)
     - failed as expected, naming ``ICGx1_ASAP7_75t_SL``
     - 12 s
   * - ``spare-cells-fault``, the broken flops alone
     - failed as expected, one line for each broken spare flop
     - 12 s

Release 1.2
-----------

Release 1.2's bench is in the patch of :doc:`eco` and runs on the patched copy
of the tree, with its case files. It keeps the twelve runs and adds these
checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Runs
   * - ``ID_VALUE`` is 0x4B500101 and ``IDCODE_VALUE`` 0x24B50001, in every
       existing ID and IDCODE check (after Test-Logic-Reset, by its opcode,
       after a TMS reset and after ``trst_n``, and during traffic)
     - ``window``, ``resets``, ``tap_reset``
   * - Every masked STATUS read covers bit 10 where the flags are known, and
       agrees with the OVERFLOW read that follows it where a flag is in doubt
       and no page dropped meanwhile; the end-of-run check expects
       STATUS[10] = (OVERFLOW != 0)
     - all twelve
   * - The model's STATUS carries bit 10 after each drain and each W1C of
       OVERFLOW
     - ``window``, ``quiesce``, ``random``
   * - One flag at a time for all 16 functions: set by an out-of-window
       write, kept while another flag is set, cleared by the W1C of the last
       flag
     - ``window``
   * - Set and clear of one flag in the same cycle, over 24 offsets that must
       fall on both sides of the meeting point: bit 10 follows the flag, or
       stays 1 while another flag is held set
     - ``window``
   * - Same edge as the flags: OVERFLOW and STATUS read at every offset from
       -7 to +12 edges from a drop first show it at the same offset
     - ``window``
   * - Core reset clears bit 10 with the flags, also with ``scan_mode`` high,
       and a ``clk_cfg`` reset leaves it set
     - ``resets``

On release 1.1's RTL these checks fail: ``window`` (STATUS reads 00000000
where 00000400 is expected, ID reads 4b500100), ``resets``, ``tap_reset``
(IDCODE reads 14b50001) and the three ``random`` runs. Sign-off of the ECO's
configuration keeps that case as the fault ``eco_rtl_as_released``. On the
copy every run passes, lines and branches are covered to 98.86% and 96.20%,
and the default mutant draw is caught in full (30 of 30 and 20 of 20). No
mutant of that draw, nor of draws with ``--seed 2`` and ``--seed 3``, falls
on the new lines. Mutants made by hand there were caught (STATUS[10] stuck or
inverted, an OR input stuck at 0, the bit taken from the flags' present
state, its reset lost, ID bits 0 and 8 and IDCODE bits 28 and 29 inverted),
except two: a clear that wins over a same-cycle set, and a clear one cycle
late. Each shows for one core cycle after a W1C, which no register read can
reach, since the register file serves no read until the W1C's response. The
draws with ``--seed 2`` and ``--seed 3`` on the current tree, and the cases
that catch their former survivors, are under Mutants and coverage.

The netlist checks run on the ECO's database with ``eco/spares_used.tsv``
(``make eco-netlist-checks``, ``make eco-netlist-faults``). The spare flop
``spare_c21_dff_1`` is reported as the one functional register off the
chains, the scan view is byte-equal to release 1.1's, and ``mbist-netlist``
reads IDCODE 0x24B50001 through the TAP view of the copy.
