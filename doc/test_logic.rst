Test logic
==========

The test logic tests the 13 SRAM macros at speed and gives the tester access
to that test through an IEEE 1149.1 port. It consists of the MBIST controller
(``u_mbist``) on ``clk_core``, a collar in front of every SRAM, and the TAP
(``u_tap``) on ``tck``. The TAP holds one control bit, RUN, that starts a
March C- run, and it reads back the result as a 32-bit status word. The
register fields and instruction codes that you see at the port are listed in
:doc:`interface` under "Test access port". This page describes how the logic
behind them works and how long it takes.

MBIST
-----

Algorithm
~~~~~~~~~

The controller runs March C- on all 13 macros in parallel, one operation per
core cycle, over 256 addresses. Every operation is broadcast to every collar,
and each collar applies it to its own SRAM. The data background is solid, so
a write of 1 writes all 64 bits high and a read of 0 expects all 64 bits low.

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations on each word
   * - M0
     - up
     - write 0
   * - M1
     - up
     - read 0, write 1
   * - M2
     - up
     - read 1, write 0
   * - M3
     - down
     - read 0, write 1
   * - M4
     - down
     - read 1, write 0
   * - M5
     - up
     - read 0

This gives 10 operations per word and 2,560 operations per run. The down
elements visit the words from 255 to 0. The queue-state SRAM has 128 words,
and its collar ignores every operation whose address has bit 7 set, so it sees
the same algorithm on words 0 to 127 and idles for the rest. A run that passes
leaves every word of every SRAM at zero.

Timing
~~~~~~

Counted from the core edge S at which the controller sees RUN rise, a run
proceeds as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - S
     - The controller clears its status and raises BUSY
   * - S + 1
     - The first operation (write 0 to word 0) is in the broadcast register,
       and ``active`` rises
   * - S + 2
     - Every collar registers the operation and takes its SRAM
   * - S + 3
     - The SRAMs perform the first write
   * - S + 2560
     - The last operation (read 0 of word 255) is in the broadcast register
   * - S + 2562
     - The SRAMs perform the last read
   * - S + 2563
     - The collars compare its data and set their fail flags
   * - S + 2564
     - The controller registers the 13 fail flags
   * - S + 2565
     - DONE rises, BUSY falls, and FAIL, the failing-macro mask and the cycle
       count are loaded

The cycle count of a run is therefore 2,565, well inside the bound of 20,000
core cycles. The five cycles after the last operation wait for its compare to
come back from the farthest collar. The broadcast and the fail flags are each
registered once at both ends, so that each crossing of the die has a full core
period.

Run control
~~~~~~~~~~~

A run starts on a rising edge of RUN, after RUN has been brought into
``clk_core`` by a two-flop synchronizer. While RUN stays high after DONE, the
collars keep the SRAMs and the core ports stay closed. When
RUN falls, the controller returns to idle and keeps its status, and the SRAMs
go back to the function. If RUN falls before DONE, the run is abandoned,
DONE stays 0, and the contents of the SRAMs are undefined.

``active`` rises at S + 1, one cycle before the collars take the SRAMs, and
falls at the edge at which they release them. The core ports close one edge
after ``active`` rises, and a transfer that they accept in the first two
cycles of a run (at S + 1 or S + 2) is lost with the rest of the functional
state. The register file shows ``active`` as ``STATUS.MBIST_ACTIVE``.

Collars
-------

Each SRAM is reached through a wrapper of its size, which contains the
collar (``u_collar``) and the macro (``u_macro``). A bank's wrapper is named
``u_ram``, so the macro of bank 3 is ``u_mark.u_bank[3].u_ram.u_macro``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``clk_core``
   * - ``rst``
     - in
     - 1
     - Synchronous core reset, active high
   * - ``ce``, ``we``
     - in
     - 1, 1
     - Functional chip enable and write enable
   * - ``addr``
     - in
     - 8 (``kp_sram_256x64``), 7 (``kp_sram_128x64``)
     - Functional word address
   * - ``wdata``
     - in
     - 64
     - Functional write data
   * - ``rdata``
     - out
     - 64
     - Read data of the macro, valid after the clock edge that performs the
       read
   * - ``bist``
     - in
     - ``kp_pkg::bist_req_t``
     - MBIST broadcast from the controller
   * - ``bist_fail``
     - out
     - 1
     - Set by a failing compare, cleared when the next run starts

