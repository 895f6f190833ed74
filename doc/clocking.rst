Clocking and constraints
========================

Kingpost has three clocks, each on its own port. ``clk_core`` runs the mark
path, the event log, the MBIST controller and every port except the register
port. ``clk_cfg`` runs the register file and is divided from ``clk_core`` by
the DPU, so its rising edges fall on every other ``clk_core`` rising edge.
``tck`` runs the TAP and is asynchronous to both. The constraints time
``clk_core`` and ``clk_cfg`` as one synchronous family, bound the ``tck``
crossings and the reset inputs, and hold every port to the budget that the
requirements give it.

The constraints are in ``constraints/`` in picoseconds and femtofarads, the
units of the ASAP7 Liberty. Each mode has one file, which you read on its own.
It sets the mode's clocks and case analysis and sources the shared files.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``func.sdc``, ``mbist.sdc``, ``shift.sdc``, ``capture.sdc``
     - One mode each: clocks by mode and case analysis
   * - ``clocks.sdc``
     - Clocks by mode, their uncertainty and the clock-port skew
   * - ``mbist_select.sdc``
     - Case analysis on the SRAM owner select, sourced by ``func`` and
       ``mbist``
   * - ``derates.sdc``
     - On-chip variation derates
   * - ``ports.sdc``
     - Drivers, loads and port budgets
   * - ``exceptions.sdc``
     - Bounds on the ``tck`` crossings and on the reset inputs

``signoff`` reads the mode files from the project root, one session for each
mode and corner. The flow reads them too. The port budgets count from the
mean clock arrival at the port registers (``at_mean_arrival`` of
``/opt/signoff/sdc.tcl``), which gives ``-clock`` alone before the clock tree
exists. After clock tree synthesis, set ``clock_tree_built`` to 1 and read the
mode file again, so that the budgets take the built tree's mean arrival.

Clocks and modes
----------------

Every clock starts its waveform at 0, so ``clk_cfg`` rises with ``clk_core``
at 0, 2000, 4000 ps and so on. The limits are those of
``signoff/kingpost.limits.toml``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_cfg``
     - ``tck``
     - Case analysis
   * - ``func``
     - 1000 ps
     - 2000 ps
     - 20000 ps
     - ``scan_en``, ``scan_mode`` and ``scan_in`` 0, SRAM owner select 0
   * - ``mbist``
     - 1000 ps
     - 2000 ps
     - 20000 ps
     - ``scan_en``, ``scan_mode`` and ``scan_in`` 0, SRAM owner select 1
   * - ``shift``
     - 10000 ps
     - 10000 ps, in phase
     - 20000 ps
     - ``scan_en`` 1, ``scan_mode`` 1
   * - ``capture``
     - 10000 ps
     - 10000 ps, in phase
     - 20000 ps
     - ``scan_en`` 0, ``scan_mode`` 1

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 30 ps
     - 8 ps
   * - ``clk_cfg``
     - 60 ps
     - 8 ps
   * - ``tck``
     - 500 ps
     - 8 ps

Cells and nets are derated by 5%, early and late. The SRAM macros
(``fakeram_256x64`` and ``fakeram7_128x64``) have a typical view only, which
is read at the slow and fast corners as well, so their cell delays are
derated by 10% each way. Every figure that rests on the macros' timing is an
estimate.

Clock-port skew
~~~~~~~~~~~~~~~

The block is signed off with both clock ports as ideal sources that rise
together. In the DPU they are not: ``clk_cfg`` comes from the divider's flop
and ``clk_core`` from a separate branch, and neither is visible to the block.
The top-level owner balances the two branches, and what is left is budgeted
as a maximum skew of 20 ps between the ports, at every corner and with the
top's own variation included.

The figure is derived as follows. The two branches share the DPU's tree up to
the divider. Past it, each branch has the divider's clock-to-output or an
equal delay, plus two or three buffers, about 100 ps at the slow corner. With
5% derated early on one branch and late on the other, that non-common part
opens 10 ps between them. The other 10 ps is left for the top's balance of
the two branches. At 2% of the core period, the figure costs each crossing
between the domains 20 ps of its 1000 ps and raises its hold margin from 8 to
28 ps, which a hold buffer or two covers.

The skew is added to the capture clock's own uncertainty on every path
between the domains, in both directions and in every mode.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - ``clk_cfg``
     - 80 ps
     - 28 ps
   * - ``clk_cfg``
     - ``clk_core``
     - 50 ps
     - 28 ps

:doc:`integration` states the limit as a requirement on the top level.

