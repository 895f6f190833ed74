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
     - Timing models in ``func`` at the slow and the fast corner
     - ``write_timing_model`` in ``flow/handoff_model.tcl``, two sessions a
       corner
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
     - Scan chain definition
     - ``flow/handoff_scan.py``, with the trace of ``checks/scan_chains.py``
   * - ``kingpost_tap.json``
     - TAP instruction list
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
pins and its obstructions, all from the final database.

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

The models are written by OpenROAD's ``write_timing_model`` from the final
database with its extracted parasitics and the ``func`` constraints, in one
session a corner with that corner's Liberty alone loaded. Each input has
setup and hold constraints against its clock port, each output a
clock-to-output table against the load, each clock port its insertion delay,
and each reset its arcs to the gated readies and valids.

The constraints are the hand-off ``func`` SDC with its boundary conditions
taken out, because ``write_timing_model`` would otherwise count them into
arcs to which the top level adds its own driver or load:

* the clock ports have no driving cell, so the models assume ideal clock
  ports;
* the data inputs have no driving cell either, but keep the transition that
  the BUFx4 of the port budgets gives at each port, which an earlier session
  at the same corner measures;
* the outputs have no load, so the tables count only the load that you
  connect.

The setup and hold constraints are single values, so they hold for that
input transition alone. Note that ``write_timing_model`` leaves every timing
derate out, so the models give nominal delays without the 5% on-chip
variation and the 10% SRAM derate of the block's sign-off. If you time the
block's ports with a model, add your own margin for that variation. The SRAM
macros have typical views only, so every arc through them is an estimate,
and each model says so in its ``comment``.

Each output has one clock-to-output arc, which ``write_timing_model`` takes
from the late path, and a timing tool uses that arc for hold too. The early
path is faster even at nominal delays, because the kit's pins carry a range
of capacitance and the early clock reaches the register first. Hold at the
outputs therefore reads optimistic in the models by that spread, and you
must time it from the flat netlist and its SPEF.

Model check
-----------

``make timing-model-check`` holds each model to flat timing of the final
netlist at the same corner. A wrapper instantiates the model and the abstract,
with the block's own clocks, drivers, loads and port budgets. The budgets
count from the clock arrival at the hand-off SDC's reference registers, which
the flat session measures. The worst setup and hold slack of the inputs and
of the outputs of each port group must lie within 5 ps of the flat figures
with the derates set to 1. The check also prints the flat figures with the
derates, which are the sign-off ones. A group that is off is marked ``OFF``,
and hold at the outputs is marked ``MISS``, a listed miss of the late
clock-to-output arc. Both fail the check.

``make timing-model-check-fault`` slows the clock-to-output arcs of
``harv_tdata`` by 20 ps in a copy of the slow model. The check must fail
with setup at the ``harv_`` outputs marked ``OFF``, since the listed misses
alone already fail it.

On the final database of run route-fifth the check fails. The table gives
the model's worst slack less the flat one, so a positive figure means that
the model is optimistic.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, inputs
     - Hold, inputs
     - Setup, outputs
     - Hold, outputs (listed)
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

The remaining setup and input hold differences come from the clock ports.
In the wrapper the BUFx4 drives the model's clock pin as a lumped
capacitance, and the model's arcs hold the wire delay of the clock port net
from an ideal port. The ``clk_core`` tree is reached about 6 ps later at SS
than in flat timing, so input setup reads optimistic and output setup
pessimistic by that much. The ``tck`` port net is short, and there the ideal
port gives the first clock buffer a sharper edge than the BUFx4 does, which
moves the ``tap_`` inputs by up to 11 ps at SS. Neither effect can be carried
by a Liberty pin, which has a capacitance and no wire.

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
clock, and each lockup latch with its position and clock. Every flop captures
on the rising edge of its clock. The test setup (``scan_mode``, ``scan_en``,
the clocks, the resets and ``trst_n``) is given with the chains and in
:doc:`integration`. The chains are traced on the final database by the same
code as the netlist check ``scan-chains``, and the file is not written if that
trace finds a fault.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Chains
     - 16, ``scan_in[i]`` to ``scan_out[i]``
   * - Length
     - 704 or 705 flops, 11,268 in all
   * - Lockup latches
     - one, ``scan_lockup_2_154`` on chain 2 after flop 154, from the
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
     - 0x14B50001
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
SRAMs and 12 the queue-state SRAM, as the file lists by instance.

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
     - Holds both models to flat timing, as above
   * - ``make timing-model-check-fault``
     - Slows one bus's arcs in a copy of the slow model and expects the
       check to mark setup at the ``harv_`` outputs ``OFF``

The integration check reads the abstract as a top-level tool would, so it
does not show that the abstract is true of the layout. The generator's own
test of the M7 gaps and the sign-off checks on the database cover that.
