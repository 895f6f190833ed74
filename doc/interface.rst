Kingpost-DTE interface
======================

This page gives everything that is seen at the ports and registers of
``kingpost``. It is the reference for the testbench and the reference model.
Internal structure is in the specification (``specification.rst``).

Conventions
-----------

Cycle numbers count rising edges of ``clk_core``. An edge *accepts* a transfer
when valid and ready are both sampled high at it. Every valid/ready port
follows the AXI rule: once a source raises valid, it must hold valid and its
data stable until the edge that accepts the transfer. A ready may be high
while valid is low, except where this page says otherwise.

Every input is registered at the boundary and every output comes from a
register, with two exceptions. A ready input of an outgoing stream
(``ring_out_ready``, ``harv_tready``, ``axil_bready``, ``axil_rready``) drives the
load enable of its output registers directly, because a registered copy would
let the sink take one beat twice. Each ready and each outgoing valid is the AND of
its register with the raw reset input of its domain and with the domain's
synchronized reset. It falls as soon as the reset is asserted and stays low
until the logic leaves reset, which with ``scan_mode`` low is just after the
second rising edge of the domain's clock that follows the release. No transfer
therefore completes from the edge at which the logic enters reset until it has
left reset, however short the reset pulse is and whether or not the clock runs
during it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``clk_cfg``
     - in
     - 1
     -
     - Register clock, 500 MHz, rising edges on every other ``clk_core`` rising edge
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Register reset, active low
   * - ``tck``
     - in
     - 1
     -
     - Test clock, up to 50 MHz, asynchronous to the others
   * - ``trst_n``
     - in
     - 1
     - async
     - Test reset, active low
   * - ``wtap_valid``, ``wtap_ready``
     - in, out
     - 4, 4
     - core
     - Write-tap handshakes, bit i for tap i
   * - ``wtap_addr``
     - in
     - 256
     - core
     - Byte address, tap i in bits [64i+63:64i]
   * - ``wtap_len``
     - in
     - 52
     - core
     - Length in bytes, tap i in bits [13i+12:13i]
   * - ``wtap_func``
     - in
     - 16
     - core
     - Function number, tap i in bits [4i+3:4i]
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``
     - in, out, in
     - 1, 1, 128
     - core
     - Ring posts from the queue front end
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data``
     - out, in, out
     - 1, 1, 128
     - core
     - Ring posts passed on
   * - ``cev_valid``, ``cev_ready``, ``cev_data``
     - in, out, in
     - 1, 1, 64
     - core
     - Command events
   * - ``cev_hold``
     - out
     - 16
     - core
     - Bit f asks the queue front end to issue no new command of function f
   * - ``harv_tvalid``, ``harv_tready``, ``harv_tdata``, ``harv_tlast``, ``harv_tuser``
     - out, in, out, out, out
     - 1, 1, 64, 1, 2
     - core
     - AXI4-Stream of harvest and snapshot records
   * - ``axil_*``
     - 
     - 
     - cfg
     - AXI4-Lite slave, 12-bit byte address, 32-bit data, no PROT signals
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - in, in, out
     - 1
     - tck
     - IEEE 1149.1 test access port, TDO changes on the falling edge
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - core
     - Scan shift enable and scan test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - core
     - Scan chain ends; ``scan_out`` is driven low in functional RTL

Write taps
----------

Each tap carries one write of a data mover: a byte address, a length and a
function number. The write covers bytes ``addr`` to ``addr + len - 1``
(modulo 2\ :sup:`64`). Its pages are the 4 KB pages from ``addr[63:12]`` to
``(addr + len - 1)[63:12]``, one to three pages since ``len`` is below
8,192. A write with ``len`` 0 is accepted and marks nothing.

Each page ``p`` of function ``f`` is checked against the window of ``f``. With
``d = (p - WIN_BASE[f]) mod 2^52``, the page is in the window when
``WIN_CTRL[f].ENABLE`` is 1 and ``d < WIN_PAGES[f]``. Its bit index is then
``(WIN_CTRL[f].OFFSET + d) mod 131072``. Bits [5:0] of the bit index select the
bit in a 64-bit bitmap word, bits [8:6] the bank and bits [16:9] the word
within the bank. The bitmap word number used by harvest is the bit index
divided by 64 (bits [16:6]).

