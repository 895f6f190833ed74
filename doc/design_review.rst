Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show with a failing case.
Rows 1 to 11 are their findings. A second review of the revised plan found the
cases in rows 12 to 16, whose fixes are in :doc:`pipeline` and
:doc:`interface`. Every fix is in the plan, and no requirement was eased.

Testbench runs are named as in :doc:`verification`. A model variant is the
faulty rule kept behind a switch in that Murphi model, which must catch it
(:doc:`models`). Layout runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - While a post of f waits, taps 0 and 1 both have a mark of f accepted
       for words 0 and 1 of bank 0. The single-port bank writes them at edges
       7 and 9, past the 8-cycle bound, and four such marks end at edge 13.
       Refusing a mark at the crossbar comes after it is accepted, and the
       ready flop at the port is set before the bank is known.
     - Serious
     - Admission before acceptance. A beat of f is held with ready low,
       looked up, and accepted only once its banks have reserved a slot that
       commits it within 8 cycles. The front end is shortened so that an
       unhindered mark is written at edge 5 or 6.
     - Pipeline model, variant 1. ``post_bound``, with four taps sending f's
       marks to one bank while its post waits (``mark_commit_cycles_max``).
   * - 2
     - Under the first crossbar rule the second mark of row 1 can never meet
       the bound, so it is refused in every cycle, while the post waits for
       it. The engine deadlocks with ``wtap_ready[1]`` low.
     - Serious
     - An accepted mark is never held back. Admission acts only before
       acceptance (row 1).
     - Pipeline model, variant 2 (deadlock). ``post_bound``.
   * - 3
     - Two posts of f are accepted on successive edges and each flips f's
       epoch, so the second flips it back. Later marks of f carry the first
       post's old epoch, so it waits without limit under steady marks, and
       the second post can leave before the first post's marks commit.
     - Serious
     - A post flips its function's epoch only when it becomes the active
       post. Posts of one function leave in order, and posts of different
       functions may pass each other.
     - Message model, variant 1. ``post_bound``, with two back-to-back posts
       of one function under continuous marks.
   * - 4
     - A harvest starts while f marks in every cycle. Marks before and after
       the start carry the same (function, epoch), so a harvest that waits
       for them never starts, and one that flips epochs aliases with a
       waiting post.
     - Moderate
     - One harvest generation bit, flipped at each harvest start and carried
       by every mark. The harvest reads once the old generation has drained.
       One harvest or snapshot owns the stream at a time.
     - Message model, variant 2. ``harvest``, started under continuous
       marks, checking that every mark accepted before the start is
       returned.
   * - 5
     - A 128 KB transfer is sent as 32 single-page writes over all four taps,
       all in one word of bank 0. One lane is granted a cycle, so it takes 32
       cycles instead of 8, and the blocked lanes stall marks to other banks.
     - Moderate
     - Lanes that hit the winner's word in the same cycle are granted with it
       and merged into one insert.
     - ``merge`` (``merge_bubbles``, one word from one tap and from four).
       ``workload`` (``marks_per_kcycle``).
   * - 6
     - A mark of word 5 reads the old value at edge 5. A harvest reads word 5
       at edge 6 and streams the old value, the mark writes it back with its
       bit at edge 7, and the harvest clears the word at edge 8. The bit is
       lost from both the stream and the bitmap.
     - Serious
     - A harvest read of a word with a pending or in-flight entry takes the
       entry's mask into the stream and cancels its write.
     - Pipeline model, variant 4. ``harvest``, racing a harvest read against
       a mark's read-merge-write on one word.
   * - 7
     - ``tck`` is stopped while ``trst_n`` is low. A TAP of synchronously
       reset flops keeps its power-up state, which can decode to the MBIST
       instruction, so the collars own the SRAMs in functional mode and no
       mark commits.
     - Serious
     - The TAP controller, its instruction register and the controls that it
       holds are asynchronous flops cleared by ``trst_n``, off the chains.
       ``rst_core_n`` also clears the core side of the MBIST enable.
     - ``tap_reset``, with ``tck`` stopped and ``trst_n`` asserted, then
       functional traffic. The same run on the netlist from random initial
       states is the gate-level check of ``signoff``, which has not run yet.
   * - 8
     - ``rst_core_n`` falls 0.3 ns after an edge. A ready flop with a
       synchronous reset is still high at the next edge, so the data mover
       completes a write while the tap register resets, and the page is lost.
       Every port and ``rst_cfg_n`` have the same fault.
     - Serious
     - Each ready and outgoing valid is gated after its flop by the raw reset
       of its domain and by its synchronized reset, the one exception to the
       buffer-only boundary rule, with its path bounded.
     - ``resets``, asserting each reset mid-cycle during transfers on every
       port, with an access in the first cycle after release.
   * - 9
     - An out-of-window page sets its flag for one core cycle. A ``clk_cfg``
       flag samples it before and after, so it is never set, and counters
       lose half their events. A command held for one ``clk_cfg`` cycle is
       seen at two core edges and acts twice.
     - Moderate
     - Sticky flags and counters are ``clk_core`` registers that the register
       file reads, with a set winning over a clear in the same cycle.
       Commands become single core pulses through an edge detector.
     - ``window``, with overflow events and commands in both ``clk_cfg``
       phases.
   * - 10
     - The eight bank macros take 134 um of the 245 um width. At depth 8 the
       flops and hold buffers of one pair fill half of a 27.8 by 42 um channel
       before any logic, and the channel must also route 278 SRAM pins.
     - Moderate
     - Coalescing buffers and pending state move to the middle band above
       each pair. The channels keep the read-merge-write stage, the collars
       and the hold buffers, and their width is set from the first placement.
     - First placement run at the chosen depth in ``runs/``, with its density
       map and layout picture.
   * - 11
     - With a 50 um checkerboard of VDD and VSS, each rail has about half the
       feeds of a 50 um array per rail. Scaled from an earlier ASAP7 grid, the
       MBIST drop is about 2.5 to 3.4% at 1.25 times its power, against 3%.
       This is an estimate, not a run.
     - Moderate
     - The cautious checkerboard reading stays. The M8 and M9 straps are
       sized for it, the IR sources are the straps under each bump, and IR is
       run on the placed design in the first full pass.
     - First IR run on the placed design in ``runs/``. ``signoff`` IR check
       on both workloads.
   * - 12
     - If a post's own page is marked when the post is accepted, a harvest
       can return and clear the bit before the post leaves, and the ring
       entry written after it is not covered. If it is marked after the post
       leaves without the old epoch, the next post of the function does not
       wait for it.
     - Serious
     - The own-page mark is issued at the post's output handshake, stamped
       with the epoch and generation in force before the next post's flip,
       and the ring path reports it until it enters a lane.
     - Message model, variants 3 and 4. ``post_bound``, with the own page of
       a waiting post harvested meanwhile and the next post behind it.
   * - 13
     - Banks serve reserved marks first. An older unreserved mark of the
       post's function in the same bank is starved by a stream of reserved
       ones, so the post never leaves and a harvest waiting on its generation
       stops too.
     - Serious
     - Every bank serves strictly in entry order, and a bank grants a
       reservation only when all the work ahead of it fits before the
       deadline.
     - ``post_bound``, with stream-mode marks of another function in a bank
       ahead of admitted marks. The pipeline model keeps the naive rule as
       variant 5 but does not catch it at its size, and it does not test the
       work limit, so both halves of the fix rest on the bench.
   * - 14
     - ``wtap_ready`` is a register, so it can accept marks of a function
       whose post has just begun to wait before their slots are reserved.
       Those marks miss the 8-cycle bound.
     - Serious
     - Admission mode is entered as soon as a post is presented and before it
       is accepted. Ready is low by default and raised for one cycle after the
       held beat has been looked up.
     - Pipeline model, variant 3. ``post_bound``, cases C3 (marks of the
       post's function right after the post is presented, which count as its
       earlier marks) and C4 (four taps marking one bank while posts of the
       function wait).
   * - 15
     - ``cev_hold`` had no acknowledgement, so a snapshot could be taken while
       an ISSUE of the function was still in the front end's issue pipeline,
       and miss it.
     - Serious
     - The front end sends a HOLD_ACK event, and the inflight boundary is
       looked for only after it.
     - Message model, variant 5. ``quiesce``.
   * - 16
     - Hold between ``clk_core`` and ``clk_cfg`` was signed off with no skew
       between their two clock ports, which the top level can only balance
       within some skew.
     - Moderate
     - A maximum skew of 20 ps between the two clock ports is added to the
       setup and hold uncertainty between the domains in every mode, and the
       top level must meet it (:doc:`clocking`, :doc:`integration`).
     - ``signoff`` timing in every mode at both corners.