The collar registers the broadcast once. The registered ``active`` bit
selects the SRAM pins between the functional port and the registered
operation, so in MBIST the functional inputs are ignored and the macro sees
one operation per cycle from the controller. The read data leave the wrapper
unchanged in both modes.

Each macro has its own set of collar registers, so that placement can put
them near the macro. A set is the 16 flops of the registered operation and the expected
value (15 at the queue-state SRAM, whose address has 7 bits), besides the
fail flag. The 13 collars register the same broadcast, so synthesis would
merge their equal registers into one set that drives the pins of SRAMs
across the die. The registers carry the keep attribute to avoid that. The
broadcast then crosses the die only from the controller's register to the
collars, in a full core period.

For a read that must be checked, the collar registers the expected value
together with the read, and on the next edge compares all 64 bits of the read
data with it. A mismatch sets ``bist_fail``, which then stays set. It is
cleared by the core reset and in the cycle at which the collar first sees
``bist.active`` high, which is the start of a run.

Test access port
----------------

Controller
~~~~~~~~~~

The TAP controller is the 16-state machine of IEEE 1149.1, coded as in the
standard, with Test-Logic-Reset as 0xF. It moves on the rising edge of
``tck``. The instruction register and RUN change on the falling edge of
``tck`` in Update-IR and Update-DR, as the standard requires, and TDO changes
on every falling edge. TDO is 0 outside Shift-IR and Shift-DR, because the
port is a plain output with no high-impedance state.

In Test-Logic-Reset the instruction becomes IDCODE and RUN becomes 0 at the
next falling edge of ``tck``. Five rising edges with TMS high therefore stop a
run in the same way as ``trst_n``.

Instructions and data registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The instruction register is 4 bits long and captures 0b0001 in Capture-IR.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Length
     - Captures
     - Update-DR
   * - 0b0001
     - IDCODE
     - 32
     - 0x24B50001
     - none
   * - 0b1000
     - MBIST_CTRL
     - 1
     - the current RUN
     - RUN takes the shifted bit
   * - 0b1001
     - MBIST_STATUS
     - 32
     - the status word below
     - none
   * - every other code
     - BYPASS
     - 1
     - 0
     - none

Every register shifts from TDI toward TDO, least significant bit first.

.. list-table::
   :header-rows: 1

   * - Bits of MBIST_STATUS
     - Field
     - Source
   * - [0]
     - DONE
     - ``done``, synchronized into ``tck``
   * - [1]
     - FAIL
     - ``fail_any``, read only while DONE is 1
   * - [14:2]
     - Failing-macro mask, bit 2 + i for macro i
     - ``fail_mask``, read only while DONE is 1
   * - [15]
     - BUSY
     - ``busy``, synchronized into ``tck``
   * - [31:16]
     - Core cycles from start to done, saturating
     - ``cycles``, read only while DONE is 1

While DONE is captured as 0, FAIL, the mask and the cycle count read 0.
BUSY has its own synchronizer and is valid in every capture.

Running MBIST
~~~~~~~~~~~~~

To run MBIST from Run-Test/Idle:

1. Load MBIST_CTRL in the instruction register.
2. Shift 1 through the data register and pass through Update-DR.
3. Load MBIST_STATUS and repeat Capture-DR and Shift-DR until bit 0 (DONE)
   reads 1. With ``tck`` at 50 MHz, a 32-bit read takes about 750 core
   cycles, so the fourth read normally shows DONE.
4. Read FAIL, the mask and the cycle count from the same word.
5. Load MBIST_CTRL and shift 0 to give the SRAMs back to the function.

A second Update-DR with RUN 1 while RUN is already 1 does not start a new run.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - TAP
     - MBIST controller and collars
   * - ``trst_n`` low
     - Test-Logic-Reset at once, with IDCODE, RUN 0 and TDO 0, with no
       ``tck`` edge
     - The controller returns to idle within three core cycles and keeps its
       status. The collars release the SRAMs two cycles later
   * - TMS high for five ``tck`` edges
     - Test-Logic-Reset, with IDCODE and RUN 0 at the next falling edge
     - As for ``trst_n``
   * - ``rst_core_n`` low
     - Keeps its state
     - Idle, DONE and BUSY cleared and the SRAMs back to the function at the
       next core edge. FAIL, the mask and the cycle count keep the last run's
       values, which MBIST_STATUS shows as 0 while DONE is 0. A RUN that is
       still high does not start a new run after the reset, so you must shift
       RUN 0 and then 1
   * - RUN shifted to 0
     - RUN 0
     - Idle with the status kept, and the SRAMs back to the function