A page in the window is a *mark* and increments ``MARK_COUNT``. A page out of
the window is dropped, sets ``OVERFLOW[f]`` and increments ``DROP_COUNT``.
The window registers are sampled once for each write, between three cycles
before and two cycles after it is accepted. Software that changes a window while writes of
that function flow must clear ``ENABLE`` first.

A mark is *committed* at the edge at which its bank writes the SRAM word that
holds it, with the mark's bit set. A mark that a harvest takes from the bank's
buffer into the stream is committed at the edge at which that harvest clears
its word. Marks are never lost: every mark is committed, and its bit stays set
until a harvest returns it.

While an earlier mark of the same bit has not been returned by a harvest, the
bit is already set in the SRAM, so a write of the word for other marks shows
the bit before the later mark has been written. For such a mark the SRAM writes
give only a lower limit of its commit edge, and a testbench can't time a post
against it.

Flow control has two modes.

* Stream mode, while no ring post waits and none is presented:
  ``wtap_ready[i]`` is high whenever tap i can take a beat, independent of
  ``wtap_valid[i]``. Back-to-back writes to one bitmap word, from one tap or
  from all four in the same cycles, are merged without a lost cycle: the taps'
  readies stay high.
* Admission mode, while any ring post waits or is presented on ``ring_in``:
  ``wtap_ready[i]`` is low by default. The engine looks up the beat held on tap
  i, reserves room for its marks in their banks, and then raises
  ``wtap_ready[i]`` for exactly one cycle, so that the held beat is accepted at
  the next edge. Ready is never high in this mode while tap i has no valid
  beat. Admission mode is entered before any post is accepted.

In admission mode, a beat on any tap is accepted at most 192 cycles after the
later of the edge that first presents it and the first edge of admission mode
(X + 1 below), whatever the traffic on the other taps, on ``ring_in`` and on
the stream. While a post waits, the bound is 96 cycles after the later of the
edge that first presents the beat and the edge that accepts the first post of
the current run of waiting posts. The difference is the time in which the
marks that the taps took in stream mode reach their banks. MBIST holds the
taps closed as described under Test access port.

Every mark accepted while a post waits, from the edge that accepts the post
onwards, is committed at most 8 cycles after the edge that accepted it. The
taps see ``ring_in_valid`` through a register. If ``ring_in_valid`` is first
high at edge X, a ready that was raised in stream mode at X can still accept a
beat at X + 1 without a reservation, and from X + 1 on the readies follow
admission mode. Such a beat, like every other beat accepted before the post,
has no bound of its own, and its marks of the post's function are earlier
marks of the post. While no post waits, no bound applies. While no ring post
waits, the taps sustain at least two marks per cycle on single-page writes
spread over the bitmap.

Ring posts
----------

A ring post announces that the queue front end will write one ring entry in
guest memory. ``ring_in_data`` is passed to ``ring_out_data`` unchanged.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:0]
     - Guest physical address of the ring entry
   * - [67:64]
     - Function number
   * - [127:68]
     - Passed through, not interpreted

``ring_in_ready`` is low by default and rises only after the engine has seen a
post presented and has put the taps in admission mode, so a post is accepted
some cycles after it is first presented. Posts are accepted at least four
edges apart, and not while a post is ready to leave and waits to be presented
on ``ring_out`` unless ``ring_out_ready`` was low at the last edge. A post of function ``f`` accepted at
edge P *waits* from P until the edge that accepts it on ``ring_out``. A post no
longer waits at the edge that accepts it on ``ring_out``, so its own-page mark
has the 8-cycle bound only when another post waits at that edge.

The *earlier marks* of that post are every mark of ``f`` accepted from a tap at
an edge up to and including P, and the own-page mark of every earlier post of
``f``. A post leaves on ``ring_out`` only after all its earlier marks are
committed and every earlier post of ``f`` has left. Posts of one function leave
in the order they were accepted. Posts of different functions may leave in any
order, so a post with nothing pending is not held behind a post of another
function. Up to four posts can wait at once. A post keeps its place until its
own-page mark has entered the pipeline or has been dropped, and
``ring_in_ready`` stays low while all four places are taken.

At the edge that accepts a post on ``ring_out``, the engine issues a mark for
the post's own page (``data[63:12]``) through the window of its function, as
if a one-byte write were accepted at that edge, and samples the window at that
edge. An own page outside the window is dropped there like any other page and
holds back no later post. An own page inside the window is a mark. It counts
as an earlier mark for every later post of the same function, so the next post
of that function leaves only after it is committed. A ring page written by the
front end after the post leaves is therefore always covered by a set bit or by
a later harvest.

