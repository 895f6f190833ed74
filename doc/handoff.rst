Hand-off views
==============

Kingpost is handed to chip integration as a set of views of its final
database. You build them with ``make handoff``, which writes them to
``build/handoff/`` from the flow's final database, netlist and parasitics in
``build/flow/``. The abstract and the timing models are also committed under
``handoff/``, and ``make signoff`` rebuilds them and compares them with the
committed copies (the sign-off check ``rebuilt``). After a new final run,
``make handoff-commit`` copies the rebuilt abstract and models into
``handoff/``. How the top level places the block and what it must provide is
given in :doc:`integration`.

Release 1.2 is handed off from the metal ECO's database (:doc:`eco`), at
commit 5b284cc. There ``make eco-handoff`` builds the same views with the same
rules into ``build/eco/handoff/``, and its abstract and models are committed
in ``eco/handoff/``. The abstract equals release 1.1's, since the patch moves
no pin and the abstract's obstructions cover the same metal layers. The models
are written anew from the patched database and are not byte-equal to release
1.1's. The TAP view gives IDCODE 0x24B50001, and the scan view equals release
1.1's. The head of the tree builds release 1.2's RTL with the ordinary flow,
and ``make handoff`` writes its views from that final database.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Made by
   * - ``kingpost.gds``
     - Layout, with the kit's cell layouts merged
     - ``flow/gds.py`` in the flow, copied
   * - ``kingpost.lef``
     - Abstract of the block
     - ``flow/handoff_lef.py`` on the final database
   * - ``kingpost_func_SS.lib``, ``kingpost_func_FF.lib``
     - Late timing models in ``func`` at the slow and the fast corner
     - ``write_timing_model`` in ``flow/handoff_model.tcl``, four sessions a
       corner
   * - ``kingpost_func_SS_early.lib``, ``kingpost_func_FF_early.lib``
     - Early timing models in ``func`` at the slow and the fast corner
     - ``flow/handoff_early.py`` from the late model and the arrivals that
       the third session of ``flow/handoff_model.tcl`` records
   * - ``kingpost.v``
     - Final netlist, without fillers and tap cells
     - ``write_verilog`` in the flow's last stage, copied
   * - ``kingpost_physical.v``
     - Final netlist with every physical cell and the supply connections
     - ``write_verilog -include_pwr_gnd`` in ``flow/handoff_views.tcl``
   * - ``kingpost_func.sdc``, ``kingpost_mbist.sdc``, ``kingpost_shift.sdc``,
       ``kingpost_capture.sdc``
     - Constraints of each mode, written out flat
     - ``write_sdc`` in ``flow/handoff_views.tcl``
   * - ``kingpost.spef``
     - Extracted parasitics
     - ``extract_parasitics`` in the flow's last stage, copied
   * - ``kingpost_scan.json``
     - Scan chain definition, which the netlist check ``scan-shift`` follows
     - ``flow/handoff_scan.py``, with the trace of ``checks/scan_chains.py``
   * - ``kingpost_tap.json``
     - TAP instruction list, which the netlist check ``mbist-netlist``
       follows
     - ``flow/handoff_tap.py`` from the RTL's codes

GDS
---

The GDS is the flow's stream-out of the final database with the kit's
standard-cell layouts. The kit has no layout for the SRAM macros, so the 13
SRAMs are empty cells in it, and a top-level DRC or LVS sees only their LEF
pins and obstructions.

Abstract
--------

The abstract gives the block's size, its signal pins as drawn, its supply
pins and its obstructions, all from the final database. The clock pins
``clk_core``, ``clk_cfg`` and ``tck`` are the clocks that ``design.json``
names, and they carry ``USE CLOCK``. Every other signal pin carries ``USE
SIGNAL``.

.. list-table::
   :header-rows: 1

   * - Layers
     - Content
   * - M4, M5, M6
     - Signal pins as drawn, 0.192 um long at the die edge. The obstruction
       covers the layer except a notch of one spacing round each pin
   * - M1 to M3, V1 to V6
     - Obstruction over the whole block
   * - M7
     - Obstruction over the whole block except a gap for each reserved band,
       from 9.6 k - 0.032 to 9.6 k + 3.2 um, with a design-rule width of
       0.032 um
   * - V7, V8
     - Obstruction at every via array of the power grid
   * - M8, M9
     - ``VDD`` and ``VSS`` pins, one rectangle for each strap

