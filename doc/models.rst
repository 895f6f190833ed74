Protocol models
===============

The ordering of marks, ring posts and harvests is checked by two Murphi
models before the bank and the commit tracker are written. The message model
(``model/messages.m``) follows the messages between the taps, the commit
tracker, the harvest controller, the quiesce controller, the stream arbiter and
the queue front end. The pipeline model (``model/pipeline.m``) follows one bank
and its coalescing buffer cycle by cycle, with the lanes that feed it, slot
reservation, epochs, the harvest generation, and two ring posts with their
own-page marks. Neither model found a fault in the rules of :doc:`pipeline`
and :doc:`interface`. Each naive rule that the design reviews found faulty,
and each rule of the own-page mark's path, is kept in the same model behind a
switch. Three of the pipeline model's variants are not caught at its size, as
`Naive variants and bench cases`_ explains.

Running the models
------------------

Install the checker with ``apt-get install rumur``, then run from the
repository root::

   make model          # both models with the adopted rules
   make model-naive    # every naive variant, each must be caught

Each run turns the model into C with ``rumur --threads 4``, compiles it with
``gcc -O2 -mcx16`` and runs the verifier under a limit of 300 seconds. The
sources, verifiers and logs are written to ``build/model/``, one set per model
and variant (``messages_v0.log``, ``pipeline_v3.log`` and so on). You can set
another thread count with ``MODEL_THREADS`` and another folder with
``MODEL_OUT``. A target fails when a model with the adopted rules reports an
error, when a naive variant is not caught, or when a run does not finish
within the limit. ``make model-naive`` runs every variant and then lists the
ones that were not caught. The models are not run in CI, and the figures of the last
runs are in `Results`_.

Message model
-------------

Marks, commits, posts, harvests and quiesces are atomic steps that may happen
in any order the protocol allows. A mark is accepted with its function's
epoch and the current generation, is written to its bank at some later step,
and stays set until a harvest returns it. Marks of different banks commit in
any order, so the model lets any mark in flight commit next. A message that
arrives in a state that does not expect it (a stream grant with no request, a
``cev_hold`` edge the front end did not expect) is an error.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Functions
     - 2
   * - Tap marks in flight or set
     - 2, each reused once a harvest has returned it
   * - Posts
     - 3 per run: two of function 0, one of function 1, each with its own-page mark
   * - Bitmap pages
     - 1
   * - Command events in flight
     - 2 (ISSUE and HOLD_ACK)
   * - Quiesce
     - one function, repeated

The checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Property
   * - One stream owner
     - ownership
     - A harvest and a snapshot never stream at the same time
   * - Returned by the harvest
     - data
     - Every mark accepted before a harvest start is returned by that harvest
   * - Own page covered
     - data
     - No harvest returns a post's own-page bit before the post has left
   * - Earlier marks committed
     - order
     - A post leaves only after every earlier mark of its function and the own-page mark of every earlier post of its function are committed
   * - Posts in order
     - order
     - Posts of one function leave in the order they were accepted
   * - Snapshot boundary
     - order
     - No ISSUE of the held function is applied after the snapshot started
   * - Every post can leave, every quiesce can finish
     - deadlock
     - From every reached state a state with no waiting post, and one with no quiesce, can be reached (Rumur ``liveness``), and no state is stuck

Left out: a second bitmap page (two pages took over 5 minutes with the
liveness checks, and a harvest over one page already races every mark),
windows and overflow, the COMPLETE and QUEUE events, the snapshot contents,
resets, and the latencies, which belong to the pipeline model.

Pipeline model
--------------

One model step is one edge of ``clk_core``. The model holds two taps with
their admission state and ready registers, their three-stage lanes (lookup,
split, crossbar), the round-robin crossbar into one bank with same-word
merging, the bank input register, the bank's queue of entries and harvest
requests in order of arrival, its single SRAM port working in read and write
cycles, the bitmap words, the bank's work count and reservation flag, the
epochs of both functions, the generation bit, the registered pipeline report,
the commit tracker with two posts, the ring output register, the own-page
mark's path to lane 0, and the harvest controller. The stalls and bypasses
that :doc:`pipeline` and :doc:`mark_path` state are modelled, and no others.
These are the stall at the crossbar and at a full buffer, the bypass of a new
insert into an idle port, the merges into pending, reading and writing
entries, the admission arbiter's holds around a departure, and the ring
path's holds on sending and accepting posts.