Pass time
~~~~~~~~~

The table gives the latest edge at which a post accepted at edge P is accepted
on ``ring_out``, while ``ring_out_ready`` is held high. L is the edge at which
the previous post of the same function left. C is the edge at which the last of
the listed marks is committed, counting only marks still uncommitted at P or
accepted after it. With no such mark, only the first figure applies.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Post accepted at P
     - Marks that count for C
     - Latest edge on ``ring_out``
   * - No earlier post of its function waits (L <= P)
     - Its earlier marks
     - the later of P + 4 and C + 4
   * - An earlier post of its function waits (L > P)
     - Marks of ``f`` accepted up to and including L, and the own-page mark
       of the previous post
     - the later of L + 5 and C + 4

A post with no earlier mark uncommitted at P and no earlier post of its
function waiting therefore leaves by P + 4, also when the previous post of its
function leaves at P. A post behind an earlier post of its function starts its
own wait only when that post is presented on ``ring_out``, so it can also wait
for marks of ``f`` accepted after P, up to and including L.

Posts leave at least three edges apart. When several posts are ready in the
same cycle, the one accepted last goes first, and each post that leaves ahead
of a ready post moves it three edges past the table's figure. When a post
with no earlier post of its function waiting is accepted at edge P, no post
is raised on ``ring_out_valid`` at edges P + 1 and P + 2, which moves a post
that is ready then by up to two more edges. A post with nothing pending is
never moved, because no later post can be ready in the same cycle and no
other post leaves in the three edges before it. No post is accepted while
another is ready to leave, so at most three posts can leave ahead of a ready
post.

Command events
--------------

Each event is one beat of ``cev_data``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - Kind: 0 ISSUE, 1 COMPLETE, 2 QUEUE, 3 HOLD_ACK
   * - [61:58]
     - Function
   * - [57:51]
     - Queue, 0 to 127
   * - [50:41]
     - Inflight record, 0 to 1023
   * - [40:0]
     - Payload