The M7 gaps are one minimum spacing wider than the bands on each side, since
the block's own wires may use the tracks next to a band. The obstruction
carries the minimum wire width as its design-rule width, so that a fabric
wire needs only the minimum spacing to it, which is true of the block's
minimum-width wires there. The generator fails if any M7 wire, via
enclosure or strap of the block lies in one of the gaps. The abstract leaves
out every signal wire shape, and the antenna figures of the pins.

Timing models
-------------

Each corner has a pair of models of the block in ``func``. The late model
serves setup and every maximum delay, and the early model serves hold and
every minimum delay. You read them as a pair, one corner a session, for
example at the slow corner:

.. code-block:: tcl

   read_liberty -max kingpost_func_SS.lib
   read_liberty -min kingpost_func_SS_early.lib

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Analysis
     - Clock-to-output and input-to-output arcs
     - Setup and hold constraints
   * - ``kingpost_func_SS.lib``
     - SS, 0.63 V, 100 C
     - ``-max``
     - latest path
     - from the max and min paths
   * - ``kingpost_func_SS_early.lib``
     - SS, 0.63 V, 100 C
     - ``-min``
     - earliest path
     - those of ``kingpost_func_SS.lib``
   * - ``kingpost_func_FF.lib``
     - FF, 0.77 V, 0 C
     - ``-max``
     - latest path
     - from the max and min paths
   * - ``kingpost_func_FF_early.lib``
     - FF, 0.77 V, 0 C
     - ``-min``
     - earliest path
     - those of ``kingpost_func_FF.lib``

The late models are written by OpenROAD's ``write_timing_model`` from the
final database with its extracted parasitics and the ``func`` constraints,
in one session a corner with that corner's Liberty alone loaded. Each input
has setup and hold constraints against its clock port, each output a
clock-to-output table against the load, each clock port its insertion delay,
and each reset its arcs to the gated readies and valids.

The constraints are the hand-off ``func`` SDC with its boundary conditions
taken out, because ``write_timing_model`` would otherwise count them into
arcs to which the top level adds its own driver or load:

* the inputs have no driving cell, but keep the transition that the BUFx4
  of the port budgets gives at each port, which an earlier session at the
  same corner measures. At the clock ports this gives the first clock buffer
  the BUFx4's slope in place of an ideal edge, while the BUFx4's delay is
  left to the driver that the top level connects;
* the outputs have no load, so the tables count only the load that you
  connect.

``write_timing_model`` builds each output's table from the table of the
cell that drives the port, evaluated into a lumped load. The port wire
between that cell and the pin is resistive, and a load at its far end adds
delay that a lumped load does not. A fourth session at each corner therefore
records the arrivals at the outputs with the hand-off SDC's load of 10 fF on
every output, and each output table gets the delay that it misses, taken as
proportional to the external load. The correction is zero at the pin's own
capacitance, so each table still gives the unloaded arrival there, and it is
exact at 10 fF. Note that the session sets the loads before it first times
the block, because OpenROAD keeps a net's reduced parasitics with the load
that stood when they were made. The transition tables are left as written,
so they give the driver's slew into a lumped load rather than the slew at the
pin.

``write_timing_model`` makes the setup and hold constraints from the max and
the min paths, but it makes every clock-to-output and input-to-output arc
from the latest path alone, and a timing tool that reads one model uses that
arc for hold too. The earliest path to an output is shorter even at nominal
delays, because shorter logic or another register often reaches the same
output, the early clock reaches the registers first, and the kit's pins
carry a range of capacitance. The early models carry that path. A third
session at each corner reads the model's constraints without the input
delays, the derates and the hold false paths, and records for every output
the earliest and the latest arrival from each launching clock edge, and the
earliest and the latest delay from each reset input. The hold false paths
are left out because they remove the early arrivals from the reset inputs.
``flow/handoff_early.py`` then copies the late model and moves each
clock-to-output and input-to-output table by the difference between the
earliest and the latest figure. It stops if a late table, read at its
output's own capacitance, differs by more than 0.05 ps from the latest
arrival that the session recorded for it. It also reads both models back and
stops unless every other arc is equal, so the early model's setup and hold
constraints are exactly those of the late model.

