Protocol models
===============

The ordering of marks, ring posts and harvests is checked by two Murphi
models before the bank and the commit tracker are written. The message model
(``model/messages.m``) follows the messages between the taps, the commit
tracker, the harvest controller, the quiesce controller, the stream arbiter and
the queue front end. The pipeline model (``model/pipeline.m``) follows one bank
and its coalescing buffer cycle by cycle, with the lanes that feed it, slot
reservation, epochs and the harvest generation. Neither model found a fault in
the rules of :doc:`pipeline` and :doc:`interface`. Each naive rule that the
design reviews found faulty is kept in the same model behind a switch, and
every one of them is caught.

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
within the limit. The models are not run in CI, and the figures of the last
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
cycles, the bitmap words, the epoch of function 0, the generation bit, the
registered pipeline report, the commit tracker for one post, and the harvest
controller. Only the stall at the crossbar and at a full buffer, the bypass of
a new insert into an idle port, and the merges into pending, reading and
writing entries are modelled, since these are the ones :doc:`pipeline`
states.

A beat held in admission mode is looked up while the front end drains and
asks for its reservation once the drain is over. When it is granted, it is
accepted at the next edge and enters its lane at the crossbar stage, because
its insert comes from the held lookup, as in the ingress lanes of
:doc:`mark_path`. Beats, posts and harvest starts arrive between edges, and a
data mover can present a new beat in the cycle after its last handshake.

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
   * - Marks
     - 4 per run, then the model starts over
   * - Posts
     - 1 per run, of function 0, ``ring_out_ready`` held high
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
     - A mark accepted at or after the edge that accepts a post is committed at most 8 cycles after acceptance (a saturating age counter)
   * - Bank order bound
     - An entry is written at most ``2 * (COALESCE_DEPTH + 1)`` cycles after it enters the buffer
   * - No stall after admission
     - A reserved mark accepted while a post waits never stalls at the crossbar or at the buffer
   * - Earlier marks committed
     - The post leaves only after every mark of its function accepted up to its acceptance edge is committed
   * - 4-cycle post
     - A post accepted with no earlier mark pending leaves within 4 cycles
   * - Returned by the harvest
     - Every mark accepted before the harvest start is returned by that harvest
   * - Deadlock
     - No reached state is stuttering (every edge leaves it unchanged) while work remains

Left out: the post's own-page mark (the message model covers its ordering), a
second post, beats with two inserts (their second insert always goes to the
next bank), lanes busy with other banks, the window lookup, and resets.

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
2. A bank grants a reservation at edge G when the port cycles of work ahead,
   counted from the next edge, are at most 7: one for a slot in its write
   cycle, two for every other item in its queue and two for every insert in
   flight to it (bank input register and lanes). Two more are kept for one
   harvest request that can enter ahead of the insert. The beat is accepted
   at G + 1, its insert reaches the bank input register at G + 2, and it must
   be written by G + 9. Merges are not credited. At this size the work ahead
   at a grant is never above 5, so the limit never refuses one. The same
   model with no check, or with a limit of 5, reaches the same states and
   passes, so the model does not test the limit. Note that 5 is what the path
   itself leaves when a harvest request enters ahead (a read by G + 8), so a
   bank that reached 7 would miss the deadline. The bank's own bound is
   derived in the reservation rule of :doc:`mark_path`.
3. The grant does not check for a free buffer place. At 2 words and depth 2
   a place is never short, so the model cannot say whether a deeper or wider
   bank needs that check. The bank RTL should assert that a reserved insert
   never stalls.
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
    goes to lane 0's head register directly, and the taps' reservation limit,
    the spacing of departures and the urgent-lane rule of :doc:`mark_path`
    keep both its bound and the taps' waits. The pipeline model does not
    cover this. The bench's ``post_bound`` run holds these marks to the bound
    and measures the taps' waits under posts.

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
     - Bank order bound

Variant 5 is caught only because a reserved insert reaches the bank two edges
after its grant. When the lookup starts after the drain and the granted beat
passes through all three lane stages, every stream entry is written before the
first reserved insert arrives, and the same variant passes (21,867,245
states). A grant that does not count the work ahead at all is not caught, as
reading 2 explains, so it has no switch.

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

Reserved mark behind an older entry (pipeline 5)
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

Results
-------

The last runs of ``make model`` and ``make model-naive`` used 3 threads
(``MODEL_THREADS=3``). A caught variant stops at its first error, so its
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
     - 33
   * - pipeline 0
     - No error
     - 19,604,085
     - 34,927,272
     - 150
   * - messages 1
     - Caught
     - 96
     - 126
     - 0
   * - messages 2
     - Caught
     - 1,595
     - 3,940
     - 0
   * - messages 3
     - Caught
     - 79,857
     - 261,738
     - 1
   * - messages 4
     - Caught
     - 1,007
     - 2,074
     - 0
   * - messages 5
     - Caught
     - 1,159
     - 2,701
     - 0
   * - messages 6
     - Caught
     - 15,706
     - 54,334
     - 0
   * - messages 7
     - Caught
     - 1,692,152
     - 8,621,084
     - 88
   * - pipeline 1
     - Caught
     - 115,638
     - 160,129
     - 1
   * - pipeline 2
     - Caught
     - 1,709,748
     - 2,283,137
     - 9
   * - pipeline 3
     - Caught
     - 960,787
     - 1,387,456
     - 5
   * - pipeline 4
     - Caught
     - 429,918
     - 638,972
     - 2
   * - pipeline 5
     - Caught
     - 13,202,676
     - 22,645,610
     - 103

Neither model had to be cut to stay within the limit. ``make model`` took
3 minutes 12 seconds in all, compiling included.