.. list-table::
   :header-rows: 1

   * - Kind
     - Effect
   * - ISSUE
     - Writes inflight record ``r`` as ``{1, f, q, r, 1'b0, payload}`` (valid bit 63,
       function [62:59], queue [58:52], record [51:42], payload [40:0]) and
       increments ``INFLIGHT[f]``
   * - COMPLETE
     - Writes record ``r`` as ``{0, f, q, r, 1'b0, payload}`` and decrements
       ``INFLIGHT[f]``
   * - QUEUE
     - Writes the state word of queue ``q`` as ``{1, f, q, 10'b0, 1'b0, payload}``
   * - HOLD_ACK
     - Tells the engine that the front end has sent the last ISSUE of ``f`` since
       ``cev_hold[f]`` rose. No SRAM is written

Events are applied in the order accepted, one per cycle. The front end must
send COMPLETE only for an issued record. An ISSUE to a record that is still
valid rewrites it and increments ``INFLIGHT[f]`` again. ``INFLIGHT[f]`` wraps
at 11 bits. ``EVENT_COUNT`` counts every accepted event.

``cev_ready`` is low while the core clears its SRAMs after reset, while MBIST
owns the SRAMs, and while a snapshot is being streamed.

Quiesce and snapshot
~~~~~~~~~~~~~~~~~~~~

A write of ``QUIESCE_CTRL`` with START and function ``f`` starts a quiesce.
``cev_hold[f]`` rises and stays high until a write with RELEASE for ``f``.
The controller then waits for a HOLD_ACK event of ``f``. A HOLD_ACK that
arrives while no quiesce of ``f`` is waiting for one has no effect. Once it has
the HOLD_ACK and every earlier event has been applied (the inflight boundary),
it waits for the stream to be free, holds ``cev_ready`` low, and streams the
snapshot of ``f``:

1. the state word of every queue whose word is valid with function ``f``, in
   queue order, with ``harv_tuser`` 1;
2. every valid inflight record of ``f``, in record order, with ``harv_tuser`` 2;
3. one end beat with ``harv_tuser`` 3, ``harv_tlast`` 1, function in
   [62:59], and the number of beats before it in [15:0], other bits 0.

The snapshot is exact as of the cycle the streaming starts: no event is
applied between its first and last beat. ``cev_ready`` rises again at the
second edge after the edge that accepts the end beat. A START while a quiesce
is between START and its end beat is ignored and sets ``STATUS.SNAP_ERR``.

Harvest
-------

A write of ``HARV_CTRL`` with START reads and clears ``HARV_COUNT`` bitmap
words, starting at word ``HARV_BASE`` and wrapping from word 2047 to 0. A
count of 0 starts nothing. Each word is one beat with ``harv_tuser`` 0, in
word order. Bit i of ``harv_tdata`` is bit index ``64 * word + i``. The last
word's beat has ``harv_tlast`` 1. With ``harv_tready`` held high, words are
streamed at one a cycle once the first has appeared.

Every mark in the range that was accepted before the edge that accepted the
write of START, and not returned by an earlier harvest, is returned by this
harvest. Every mark accepted after the write response (B) is returned by this
harvest or a later one. For marks in between, either holds. Windows of two
functions may overlap in the bitmap, and harvest then returns the union of
their marks, with no record of which function set a bit. A START while a
harvest is in progress is ignored and sets ``STATUS.HARV_ERR`` whatever
``HARV_COUNT`` holds.

Only one harvest or snapshot owns the stream at a time. Each runs to its
``tlast`` beat before the other starts. When both are ready to start in the
same cycle, the harvest goes first.

Registers
---------

Registers are 32 bits at word-aligned byte addresses; address bits [1:0] are
ignored. Writes honour ``axil_wstrb`` byte by byte. Every access to an
address that is not listed returns SLVERR. A read of it returns 0, and a write
to it has no effect. A write to a read-only (RO) register returns OKAY and has
no effect. A read of a write-only (WO) register returns 0 with OKAY. The
register file serves one request at a time. When a read and a write arrive in
the same cycle, the read is served first and returns the value from before the
write. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4B500101, with [31:16] 0x4B50, [15:8] major revision (1) and [7:0]
       minor revision (1)
   * - 0x004
     - CONFIG
     - RO
     - [3:0] COALESCE_DEPTH, [7:4] taps (4), [11:8] banks (8), [20:16] functions (16)
   * - 0x008
     - STATUS
     - RO, W1C
     - [0] INIT, [1] CORE_RESET, [2] HARV_BUSY, [3] SNAP_BUSY, [4] POST_WAIT,
       [5] MBIST_ACTIVE, [8] HARV_ERR (W1C), [9] SNAP_ERR (W1C),
       [10] OVERFLOW_ANY
   * - 0x010
     - HARV_BASE
     - RW
     - [10:0] first word
   * - 0x014
     - HARV_COUNT
     - RW
     - [11:0] number of words, 0 to 2048
   * - 0x018
     - HARV_CTRL
     - WO
     - [0] START
   * - 0x020
     - QUIESCE_CTRL
     - WO
     - [3:0] FUNC, [8] START, [9] RELEASE
   * - 0x024
     - HOLD
     - RO
     - [15:0] current ``cev_hold``
   * - 0x028
     - OVERFLOW
     - RW1C
     - [15:0] one flag a function
   * - 0x030
     - MARK_COUNT
     - RO
     - Pages marked, wraps
   * - 0x034
     - DROP_COUNT
     - RO
     - Pages dropped out of window, wraps
   * - 0x038
     - POST_COUNT
     - RO
     - Posts accepted on ``ring_out``, wraps
   * - 0x03C
     - EVENT_COUNT
     - RO
     - Command events accepted, wraps
   * - 0x100 + 16f
     - WIN_BASE_LO
     - RW
     - Base page, bits [31:0]
   * - 0x104 + 16f
     - WIN_BASE_HI
     - RW
     - [19:0] base page, bits [51:32]
   * - 0x108 + 16f
     - WIN_PAGES
     - RW
     - [17:0] page count, 0 to 131072
   * - 0x10C + 16f
     - WIN_CTRL
     - RW
     - [16:0] OFFSET (bit index of the base page), [31] ENABLE
   * - 0x200 + 4f
     - INFLIGHT
     - RO
     - [10:0] inflight commands of function f

HARV_BUSY is 1 from the accepted START until the last word has entered the
two-entry output stage, so the last one or two beats can still wait on
``harv_`` while it reads 0. SNAP_BUSY is 1 from the START of a quiesce until
its end beat has been accepted, or until a RELEASE ends the quiesce before its
HOLD_ACK. POST_WAIT is 1 while a post is presented on ``ring_in`` or waits.

STATUS, OVERFLOW, the counters and HOLD are held in ``clk_core`` registers and
only read by the register file. A flag that is set in the same core cycle as a
write clears it stays set. Each write of START, RELEASE or a W1C bit acts
exactly once in the core.

STATUS.OVERFLOW_ANY is 1 exactly when some bit of OVERFLOW is 1, and it is
reset to 0 with the flags by the core reset. It is loaded from the next state
of the flags, so it changes at the same core edge as OVERFLOW. A W1C write that
clears the last set flag clears OVERFLOW_ANY at the same edge. A flag that is
set in the same core cycle as its clear stays set, and OVERFLOW_ANY stays 1
with it.

STATUS.OVERFLOW_ANY, the minor revision in ID and the version field of IDCODE
came in release 1.2 by a metal-only change. In release 1.1, STATUS[10] reads
0, ID reads 0x4B500100 and IDCODE is 0x14B50001.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset
loads IDCODE. The instruction register captures 0b0001.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0b0001
     - IDCODE
     - 32 bits, 0x24B50001 (version 2 in [31:28])
   * - 0b1000
     - MBIST_CTRL
     - 1 bit, RUN
   * - 0b1001
     - MBIST_STATUS
     - 32 bits, captured at Capture-DR
   * - 0b1111 and every other code
     - BYPASS
     - 1 bit, captures 0

Update-DR of MBIST_CTRL with RUN 1 starts a March C- run over all 13 SRAMs
when RUN was 0 before. RUN 0 returns the controller to idle and gives the
SRAMs back to the function, keeping the last status. A run takes the SRAMs for
its whole length. The core ports close one edge after ``active``
(STATUS.MBIST_ACTIVE) rises and stay closed while it is high, and a transfer
that they accept in the first two cycles of a run is lost with the rest of the
functional state. The SRAM contents are all zero after a run that passes.

.. list-table::
   :header-rows: 1

   * - Bits of MBIST_STATUS
     - Field
   * - [0]
     - DONE
   * - [1]
     - FAIL, any macro
   * - [14:2]
     - Failing-macro mask: bit 2+i for bank i (0 to 7), 10 to 13 for inflight-log SRAMs 0 to 3, 14 for queue state
   * - [15]
     - BUSY
   * - [31:16]
     - Core cycles from start to done, saturating

DONE and BUSY are valid in every capture. The other fields are valid only
when a capture shows DONE 1. A run finishes in under 20,000 core cycles.

After a core reset with RUN still 1, a new run needs RUN written 0 and then 1.
A run leaves the core's own state (pending marks, inflight counts, queue-state
valid bits) out of step with the SRAMs, so ``rst_core_n`` must be applied after
MBIST before functional traffic. A harvest of an engine that was idle when the
run started may come before that reset, and it reads the words as the run left
them.

