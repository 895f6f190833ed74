Control units
=============

The control units sit in the east band and the east half of the north row.
They serve the registers, apply command events, run the quiesce and share the
stream port between harvest and snapshot. Only the register file runs on
``clk_cfg``. Everything else runs on ``clk_core`` with a synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Module
     - Clock
     - Contents
   * - ``kp_regfile``
     - ``clk_cfg``
     - AXI4-Lite slave, window registers, harvest range, command pulses
   * - ``kp_core_status``
     - ``clk_core``
     - Command edge detectors, sticky flags, counters, STATUS
   * - ``kp_event_log``
     - ``clk_core``
     - ``cev_`` boundary register, log and queue-state SRAMs, INFLIGHT
       counters, clear after reset, snapshot read port
   * - ``kp_quiesce``
     - ``clk_core``
     - ``cev_hold``, HOLD_ACK wait, snapshot reads and beat buffer
   * - ``kp_stream_mux``
     - ``clk_core``
     - Stream ownership and the ``harv_`` output stage

Register file
-------------

The register file takes one request at a time. While it is idle, ``arready``,
``awready`` and ``wready`` are all high. A read that is accepted at the same
edge as a write address or write data is served first, and the write is held
until the read response has been accepted. An address and its data may arrive
in either order. From the first beat of a request until its response has been
accepted, ``arready`` stays low, and ``awready`` or ``wready`` is high only to
take the address or data that a held write still lacks. The response becomes
valid at the first ``clk_cfg`` edge after the request is complete, and can be
accepted at the edge after that.

Every ready, valid, response and read-data output is a flop. The readies reset
low and rise at the first edge after the synchronized reset ends.

The 64 window registers are held in ``clk_cfg`` flops behind one clock gate for
each function (``u_gate`` in ``g_window[f]``). The gate of function f opens
for the cycle in which a write to f's window is applied, and during reset, so
the synchronous reset reaches those flops. With ``scan_en`` high every gate is
open. The windows feed the ingress lookup on timed paths, which is why software
must clear ``ENABLE`` before it changes a window that is in use.

Core values (STATUS, HOLD, OVERFLOW, the counters and INFLIGHT) are
``clk_core`` flops that the read multiplexer samples directly. ``clk_cfg`` is
in phase with every other ``clk_core`` edge, so these paths are timed with one
core period.

Command crossing
~~~~~~~~~~~~~~~~

A write of START, RELEASE or a W1C bit makes a pulse that is high for exactly
one ``clk_cfg`` cycle, in the same cycle as the write response becomes valid.
``kp_core_status`` samples every pulse on ``clk_core`` and keeps the previous
sample, so each command gives one core pulse at the first core edge that sees
it high. The quiesce function number is a ``clk_cfg`` register that is stable
when its pulse is sampled.

The edge detectors reset to 1. A pulse that is already high when the core
reset ends was written during the reset, so it is dropped, as the interface
requires.

Sticky flags (OVERFLOW, HARV_ERR, SNAP_ERR) and the counters take their set
and increment inputs through one register. A flag is updated as
``(flag & ~clear) | set``, so a set in the same core cycle as a clear wins.
STATUS.OVERFLOW_ANY is a register loaded with the OR of the next state of the
16 OVERFLOW flags, so it changes at the same edge as the flags and resets with
them.

.. list-table::
   :header-rows: 1

   * - Action
     - Latency
   * - AXI4-Lite write accepted to command pulse
     - 1 ``clk_cfg`` cycle
   * - Command pulse to core pulse
     - 1 core cycle
   * - Event on ``mark_inc``, ``drop_inc`` or ``post_out`` to counter
     - 2 core cycles
   * - Event accepted on ``cev_`` to INFLIGHT
     - 1 core cycle
   * - Event accepted on ``cev_`` to EVENT_COUNT
     - 3 core cycles
   * - Snapshot end beat accepted on ``harv_`` to ``cev_ready`` high
     - 2 core cycles

Event log
---------

An event is registered at the edge that accepts it, decoded in the next cycle
into a single SRAM request register, and written at the edge after that. The
request register is shared by the clear after reset, by events and by snapshot
reads, so every SRAM input starts from one flop. The record and queue-state
formats are those of the interface.

``cev_ready`` is a flop. It is low during the clear after reset, while
``mbist_active`` is high and while the quiesce controller blocks events. It
falls one cycle after ``mbist_active`` rises, so an event accepted in the two
cycles in which MBIST takes the SRAMs is lost. MBIST clears every SRAM word
in any case.

After the core reset ends, all five SRAMs are written with zero at addresses 0
to 255, one address a cycle (the queue-state SRAM takes addresses 0 to 127
twice). ``STATUS.INIT`` is high for those 256 cycles, and ``cev_ready`` rises
at the edge that writes the last word.

