Mark path
=========

The mark path (``kp_mark_path``, instance ``u_mark``) turns tap beats into
bitmap marks, writes them into the eight bitmap banks, holds ring posts until
their earlier marks are committed and reads the bitmap for harvest. It follows
the stage, bank, epoch and admission rules of :doc:`pipeline` and the readings
listed in :doc:`models`. Every register uses a synchronous reset or none, and
every register path is planned to fit one 1 ns cycle at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Unit
     - Instance
     - Placement
   * - Tap ingress lanes (``kp_ingress``)
     - ``u_ingress[0..3].u_lane``
     - South band, under the tap pins
   * - Admission arbiter (``kp_admit``)
     - ``u_admit``
     - South band
   * - Crossbar (``kp_crossbar``)
     - ``u_xbar``
     - South band and bank channels
   * - Bitmap banks (``kp_bank``)
     - ``u_bank[0..7]``, SRAM wrapper ``u_ram``
     - Bank row and middle band
   * - Commit tracker and ring path (``kp_commit_tracker``)
     - ``u_commit``
     - North-west, under the ``ring_`` pins
   * - Harvest controller (``kp_harvest``)
     - ``u_harvest``
     - East band

Ingress lanes
-------------

Each lane registers its tap every cycle (address, length, function, valid),
together with a copy of the epoch vector and the harvest generation. A beat
accepted at edge 0 is looked up in cycle 1: the window of its function is
selected through a one-hot AND-OR, and the base page is subtracted from the
first page in its low 20 bits only. The high 32 bits are compared with the
base page, and with it plus and minus one, which is enough to tell whether the
distance lies in the window and keeps the subtraction short. Each of these
compares is registered as two 16-bit halves, which cycle 2 combines. In cycle
2 the lane checks the one to three pages against the page count, forms the
bit index (offset plus distance, modulo 2\ :sup:`17`) and folds the pages
into at most two inserts, in consecutive words and therefore in consecutive
banks. The distance is compared with the page count once, and the distance
plus one and plus two are tested for equality with the count without a carry
chain. A beat with no page in its window reaches no bank, but its pages are
still counted in ``drop_inc`` and ``overflow_set``.

In stream mode the split beat enters a five-entry lane FIFO. Its head is a
register offered to the crossbar, and the other four entries are a buffer
addressed by a read pointer and a write pointer. A beat that finds the head
free goes straight into it. When the crossbar grants one insert of the head,
the lane clears that insert's need flag, and when no insert is left the head
loads the oldest buffer entry and the read pointer moves. Entries never
shift, so a grant steers the head register and the pointers only. The tap
ready is a flop, raised for the next edge when

   FIFO entries + lookup beat + tap-register beat + (ready now) + 1 <= 5

so that every beat already accepted has a FIFO place even if the crossbar
grants nothing for three cycles. Back-to-back beats to one word never fill
the FIFO, because the bank merges them without a slot.

