Kingpost-DTE specification
==========================

Kingpost-DTE is the dirty-tracking engine of the DPU. During a live migration
the DPU's emulated virtio-blk and NVMe functions keep writing guest memory
through the data movers, and the engine records every 4 KB guest page that
they write in a bitmap. Host software harvests the bitmap to find the pages
that it must copy again. Before the last copy it quiesces each function and
reads the state of its queues and inflight commands, so that the functions can
be started again on the destination.

The engine also holds back the ring entries that the queue front end writes to
the guest (ring posts) until every earlier write of the same function is in
the bitmap. When a completion reaches the guest, the data that it reports is
therefore already marked dirty.

The DPU has one engine. It is a flat ASAP7 block, ``kingpost``, clocked at
1.0 GHz, with about 70,000 standard-cell instances and 13 SRAM macros. You
find the ports and registers in :doc:`interface` and the ordering rules of the
core in :doc:`pipeline`. This page gives the structure behind them and the
plan for the layout, clocks, power and test.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Module, instance
     - Function
   * - Write-tap ingress (4)
     - ``kp_ingress``, ``u_mark.u_ingress[0..3].u_lane``, with the admission
       arbiter ``kp_admit``, ``u_mark.u_admit``
     - Registers a data-mover write, looks up the window of its function
       (base page, page count, bitmap offset, enable), splits it into its one
       to three pages, drops pages outside the window and raises the
       function's overflow flag for them
   * - Mark crossbar
     - ``kp_crossbar``, ``u_mark.u_xbar``
     - Carries marks from four lanes to eight banks with one round-robin
       arbiter per bank, and merges lanes that hit the winner's word in the
       same cycle into one insert
   * - Bitmap bank (8)
     - ``kp_bank``, ``u_mark.u_bank[0..7]``
     - Holds a coalescing buffer of ``COALESCE_DEPTH`` word masks, the
       read-merge-write pipeline of its 256x64 SRAM, read-and-clear for
       harvest, the pending-function report for the commit tracker and the
       MBIST collar
   * - Commit tracker and ring path
     - ``kp_commit_tracker``, ``u_mark.u_commit``
     - Holds each ring post until every earlier mark of its function is
       committed, passes it on, and marks the post's own page
   * - Event log
     - ``kp_event_log``, ``u_event_log``
     - Applies command events to the inflight log (four 256x64 SRAMs, 1,024
       records) and to the queue state (one 128x64 SRAM, a word per queue)
   * - Quiesce controller
     - ``kp_quiesce``, ``u_quiesce``
     - Raises ``cev_hold`` for a function, waits for its inflight boundary,
       then streams the function's queue state and inflight records
   * - Harvest controller and stream mux
     - ``kp_harvest``, ``u_mark.u_harvest``, and ``kp_stream_mux``,
       ``u_stream_mux``
     - Reads and clears a range of bitmap words at one word a cycle, and
       shares the one AXI4-Stream port between harvest and snapshot
   * - Register file
     - ``kp_regfile``, ``u_regfile``, and ``kp_core_status``,
       ``u_core_status``
     - Serves AXI4-Lite on ``clk_cfg`` with the windows and the harvest and
       quiesce control. The flags, counters and status are ``clk_core``
       registers in ``kp_core_status``
   * - MBIST controller and collars (13)
     - ``kp_mbist_ctrl``, ``u_mbist``, and ``kp_bist_collar``, ``u_collar``
       in each SRAM wrapper
     - Runs March C- on all 13 macros in parallel at 1.0 GHz and keeps the
       failing-macro mask and the cycle count
   * - TAP
     - ``kp_tap``, ``u_tap``
     - IEEE 1149.1 controller on ``tck`` with BYPASS, IDCODE and the
       instructions that start MBIST and read its status

The data paths are described in :doc:`mark_path`, and the ring path, event
log, quiesce, harvest and register file in :doc:`control`.

Data flow
---------

Writes arrive on the south edge. Each tap registers its beat, looks up the
window and turns every page inside it into a mark, a bit index into the
bitmap. The crossbar lanes run along the south band and deliver each mark to
the bank that holds its word. The bank merges it into its coalescing buffer
and later into the SRAM word by a read, an OR and a write.

Harvest flows the other way. The harvest controller on the east side reads and
clears bitmap words in word order, one a cycle, and sends them out of the east
edge on the stream. Ring posts enter and leave on the north edge through the
commit tracker, which sees the pending state of all eight banks. Command events
also enter on the north edge and are written into the event log, and a
snapshot leaves through the same stream as harvest.