A beat held in admission mode is looked up while the front end drains and
asks for its reservation once the drain is over. The bank's work count c
follows the reservation rule of :doc:`mark_path`, and the grant at edge R
uses the flag registered at R - 1 (c at most 3 and no reservation registered
at R - 1). A granted beat is accepted at R + 1 and enters its lane at the
crossbar stage, because its insert comes from the held lookup. Beats, posts
and harvest starts arrive between edges, and a data mover can present a new
beat in the cycle after its last handshake.

A post that leaves at edge L issues its own-page mark at L. The mark is in
the tracker's register at L + 1, takes the bank's reservation without asking
at L + 2, enters lane 0's head register at L + 3 and the bank input register
at L + 4. No tap is granted at L + 1, and at L + 2 the own page's bank, which
is the model's only bank, takes no other reservation. Posts are accepted at
least four edges apart and leave at least three edges apart. The youngest
ready post is sent first, no post is sent in the two edges before a post
accepted with nothing of its function ahead of it is first ready, and
``ring_in_ready`` stays low while a post is ready unless the sink refused the
last post offered. A post becomes active, and flips its function's epoch,
when it is accepted with no earlier post of its function waiting, or at the
edge after that post is loaded into the output register.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Taps
     - 2
   * - Bank words
     - 2 (bitmap words 0 and 8 of bank 0)
   * - ``COALESCE_DEPTH``
     - 2
   * - Functions
     - 2, each beat one page
   * - Tap marks
     - 3 per run, then the model starts over
   * - Posts
     - 2 per run. Post 0 is of function 0, and post 1, of either function,
       is presented while post 0 waits. Every own page is in bitmap word 8.
   * - ``ring_out_ready``
     - High, except for one cycle per run in which the sink holds a post
   * - Harvest
     - 1 per run, requesting the bank's two words 8 cycles apart

The checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Property
   * - No mark lost
     - Every mark that was written is still set in its word or was returned by a harvest
   * - 8-cycle bound
     - A mark accepted at or after the edge that accepts a post, and the own-page mark of a post that leaves while another post waits, is committed at most 8 cycles after acceptance (a saturating age counter)
   * - Bank order bound
     - An entry is written at most ``2 * (COALESCE_DEPTH + 1)`` cycles after it enters the buffer
   * - No stall after admission
     - A reserved mark with the bound never stalls at the crossbar or at the buffer
   * - Lane head free
     - A granted beat or an own-page mark never finds its lane's head register taken
   * - Earlier marks committed
     - A post leaves only after every mark of its function accepted up to its acceptance edge, and the own-page mark of every earlier post of its function, is committed
   * - Posts in order
     - Posts of one function leave in the order they were accepted
   * - 4-cycle post
     - A post accepted with no earlier mark pending and no earlier post of its function waiting leaves within 4 cycles, in runs in which ``ring_out_ready`` stays high
   * - Returned by the harvest
     - Every mark accepted before the harvest start is returned by that harvest
   * - Deadlock
     - No reached state is stuttering (every edge leaves it unchanged) while work remains

The own-page mark of a post that leaves while the other post waits is
written at L + 8 at the latest, and the model reaches L + 8. In that run the
sink holds post 0 for one cycle, post 1 is accepted at L, a tap beat is
granted at L, and a harvest request enters the bank behind the tap's insert
and ahead of the own-page mark, so the bound has no cycle to spare.

Left out: a third post and the taps' wait bound with the urgent-lane rule,
which need many posts, own pages outside the window or in bitmap word 0,
more than one cycle of ``ring_out_ready`` low, the tracker's second report
stage, the buffer-place half of the reservation flag, beats with two inserts
(their second insert always goes to the next bank), lanes busy with other
banks, the window lookup, and resets. The model reads its report one stage
earlier than the tracker, so the tracker's three-cycle hold on the next post
of a function after a departure is one edge here, and the departure spacing
already covers it.

Decisions the specification left open
-------------------------------------

The models take the following readings. The bank and commit tracker must
follow them, and :doc:`pipeline` should state them.

1. The 8-cycle bound applies to marks accepted at or after the edge that
   accepts the post. A beat can still be accepted through a registered
   ``wtap_ready`` in the cycle after ``ring_in_valid`` rises. It is a
   stream-mode mark, drained to its bank before ``ring_in_ready`` rises, and
   carries no bound. :doc:`interface` says "accepted in admission mode",
   which includes the cycles while a post is only presented.
