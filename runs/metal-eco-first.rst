First metal ECO run: release 1.2 on release 1.1's database
==========================================================

This run made release 1.2's change on the database of run route-twelfth
(release 1.1 rebuilt, ``runs/route-twelfth.rst``), with ``build/flow/``
linked to that run's folder, at 8 threads:

.. code-block:: text

   make metal-eco-timing metal-eco-gds eco-handoff ECO_THREADS=8

The start check passed first (``make eco-start``): synthesis, netlist, DEF
and SPEF digests equal to a clean build of release 1.1, the database's own
digest noted as different, and the abstract and four models byte-equal to
``handoff/``.

The patch
---------

``eco/patch.py`` found the terms on the layout's own nets and checked each
cover on a second draw of 32,768 patterns:

.. code-block:: text

   eco-patch: STATUS read select: AND of ~_039983_, ~_032663_, _037973_ (417 nets of 1061 cover it)
   eco-patch: ID read select: AND of _037938_, _037956_, ~_032663_, _037973_ (399 nets of 1061 cover it)
   eco-patch: IDCODE capture: AND of ~_050711_, _050699_ (36 nets of 42 cover it)
   eco-patch: patch logic: 26 gates: inv 8, nand2 4, nand3 4, nor2 5, nor3 5
   eco-patch: 26 spare gates and 1 spare flop wired, 27 new nets, 60 nets to route
   eco-patch: rewired netlist matches each term on a fresh draw of 8192 patterns