Mark pipeline
-------------

A tap beat is accepted at edge 0, looked up in cycle 1, bounds-checked and
split into at most two word inserts in cycle 2, and its inserts are arbitrated
and registered at their banks in cycle 3. An unhindered mark is written to the SRAM at edge 5 or 6. A
bank is built around a single-port SRAM with no write mask, so it serves one
word every two cycles (a slot), either a buffer entry or a harvest request,
strictly in the order in which they entered it.

Marks carry their function's epoch and the harvest generation, and every stage
reports the (function, epoch) pairs and generations that it holds. The commit
tracker and the harvest controller wait on these reports, never on individual
marks. :doc:`pipeline` gives the stage, bank, epoch and admission rules, which
the RTL and the models follow exactly.

Bitmap geometry
---------------

The bitmap holds one bit per 4 KB page over 512 MB, which is 131,072 bits
(2\ :sup:`17`), or 2,048 words of 64 bits. A function's window maps its guest
pages onto a 17-bit bit index through its bitmap offset.

.. list-table::
   :header-rows: 1

   * - Bit index bits
     - Field
     - Selects
   * - [5:0]
     - Bit
     - Bit in a 64-bit word
   * - [8:6]
     - Bank
     - One of the eight banks
   * - [16:9]
     - Word
     - SRAM word in the bank, 256 words

Consecutive bitmap words sit in consecutive banks, so a harvest in word order
visits each bank once in eight words and takes one slot in eight cycles from
it. At the sustained rate of two marks a cycle spread over the bitmap, every
bank receives a quarter of a mark a cycle. Together with harvest that is
0.375 slots a cycle against the 0.5 that a bank can serve. Once its first
word has appeared, a harvest of the whole bitmap streams for 2,048 cycles.

Latency bounds
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Bound
     - Figure
     - How it is met
   * - Back-to-back marks to one word merge without a bubble
     - 0 cycles lost (``merge_bubbles``)
     - Lanes that hit the winner's word are granted with it. An insert to a
       word that is pending, or in its read or write cycle, is ORed into that
       entry and never stalls
   * - A mark accepted while a ring post waits, from the edge that accepts
       the post, is committed in time
     - 8 cycles (``mark_commit_cycles_max``)
     - Admission before acceptance. The taps enter admission mode as soon as
       a post is presented and before it is accepted. Ready stays low until
       the held beat is looked up and its banks have reserved a slot, which
       they grant only when all work ahead of it fits before the deadline.
       Banks serve in order, so a reservation never lets a newer mark pass an
       older one, and an accepted mark is never held back
   * - A ring post with no earlier mark pending passes
     - 4 cycles (``post_pass_cycles_max``)
     - Epochs. A post flips its function's epoch when it becomes the active
       post and waits only until no stage reports the old epoch, so later
       marks and other functions never delay it. Posts of different functions
       may pass each other
   * - Harvest starts under continuous marks and loses none
     - one word a cycle (``harvest_bits_per_cycle``)
     - Generation. A harvest flips the generation, waits only for marks of
       the old one, and then reads. A read that meets a pending or in-flight
       entry of its word takes the entry's mask and cancels its write

The sustained rate of two marks a cycle (``marks_per_kcycle``) holds while no
post waits, because the taps then stream at full rate and the coalescing
buffers absorb bursts to one bank. The bounds and rates are stated at the ports
in :doc:`interface`.

Size
----

Size moves mostly with ``COALESCE_DEPTH``, the number of buffer entries in
each bank. It is a parameter of the top with its default set in the RTL. The
plan is 4 and the accepted range is 2 to 8, and throughput does not depend on
it. The default was to be the depth whose instance count came nearest the
first estimate of 50,000 instances. That estimate was low. The first
full-size synthesis gave 69,020 instances at depth 2, the smallest depth,
79,000 at 4 and 106,000 at 8 (``runs/synth-depth.rst``), and the design has
69,348 since the window select was split in commit 7c5cf56. In release 1.1,
where each MBIST collar keeps its own registers, ``make synth`` gives 69,946
(11,640 flops). The default is therefore 2, and the planned size is about
70,000 instances. The design is neither padded nor cut to meet either figure.