Clock trees
-----------

Each clock port drives one ``BUFx16f`` clock input buffer, placed 4 um
inside the die edge beside its pin, and that buffer is the root of the
clock's tree. The port net is a few microns long, so a top level sees the
clock pin as one buffer input, and the trunk to the tree's first branch
point, 120 to 250 um away, is driven from inside the block. The tree
builder skips a net that a buffer of its own list already drives, so the
input buffer is a size that the list leaves out. The flow builds the trees
with ``BUFx12f`` buffers, estimated on M5, and puts the SRAMs' clock pins
on the register tree (``flow/cts.tcl``). The limits that sign-off applies to
the trees are the clock-pin slew (60 ps at TT) and the spread of the port
registers' clocks (5% of the period or 30 ps).

After the trees are built, each leaf buffer whose registers receive the edge
more than 8 ps before the median leaf of its clock is moved from LVT to RVT,
and each one more than 8 ps after it to SLVT. The swaps keep every cell's
outline and pins, and they narrow the leaves' spread, which the tree
builder's own balancing leaves at about 50 ps for ``clk_core``
(``runs/clock-trials.rst``).

The fix stage on the global routes splits each clock leaf whose registers
see more than 40 ps of slew at SS into groups of at most seven, and gives
each group after the first a copy of the leaf buffer, in its flavour, at
the group's centre on the leaf's input net (``flow/route_fix.tcl``). Every
split leaf is below a window gate. The copies lengthen the input net, so
their registers receive the edge later than the tree builder planned, and
the trim above ran before the split. The ECO's first round therefore trims
``clk_cfg``'s leaves again on the extracted wires, ahead of its setup swaps
(``ECO_CLOCK_TRIM_CLOCKS``): a leaf more than 8 ps after the median moves
one flavour faster (RVT to LVT, LVT to SLVT), and one more than 8 ps before
it one flavour slower. Because the extracted parasitics stay as they are
when a cell changes flavour, a second round moves few leaves; on the global
routes a swap drops the leaf's routes and the session estimates them from
placement again, so the trim is not made there.

The sign-off ECO stage (``flow/signoff_swaps.txt``) moves one more leaf
buffer for setup: ``clkbuf_leaf_797``, the ``clk_core`` leaf of six of
the commit tracker's sixteen window select registers, from RVT to SLVT, so
that those registers launch about 15 ps earlier into the own-page lookup.

``make clock-figures`` reads the final database with one corner loaded, in
``func`` and ``shift`` at SS and FF. For each clock it reports the earliest
and the latest arrival at its sinks and their difference, the spread, once
without the timing derates and once with the 5% derates of the constraints.
The spread covers every sink of the clock, so it is not the skew between a
launching and a capturing register. The target also reports the spread over
the port registers alone, which are the registers at the ends of the timed
paths from the data inputs and to the outputs. This figure is not the port
skew that sign-off checks.

The derates act early on the earliest sink and late on the latest, on both
sides of the trunk that every sink shares, so at SS they add 27 to 30 ps to
the spread of ``clk_core`` and ``clk_cfg`` whatever the tree does. The
spread without derates is the figure that a change to a tree moves. Release
1.1 holds it in ``func`` at SS to at most 35 ps for ``clk_core`` and 45 ps
for ``clk_cfg``, and ``make clock-figures`` fails when either is over its
target or when a report can't be read. Each figure goes in one line a clock,
mode and corner, which starts with the mode, the corner and the clock and
names each figure (``spread_ps``, ``derated_spread_ps``, ``port_spread_ps``
and so on), so that you can pick it out with grep. The reports are in
``build/flow/reports/clock_figures_MODE_CORNER.txt``.

Run route-eleventh (commit ad82696) built the trees of release 1.1. Its
final database gives the figures below, the same in ``func`` and ``shift``
because the flow's Liberty passes the clock through the gates in both. The
sinks are 10,109 for ``clk_core``, which now include the per-macro collar
registers and the spare flops, 1,567 for ``clk_cfg`` and 52 for ``tck``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ps)
     - Spread (ps)
     - Spread, derated (ps)
     - Port registers, spread (ps)
   * - ``clk_core``
     - SS
     - 245.7 to 292.2
     - 46.5
     - 73.4
     - 44.6
   * - ``clk_core``
     - FF
     - 155.5 to 192.6
     - 37.1
     - 54.5
     - 33.4
   * - ``clk_cfg``
     - SS
     - 227.6 to 291.1
     - 63.5
     - 89.5
     - 17.4 (``func``), 31.7 (``shift``)
   * - ``clk_cfg``
     - FF
     - 138.2 to 191.1
     - 53.0
     - 69.5
     - 10.6 (``func``), 22.0 (``shift``)
   * - ``tck``
     - SS
     - 133.8 to 145.8
     - 12.0
     - 26.0
     - 12.0
   * - ``tck``
     - FF
     - 82.5 to 89.1
     - 6.7
     - 15.2
     - 10.6