``trst_n`` reaches the TAP through its reset synchronizer
(``u_tap_reset_sync``), which asserts the reset at once and releases it on the
second rising edge of ``tck`` after ``trst_n`` rises. The TAP ignores TMS on
those two edges, so keep TMS high for at least two rising edges after you
release ``trst_n``.

The controller's RUN synchronizer resets to 1, and the edge detector behind it
too. A core reset therefore never looks like a rising edge of RUN, and a stopped
``tck`` with RUN left high cannot hand the SRAMs to MBIST after the core
comes out of reset.

Clock-domain crossings
----------------------

``tck`` is asynchronous to ``clk_core``. Every path between the two domains
is bounded by a maximum delay of one core period in the constraints.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
     - Where
   * - RUN
     - ``u_tap.u_run``, ``tck``
     - ``clk_core``
     - synchroniser
     - ``u_mbist.u_run_sync``
   * - DONE
     - ``u_mbist.done``, ``clk_core``
     - ``tck``
     - synchroniser
     - ``u_tap.u_done_sync``
   * - BUSY
     - ``u_mbist.busy``, ``clk_core``
     - ``tck``
     - synchroniser
     - ``u_tap.u_busy_sync``
   * - FAIL, mask, cycle count
     - ``u_mbist.fail_any``, ``fail_mask``, ``cycles``, ``clk_core``
     - ``tck``
     - qualified by DONE
     - ``u_tap.dr``, loaded in Capture-DR only while the synchronized DONE
       is 1
   * - ``rst_core_n``
     - port
     - ``clk_core``
     - reset
     - ``u_core_reset_sync``
   * - ``rst_cfg_n``
     - port
     - ``clk_cfg``
     - reset
     - ``u_cfg_reset_sync``
   * - ``trst_n``
     - port
     - ``tck``
     - reset
     - ``u_tap_reset_sync``

The status fields are stable whenever the synchronized DONE is 1. They are
cleared when a run starts, which clears DONE in the same cycle, and change
during the run while DONE is 0. The run's last values are written at the edge
at which DONE rises. A run starts only after an Update-DR of RUN, and the
earliest Capture-DR after it comes two ``tck`` cycles later. The core clears
DONE at most four core cycles after RUN changes, well within the half ``tck``
period before the synchronizer's next sample, so the synchronized DONE is
already 0 at that capture. A core reset does not wait for the TAP, and the
synchronized DONE can still read 1 for two ``tck`` edges after it, so the
core reset clears only DONE and BUSY and leaves the fields as they are. A
capture therefore shows either DONE 1 with the last run's fields or DONE 0
with the fields at 0, also right after a core reset. The fields have no reset
value, so after power-up and the first core reset they read 0 until a run is
done.

Cell wrappers
-------------

The RTL reaches kit cells that synthesis must not infer only through these
wrappers.

.. list-table::
   :header-rows: 1

   * - Module
     - Cell
     - Use
   * - ``kp_async_flop``
     - ``DFFASRHQNx1``
     - Flop with an asynchronous reset and a reset value per bit, for the
       reset synchronizers and the TAP
   * - ``kp_reset_sync``
     - two ``kp_async_flop``
     - Asynchronous assert, release on the second edge, bypassed to the reset
       port when ``scan_mode`` is high, with its last stage also enabling the
       domain's port gates
   * - ``kp_sync``
     - two plain flops
     - Synchronizer for a single-bit level, with a synchronous reset and a
       reset value
   * - ``kp_clock_gate``
     - ``ICGx1``
     - Clock gate, with the test enable on ``scan_en``

Scan
----

The TAP's registers, the two synchronizers inside it and the reset
synchronizers stay off the scan chains. The TAP holds the test setup while the
chains shift, and the asynchronous flop has no scan version. The MBIST
controller, the RUN synchronizer and the collars are ordinary core registers
and are scanned. The register that selects the SRAM owner in each collar is
``u_collar.bist_active``, and the ``func`` and ``mbist`` modes set their case
analysis on it.