The table gives the standard cells of each unit, from ``make synth-units``.
That synthesis keeps the units apart until their cells are mapped, so it
cannot share logic across unit boundaries, and its total is above the flat
synthesis that the flow uses.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances of the unit
     - Standard cells
     - Share
   * - ``u_bank``
     - 8
     - 22,530
     - 29.3%
   * - ``u_ingress``
     - 4
     - 20,461
     - 26.6%
   * - ``u_regfile``
     - 1
     - 8,385
     - 10.9%
   * - ``u_commit``
     - 1
     - 6,393
     - 8.3%
   * - ``u_xbar``
     - 1
     - 5,227
     - 6.8%
   * - ``u_harvest``
     - 1
     - 4,806
     - 6.3%
   * - ``u_event_log``
     - 1
     - 3,724
     - 4.8%
   * - ``u_quiesce``
     - 1
     - 2,106
     - 2.7%
   * - ``u_core_status``
     - 1
     - 978
     - 1.3%
   * - ``u_stream_mux``
     - 1
     - 969
     - 1.3%
   * - ``u_mbist``
     - 1
     - 430
     - 0.6%
   * - ``u_admit``
     - 1
     - 312
     - 0.4%
   * - ``u_tap``
     - 1
     - 280
     - 0.4%
   * - Top level and ``u_mark``
     - 1
     - 259
     - 0.3%
   * - Reset synchronizers
     - 3
     - 21
     - 0.0%
   * - Total, units kept apart
     -
     - 76,881
     - 100%
   * - Total, flat synthesis
     -
     - 69,933
     -

Memories
--------

The RTL reaches the 13 macros through one wrapper per macro size
(``kp_sram_256x64`` and ``kp_sram_128x64``). Each wrapper instance contains
the MBIST collar (``u_collar``) and the macro (``u_macro``). The macro number
is the order of the failing-macro mask in MBIST_STATUS.

.. list-table::
   :header-rows: 1

   * - Wrapper instances
     - Macro
     - Macro number
     - Use
   * - ``u_mark.u_bank[0..7].u_ram``
     - ``fakeram_256x64``
     - 0 to 7
     - Bitmap banks, 256 words of 64 bits each
   * - ``u_event_log.u_log_ram[0..3].u_ram``
     - ``fakeram_256x64``
     - 8 to 11
     - Inflight log, 256 records each
   * - ``u_event_log.u_qstate_ram``
     - ``fakeram7_128x64``
     - 12
     - Queue state, one word for each of 128 queues

The simulation models of both macros are the project's own, with the macros'
pins and read data registered on the clock edge, because ``fakeram7_128x64``
has no model in the kit and the kit's ``fakeram_256x64`` model ORs writes. The
models report each write and its cycle to the testbench, which measures
commit latency from them. The macros have typical views only, so every timing
or power figure that rests on them is an estimate and is marked as one.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Setup uncertainty
     - Hold uncertainty
     - Relation
   * - ``clk_core``
     - ``clk_core``
     - 1.0 GHz
     - 30 ps
     - 8 ps
     - Reference
   * - ``clk_cfg``
     - ``clk_cfg``
     - 500 MHz
     - 60 ps
     - 8 ps
     - Divided from ``clk_core`` by the DPU, in phase with every other rising
       edge
   * - ``tck``
     - ``tck``
     - 50 MHz
     - 0.5 ns
     - 8 ps
     - Asynchronous

``clk_cfg`` arrives on its own port so that the AXI4-Lite interface has its
clock at the boundary. The SDC declares it synchronous to ``clk_core`` with a
ratio of 2, and the paths between the two domains are timed, not synchronized.
The top level must balance the two clock ports within a maximum skew of
20 ps, and that skew is added to the setup and hold uncertainty of every path
between the domains, in both directions and in every mode. :doc:`clocking`
derives the figure, and :doc:`integration` states it as a rule for the top
level.

Because the paths are timed, a ``clk_cfg`` register sees only every other core
edge. It would miss an event that lasts one core cycle, and a command held for
one ``clk_cfg`` cycle would be seen twice by the core. Sticky flags and event
counters are therefore ``clk_core`` registers that the register file only
reads, with a set winning over a clear in the same cycle. Each command from the
register file (START, RELEASE, a W1C bit) becomes a single core-cycle pulse
through an edge detector on ``clk_core``.

Between ``tck`` and ``clk_core`` only the MBIST controls cross. RUN, DONE and
BUSY pass through synchronizers, and the other status fields are read only
while the synchronized DONE is 1. Every path between the two domains is
bounded by a maximum delay of one core period.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_cfg``
     - ``tck``
     - Case analysis
   * - ``func``
     - 1.0 ns
     - 2.0 ns
     - 20 ns
     - ``scan_en`` 0, ``scan_mode`` 0, SRAM owner select 0
   * - ``mbist``
     - 1.0 ns
     - 2.0 ns
     - 20 ns
     - ``scan_en`` 0, ``scan_mode`` 0, SRAM owner select 1
   * - ``shift``
     - 10 ns
     - 10 ns, in phase
     - 20 ns
     - ``scan_en`` 1, ``scan_mode`` 1
   * - ``capture``
     - 10 ns
     - 10 ns, in phase
     - 20 ns
     - ``scan_en`` 0, ``scan_mode`` 1

