Metal-only ECO
==============

A change to a released Kingpost is made in metal on the released base
layers. The released RTL and flow scripts stay as they are, so that ``make``
still rebuilds the released database, and the change is a stage of its own
on that database. Release 1.2 is the first such change. It adds
OVERFLOW_ANY as STATUS[10] and moves ID to 0x4B500101 and IDCODE to
0x24B50001 (:doc:`interface`), on release 1.1's base layers.

Release 1.2 is built at commit 5b284cc, whose ``rtl/`` is release 1.1's and
whose Makefile includes ``eco/eco.mk``. Later commits hold release 1.2's RTL
in ``rtl/`` and build it with the ordinary flow, with OVERFLOW_ANY as an
ordinary register on a scan chain, so the head of the tree no longer builds
this ECO. Its scripts, patch, spare list and sign-off configuration stay in
``eco/`` as the record of the released build. The configuration is
``eco/kingpost_eco.toml`` here and ``signoff/kingpost_eco.toml`` at
5b284cc. To run the stages below, check out commit 5b284cc.

Sources of the change
---------------------

The RTL, bench, reference model, case files and specification pages of
release 1.2 are one patch, ``eco/release-1.2.patch``. ``make eco-tree``
copies the tracked sources into ``build/eco/tree/`` and applies the patch
there. The copy serves everything that reads the RTL or the bench:

.. list-table::
   :header-rows: 1

   * - Use
     - Made by
   * - Design description for sign-off (``design``, ``bench``, ``coverage``,
       ``mutants``, ``rtl``, ``gatesim``)
     - ``eco/design_json.py`` writes ``build/eco/design.json``, whose paths
       lead into the copy and whose bench define ``KP_CASES`` names the
       copy's case files
   * - Netlist for ``equiv``
     - ``make eco-synth``, the flow's ``flow/synth.tcl`` on the copy's RTL
   * - TAP view (``kingpost_tap.json``)
     - the copy's ``flow/handoff_tap.py``, which reads the copy's RTL
   * - Four-state run
     - the copy's ``checks/four_state.py``

At that commit CI runs the copy's bench, coverage and mutants
(``make ci-eco-bench``) and its bench at depths 4 and 8
(``make ci-eco-depths``) beside the released design's. The ECO's fault case
``tests/faults/eco_rtl_as_released.patch`` sets the copy's RTL back to
release 1.1's, which the copy's bench must fail.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Output in ``build/eco/``
   * - ``eco-start``
     - Shows that the start is release 1.1's database (``eco/start_check.sh``)
     - ``start.txt``
   * - ``metal-eco-patch``
     - Reads the start's slack at each endpoint the patch will feed and
       through each net it will load, then maps the patch onto spares
       (``eco/patch.py``)
     - ``1_patch.odb``, ``changed_nets.txt``, and ``eco/spares_used.tsv``
   * - ``metal-eco-route``
     - Routes the patched nets in a scratch session and splices their wires
       in (``eco/route.py``)
     - ``2_route.odb``
   * - ``metal-eco-finish``, ``metal-eco-gds``
     - Writes the database, DEF, netlist and SPEF, then the GDS with the
       flow's ``flow/gds.py``
     - ``final.*``
   * - ``metal-eco-timing``
     - Slack before and after in every mode, at SS and FF
     - ``timing/table.txt``
   * - ``eco-handoff``
     - The hand-off views of the ECO's database, with the flow's own rules
     - ``handoff/``

At commit 5b284cc, ``make signoff`` builds release 1.1's database, runs these
stages, signs off the ECO's configuration with ``--record``, and runs the
netlist checks and their fault cases on the ECO's database.
``make signoff-base`` signs off release 1.1 on the same rebuilt database with
its own configuration. Release 1.2's own build, sign-off and release run, in a fresh
clone, are recorded in ``runs/release-1.2.rst``.

The start
---------

``eco/start.sha256`` holds the digests of a clean build of release 1.1
(commit 1f502c8). The start check compares the synthesized netlist, the final
netlist, the DEF and the SPEF (without its ``*DATE`` line) with them, and the
abstract and the four timing models with those committed in ``handoff/``.
The digest of ``final.odb`` is printed and not judged: a rebuild on this
machine gave another database digest, while the DEF written from it in the
same session, with every cell, place and wire, was byte-equal
(``runs/route-twelfth.rst``).

Finding the patch
-----------------