2. A tap's reservation is granted at edge R from the flag that the bank
   registered at R - 1, with its work count c at most 3, as the reservation
   rule of :doc:`mark_path` derives. The beat is accepted at R + 1, its insert
   reaches the bank input register at R + 2, and it must be written by R + 9.
   At this size c is never above 6 when a tap could be granted, and the real
   work behind it is less than c, since merges and idle port cycles are not
   credited. The model with a limit of 6, 8 or 12 reaches the same
   13,259,298 states and passes, so it does not test the limit. The limit rests on the derivation
   and on the bench's admission stress.
3. The model's grant does not check for a free buffer place, which the
   bank's flag adds. At 2 words and depth 2 a place is never short, so the
   model cannot say whether a deeper or wider bank needs that check. The bank
   RTL asserts that no insert is allocated into a full buffer.
4. When the last post leaves, a beat granted in the last admission cycle can
   be accepted at the same edge as a stream-mode beat, and its insert may then
   stall at the crossbar. This is allowed, because no post waits for it.
5. An insert and a harvest request that reach the bank in the same cycle are
   ordered insert first.
6. A slot starts in any cycle in which the port is free, with no fixed phase.
   A buffer place is freed at the edge that writes its entry and can be
   refilled at that edge.
7. A harvest read takes over only the entries behind it, since entries ahead
   of it are written first. An insert that arrives in the harvest's read
   cycle finds no entry to merge into and becomes a new entry.
8. The report registered at edge n holds what the stages held during cycle n.
   A post accepted at edge P therefore first looks at the report registered
   at P + 1, raises ``ring_out_valid`` at P + 2 and leaves at P + 3.
9. ``cev_ready`` stays high while a quiesce waits for HOLD_ACK. Dropping it at
   the ``cev_hold`` rise stops HOLD_ACK from being applied (message variant 7).
10. The own-page mark enters lane 0 while later posts may wait, so it needs a
    reservation like a tap beat, but it is accepted when its post leaves and
    can't wait for one. It takes its bank's reservation without asking and
    goes to lane 0's head register directly. The pipeline model checks it
    against L + 8 and reaches L + 8. It shows that no tap may be granted at
    the two edges after a departure (variant 9) and that a mark that asks like
    a tap beat misses the bound (variant 8), but it does not tell the work
    limit of 3 from 6 or departures three edges apart from two (variants 6
    and 7). The taps' waits and the urgent-lane rule are left to the bench's
    ``post_bound`` run and admission stress.

Naive variants and bench cases
------------------------------

Each variant is the same model with ``VARIANT`` set. ``make model-naive`` runs
them all and fails if one is not caught. The table gives the check that
catches each one.

.. list-table::
   :header-rows: 1

   * - Model, variant
     - Naive rule
     - Caught by
   * - messages 1
     - A post flips its epoch at acceptance, behind an earlier post (review row 3)
     - Posts in order
   * - messages 2
     - A harvest reads without draining the old generation (review row 4)
     - Returned by the harvest
   * - messages 3
     - The own-page mark is issued when the post is accepted
     - Own page covered
   * - messages 4
     - The own-page mark is stamped with the epoch after the next post's flip
     - Earlier marks committed
   * - messages 5
     - The snapshot boundary is taken at the ``cev_hold`` rise, without HOLD_ACK
     - Snapshot boundary
   * - messages 6
     - Harvest and snapshot stream without the arbiter
     - One stream owner
   * - messages 7
     - ``cev_ready`` falls when ``cev_hold`` rises
     - Every quiesce can finish (deadlock)
   * - pipeline 1
     - Taps stay in stream mode while a post waits (review row 1)
     - 8-cycle bound
   * - pipeline 2
     - As 1, and the crossbar refuses a mark that can no longer meet the bound (review row 2)
     - Deadlock
   * - pipeline 3
     - Admission mode starts when the post is accepted, with no drain
     - 8-cycle bound
   * - pipeline 4
     - A harvest read goes between an entry's read and write (review row 6)
     - No mark lost
   * - pipeline 5
     - The bank serves reserved entries ahead of older entries and harvest requests (review row 13)
     - Not caught
   * - pipeline 6
     - Taps reserve while the work count is at most 6
     - Not caught
   * - pipeline 7
     - Posts leave two edges apart
     - Not caught
   * - pipeline 8
     - The own-page mark is looked up in lane 0 and asks for its reservation like a tap beat (review row 40)
     - 8-cycle bound
   * - pipeline 9
     - Taps are granted at the two edges after a post leaves
     - Lane head free