The SRAM owner select is the ``bist_active`` register of each collar, so
``func`` times only the functional paths into the SRAMs and ``mbist`` only the
MBIST paths. Setup is checked at the slow corner and hold at the slow and fast
corners, in every mode.

Resets
~~~~~~

Each domain has its own reset: ``rst_core_n``, ``rst_cfg_n`` and ``trst_n``.
A reset is asserted asynchronously and released through a synchronizer in its
own domain, and the reset inputs are bounded by a maximum delay of one core
period. Each ready and each outgoing valid is gated after its flop by the raw
reset of its domain and by the last stage of the domain's reset synchronizer.
The raw reset drops the handshake as soon as it is asserted, and the
synchronizer holds it low until the logic leaves reset, so no port completes a
transfer from the edge at which its logic enters reset until the logic has
left it, even when the reset pulse ends before the next clock edge. The
synchronizer's term is taken ahead of the reset's fanout to keep the port
paths short. With ``scan_mode`` high it is held at 1, and the raw reset, which
is then the logic's reset too, gates the ports alone. Every other port is
registered at the boundary with no logic beyond a buffer, except the ready
input of each outgoing stream, which drives the load enable of its output
registers directly (see :doc:`interface`). What a reset of one domain alone
does to the other two is also specified there.

ASAP7 scan flops have no asynchronous reset, so every functional register has
a synchronous reset or none. Asynchronous flops (``DFFASRHQNx1``) are used
only in the reset synchronizers and in the TAP. The TAP controller, its
instruction register and the controls that it holds are cleared by ``trst_n``
with no ``tck`` edge, and ``rst_core_n`` also clears the core side of the
MBIST enable, so a stopped ``tck`` can never leave MBIST in charge of the
SRAMs. With ``scan_mode`` high the synchronizers are bypassed and the tester
drives the resets from the reset ports.

Floorplan
---------

The die is a rectangle 1.8 times as wide as it is tall. Its core is sized at
RTL freeze to 54% utilization, counting the standard cells after scan
insertion and the macros. The first estimate, 50,000 instances at about
0.18 um\ :sup:`2` each, gave about 9,000 um\ :sup:`2` of cells. The twelve
256x64 macros (16.72 by 42.0 um) and the 128x64 macro (16.72 by 21.6 um) add
8,790 um\ :sup:`2`. At 54% that asks for about 33,300 um\ :sup:`2`, or about
245 by 136 um. At RTL freeze the core was sized from the synthesized design
instead, and the outline is fixed at 256.608 by 142.560 um, a sign-off target
(``die_area_um2``). :doc:`floorplan` gives the figures of the placed design.

Data flows from south to north and leaves on the east, and the macros are
placed along it.

* The south band, about 15 um high, holds the four ingress units from west to
  east in tap order under their pins. The crossbar lanes run east and west
  along it and turn north into each bank channel.
* The bank row holds the eight bitmap banks as four mirrored pairs. The two
  macros of a pair face a shared channel with their pins, and that channel
  holds each bank's read-merge-write stage, its MBIST collar and room for
  about five hold buffers on every SRAM input. Pairs sit back to back with
  narrow gaps. The eight macros take 134 um of the width, so the channel width
  is set from the first placement, and the row leaves a band free on the east.
* The middle band holds each bank's coalescing buffer and pending state above
  its pair, the harvest collection bus running east, and the pending-state
  wires running north to the commit tracker.
* The north row holds, in its east half, the four inflight-log macros as two
  mirrored pairs and the queue-state macro, under the ``cev_`` pins and
  nearest the east edge. Its west half holds the ring path and commit tracker
  under the ``ring_`` pins, and the MBIST controller and TAP toward the west
  edge.
* The east band holds the register file (``clk_cfg``), the harvest controller
  and the stream mux, under the ``harv_`` and ``axil_`` pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - South
     - ``wtap_``
     - M5
   * - North
     - ``ring_in_``, ``ring_out_``, ``cev_``
     - M5
   * - East
     - ``harv_``, ``axil_``, ``clk_cfg``, ``rst_cfg_n``
     - M4 or M6
   * - West
     - ``tap_``, ``scan_``, ``clk_core``, ``rst_core_n``, ``tck``, ``trst_n``
     - M4 or M6

