Mark pipeline and ordering
==========================

This page fixes how marks, posts and harvests are ordered inside the core. The
port behaviour that follows from it is in ``interface.rst``.

Stages
------

A tap beat is accepted at edge 0. The lookup stage reads the window of the
function and subtracts the base page in cycle 1. The split stage checks the
bounds, forms the bit indices of the one to three pages and folds them into at
most two word inserts (a bank, a word and a 64-bit mask each) in cycle 2. The
crossbar arbitrates in cycle 3 and registers the insert at the bank input.
The bank inserts it into its coalescing buffer, or starts its SRAM read in the
same cycle when the port is free, and merges and writes in the next cycle, so
an unhindered mark is written at edge 5 or 6.

Each lane carries the one or two inserts of its beat. Each bank has one
round-robin arbiter over the four lanes. Lanes whose insert targets the word
of the winner in the same cycle are granted with it and their masks are ORed
into one insert. A lane advances when all of its inserts are granted. The
ring path's own-page marks are dispatched by lane 0 between tap 0's beats,
without passing its lookup, so the crossbar stays four by eight.

Bank
----

A bank owns one single-port 256x64 SRAM with no write mask. It works in slots
of two cycles: a read and then a write of one word. A slot serves either one
coalescing-buffer entry (read, OR the entry's mask, write) or one harvest
request (read, write zero). A bank therefore completes at most one slot every
two cycles.

The buffer holds ``COALESCE_DEPTH`` entries of a word address, a 64-bit mask,
the (function, epoch) pairs and the harvest generations of the marks in it.
Entries and harvest requests are served strictly in the order they entered
the bank. An insert to a word that has a pending entry, or an entry in its
read or write cycle, is ORed into that entry, and into the write data when the
entry is in its write cycle, so it never stalls. An insert that finds no entry
and no free place stalls its lane (stream mode only, see below).

A harvest request for a word takes the mask of any pending entry of that word
into its read data and cancels the entry, so no mark lands between a read and
its clear. An insert that reaches the bank during a harvest slot of its word
becomes a new entry and is written after the clear.

Epochs and generation
---------------------

Each function has a one-bit epoch, and the engine has one harvest generation
bit. Every mark carries its function's epoch and the generation from the edge
at which it was accepted. Every stage from the tap register to the SRAM write
reports the (function, epoch) pairs and the generations that it holds. Each
bank, and the front end, register their report at the same edge, and the tracker registers the
combined report once more, so it always sees one consistent cut of the
pipeline, two cycles old.
A mark is reported from acceptance until the edge that commits it.

A post becomes its function's active post at the edge that accepts it when no
earlier post of that function waits, or at the edge at which the earlier post
leaves. At that edge it flips the function's epoch, so marks accepted up to
and including that edge carry the old epoch. The post may leave once a report
taken after the flip shows no mark of (function, old epoch), and the ring path
reports no own-page mark of that pair. A post's own-page mark is stamped with
the epoch and generation in force before the next post's flip, and the ring
path reports it until it enters a lane.

The ring path looks up the own page in the window of its function at the edge
that accepts the post on ``ring_out``. A page outside the window is dropped
there and never reported, so it holds back no later post. A page inside the
window is handed to lane 0 as a bit index and is not looked up again.

A harvest flips the generation when it starts, waits until no stage reports
the old generation, and then issues its read requests, one word a cycle in
word order. The read data return in word order through a small reorder
buffer in the harvest controller.

Admission
---------

In stream mode the taps accept at full rate and a lane that cannot insert
stalls. While a post waits, that could leave a mark of the post's function
behind several others in one bank for longer than the 8-cycle bound, and a
registered ready cannot see the function of the beat it is about to accept.
The taps therefore switch to admission mode as soon as a post is presented on
``ring_in``, before it is accepted:

1. Each tap drops its ready. The front end drains: every stream-mode mark
   reaches its bank, where it is counted.
2. Only then does the ring path raise ``ring_in_ready``.
3. A tap whose beat is held is looked up on its held copy. It asks the banks
   of its inserts for a reservation. A bank grants one only when the work
   ahead of the new insert (its pending entries, the inserts in flight to it
   and the harvest request that can enter before the insert arrives) fits
   before the insert's write deadline of 8 cycles after acceptance. At most
   one reservation is granted to a bank in a cycle, and a beat with two inserts
   needs both.
4. The tap raises its ready for one cycle. The beat is accepted at the next
   edge and its inserts, taken from the held lookup, follow a fixed path with
   no stall to their banks.
5. A post's own-page mark is accepted at the edge that accepts the post on
   ``ring_out``, so it can't be admitted beforehand. The tracker presents it
   from a register one edge after the post leaves at L, it takes its bank's
   reservation there without asking (the pulse is registered at L + 2), and it
   reaches the bank on a path two cycles shorter than a tap beat's. Taps reserve only
   while the work ahead is small enough to leave such a mark its deadline,
   posts leave at least three edges apart, so that one bank never gets own-page
   marks faster than it writes them, and posts are accepted at least four edges
   apart, so that the marks of a steady stream of posts leave the taps at least
   half of a bank's port.
6. A tap that has asked for six cycles becomes urgent, and the first urgent
   tap in round-robin order keeps its banks from every other tap until it is
   granted, so every tap's wait has a bound that no traffic on the other ports
   can stretch.

Because banks serve strictly in entry order, a reservation never lets a newer
mark pass an older one, and harvest requests keep their place. An accepted
mark is never held back. Admission mode ends when no post waits and none is
presented.

Reset and initialization
------------------------

After the core reset is released, each bank and the event log write zero to
every word, one word a cycle, before any port accepts traffic.