The stream readies fall one edge after ``ring_in_valid`` is first sampled
(the commit tracker's boundary register feeds every lane). A beat can
therefore still be accepted in stream mode at that edge and the next, as
:doc:`interface` allows.

In admission mode the lane keeps looking up the beat that its tap holds and
registers the split result in a held register. Once the same beat has been
in the tap register for three edges, the held register is valid and the lane
asks the admission arbiter for a reservation. A grant in cycle R freezes the
held register and raises the tap ready at edge R. The beat is accepted at
A = R + 1. At edge A the held inserts are loaded into the head register, which
is empty in admission mode, marked as reserved and stamped with the epoch and
generation of edge A, so they reach the crossbar in cycle A + 1. They are
never stalled.

Lane 0 also carries the own-page marks of the posts that leave. The commit
tracker has already looked each one up in the window of its function, and its
bank has already been reserved (see below), so the lane copies the bit index,
function, epoch and generation into a register at the edge after the tracker
presents them and loads a reserved one-bit insert into the head register at
the next edge. The mark does not pass through the lookup or the held register,
so tap 0's lookup goes on undisturbed. Own-page marks occur only in admission
mode, since posts are accepted only there.

Admission arbiter and crossbar
------------------------------

The admission arbiter grants at most one held beat a cycle, round robin over
the lanes. A beat is eligible when every bank that it needs has its
reservation flag set and was not granted in the previous cycle, because the
flag is one cycle old. A beat with no insert is granted without a bank. The
granted banks receive a reservation pulse from a register.

The own-page mark of a post that leaves at edge L reserves its bank without
asking. The tracker presents it from a register at L + 1, the arbiter adds its
bank to the reservation pulses registered at L + 2, and lane 0 loads it into
its head register at L + 3, so it follows the same path from the pulse as a
tap's reserved insert. The bank is known only at L + 1, so no lane is granted
in the cycle after L, and in the cycle after L + 1 neither lane 0 nor a lane
that needs that bank is granted.

A lane that has asked for six cycles without a grant becomes urgent. Only the
first urgent lane in round-robin order, the leader, may be granted a bank that
another urgent lane needs, and the round-robin pointer moves only when the
leader is granted, so the leader keeps its place until it is granted. Every
urgent lane therefore leads after at most three grants to other lanes, and
while it leads only own-page marks and harvest requests add work to its
banks. A lane whose banks no urgent lane needs is granted as before.

This bounds a tap's wait while a post waits (:doc:`interface`, Write taps).
The worst case has all four taps, every own page and a harvest on one bank:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycles
     - Reason
   * - 8
     - Lookup (two cycles) and six cycles of asking
   * - 15
     - The four posts that may wait and the one in the output register leave
       three edges apart. Each departure blocks every grant for one cycle and
       the own page's bank for two more, so the bank has no free cycle
   * - 20
     - Work left in the bank after those departures: at most 9 when the lane
       became urgent (a tap's reservation at the limit of 3, an own-page mark
       and a harvest request, two cycles each), plus 10 for the five own-page
       marks and 4 for two harvest requests, less the 15 cycles of port,
       drained to the limit of 3 at a net two cycles in eight, because later
       posts, accepted four edges apart, bring one own-page mark every four
       cycles and harvest requests come once in eight
   * - 24
     - Up to three leaders ahead of it on the same bank, two port cycles each
       at the same net rate
   * - 4
     - The next cycle in which no post leaves and no own-page mark takes the
       bank
   * - 2
     - Grant to acceptance

The rows sum to 73 cycles. The interface states 96, to leave margin over this
estimate, which rounds every harvest request and own-page mark to whole port
slots. From the first edge of admission mode, the lanes first drain the beats
that they took in stream mode: at most five beats of two inserts a lane, 40
port slots of one bank (80 cycles), plus a harvest request every eight cycles,
about 107 cycles in all, and the ring input then accepts the post within a few
cycles. The interface states 192 cycles from the first edge of admission
mode. The bench's stress phase measures the longest wait
(:doc:`verification`).

The crossbar has one round-robin arbiter per bank. A reserved insert wins
outright, since at most one is dispatched in a cycle. Otherwise the pointer
picks the winner among the lanes that target the bank, and every lane that
targets the winner's word is granted with it. The crossbar takes its inputs
from the lane head registers, which hold the bank of each insert as a one-hot
vector, and it compares the word addresses of every two lanes alongside the
arbitration, so the merge needs only the winner's one-hot. The masks,
(function, epoch) pairs and generations of the granted lanes are ORed into one
insert for the bank input register. A stream insert is offered only while the
bank's room flag is set. Reserved inserts ignore the flag.

Banks
-----

A bank holds its input register, a buffer of ``COALESCE_DEPTH`` entries
(word, mask, pairs, generations) kept in arrival order, a list of waiting
harvest requests, each with the number of buffer entries ahead of it, and a
slot register. A slot starts at any edge at which the port is free: the
chosen work is read at that edge and written at the next, so the bank
completes one word every two cycles. A buffer place is freed at the read
edge, when its entry moves into the slot register.

At a free port the bank starts, in order: the oldest harvest request with no
entry ahead of it, the oldest buffer entry, a new insert from the input
register, a new harvest request. An insert and a harvest request that arrive
together are ordered insert first.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Insert arrives while its word is
     - Result
   * - In the slot's write cycle, mark slot
     - ORed into the write data, committed at that edge
   * - The buffer entry that starts at this edge
     - ORed into the slot register
   * - In a waiting buffer entry
     - ORed into that entry
   * - In a harvest slot, or only in a waiting harvest request
     - New entry, behind the harvest
   * - Nowhere
     - Starts at once if the port is free and nothing waits, else a new entry

When a harvest request starts, it takes over the buffer entry of its word, if
there is one. That entry is always behind the request, because every entry
ahead of it has been written. Its mask goes into the harvest's read data, its
pairs stay reported until the write of zero, and the entry leaves the buffer.
The read data go to the harvest controller at the write edge, straight from
the SRAM output.

The bank registers three flags for its neighbours every cycle:

- ``room_q`` for the crossbar, set when the entries after this edge, plus
  reservations in flight, plus the insert granted in this cycle, minus one
  head entry that is certain to start within two edges, leave a free place;
- ``res_ok_q`` for the admission arbiter (see below);
- ``hroom_q`` for the harvest controller, set when the waiting harvest
  requests plus the one in the input register leave a place.

After the core reset each bank writes zero to its 256 words, one a cycle, and
``init_busy`` holds the taps and the ring input closed until it ends. The mark
path closes them from a register of the banks' flags, so they open one cycle
after the last word is written. The taps and the ring input close one edge
after ``mbist_active`` rises, and a transfer that they accept in the first two
cycles of a run is lost with the rest of the functional state. The banks
finish their work against the collar, which ignores it.

Reservation rule
----------------

A bank keeps a work counter c: after edge e its port is free of all
accounted work from edge e + 1 + c. Every new buffer entry or harvest request
adds two, and each reservation adds the slot of its insert, which can start
two edges after the bank sees the pulse. The counter is an upper bound, because a merge, a take-over or an idle
gap only makes the real port earlier. A bank sets ``res_ok_q`` when

- c is at most 3, and
- buffer entries plus reservations in flight plus one fit in
  ``COALESCE_DEPTH``.

A limit of 3 still lets a bank take a tap's reservation every second cycle,
since each one adds two and the counter falls by one a cycle, so it bounds
the queue ahead of a reserved insert, not the rate. The own-page mark of a
post reserves without checking the flag, and the limit is set for its shorter
path. Both follow from the fixed path of a reserved insert, with R the edge at
which the reservation pulse is registered:

.. list-table::
   :header-rows: 1

   * - Edge
     - Tap beat
     - Own-page mark
   * - R
     - Grant registered, tap ready raised, pulse registered
     - Pulse registered (the post left at R - 2)
   * - R + 1
     - Beat accepted (A)
     - Insert in lane 0's head register
   * - R + 2
     - Insert in the bank input register
     - Insert in the bank input register
   * - R + 3
     - Earliest read
     - Earliest read
   * - R + c + h
     - Latest read, with c registered at edge R - 1 and h two cycles for a
       harvest request that enters after it (h = 0 when one is already in c)
     - The same
   * - Deadline
     - Write by A + 8 = R + 9, read by R + 8
     - Write by R + 6, read by R + 5

A tap is granted only with c at most 3 at edge R - 1, which leaves its read at
most at R + 5. For an own-page mark of a post that left at L = R - 2, no lane
is granted in the cycle after L, so the last tap pulse that counts is
registered at L, from a grant with c at most 3 at L - 1. At edge R - 1 = L + 1
c is then at most 3, or at most 5 when a harvest request is already in it, so
c + h is at most 5. Posts leave at least three edges apart, so an own-page
mark of the same bank follows after three cycles at the earliest, when c has
fallen by three and risen by two, and the sum stays at most 5 while harvest
requests come once in eight cycles. Two own-page marks on consecutive
departures two edges apart would leave no margin for a harvest request.

A harvest request reaches a bank at most once in eight cycles, because the
controller reads one word a cycle in word order, so at most one can enter
between a grant and its insert. Banks are never offered a stream insert in
admission mode, since the lanes drain before ``ring_in_ready`` rises, so
nothing else can pass a reserved insert. The pipeline model delivers the
insert two edges after the grant, as the lanes do, and gives the same
deadline. It leaves out the check for a free buffer place, which the
bank adds so that a reserved insert never meets a full buffer at any depth.

Commit tracker and ring path
----------------------------

The tracker keeps the epoch vector, the flow-control mode of the taps, four
post slots in acceptance order and the second stage of the pending reports.
Every lane and bank registers the (function, epoch) pairs and generations of
the marks it holds, and the tracker registers the OR of those reports and of
its own waiting own-page marks once more, so it always sees one consistent
cut of the pipeline, two cycles old.

The mode moves from STREAM to DRAIN when a post is seen at the ring input,
from DRAIN to ADMIT when every lane reports its stream beats gone into the
banks, and back to STREAM when no post waits or is presented, no own-page
mark is left and no lane is in the middle of an admission.

In ADMIT, ``ring_in_ready`` is raised for one cycle when a post was seen at
the last edge, was not taken there, a slot is free and no post was accepted in
the last three edges. The post is then certain to be accepted at the next
edge (P). Acceptances four edges apart keep the own-page marks of later posts
to one every four cycles, which the bound on a tap's wait needs. At P it takes a slot and, if no
earlier post of its function waits, becomes active and flips its function's
epoch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event for a post with nothing earlier pending
   * - P
     - Post accepted, epoch flipped. Marks accepted up to P carry the old
       epoch
   * - P + 1
     - Lanes and banks register the cut taken after P
   * - P + 2
     - The tracker registers it
   * - P + 3
     - No old-epoch pair reported, ``ring_out_valid`` raised
   * - P + 4
     - Post accepted on ``ring_out`` with ``ring_out_ready`` high

The pipeline model reads its report one stage earlier and lets such a post
leave at P + 3. The second stage is kept here because the reports of the
west banks cross the macro field to reach the tracker.

When several posts are ready, the youngest is sent first, because a post with
nothing pending is ready exactly three cycles after its acceptance and must
not queue behind an older post that its marks held back. While a post is
ready and not yet sent, and the sink took the last post offered,
``ring_in_ready`` stays low, so that freshly accepted posts, which go first,
can't hold an older ready post back for as long as they keep coming. A post is sent only
into an empty ring output register and not in the cycle in which the tracker
sees a post leave, so posts leave at least three edges apart and one bank
gets an own-page mark at most every three cycles. No post is sent while a post
accepted with no earlier post of its function waiting is in its first two
cycles, so that post finds the register empty when it is ready at P + 2.
``ring_out_ready`` steers the valid and data flops directly, so that the sink
never takes a post twice.

A post becomes active, and flips its function's epoch, when it is accepted
with no active post of its function left unsent, or at the edge after the
earlier post of its function is loaded into the ring output register. That
post waits for nothing more, and its own-page mark keeps the epoch of that
post rather than the current one, so the later post still waits for it. The
tracker sees the earlier post leave one edge late, through its boundary
register, and its own-page mark appears in the pending report two edges after
that, so the next post of the function is held from being sent for those
three cycles. A post accepted at the edge at which the earlier post of its
function leaves is therefore active at once and, with nothing pending, leaves
four edges later.

The tracker looks up the own page of the post in the ring output register in
every cycle, in the same two steps as a lane. The window is selected and the
base page subtracted into a register, and the bound check and the bit index
follow in the next cycle. The function is decoded into a one-hot select
register as the post is loaded into the ring output register. The lookup
registered at the edge that accepts the post decides, so the window is sampled
at that edge. At the next edge an own page inside the window turns the slot
into an own-page mark, stamped with the epoch before any flip at that edge,
the current generation and the bit index, and presents it to the admission
arbiter and lane 0 from a register. The tracker reports it for that cycle, and
the slot is free at the next edge, when lane 0 holds the mark and reports it.
``ring_in_ready`` stays low while four posts wait or have own-page marks not
yet handed over. An own
page outside the window frees the slot at that edge and is counted in
``drop_inc`` and ``overflow_set``. The lookup sits in the tracker because lane
0 needs at least five cycles to find a page outside the window, and longer
behind other own-page marks, and the next post of the function would wait that
long.

A post behind an earlier post of its function becomes active at the edge after
that post is loaded into the ring output register, which with
``ring_out_ready`` high is the edge L at which the earlier post leaves or one
before it. If the earlier post's own page is outside its window, the later post
is ready by L + 2 and leaves by L + 4. Otherwise it waits for that own-page
mark, which the pending report shows from L + 3 and which is committed at an
edge C of at most L + 8, and it leaves by C + 4. :doc:`interface` states the
bound as the later of L + 5 and C + 4.

Harvest controller
------------------

``harv_start`` flips the generation and makes the controller busy. From the
third cycle on, the controller checks the second-stage generation report and
waits until no stage holds the old generation. It then issues one read request a
cycle in word order, each to the bank of its word and only while that bank's
``hroom_q`` is set, and counts a fixed lead from the first request before it
emits the first beat. The read data land in a reorder buffer of eight words
per row, indexed by the word's bank and its next bits, and leave in word
order at one a cycle while ``hv_ready`` is high. The buffer is read through a
one-hot register that moves with the emitted word.

A request waits in its bank behind at most ``COALESCE_DEPTH`` entries and
``COALESCE_DEPTH / 4`` older requests of the same bank, plus the slot under
way, so its read starts at most W = 2 + 2 x (``COALESCE_DEPTH`` +
``COALESCE_DEPTH`` / 4) edges after the bank sees it. Four more edges carry
the request to the bank and the data back, so the lead is W + 4, and the
buffer holds at least the lead in words.

.. list-table::
   :header-rows: 1

   * - ``COALESCE_DEPTH``
     - Request slots
     - W
     - Lead (cycles)
     - Buffer (words)
   * - 2
     - 2
     - 6
     - 10
     - 16
   * - 4
     - 3
     - 12
     - 16
     - 16
   * - 8
     - 4
     - 22
     - 26
     - 32

With ``harv_tready`` held high, every word is in the buffer when its turn
comes, so beats follow one a cycle from the first to the last, whatever the
mark traffic. ``harv_busy`` falls at the edge at which the stream mux takes
the last beat, not at the edge at which the port accepts it. A count of 0
starts nothing.

Timing of one unhindered mark
-----------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Stream-mode mark
   * - 0
     - Beat accepted into the tap register, reported by the lane
   * - 1
     - Window looked up, base page subtracted
   * - 2
     - Bounds checked, inserts in the lane head register
   * - 3
     - Granted, insert in the bank input register
   * - 4
     - SRAM read, the port being free
   * - 5
     - SRAM write with the mark's bit set (committed)

If the port is in the write half of another slot at edge 4, the read moves
to edge 5 and the write to edge 6.