Variants 1 and 2 issue no own-page marks, since lane 0 has a free head
register for them only in admission mode.

Variant 5 needs reserved inserts to reach the bank while older entries wait.
A reserved insert reaches the bank input register four edges after the last
stream insert, and a tap is granted only while the work count is at most 3,
so at this size every older entry is written or started before a reserved
insert could pass it. The same variant is caught by the bank order bound,
with four tap marks, when the reserved insert comes one edge earlier and the
limit is 12. The bench case below stays.

Variant 6 is not caught for the reason given in reading 2: the model never
holds enough work behind a tap's request for the limit to decide.

Variant 7 is not caught because the spacing protects the taps' waits and a
margin, not the bound. With two posts, the second own-page mark has no bound,
since no post waits when it is issued. By the reservation rule, the second of
two own-page marks issued two edges apart still has c + h at most 5 and meets
its deadline with no cycle to spare, so a third post would not catch the
variant either. The variant keeps the model's one-edge hold on the next post
of a function, which the spacing otherwise covers.

Each counterexample, written as a bench case, follows. Cycle numbers are
``clk_core`` edges from the first event. Function 0 has a window that maps
guest page p to bit index p, so bit index 0 is bank 0 word 0 (bitmap word 0)
and bit index 512 is bank 0 word 1 (bitmap word 8).

Two posts of one function (messages 1)
   Write one page of function 0 and let it commit. Present post A of
   function 0, then post B of function 0 at once after A is accepted, with
   ``ring_out_ready`` high. Expected: A leaves before B, and B leaves only
   after A.

Harvest under continuous marks (messages 2)
   Write page 0 of function 1 at edge 0, and write START to ``HARV_CTRL``
   (``HARV_BASE`` 0, ``HARV_COUNT`` 1) so that it is accepted at edge 1,
   before the mark can be written. Expected: the harvest returns bit 0.
   Repeat with a mark every cycle from before the START to after the B
   response: every mark accepted before the START is in the stream.

Own page of a post and a harvest (messages 3)
   Present a post of function 0 whose ring entry is in page 0 while another
   mark of function 0 is pending, and start a harvest of word 0 while the post
   waits. Expected: bit 0 is not returned by that harvest. It is set after the
   post leaves and returned by the next harvest.

Own page and the next post (messages 4)
   Present posts A and B of function 0 back to back, with no other mark
   pending, and hold ``ring_out_ready`` high. Expected: B leaves only after
   A's own-page bit is written (visible through the SRAM write report of the
   bench).

Hold and a late ISSUE (messages 5)
   Send an ISSUE of function 0 on ``cev_`` in the same cycle as the
   ``QUIESCE_CTRL`` write with START for function 0 is accepted, and send
   HOLD_ACK only some cycles after ``cev_hold[0]`` rises. Expected: the
   snapshot contains that ISSUE's inflight record and starts only after the
   HOLD_ACK is accepted.

Harvest and snapshot together (messages 6)
   Start a harvest and, in the same register cycle, complete a quiesce so that
   both are ready to stream. Expected: the harvest streams to its ``tlast``
   beat first, then the snapshot.

Hold without HOLD_ACK stall (messages 7)
   Start a quiesce and send HOLD_ACK with ``cev_valid`` as soon as
   ``cev_hold`` rises. Expected: ``cev_ready`` accepts the HOLD_ACK and the
   snapshot follows.

Two taps into one bank behind a harvest (pipeline 1)
   Start a harvest of words 0 to 15 at edge 0. Present a post of function 0
   at edge 1 with ``ring_out_ready`` high. Once the post has been accepted,
   present marks of function 0 on taps 0 and 1 in the same cycle, for bit
   indices 0 and 512, timed so that the harvest's read of bitmap word 8
   reaches bank 0 between them. Expected: both marks are written at most 8
   cycles after their acceptance (``mark_commit_cycles_max`` at most 8), with
   the harvest read of word 8 either before the mark or returning it.

Accepted mark held back (pipeline 2)
   Same traffic as the previous case, with marks of function 0 on taps 0 and
   1 to bit indices 0 and 512 every cycle while the post waits. Expected: the
   post leaves, and no tap's ready stays low for more than 32 cycles while its
   beat is valid.

Registered ready at the post (pipeline 3)
   With a harvest running, keep both taps busy with marks of function 0 to
   bit indices 0 and 512, and present a post of function 0. Expected: no beat
   is accepted between ``ring_in_valid`` rising and the first ready raised by
   admission except through a ready that was already high, every mark
   accepted from the post's acceptance on is written within 8 cycles, and the
   post leaves after every mark accepted up to its acceptance is written.