Quiesce and snapshot
~~~~~~~~~~~~~~~~~~~~

The quiesce controller runs one quiesce at a time:

1. START of f sets ``cev_hold[f]`` and waits for a HOLD_ACK of f.
2. The HOLD_ACK is reported one cycle after it is accepted, when every earlier
   event has already been written. The controller then asks for the stream.
3. Once the stream is granted, it blocks ``cev_ready`` and waits until the
   event log holds no accepted event that is not yet written.
4. It reads the 128 queue-state words and then the 1,024 log records, one
   read a cycle, through the event log's read port. A read returns five
   cycles after it is issued, and the filter keeps valid words of f.
5. It pushes the end beat with the beat count, and unblocks ``cev_ready`` once
   the stream mux reports the end beat accepted on the port. ``cev_ready``
   then rises at the second edge after that acceptance, so no event is applied
   while the end beat waits for ``harv_tready``.

Kept words wait in a four-entry beat buffer. A read is issued only while the
buffer has room for every read in flight, so reads run at four words in five
cycles while no word is kept and at two in three while words are kept, and a
snapshot takes from about 1,450 to about 1,740 cycles with ``harv_tready``
high.

Two cases are not fixed by the interface and are built as follows. A RELEASE
of f while the quiesce of f still waits for its HOLD_ACK ends that quiesce with
no snapshot, so software can always recover from a front end that never sends
HOLD_ACK. Once the HOLD_ACK has been seen, the snapshot runs to its end beat
even if ``cev_hold[f]`` has been released. A write that sets both START and
RELEASE acts as RELEASE alone and does not set SNAP_ERR.

Stream ownership
----------------

The stream mux grants the stream to a harvest or a snapshot and keeps it
until that owner's ``tlast`` beat has entered the output stage. A harvest
START is accepted when no harvest is pending, owning the stream or running in
the harvest controller. ``HARV_BASE`` and ``HARV_COUNT`` are copied at that
point, so later register writes do not change it. A START while a harvest is
in progress sets HARV_ERR whatever ``HARV_COUNT`` holds. Any other START with a
count of 0 does nothing.

When the stream is free, a pending harvest is granted ahead of a waiting
snapshot. The grant of a harvest is the single-cycle ``harv_start`` pulse to
the harvest controller, and HARV_BUSY covers the time from the accepted START
until the last beat leaves the harvest controller.

The output stage is a two-entry skid buffer. ``harv_tvalid`` and the data come
straight from the output register, and the ready towards both owners is the
inverse of the skid entry's valid flop, so no path runs from ``harv_tready``
back into the harvest or snapshot logic. The end of a snapshot is taken from
registered copies of ``harv_tready`` and of ``harv_tvalid`` with the end beat,
one edge after the end beat is accepted. With ``harv_tready`` held high the
stage passes one beat a cycle.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Behaviour of the control units
   * - ``rst_core_n``
     - The port gates drop ``cev_ready`` and ``harv_tvalid`` at once and hold
       them low until the core leaves reset. At the next core edge every core
       control register resets: holds, a quiesce or snapshot in progress, the
       stream owner and skid buffer, flags, counters and INFLIGHT. STATUS
       reads 0x002 (CORE_RESET) until the reset ends. Writes are still
       accepted by the register file, and their command pulses are ignored.
       After release the five SRAMs are cleared as above.
   * - ``rst_cfg_n``
     - The port gates drop the AXI4-Lite readies and valids at once and hold
       them low until the register file leaves reset. The register file
       returns to idle, every window and the harvest range reset to 0, and no
       command pulse is sent. The core goes on: a pending or running harvest
       keeps its copied range, and a quiesce or snapshot completes.
   * - ``trst_n``
     - Nothing in the control units. ``trst_n`` reaches the TAP through its own
       reset synchronizer on ``tck``, which asserts asynchronously with no
       ``tck`` edge.

Each reset input passes through ``kp_reset_sync`` in its own domain
(``u_core_reset_sync``, ``u_cfg_reset_sync``, ``u_tap_reset_sync``), and with
``scan_mode`` high the raw reset is used. The AND gates between the unit flops
and ``wtap_ready``, ``ring_in_ready``, ``ring_out_valid``, ``cev_ready``,
``harv_tvalid`` and the AXI4-Lite readies and valids are the only logic
between a port and its flop. Each gate takes the raw reset of its domain and
the synchronizer's ``port_enable``, which is its last stage, held at 1 while
``scan_mode`` is high. The raw reset closes the gate at once. ``port_enable``
keeps it closed until the logic leaves reset, two edges after the release,
because after a pulse that ends between two edges the raw reset is already
high at edges where the logic still resets.