Macros keep R0 or MY orientation, sit on the placement grid and have halos
that keep cells off their pin edges. Signals route on M1 to M7. A third of the
M7 tracks is reserved for DPU fabric wires that cross above the block. They
form vertical bands spread evenly over the width, and the block puts no metal
in them. The flow places routing blockages on the bands, and the abstract LEF
leaves them out of its M7 obstruction. :doc:`integration` gives the band
positions as a rule from the die's origin.

The widest buses are the crossbar from the south taps to the bank row and the
harvest and snapshot reads back to the east edge. With a third of M7 gone they
run on M4 to M6 between the macros, which is why the banks are paired around
shared channels and their buffers sit in the middle band.

Power
-----

The grid uses M1 and M2 rails, M5 and M6 straps, M7 straps outside the
reserved bands, and M8 and M9 straps fed from the bumps. The bumps form a
50 um array in a checkerboard of VDD and VSS that starts 25 um from the die's
lower-left corner, so each rail has a bump every 100 um along a row. On a 245
by 136 um die that is five columns and three rows, 15 bumps in all. This is
the cautious reading of the bump pitch, and :doc:`integration` states it with
its alignment.

Static IR drop is checked on two workloads: peak functional traffic (all taps
busy with harvest running, from the testbench's ``workload`` run) and MBIST.
Each active SRAM counts 3 mW, so the 13 macros alone draw 39 mW in MBIST, which
is the likely peak. The limit is 3% per rail at 1.25 times the heavier
workload. Static drop is linear in current, so this is 2.4% at the workload's
own power, or 15.1 mV at 0.63 V.

The M8 and M9 straps are sized for the MBIST drop from the start, because an
estimate scaled from an earlier ASAP7 grid put it near the limit on this bump
map. The first IR run is made on the placed design. :doc:`power_plan` gives
the strap widths, their derivation and the IR results.

Test
----

The design has full scan in 16 chains, balanced within one flop and ordered
by placement. The flow swaps flops to scan flops (``SDFH``) by script and
stitches the chains after global placement. The kit's scan flops have only a
QN output, so the chains invert. A lockup latch (``DLLx1``) is placed wherever
a chain passes between the ``clk_core`` and ``clk_cfg`` trees. Clock gates are
the kit's ``ICGx1`` behind a wrapper, with the test enable tied to
``scan_en``.

The TAP, its synchronizers and the reset synchronizers stay off the chains.
The TAP holds the test setup while the chains shift, and the asynchronous flop
has no scan version. The testbench tests the TAP through its port instead. The
MBIST controller and the collars are ordinary core registers and are scanned.

STATUS.OVERFLOW_ANY, which release 1.2 added by a metal-only change on a
spare flop off the chains, is an ordinary core register and is scanned like
the others.

MBIST runs March C- (10 operations per word) on all 13 macros in parallel.
The 256-word macros need 2,560 operations, and with the start and the last
compare a run takes 2,565 core cycles, well within the 20,000-cycle
test-time bound. You start it and
read back pass, fail and the failing macro through the TAP, as given in
:doc:`interface`. :doc:`test_logic` describes the chains, the collars and the
TAP.

Verification
------------

This specification and a cycle-level reference model come before the RTL. Two
Murphi models check the ordering rules: a message model of marks, posts (two
of one function among them), harvests and quiesce, and a pipeline model of one
bank with its coalescing buffer, slot reservations, epochs, harvest
generation, a read-and-clear against an in-flight write, and two posts with
their own-page marks. You run them with ``make model``, outside CI. Neither
found a fault in the adopted rules. Each naive rule that review found faulty,
and each rule of the own-page mark's path, is kept behind a switch
(``make model-naive``), and three of the pipeline model's switches are not
caught at its size. Where the rules were silent the models had to choose,
for example how much work ahead a bank may accept with a reservation and that
an insert goes ahead of a harvest request that reaches the bank in the same
cycle. These choices bind the RTL. :doc:`models` lists them with what the
models check and leave out, and each counterexample is a testbench case.

The self-checking testbench is written from this specification and
:doc:`interface` by an author other than the RTL's. Each bench figure is
printed by exactly one run, and the sustained workload run also gives the
activity for power analysis. :doc:`verification` lists the runs and what each
checks, and :doc:`design_review` maps every case found in review to the test
or run that covers it.