Harvest against a mark's write (pipeline 4)
   Write bit index 512 so that its SRAM read happens in the cycle before the
   harvest's read of bitmap word 8 reaches bank 0 (harvest of words 0 to 15
   started under continuous marks to bit index 512). Expected: bit 512 is in
   the stream of this harvest or set in word 8 after it, never in neither.

Reserved mark behind an older entry (pipeline 5, four tap marks)
   Start a harvest of words 0 to 15 with no mark pending. After its read of
   bitmap word 0, mark bit index 0 of function 1 on tap 0 and bit index 512
   of function 0 on tap 1 in the same cycle. Two cycles later present a mark
   of bit index 0 of function 0 on tap 0 and, in the same cycle, a post of
   function 0, so that the mark is still accepted through the registered
   ready. Then hold a beat of function 0 for bit index 512 on tap 0. The
   harvest's request for bitmap word 8 must reach bank 0 after the first mark
   of bit 512 and before the second mark of bit 0, and the held beat is
   granted as the drain ends. Expected: the second mark of bit 0 is written
   before the reserved mark of bit 512 and within
   ``2 * (COALESCE_DEPTH + 1)`` cycles of entering the bank. Repeat with all
   four taps sending marks of function 0 to bank 0 while the post waits and a
   harvest runs, which must complete.

Own-page mark behind a tap beat (pipeline 8)
   Accept post A of function 0 with its ring entry in bitmap word 8, then
   post B of function 0, and hold ``ring_out_ready`` low for one cycle while
   A is offered, so that A leaves at L with B waiting. Present a beat of
   function 0 for bit index 0 on tap 0 at L. Expected: A's own-page bit is
   written by L + 8, and B leaves after it.

Grant after a departure (pipeline 9)
   Let a post of function 0 leave at L with its own page in bank 0 and hold
   a beat for bank 0 on tap 0 from L - 2. Expected: tap 0 is not granted at
   L + 1 or L + 2 (``wtap_ready[0]`` stays low at L + 1 and L + 2), and the
   own-page mark and the beat are both written.

Results
-------

The last runs of ``make model`` and ``make model-naive`` used 4 threads
(``MODEL_THREADS=4``). A caught variant stops at its first error, so its
counts are those explored up to then and change from run to run, because the
threads search in parallel.

.. list-table::
   :header-rows: 1

   * - Model, variant
     - Result
     - States
     - Rules fired
     - Time (s)
   * - messages 0
     - No error
     - 2,372,112
     - 12,693,660
     - 23
   * - pipeline 0
     - No error
     - 12,938,514
     - 21,076,081
     - 70
   * - messages 1
     - Caught
     - 183
     - 314
     - 0
   * - messages 2
     - Caught
     - 11,118
     - 37,475
     - 0
   * - messages 3
     - Caught
     - 41,291
     - 159,071
     - 0
   * - messages 4
     - Caught
     - 1,174
     - 2,528
     - 0
   * - messages 5
     - Caught
     - 15,030
     - 48,656
     - 0
   * - messages 6
     - Caught
     - 3,427
     - 9,116
     - 0
   * - messages 7
     - Caught
     - 1,692,152
     - 8,621,084
     - 71
   * - pipeline 1
     - Caught
     - 1,417,766
     - 2,149,256
     - 5
   * - pipeline 2
     - Caught
     - 5,378,641
     - 7,739,022
     - 18
   * - pipeline 3
     - Caught
     - 1,029,403
     - 1,496,308
     - 4
   * - pipeline 4
     - Caught
     - 14,492
     - 20,736
     - 1
   * - pipeline 5
     - Not caught
     - 12,938,514
     - 21,076,081
     - 64
   * - pipeline 6
     - Not caught
     - 13,259,298
     - 21,490,982
     - 76
   * - pipeline 7
     - Not caught
     - 12,937,156
     - 21,074,847
     - 72
   * - pipeline 8
     - Caught
     - 15,994
     - 22,241
     - 1
   * - pipeline 9
     - Caught
     - 25,077
     - 34,072
     - 0

The pipeline model is cut to three tap marks, one cycle of ``ring_out_ready``
low, post 1 presented only while post 0 waits and own pages in one word, so
that each run stays well within the limit. ``make model`` took 1 minute 46 seconds in all, and
``make model-naive`` 6 minutes 37 seconds, compiling included.