Note that ``write_timing_model`` sets every timing derate aside while it
writes. A model written with the late derates set to the early factors is
therefore the same file as the late model, and the early arcs cannot be had
that way.

Both models leave out the timing derates, so they give nominal delays
without the 5% on-chip variation and the 10% SRAM derate of the block's
sign-off. If you time the block's ports with the models, add your own margin
for that variation. The setup and hold constraints are single values, so
they hold for the BUFx4 input transition alone. The early model keeps the
late model's output transition tables, and the load dependence of each
moved table is that of the late path's driver, which is the same cell as on
the early path with another input transition. The early reset arcs are
minimum delays, although the block itself has no hold check on its reset
inputs. The SRAM macros have typical views only, so every arc through them
is an estimate, and each model says so in its ``comment``.

Model check
-----------

``make timing-model-check`` holds each pair of models to flat timing of the
final netlist at the same corner. A wrapper instantiates the models and the
abstract, with the block's own clocks, drivers, loads and port budgets, and
reads the late model with ``-max`` and the early model with ``-min``. The
budgets count from the clock arrival at the hand-off SDC's reference
registers, which the flat session measures. The worst setup and hold slack
of the inputs and of the outputs of each port group must lie within 5 ps of
the flat figures with the derates set to 1, so hold at every port group is
judged on the early model. The check also prints the flat figures with the
derates, which are the sign-off ones. A group that is off is marked ``OFF``
and fails the check.

``make timing-model-check-fault`` runs the check twice at the slow corner.
The first run slows the clock-to-output arcs of every ``harv_`` output by 20
ps in a copy of the late model and must mark setup at the ``harv_`` outputs
``OFF``. The second slows the same arcs by 20 ps in a copy of the early model,
which makes hold at the ``harv_`` outputs optimistic as a late arc would, and
must mark it ``OFF``. Because the group may be off before the change, each
run must also move the group's difference by at least 15 ps from the run of
``make timing-model-check``. On run route-eighth's final database with ideal
clock ports both runs failed as they must, with the ``harv_`` outputs 15.9 ps
off in setup and 16.2 ps off in hold. On run route-ninth's final database
with the BUFx4 transition at the clock ports the ``harv_`` outputs moved from
6.7 to 26.7 ps off in setup and from 6.9 to 26.9 ps off in hold.

On the final database of run route-tenth, the first with a clock input
buffer at each clock pin, the models without the port wire delays gave 31 of
the 32 figures at SS and 30 of 32 at FF within 5 ps of flat timing. Three
were off. Hold at the ``cev_`` outputs was 6.9 ps pessimistic at SS and 11.2
ps at FF, and setup at the ``harv_`` outputs was 5.9 ps optimistic at FF. In
each case the model's arrival at the pin was early, because the tables held
no port wire delay. At FF, ``cev_hold[6]`` rose 23.0 ps later with its 10 fF
load than without it, where its table gave 11.6 ps, and ``harv_tvalid`` fell
16.5 ps later, where its table gave 10.5 ps. The BUFx2 that drives
``harv_tvalid`` sits about 45 um from its pin, behind 1.6 kOhm of wire. The
same effect put ``ring_out_data[27]`` 19.0 ps early at FF, but not at its
group's worst slack, so the check did not show it. The clock ports were not
a cause. The models hold no delay of the BUFx4, which the wrapper adds once,
2.8 ps into the model's ``clk_core`` pin at FF against 3.1 ps into the flat
port net.

.. list-table::
   :header-rows: 1

   * - Corner
     - Without port wire delays
     - With port wire delays
   * - SS
     - 31 of 32 within 5 ps, worst -6.9 ps (``cev_`` outputs, hold)
     - 32 of 32 within 5 ps, worst +3.9 ps (``wtap_`` inputs, hold)
   * - FF
     - 30 of 32 within 5 ps, worst -11.2 ps (``cev_`` outputs, hold)
     - 32 of 32 within 5 ps, worst +2.5 ps (``wtap_`` inputs, hold)