Both release 1.1 targets are missed, by ``clk_core`` at 46.5 ps and by
``clk_cfg`` at 63.5 ps. The latest ``clk_cfg`` registers hang on the fix
stage's split leaves, and ``clk_core``'s upper tree spreads the leaves'
inputs by about 28 ps. The spread over the ``tck`` port
registers is wider than that over all its sinks, because it includes the TDO
register, which an inverted ``tck`` clocks. The spread over all sinks is
read on the rising edge of the clock and leaves that register out.

The head's layout is run route-eighteenth (``runs/route-eighteenth.rst``),
whose window gates stand towards the ``clk_cfg`` pin and whose ECO trimmed
``clk_cfg``'s leaves on the extracted wires. Its final database gives the
figures below, the same in ``func`` and ``shift`` apart from the port
registers. The sinks are 10,157 for ``clk_core``, 1,567 for ``clk_cfg`` and
52 for ``tck``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ps)
     - Spread (ps)
     - Spread, derated (ps)
     - Port registers, spread (ps)
   * - ``clk_core``
     - SS
     - 239.6 to 282.9
     - 43.3
     - 69.4
     - 41.2
   * - ``clk_core``
     - FF
     - 152.7 to 186.2
     - 33.5
     - 50.5
     - 32.8
   * - ``clk_cfg``
     - SS
     - 236.3 to 297.1
     - 60.8
     - 87.5
     - 22.2 (``func``), 26.4 (``shift``)
   * - ``clk_cfg``
     - FF
     - 137.7 to 202.0
     - 64.4
     - 81.3
     - 15.6 (``func``), 23.6 (``shift``)
   * - ``tck``
     - SS
     - 137.8 to 150.1
     - 12.3
     - 26.7
     - 12.3
   * - ``tck``
     - FF
     - 85.8 to 92.7
     - 6.9
     - 15.8
     - 10.7

Both targets are missed, by ``clk_core`` at 43.3 ps and by ``clk_cfg`` at
60.8 ps. The latest ``clk_cfg`` registers hang on the fix stage's split
leaves below window gate 11 (``clkbuf_split_113`` to ``115``), whose input
net the copies lengthen, and 30 of the gated trees' 128 leaf nets span more
than 80 um at the tree stage, against one on release 1.1's trees, because
the window base's copies in the commit tracker spread further west. The
earliest and the latest arrival at one register differ by about 14 ps
without derates. ``clk_core``'s tree is the same as in run route-fifteenth
up to the tree stage; its latest register moved from 279.5 to 282.9 ps
with the later repairs and routes, and that change was not traced.
Sign-off's clock slew and port skew checks pass on this database
(``runs/signoff-fifteenth.rst``).

Window clock gates
------------------

Each of the sixteen window registers of ``clk_cfg`` is clocked through its
own clock gate, an ``ICGx3``. A gate's 88 or 89 registers are the window's
fields in the register file, in the east of the die, and its copy of the
window base in the commit tracker, along the south edge, so they spread over
some 190 by 65 um. The tree builder starts each gated tree at the centre of
its registers' box, which falls on a bank macro, and moves the tree's root
off the macro, at times 20 to 40 um from the gate. The flow therefore places
each gate before the tree is built, and after the tree is built it moves
each tree's root buffer beside its gate, so that the gate drives one buffer
input over a micron of wire and the root buffer drives the wire to the
tree's first branches.

A gate goes to the centre of its registers' box where that is free. Where a
macro covers it, the gate goes to the free point nearest the centre among
those on a shortest path from the ``clk_cfg`` pin to the centre
(``flow/cts.tcl``; ``CLOCK_GATE_REACH``, ``CLOCK_GATE_STEP`` and
``CLOCK_GATE_HALO`` in ``flow/route.mk``), so that neither the trunk to the
gate nor the root wire from the gate to the tree makes a detour. The
``clk_cfg`` pin is on the east edge, so the gates sit in the channel east of
bank macro 6. Left to the legalizer, a gate goes to the nearest free site,
which may be on the macro's side away from the pin: a centre that fell on
bank macro 5 put every gate in the channel west of it, 40 um further from
the pin, and the gated registers then received the edge about 30 ps later
and 14 ps more spread (``runs/route-eighteenth.rst``). Release 1.0 left the
gates as ``ICGx1`` where placement put them, and six of them drove their
roots 35 to 39 um away in 67 to 78 ps, against 36 to 40 ps beside their
roots, so their registers arrived 40 to 90 ps after the rest.