Release 1.1
-----------

Release 1.0 was read again as a chip-integration owner and a metal-fix
engineer would read it, and rows 17 to 23 give what that reading found. The
plan of release 1.1 was then reviewed against the requirements, the released
project and the sign-off command's help, and rows 24 to 28 give that
review's cases (rows 12 to 16 of the section "Release 1.1 plan" in
*Kingpost-DTE design review of the first plan*). Run route-tenth built
release 1.1's design first (``runs/route-tenth.rst``), and rows 29 and 30
give what its sign-off and hand-off checks found. Run route-eleventh is the
release build (``runs/route-eleventh.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 17
     - Each clock port drove its tree's root near the die's centre across
       half the die, 61 to 69 ps of wire on the global routes. A Liberty pin
       carries such a net only as a capacitance, so the timing models
       missed flat timing at SS by up to 11.0 ps.
     - Serious
     - A ``BUFx16f`` clock input buffer 4 um inside each clock pin roots the
       tree. The clock pins are ``USE CLOCK`` in the abstract.
     - ``make clock-figures`` and ``make timing-model-check`` on run
       route-tenth's final database.
   * - 18
     - Six of the sixteen window gates (``ICGx1``) drove their tree's root
       35 to 39 um away in 67 to 78 ps, and ``clk_cfg`` spread over
       164.3 ps in ``func``.
     - Moderate
     - Each gate is placed at its registers' centre before the tree and
       sized to ``ICGx3``, and each tree's root is moved beside its gate
       after it (:doc:`clocking`).
     - ``runs/clock-trials.rst``. ``make clock-figures`` on run
       route-tenth's final database.
   * - 19
     - The flow's timing of ``shift`` saw no clock at the 1,409 registers
       below the window gates, because the kit's Liberty gives the gate's
       falling arc a condition that disables it when ``SE`` is held at 1.
       Sign-off times them, so ``shift`` passed by luck in the flow.
     - Moderate
     - The flow's copy of the Liberty drops that condition
       (``flow/icg_arcs.py``), and CI's constraint check fails on any
       endpoint behind a gate held open.
     - CI's ``shift`` constraint check. Run route-tenth's ``shift`` hold
       repair on the global routes.
   * - 20
     - Synthesis merged the 13 MBIST collars' equal registers, so one
       register in a log SRAM's collar drove the write data of SRAMs across
       the die (-9.1 ps on the global routes in ``mbist``).
     - Moderate
     - The collar registers carry keep, so each macro has its own 16 (15 at
       the queue-state SRAM). This changes the RTL after the freeze.
     - ``signoff`` equiv, bench, coverage and mutants. ``mbist`` setup of
       run route-tenth on the global routes.
   * - 21
     - The base held no spare cells, so a fix after tapeout could change
       metal only where no gate was needed.
     - Serious
     - 37 clusters of 21 gates and 2 flops with their tie cells, 30 um
       apart, about 1% of the standard-cell area (:doc:`floorplan`).
     - ``make spare-cells`` and ``make check-targets`` on run route-tenth.
   * - 22
     - ``kingpost_scan.json`` and ``kingpost_tap.json`` were written and
       never read back, so a wrong view passed.
     - Moderate
     - The netlist shift run takes its chains from the scan view, and the
       netlist MBIST run takes its codes and sequences from the TAP view.
     - ``scan-shift``, ``mbist-netlist``, ``scan-json-fault`` and
       ``tap-json-fault`` (:doc:`verification`).
   * - 23
     - Hold at FF had 0.2 ps of margin on ``ring_in_valid`` and setup 9.2 ps
       in ``func``, and moving the clock roots moves every input's hold.
     - Moderate
     - Both margins are reported for each run and must stay at 0 or above.
     - ``signoff`` slack on run route-tenth.
   * - 24
     - A spare flop with its clock pin on a tie cell is an unclocked
       register, so ``check_setup`` is no longer clean.
     - Serious
     - Each spare flop is on the ``clk_core`` port net when the tree is
       built, with D tied, off the chains, made after the scan stitch and
       not ``dont_touch``.
     - ``check_setup`` in CI and in ``signoff`` constrained.
       ``scan-chains`` leaves spare flops out by name and by form.
   * - 25
     - One tie cell feeds a cluster's spare inputs, the fix stage's tie
       split gives every tie load its own cell and can't change a
       ``dont_touch`` cell's pins. Spares at 2% with the per-macro collar
       registers would leave the stitched design's 54 +/- 1% band.
     - Serious
     - The split skips the nets of ``dont_touch`` tie cells. Spares are
       1.15% of the standard-cell area at the stitch.
     - ``make check-targets`` on the stitched database. ``spare-cells`` on
       the final database.
   * - 26
     - A repair sizes a window gate to ``ICGx2``. The netlist checks model
       ``ICGx1`` alone, so ``scan-shift`` and ``mbist-netlist`` stop, and
       the threshold-swap ECO may pick other flavours of the gate.
     - Serious
     - ``ICGx1`` to ``ICGx4`` in the RVT flavour are allowed and modelled,
       and the ECO holds every clock gate.
     - ``gate-sizes`` and ``gate-sizes-fault`` in ``make netlist-checks``.
   * - 27
     - ``make clock-figures`` read latency with the 5% derates on both sides
       of a shared trunk of about 290 ps, so about 29 ps of each spread was
       derate that no tree change removes.
     - Moderate
     - The spread is read without the derates, with the derated figure
       beside it, and the 1.0 figures are restated so (:doc:`clocking`).
     - ``make clock-figures`` on run route-tenth's final database.
   * - 28
     - The models assumed an ideal edge at the clock ports, against the
       slope of the DPU's ``BUFx4``, which left up to about 6 ps on every
       clock.
     - Moderate
     - With the port net a few microns long, the models are written with
       that driver's transition at the clock ports.
     - ``make timing-model-check`` at SS and FF on run route-tenth.
   * - 29
     - Run route-tenth's input path from ``ring_in_valid`` to
       ``u_mark.post_seen_reg`` had the flow's 10 ps hold margin on the fix
       stage's global routes and missed hold at FF by 3.6 ps at sign-off.
       The register's clock moved 17.6 ps later against the port registers'
       mean, from which the input's minimum delay of 0 counts.
     - Serious
     - The fix stage ends with a hold pass on the inputs in each mode, which
       reads every input 15 ps early (``INPUT_HOLD_MARGIN``) and keeps the
       25 ps setup margin of the global routes. Sign-off reads the inputs as
       before.
     - ``signoff`` slack at FF on run route-eleventh.
   * - 30
     - The timing models missed flat timing at the ``cev_`` and ``harv_``
       outputs by 5.9 to 11.2 ps, because ``write_timing_model`` evaluates
       the driving cell's table into a lumped load and leaves out the port
       wire's delay into the top's load.
     - Moderate
     - Each output table gets the port wire's delay, measured at the
       hand-off load of 10 fF (:doc:`handoff`).
     - ``make timing-model-check`` at SS and FF on runs route-tenth and
       route-eleventh.

Release 1.2
-----------

Release 1.1 was read again before its first metal-only change, and rows 31
to 33 give what that reading found. The plan of release 1.2 was then reviewed
against the requirements, the released project and the sign-off command's
help, and rows 34 to 38 give that review's cases (rows 17 to 21 of the
section "Release 1.2 plan" in *Kingpost-DTE design review of the first
plan*). Run route-twelfth rebuilt release 1.1's database as the start
(``runs/route-twelfth.rst``), and runs metal-eco-first and metal-eco-second
made the ECO on it (``runs/metal-eco-first.rst``, ``runs/metal-eco-second.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 31
     - The build steps checked out ``release-1.1``, but tags do not survive
       a landing, so a fresh clone of the repository has no tags and the
       steps stop.
     - Moderate
     - The README builds each release by its commit: 1.0 at 76c633c, 1.1 at
       1f502c8.
     - The README's build steps.
   * - 32
     - Release 1.1's setup in ``func`` falls from +22.0 ps after the fixes on
       the global routes to -32.2 ps on the extracted wires, and the 11
       threshold swaps of the ECO bring it back. A metal-only release can
       swap no threshold.
     - Moderate
     - Analysis only, for the next respin of the base: the ten endpoints
       that lose most are on long repair-buffer nets of the commit tracker
       and the harvest collection, which the router moved partly from M6
       and M7 to M3 and M4 with more vias and coupling. The clocks carry
       almost none of it. Nothing in the base changes.
     - ``runs/route-twelfth.rst``, section "Setup lost between the fix
       stage and extraction".
   * - 33
     - Hold at FF reads +0.07 ps at sign-off and -1.6 ps in the flow on the
       scan path into ``u_regfile.g_window[11].pages_q[12]_reg/SI``, beside
       the register file's patched read terms.
     - Serious
     - The cause is the extraction, not the corners: the flow extracts with
       the vias as shorts, and sign-off sets each cut layer to the
       platform's via resistance first. The ECO stage extracts as sign-off
       does and reads each mode at one corner a session, and then reads
       +0.07 ps before and +0.05 ps after the patch on that path.
     - ``make metal-eco-timing`` (``runs/metal-eco-second.rst``);
       ``signoff`` slack at FF on the ECO's database.
   * - 34
     - The spare flop wired to STATUS[10] has D on logic and drives a load,
       so the scan-chain check fails it, the scan view is not written, and
       the spare-cell check fails every used gate.
     - Serious
     - The ECO writes the spares it uses to ``eco/spares_used.tsv``, which
       both checks take. A listed flop is a functional register off the
       chains and a listed gate may drive logic. The spare figures are given
       less the list.
     - ``make eco-netlist-checks``; ``spare-list-fault`` with a used gate,
       then the flop, left off the list.
   * - 35
     - No digest of release 1.1's database was recorded, the models allow
       small differences, and the flow defaults to 8 threads, so a rebuilt
       start with other wires could pass as release 1.1's.
     - Serious
     - The start is built at 12 threads from an empty ``build/`` and
       checked by ``make eco-start`` against the digests of a clean build of
       1f502c8 and the views committed in ``handoff/``.
     - ``make eco-start`` and its fault case ``eco-start-fault``;
       ``runs/route-twelfth.rst``.
   * - 36
     - Detailed routing on the routed database moves neighbouring nets and
       clock trunks, and ``[frozen]`` holding only M8 and M9 would let moved
       wires pass. The thin FF hold path sits in the register file beside
       the patched read terms.
     - Serious
     - The patched nets are routed in a scratch session with every other net
       held as routing obstructions and copied into the database, and the
       router's checker must find no violation on them. Held as special
       wiring, the other nets let 14 corner-spacing pairs through to
       sign-off. ``[frozen]`` holds M1 to M9 with the 60 patched nets
       excepted.
     - ``frozen``, ``routing`` and ``drc`` in the ECO's sign-off
       (``runs/signoff-eleventh.rst``, ``nets_rerouted`` 60); hold at FF on
       that path after the patch.
   * - 37
     - Editing ``rtl/`` in place stops ``make`` from rebuilding release
       1.1's database, and keeping it as it is makes the TAP view carry
       IDCODE 0x14B50001 and the ``rtl`` check fail on the new bits.
     - Serious
     - The RTL and test changes are ``eco/release-1.2.patch``, applied to a
       copy whose synthesis, design description, bench and TAP view
       generator serve the ECO's sign-off and netlist checks.
     - ``equiv``, ``rtl`` and ``gatesim`` in the ECO's sign-off;
       ``mbist-netlist`` with the copy's TAP view.
   * - 38
     - A difference of two syntheses renames every gate, and the layout's
       netlist differs from synthesis by scan, hold, leaf and port buffers
       and threshold swaps, so "the difference of the netlists" is no
       defined patch.
     - Moderate
     - The patch comes from the fan-in cones of the changed registers,
       evaluated as functions on the layout's own nets, with ``equiv`` as
       its proof. The slack at each patched endpoint is read on the start
       before its term is placed.
     - ``equiv``; ``make metal-eco-timing`` and
       ``runs/metal-eco-second.rst``.
   * - 39
     - The start check's rule named the abstract and the SS model as its
       only prerequisites. In the working checkout every view had been built
       before, but in a fresh clone's empty ``build/`` make built those two
       alone, and the check found the FF and early models missing and
       stopped the release run after the base's GDS.
     - Moderate
     - All four release 1.1 models are prerequisites of ``make eco-start``.
     - ``runs/release-1.2.rst``: the start check passes in the release's
       fresh clone, every model byte-equal to ``handoff/``.

Port defects of release 1.2
---------------------------

Simulation of release 1.2 at its ports found the defects in rows 40 to 43,
and the bench's commit figure left out the marks of row 40 (row 44). The
mends change the admission of the mark path, so the mended design was read
again for cases that break it, and rows 45 onwards give those cases.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by

   * - 40
     - While another post waits, the own-page mark of a post that leaves at
       edge L is looked up again in lane 0, waits for the lane's lookup and
       admission and reaches its SRAM at L + 10, past the 8-cycle bound.
     - Serious
     - The tracker registers the own page at L + 1 and it takes its bank's
       reservation without asking, so the bank has it at L + 4. Taps reserve
       only while the bank's work count is at most 3, and posts leave at
       least three edges apart, which leaves the own-page mark its deadline
       behind one harvest request (:doc:`mark_path`, Reservation rule).
     - ``post_bound`` own-page cases 0 to 5 (L + 10 to L + 14 on release
       1.2's RTL); the extra bench ``tests/admission_stress_tb.sv``;
       ``runs/admission-probe.rst``; pipeline model, variants 8 and 9.
   * - 41
     - Each own-page mark enters lane 0 between admissions and drops tap 0's
       held lookup, so tap 0 waits as long as posts keep coming (1,123 edges
       over 3,000 with one post every 5.3 edges, while taps 1 to 3 took 579
       beats each).
     - Serious
     - Own-page marks no longer pass through the lane's lookup. A lane that
       asks for six cycles becomes urgent, and the first urgent lane in
       round-robin order keeps its banks from the others until it is
       granted. Posts are accepted at least four edges apart. The interface
       states the wait bound: 96 cycles while a post waits.
     - ``post_bound`` admission stress and the admission-wait check in every
       run; the extra bench; ``runs/admission-probe.rst``.
   * - 42
     - A reset pulse that ends between two edges leaves the raw reset high
       again at the next edge, while the synchronized reset still clears the
       logic there, so that edge completes a transfer on a ready or valid
       that the raw reset alone gates (``ring_out``, ``wtap``, the AXI4-Lite
       responses).
     - Serious
     - Each gated ready and valid also takes the last stage of its domain's
       reset synchronizer, which the pulse clears and which rises only when
       the logic leaves reset.
     - ``resets``: the four sweeps of reset pulses with the clocks stopped
       and running.
   * - 43
     - A core reset clears the MBIST status fields at once, while the TAP
       still sees DONE 1 through its synchronizer for two ``tck`` edges, so
       a capture reads DONE 1 with the fields cleared, and a failing run
       reads as a pass.
     - Moderate
     - A core reset clears only DONE and BUSY. The fields are cleared when a
       run starts and are masked by the TAP while DONE is 0.
     - ``mbist``: eight captures with a core reset pulse in the two ``tck``
       periods before Capture-DR.
   * - 44
     - The bench entered every own-page mark with no bound, so the figure
       ``mark_commit_cycles_max`` and the 8-cycle check left out the marks
       of row 40.
     - Moderate
     - Own-page marks issued while another post waits are held to the bound
       and counted in the figure.
     - ``post_bound`` and the random runs; ``signoff`` ``goals``.
   * - 45
     - Posts of other functions with nothing pending, accepted every four
       edges, each go first when ready and block the two send cycles before
       them, so an older post that is ready waits as long as they keep
       coming (1,492 cycles past its last condition, with
       ``ring_out_ready`` high).
     - Serious
     - No post is accepted while a ready post waits to be sent, unless the
       sink refused the last post offered.
     - ``post_bound``: a post held by earlier marks while posts of other
       functions are presented back to back (389 edges late with the tracker
       before the fix), the ring input hold case, and every post that waits
       beside others held to the table's figure plus the moves of the Pass
       time section.
   * - 46
     - With posts accepted four edges apart and a 4-cycle pass, a post is
       often accepted at the edge L at which the previous post of its
       function leaves. The tracker sees that departure one edge late, so
       the new post, with nothing pending, becomes active at L + 1 and
       leaves at P + 5.
     - Moderate
     - A post becomes active once the earlier post of its function is in the
       ring output register, and that post's own-page mark keeps its own
       epoch. The next post is held for the three cycles before the pending
       report shows that mark.
     - ``post_bound``: posts of functions 3, 7, 11 and 15 accepted at the
       edge at which the previous post of their function leaves, with its own
       page outside the window, held to P + 4 (P + 5 with the tracker before
       the fix).