With the port wire delays, the arrival at every output through the models
also lies within 4.3 ps of flat timing at both corners. Before, 31 of the
518 earliest and latest arrivals at SS and 51 at FF were more than 5 ps
off. The fault case failed as it must, with the ``harv_`` outputs moved from
-0.2 to -20.2 ps in setup and from 2.9 to 22.9 ps in hold. On run
route-ninth's database, whose clock ports drove 61 to 69 ps of port net, 13
of 32 figures were off at SS.

On the final database of run route-eleventh, release 1.1's build, the views
in ``handoff/`` give every figure within 5 ps of flat timing at both
corners, the worst 3.9 ps at SS and 2.5 ps at FF (``wtap_`` inputs, hold),
and the fault case fails with the ``harv_`` outputs moved from -0.2 to
-20.2 ps in setup and from 2.9 to 22.9 ps in hold.

On the final database of run route-eighteenth, after the sign-off swaps,
the views in ``handoff/`` give every figure within 5 ps of flat timing at
both corners, the worst 2.7 ps at SS (``harv_`` outputs, hold) and 1.6 ps at FF
(``tap_`` inputs, hold), and the fault case fails with the ``harv_`` outputs
moved from -0.2 to -20.2 ps in setup and from 2.7 to 22.7 ps in hold.

On the final database of run route-fifth, with the late model alone, the
check failed. The table gives the model's worst slack less the flat one, so
a positive figure means that the model is optimistic.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, inputs
     - Hold, inputs
     - Setup, outputs
     - Hold, outputs
   * - SS, groups but ``tap_``
     - +1.2 to +5.9 ps
     - -4.8 to +1.7 ps
     - -5.1 to +1.2 ps
     - +10.6 to +28.5 ps
   * - FF, groups but ``tap_``
     - +4.7 to +6.4 ps
     - -5.6 to -1.8 ps
     - -5.2 to +2.0 ps
     - +12.9 to +17.1 ps
   * - SS, ``tap_``
     - -10.5 ps
     - +11.0 ps
     - +6.8 ps
     - +5.9 ps
   * - FF, ``tap_``
     - -4.3 ps
     - +3.7 ps
     - +1.2 ps
     - +4.7 ps

The early models take the place of the last column. The next table gives
the worst difference of the port groups of each clock on the final database
of run route-ninth (commit 76c633c), the same as run route-eighth's, first with
ideal clock ports as in release 1.0 and then with the BUFx4's transition at
the clock ports. The ``clk_core`` groups are ``wtap_``, ``ring_in_``,
``ring_out_``, ``cev_`` and ``harv_``, the ``clk_cfg`` group is ``axil_``
and the ``tck`` group is ``tap_``.

.. list-table::
   :header-rows: 1

   * - Groups of
     - SS, ideal clock ports
     - SS, BUFx4 transition
     - FF, ideal clock ports
     - FF, BUFx4 transition
   * - ``clk_core``
     - 8.6 ps
     - 8.1 ps
     - 3.5 ps
     - 5.5 ps
   * - ``clk_cfg``
     - 11.0 ps
     - 7.9 ps
     - 0.9 ps
     - 6.2 ps
   * - ``tck``
     - 10.4 ps
     - 3.4 ps
     - 2.8 ps
     - 2.5 ps
   * - Figures off
     - 13 of 32
     - 19 of 32
     - none
     - 12 of 32

With ideal clock ports the models read every clock early, and with the
transition they read ``clk_core`` and ``clk_cfg`` late. Only the ``tap_``
group, whose port net is the shortest, comes within 5 ps at both corners.
The check stays a listed miss.

The remaining differences come from the port nets, which a Liberty pin
carries only as a capacitance. In the wrapper the BUFx4 drives the model's
clock pin as a lumped capacitance, while the model's arcs hold the port
net's wire delay from an ideal port. The table gives the clock arrival at
each reference register through the wrapper less the flat one, at SS, with
ideal clock ports.

.. list-table::
   :header-rows: 1

   * - Clock
     - Clock-tree database
     - Global routes
   * - ``clk_core``
     - -1.6 ps
     - +16.7 ps
   * - ``clk_cfg``
     - -4.0 ps
     - +0.7 ps
   * - ``tck``
     - -6.3 ps
     - -3.6 ps