No tool computes a functional patch, and a difference of two syntheses names
every gate anew. The patch is taken from the fan-in cones of the registers
that change, re-expressed on the layout's own nets. ``eco/netlogic.py``
evaluates any net of the database as a function of the register outputs, 8,192
patterns at a time, with each cell's Liberty function. With it
``eco/patch.py`` finds these terms:

.. list-table::
   :header-rows: 1

   * - Term
     - How it is found
   * - OVERFLOW_ANY next state
     - The OR of the D nets of ``core_overflow[0..15]_reg``, which already
       carry each flag's next state with the core reset
   * - STATUS read select
     - The patterns in which ``axil_rdata[9]_reg/D`` depends on
       ``core_status[9]_reg``, which is exactly where bit 10 must take
       OVERFLOW_ANY. The fewest nets of the cones whose AND gives it are
       taken greedily.
   * - ID read select
     - The same select with read address bit 1 inverted (word 0x002 to 0x000)
   * - IDCODE capture
     - Capture-DR (state 0x6) with IDCODE (0001) in the instruction register
       of ``u_tap``

The read address is biased towards the control page so that the word
decodes occur in the patterns. Each cover is checked again on a second draw
of 32,768 patterns, and the rewired netlist is checked against every term on
a fresh draw. ``equiv`` against the copy's synthesis is the proof.

Each term is mapped onto NAND, NOR and inverter spares with the fewest gates,
and each gate is placed on the free spare of its kind nearest to its inputs
and its load. The OVERFLOW_ANY register goes on the spare flop nearest to the
flags' centre, which is already on a ``clk_core`` leaf and off the chains.
Every input of a used gate carries logic. The tie nets of the clusters used
lose pins and are routed again with the rest. ``eco/spares_used.rst`` lists
every spare used with its place, connections and purpose.

Routing only the patched nets
-----------------------------

The detailed router, started on a routed database, works through every tile
and moves neighbouring nets and clock trunks (``runs/eco-reroute.rst``). The
patched nets are therefore routed apart. ``eco/route.py`` takes their wires
and guides off and writes a DEF. A scratch session reads that DEF, turns
every other net's wires into routing obstructions, which the router never
moves, and routes the patched nets on the flow's layers (signals M2 to M7).
Their wires are then copied into the database, opcode by opcode, so every
other net keeps its wires exactly. ``build/eco/reports/2_route_nets.txt``
gives each rerouted net's length by layer before and after.

The other nets were first held as special wiring. The router then kept no
corner spacing against them, and sign-off found patched wire corners within
20 nm of held M3 corners (``runs/signoff-tenth.rst``). The router keeps that
rule against obstructions. The route stage ends by running the router's own
checker around the patched nets on the spliced database, and fails on any
violation that names a patched net. Markers between untouched nets there
are the checker's own at its tile edges, where the full route and sign-off
found none.

Sign-off's ``frozen`` check compares the ECO's final database with the
start. It keeps base layers, clock tree, pins, pin order, ports and outline,
and holds M1 to M9 with the patched nets under ``except``, which
``make eco-frozen-list`` writes into the configuration from
``changed_nets.txt``. Its goals hold cells added, removed, resized and moved
at 0 and nets rerouted at the patch's count.

Timing
------

The ECO judges slack as sign-off reads it. ``eco/extract.tcl`` extracts the
start and the patched database with each cut layer set to the platform's via
resistance, as sign-off does before its own extraction, and ``eco/timing.tcl``
times one mode at one corner in each session. The flow's own extraction takes
every via as a short, which is why the flow read -1.6 ps of hold at FF where
sign-off reads +0.07 ps on release 1.1. No cell may be added, resized or given
another threshold, so a timing miss would be fixed with a spare buffer or by
the wire.

Checks that know the patch
--------------------------

The ECO's netlist checks give the scan-chain and spare-cell checks
``eco/spares_used.tsv`` (``SPARES_USED``). A listed flop is a functional
register off the chains, and a listed gate may drive logic. Every other spare
is checked as before, and ``spare-cells`` prints the spare figures less the
list. ``spare-list-fault`` drops a used gate, and then the flop, from a copy
of the list, and both checks must fail. The scan view and the scan chains are
release 1.1's. At the head of the tree no spare is in use, and the checks take
no list.

In release 1.2 the OVERFLOW_ANY flop is the one unscanned functional register.
It is neither loaded nor observed by scan. Its D cone (the 16 flags' next
states through seven gates) is unobserved in capture, and its QN reaches
``axil_rdata[10]_reg`` through the STATUS read term, where it is an unknown
value at capture unless the pattern holds the STATUS select low. Test pattern
generation must treat it as an X source and mask that capture.