The gate is sized before the tree, because the tree builder balances each
gated branch against the free one with the gate's delay as it then is. With
``ICGx1`` gates the moved roots left their trees about 30 ps early, and the
spread of ``clk_cfg`` at the clock tree was 73 ps against 57 ps with
``ICGx3`` (``runs/clock-trials.rst``). The repairs may resize a gate among
``ICGx1`` to ``ICGx4`` in the RVT flavour (``clock_gate_cells`` in
``flow/libs.tcl``), the netlist checks model each of these four, and the
ECO's threshold swaps leave every clock gate alone.

In ``shift`` the gates' test enable, ``scan_en``, is held at 1. The kit's
Liberty gives the gate's falling clock arc a condition on ENA and SE, with
which OpenSTA passes no clock edge through a gate held open, so with that
Liberty the 1,409 gated registers read no arrival in ``shift`` and the
flow's repairs in ``shift`` would not see the shift paths into or out of
them. Sign-off times them. The flow's copy of the Liberty drops that
condition (``flow/icg_arcs.py``, run when the Liberty is unpacked), so the
flow times every gated register in ``shift`` as sign-off does, and the
constraint check of CI fails on any endpoint behind a gate held open
(``flow/ci_constraints.tcl``). On release 1.0's placement with the spare
cells, that check counts 1,408 such endpoints in ``shift`` with the kit's
Liberty and none with the flow's copy. In ``capture`` ``scan_en`` is 0 and
the gates pass the clock.

Ports
-----