Two effects add up here. The BUFx4's delay into the lumped pin capacitance
is longer than its delay into the port net, whose resistance shields part of
the capacitance, so the wrapper's clock is late. This grows with the port
net, and on the global routes the ``clk_core`` port net took 104 ps to reach
its first buffer from an ideal port. The ideal port also gives the first
clock buffer a sharper edge than the BUFx4 does, so the wrapper's clock is
early. A clock port transition carries the second effect but not the first.
The timing tool adds the port net's own slope to a transition set at an
ideal port, whereas the BUFx4's transition already counts the whole net, so
on a long port net the first buffer gets a slower edge than in flat timing.
The table gives the first buffer of each clock on run route-ninth's final
database at SS. The input arrival is that through the wrapper less the flat
one.

.. list-table::
   :header-rows: 1

   * - First buffer
     - Port net from an ideal port
     - Input arrival
     - Input slew, flat, ideal, BUFx4 transition
     - Delay, flat, ideal, BUFx4 transition
   * - ``clkbuf_0_clk_core``
     - 16.5 ps
     - +2.7 ps
     - 116.0, 49.7, 149.9 ps
     - 38.9, 31.4, 41.9 ps
   * - ``clkbuf_0_clk_cfg``
     - 12.7 ps
     - +0.9 ps
     - 101.9, 38.4, 129.6 ps
     - 33.2, 25.5, 35.6 ps
   * - ``delaybuf_0_clk_cfg``
     - 2.0 ps
     - +4.5 ps
     - 91.5, 6.0, 97.3 ps
     - 30.6, 15.8, 31.0 ps
   * - ``clkbuf_0_tck``
     - 4.9 ps
     - -0.4 ps
     - 55.8, 14.7, 67.8 ps
     - 27.8, 19.8, 29.4 ps

The transition thus turns a first buffer that was 7.5 to 14.8 ps fast into
one that is 0.4 to 3.0 ps slow, and on ``clk_core`` and ``clk_cfg`` the
lumped capacitance, which the ideal edge used to offset, now adds to that.
Release 1.1 puts a clock input buffer a few um from each clock pin, so its
port nets will be shorter than that of ``tck`` here, and the transition is
written for that design. The data inputs keep the transition
too, which makes them read late in the model by up to about 4 ps at the
``tap_`` inputs. On the clock-tree database the clock-to-output arcs of
``wtap_``, ``ring_in_`` and ``cev_`` were also about 9 ps early at the
wrapper's load, because their port wires were still long and unbuffered, and
the top's load at the far end of a wire adds delay that the driver's table
does not hold. The models now carry that delay, as the section Timing models
describes.

Netlists and constraints
------------------------

``kingpost.v`` is the final netlist that sign-off checks, with the SRAMs as
``fakeram_256x64`` and ``fakeram7_128x64`` instances. ``kingpost_physical.v``
adds the fillers, tap and end cells and the ``VDD`` and ``VSS`` connections,
for a physical netlist compare.

Each mode's SDC is written by ``write_sdc`` after reading the mode's
constraints on the final database at the slow corner. It contains the clocks,
case analysis, derates, drivers, loads, exceptions and port budgets with every
name resolved. Every port budget is given against a reference register whose
clock arrival is nearest the mean arrival at the port registers, so the
budgets follow the block's clock trees in any session that reads the final
netlist and its parasitics. At the slow corner, the mean arrivals are
288.5 ps for ``clk_core``, 302.9 ps for ``clk_cfg`` and 134.3 ps for ``tck``,
counted from the port.

Parasitics
----------

The SPEF is extracted from the final database with the kit's extraction
rules. The kit has one set of rules, so the block's sign-off takes the same
parasitics at the slow, typical and fast corners. The sign-off run's own
extraction gave the same file but for its date line.

Scan chain definition
---------------------