.. list-table::
   :header-rows: 1

   * - Term
     - Spares
     - Clusters
   * - OVERFLOW_ANY register and the OR of the 16 flags' next states
     - ``spare_c21_dff_1``, 5 NOR3, 1 NOR2, 2 NAND3 (3 levels to the flop's D)
     - 21, 20, 13
   * - ``axil_rdata[10]``, STATUS[10] on a STATUS read
     - 2 INV, 1 NOR2, 1 NAND3, 1 NAND2
     - 21, 13
   * - ``axil_rdata[0]``, ID bit 0 on an ID read
     - 2 INV, 1 NOR2, 1 NAND3, 1 NAND2
     - 21, 13
   * - ``u_tap.dr[28]``, IDCODE bit 28 to 0 in Capture-DR
     - 2 INV, 2 NOR2
     - 31
   * - ``u_tap.dr[29]``, IDCODE bit 29 to 1 in Capture-DR
     - 2 INV, 2 NAND2
     - 23

``eco/spares_used.rst`` lists each spare with its place, connections and
purpose, and ``eco/spares_used.tsv`` is the list that the netlist checks
read. Release 1.2's spares are release 1.1's less the list: 751 gates, 73
flops and 74 tie cells.

Routing
-------

The scratch session held 79,040 nets as special wiring and routed the 60
patched nets with no router violation in 3 minutes on 8 threads. The 60
nets are the 27 that the patch creates, the 16 flags' next-state nets, the
four old D nets of the patched registers, the seven select nets that gain a
load, and the gate tie nets of clusters 13, 20, 21, 23 and 31 and the flop
tie net of cluster 21. They carry 1,016.3 um of wire against 300.1 um before,
mostly on M2 and M3 (``build/eco/reports/2_route_nets.txt``). Wires that
changed layer include ``_037938_``, ``_037973_``, ``_039983_`` and
``_050699_``, which lost their M5 to M7 spans for M2 to M4 routes to the new
loads. The longest new nets run from cluster 20 to cluster 21 (about 34 um)
and from cluster 13 to cluster 21 (about 28 to 35 um).

Sign-off's ``frozen`` check on the final database passed every item: base
layers, clock tree, pins, pin order, ports and outline unchanged, M1 to M9
unchanged outside the 60 excepted nets, with cells added, removed, resized
and moved 0 and nets rerouted 60.

Timing
------

Slack was read from extractions with the platform's via resistance, one mode
and one corner a session (``make metal-eco-timing``). The start then reads
what sign-off read on it. A first reading from the flow's own extraction, in
which every via is a short, gave -1.58 ps of hold at FF on the start, as the
flow's two-corner sessions did, so the corners were not the cause of the
difference from sign-off's +0.07 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, before and after (ps)
     - Setup at FF (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - ``func``, ``mbist``
     - +9.77, +9.77
     - +56.69, +56.69
     - +11.58, +11.41
     - +0.07, +0.01
   * - ``shift``, ``capture``
     - +25.03, +25.03
     - +56.69, +56.69
     - +11.58, +11.41
     - +0.07, +0.01

The worst hold path at FF is the scan path into
``u_regfile.g_window[11].pages_q[12]_reg/SI`` before and after. Its clk_cfg
capture clock arrives 0.20 ps later and its data 0.14 ps later on the
patched database, from the coupling of the new wires in the register file,
so its slack falls from +0.07 to +0.01 ps. It is met, and it stays the
block's thinnest margin.

Slack at each patched endpoint and through each net that the patch loads,
worst over the four modes (ps):

.. list-table::
   :header-rows: 1

   * - Endpoint or net
     - Setup SS, before, after
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``core_overflow[0..15]_reg/D`` (worst of 16)
     - 414.5, 353.1
     - 646.5, 618.0
     - 80.7, 89.9
     - 34.1, 39.2
   * - ``axil_rdata[0]_reg/D``
     - 351.6, 291.2
     - 627.1, 595.3
     - 100.7, 149.7
     - 47.3, 71.1
   * - ``axil_rdata[10]_reg/D``
     - 410.0, 356.2
     - 654.8, 628.8
     - 88.8, 84.8
     - 42.0, 33.4
   * - ``spare_c21_dff_1/D`` (OVERFLOW_ANY)
     - unconstrained, 100.1
     - unconstrained, 495.7
     - unconstrained, 123.8
     - unconstrained, 58.5
   * - ``u_tap.dr[28]_reg/D``
     - 774.6, 651.8
     - 889.1, 832.7
     - 46.1, 85.7
     - 20.6, 39.5
   * - ``u_tap.dr[29]_reg/D``
     - 789.2, 702.8
     - 894.2, 856.6
     - 45.8, 99.4
     - 20.4, 46.1
   * - through ``_032663_``
     - 375.3, 365.3
     - 657.7, 651.5
     - 219.1, 223.8
     - 72.7, 74.7
   * - through ``_037938_``
     - 1230.0, 1221.8
     - 1583.4, 1576.9
     - 309.8, 231.9
     - 145.8, 114.0
   * - through ``_037956_``
     - 914.1, 852.3
     - 1431.1, 1394.7
     - 290.8, 229.0
     - 135.9, 111.0
   * - through ``_037973_``
     - 1366.5, 1261.5
     - 1644.7, 1595.6
     - 222.4, 243.5
     - 99.3, 110.7
   * - through ``_039983_``
     - 914.1, 852.3
     - 1431.1, 1394.7
     - 327.4, 328.4
     - 157.7, 154.1
   * - through ``_050699_``
     - 9051.4, 8942.6
     - 9275.8, 9226.0
     - 109.6, 121.9
     - 54.4, 55.6
   * - through ``_050711_``
     - 774.6, 651.8
     - 889.1, 832.7
     - 179.9, 241.0
     - 83.7, 111.3

The OVERFLOW_ANY flop has 100.1 ps of setup at SS through three gate levels
and the longest new wires, and needs no buffer. No spare buffer was used.

Time
----

Start check under a second, selection and the start's slack 4 minutes (eight
sessions, three at a time), patch 1 minute, routing 4 minutes (scratch
session 3), finish and extraction 3 minutes, GDS 9 minutes, the patched
database's slack 5 minutes, hand-off views 25 minutes.

Sign-off and what followed
--------------------------

Sign-off of this database failed ``routing`` and ``drc`` on corner spacing
between patched and held wires, with every other check passing
(``runs/signoff-tenth.rst``). The scratch session now holds the other nets
as obstructions, and run metal-eco-second replaced this database
(``runs/metal-eco-second.rst``).