``trst_n`` resets the TAP asynchronously, with no ``tck`` edge, to
Test-Logic-Reset with IDCODE and RUN 0, which aborts a run in progress. Its
release is synchronized to ``tck``, so TMS must be held high for the first two
rising edges of ``tck`` after ``trst_n`` rises.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - Effect
   * - ``rst_core_n``
     - Core readies and valids fall at once. Marks not yet committed, waiting
       posts, a running harvest or snapshot, core flags and counters, holds and an MBIST run are
       lost. The register file and TAP keep their state. Register reads of core
       fields return their reset values and STATUS.CORE_RESET reads 1; START,
       RELEASE and W1C writes are accepted and have no effect. After release the
       core clears every bitmap, log and queue-state word (STATUS.INIT, 256
       cycles), and ``wtap_ready``, ``ring_in_ready`` and ``cev_ready`` stay low
       until that ends. Counting the first ``clk_core`` edge after the release
       as 1, ``cev_ready`` can accept from edge 260, and ``wtap_ready`` and
       ``ring_in_ready`` from edge 261.
   * - ``rst_cfg_n``
     - The AXI4-Lite readies and valids fall at once. Registers return to their
       reset values, so every window is disabled and writes of every function
       are dropped and flagged in OVERFLOW until software programs them again. The core
       keeps running: harvests, snapshots, posts and holds in progress complete.
   * - ``trst_n``
     - Resets the TAP as above. A running MBIST is aborted and the SRAMs return
       to the function. Core and register state are not touched.

With ``scan_mode`` high, the resets bypass their synchronizers.