``kingpost_scan.json`` lists the 16 chains. Each chain gives its scan-in and
scan-out ports, its length in flops, whether it inverts, its cells in order
from scan-in to scan-out with the clock of each, the runs of cells on each
clock, and each lockup latch with its position and clock. The runs of cells
on each clock count places in the cell list, so a lockup latch counts in the
run of the clock before it, while the length counts flops only. Every flop
captures on the rising edge of its clock. The test setup (``scan_mode``, ``scan_en``,
the clocks, the resets and ``trst_n``) is given with the chains and in
:doc:`integration`. The chains are traced on the final database by the same
code as the netlist check ``scan-chains``, and the file is not written if that
trace finds a fault. The file lists no spare flop, since the trace leaves
every ``spare_`` register off the chains. The netlist check ``scan-shift``
reads the file back and shifts the netlist by it alone, so a wrong port,
length, polarity or cell place fails there (:doc:`verification`).

The table gives the chains of run route-fifteenth's stitched database, as
``make check-targets`` traced them; run route-eighteenth has the same
placement and chains. The committed abstract and models are those of run
route-eighteenth's final database, after the sign-off swaps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Chains
     - 16, ``scan_in[i]`` to ``scan_out[i]``
   * - Length
     - 727 flops, 11,632 in all
   * - Lockup latches
     - one, ``scan_lockup_2_110`` on chain 2 after flop 110, from the
       ``clk_cfg`` flops to the ``clk_core`` flops

TAP instruction list
--------------------

``kingpost_tap.json`` gives the TAP's instructions and registers, read from
the codes in the RTL, as :doc:`test_logic` specifies them.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Register length
     - Captures
   * - 0001
     - IDCODE
     - 32
     - 0x24B50001
   * - 1000
     - MBIST_CTRL
     - 1
     - RUN, which Update-DR sets to the shifted bit
   * - 1001
     - MBIST_STATUS
     - 32
     - DONE [0], FAIL [1], failing-macro mask [14:2], BUSY [15], cycles
       [31:16]
   * - every other code
     - BYPASS
     - 1
     - 0

The instruction register is 4 bits long, captures 0001 and resets to IDCODE.
Every register shifts least significant bit first. To run MBIST, load
MBIST_CTRL and shift 1, then load MBIST_STATUS and capture until DONE reads 1,
read FAIL, the mask and the cycle count from that word, and load MBIST_CTRL
and shift 0 to give the SRAMs back to the function. Bit 2 + i of the mask is
macro i, where macros 0 to 7 are the bitmap banks, 8 to 11 the inflight log
SRAMs and 12 the queue-state SRAM, as the file lists by instance. The netlist
check ``mbist-netlist`` runs MBIST on the netlist with the codes, fields and
sequences of this file alone, so a wrong code or field fails there.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``make integration-check``
     - Places the abstract in R0 by the placement rule of :doc:`integration`
       in a top level with M7 tracks at x = 0.048 + 0.064 n um and bumps
       from (125, 125) um. It draws a 0.032 um fabric wire on each of the
       1,350 reserved tracks across the block, checks it against every M7
       shape of the abstract for a short and for the technology's spacing
       table, checks that each bump's 16 um pad covers at least two M9 straps
       of its own net, and checks that every signal pin is on its edge and
       layer
   * - ``make integration-check-fault``
     - Obstructs band 13 on M7 in a copy of the abstract and expects the
       integration check to fail
   * - ``make timing-model-check``
     - Holds both pairs of models to flat timing, as above
   * - ``make timing-model-check-fault``
     - Slows one bus's arcs in a copy of the slow late model and then in a
       copy of the slow early model, and expects the check to mark setup and
       then hold at the ``harv_`` outputs ``OFF``
   * - ``make scan-shift``
     - Shifts the final netlist by ``kingpost_scan.json`` alone
       (:doc:`verification`)
   * - ``make scan-json-fault``
     - Shifts the netlist by three damaged copies of ``kingpost_scan.json``
       and expects each run to fail
   * - ``make mbist-netlist``
     - Runs MBIST on the final netlist through the TAP by
       ``kingpost_tap.json`` alone
   * - ``make tap-json-fault``
     - Runs MBIST by two damaged copies of ``kingpost_tap.json`` and expects
       each run to fail

The integration check reads the abstract as a top-level tool would, so it
does not show that the abstract is true of the layout. The generator's own
test of the M7 gaps and the sign-off checks on the database cover that.