Every input is driven by ``BUFx4_ASAP7_75t_R``, the clock and reset inputs
included, and every output is loaded with 10 fF. Each budget is the maximum
input or output delay against the mean clock arrival at the port registers.
The minimum delay is 0. The figures come from the requirements, and where
they give one direction only, the same figure serves the other (``wtap_ready``,
``cev_ready``, ``cev_hold``, ``harv_tready``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Reason
   * - ``wtap_*``
     - ``clk_core``
     - 450 ps
     - Data movers adjacent
   * - ``ring_*``, ``cev_*``
     - ``clk_core``
     - 500 ps
     - Queue front end farther away
   * - ``harv_*``
     - ``clk_core``
     - 400 ps
     - Harvest stream
   * - ``axil_*``
     - ``clk_cfg``
     - 900 ps
     - AXI4-Lite registers
   * - ``tap_*``
     - ``tck``
     - 8000 ps
     - Test access port
   * - ``scan_*``
     - ``clk_core``
     - 4000 ps
     - Scan

``tap_tdo`` is launched on the falling edge of ``tck`` and taken by the next
device on the rising edge, so its output delay counts from the rising edge
and the path has half a period, 10000 ps, less the budget. ``tap_tms`` and
``tap_tdi`` are taken on the rising edge.

Exceptions
----------

The constraints have no multicycle path and no clock groups. Each exception
below has its reason in a comment right above it in the SDC.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Exception
     - Modes
     - Reason
   * - Case analysis on ``scan_en`` and ``scan_mode``
     - all
     - The tester, or the top outside test, holds each at one value for the
       whole mode. Both take both values over the four modes.
   * - Case analysis 0 on ``scan_in``
     - ``func``, ``mbist``
     - See below.
   * - Case analysis on the SRAM owner select
     - ``func`` 0, ``mbist`` 1
     - See below.
   * - ``set_max_delay 1000 -ignore_clock_latency`` between ``tck`` and
       ``clk_core``, both ways, and ``set_false_path -hold``
     - all
     - The MBIST run request and status cross through synchronizers or
       registers that are held while they are read. The paths get a bound of
       one core period in place of an edge-to-edge check, and hold between
       unrelated edges means nothing on them.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``rst_core_n``,
       ``rst_cfg_n`` and ``trst_n``, and ``set_false_path -hold``
     - all
     - The resets are asserted asynchronously and released through
       synchronizers, and each ready and outgoing valid is gated by its raw
       reset on the way to its port. The inputs have no input delay.

The SRAM owner select is a register inside the block. Each collar registers
the controller's broadcast next to its SRAM, and its own ``bist_active``
register switches the SRAM pins between the function and MBIST. Case analysis
does not pass through a register, so it is set on the output of every
register whose name contains ``bist_active``, with the value inverted on a QN
output. Synthesis keeps all 13 copies, so the name matches 13 registers. The
name also finds the controller's own ``active`` flag where synthesis names
that register after the top-level net ``mbist_active``, which
closes the functional readies one edge after it rises, so the case analysis agrees
with the mode there too. ``func`` then times only the functional paths into the SRAMs and
``mbist`` only the MBIST paths. If no register matches, the mode file stops
with an error, so that a renamed select can't leave both modes timing the
same paths.

Outside test the top holds ``scan_in`` low, as :doc:`integration` requires,
so ``func`` and ``mbist`` hold it at 0. Its value does not matter to the
function: with ``scan_en`` at 0 every scan flop takes D, because the Liberty
gives ``SDFH`` the next state ``(!D * !SE) + (!D * !SI) + (SE * !SI)`` for its
inverted output, which is ``!D`` when SE is 0. The Liberty still keeps setup
and hold checks on SI whatever SE is, and a 4000 ps input budget can't meet a
1000 ps period, so the port must not be timed in these modes. A false path
from it is not used, because where a chain starts on a ``clk_cfg`` flop it
removes a ``clk_core`` to ``clk_cfg`` path and leaves that crossing without a
bound. ``scan_out`` needs no exception: the stitch drives each port through
an AND gate with ``scan_mode`` (``flow/scan_stitch.py``), so with
``scan_mode`` held at 0 the port is constant, as the RTL's tie is, and no path
reaches it in ``func`` or ``mbist``.

The reset bound also covers the combinational path from a reset port through
the ready or valid gate to its output port. Because the output has its budget
as an output delay, what remains for the path inside the block is one core
period less that budget.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outputs
     - Time inside the block
   * - ``rst_core_n``
     - ``wtap_ready``
     - 550 ps
   * - ``rst_core_n``
     - ``ring_in_ready``, ``ring_out_valid``, ``cev_ready``
     - 500 ps
   * - ``rst_core_n``
     - ``harv_tvalid``
     - 600 ps
   * - ``rst_cfg_n``
     - ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``,
       ``axil_rvalid``
     - 100 ps

The AXI4-Lite gates have 100 ps, so ``rst_cfg_n`` is placed on the east edge
among the ``axil_`` pins and the gates sit next to their output pins.

The last stage of the core and register reset synchronizers also drives the
same gates. In ``func`` and ``mbist`` that is a path from a register of the
domain to the output, timed against the output's budget. In ``shift`` and
``capture``, ``scan_mode`` holds that input at 1, so no path runs from a reset
port through the synchronizer's bypass to an output.

What is not timed
-----------------

``scan_en`` and ``scan_mode`` are held by case analysis in every mode, so
their own transitions are timed in no mode. The tester changes ``scan_en``
between shift and capture with 4000 ps of a 10000 ps cycle, and the flow
buffers its fanout for slew and capacitance, but no sign-off mode checks that
path.

The reset ports have no input delay, so ``check_setup`` lists them as inputs
without one. They are bounded by ``set_max_delay`` instead. In ``shift`` and
``capture`` the core reset reaches the CORE_RESET status register only from
its port, through the scan bypass, so ``check_setup`` also counts that
register's D pin as unconstrained there. Its setup is bounded by the reset's
``set_max_delay``, and ``func`` times it fully.

Checks run
----------

The four mode files were read with ``sta`` and ``openroad`` on a stand-in
netlist with the block's ports and one of each structure the constraints
name, on a synthesized netlist of the design, and on the placed and stitched
design ``build/flow/5_place.odb``. Every command matched its objects. The case analysis moved a bank SRAM's address from the bank's own
register in ``func`` to the collar's MBIST register in ``mbist``, on the
placed design too, where the select registers are ``SDFH`` scan flops with a
QN output. The macros' delays were derated by 10%.

``signoff run --early`` on the placed design passed ``lock``, ``placement``,
``exceptions`` and ``constrained`` in all four modes. ``sdc`` passed except
for the drivers of the six clock and reset ports, which no ``[[timing.port]]``
entry of the configuration names yet.

Before placement, the ``rst_cfg_n`` path to ``axil_bvalid`` and
``axil_rvalid`` took 114 ps of its 100 ps through a NOR2x1 that drives the
10 fF load, and the flow must size that gate. No slack in this page rests on
a routed design.
