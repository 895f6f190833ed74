Eleventh sign-off: release 1.2 on run metal-eco-second
======================================================

``signoff run signoff/kingpost_eco.toml --record`` on the final database of
run metal-eco-second, in the working checkout, with ``build/flow/`` linked to
run route-twelfth's folder:

.. code-block:: text

   SIGNOFF FAIL kingpost_eco (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record
   ERROR rebuilt      1 of 2 items passed, 0 s
           error run: rebuilt.built: there is no file build/eco/handoff/kingpost_func_*.lib

The hand-off views of the patched database were being rebuilt when the run
started, so ``rebuilt`` found no models. Once ``make eco-handoff`` had built
them and ``make eco-handoff-commit`` had committed them, a run of that check
alone passed:

.. code-block:: text

   signoff run signoff/kingpost_eco.toml --only rebuilt
   PASS  rebuilt      5 of 5 items passed, 2 s

Every check of the configuration therefore passed on this database, in two
runs. This is not a sign-off: only one complete run with SIGNOFF PASS counts,
and release 1.2's is the fresh-clone run that is still to come.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run route-twelfth)
     - Release 1.2 (this run)
   * - Setup at SS, ``func`` and ``mbist``, ``shift`` and ``capture``
     - +9.772 ps, +25.032 ps
     - +9.772 ps, +25.032 ps
   * - Hold at FF, SS
     - +0.072 ps, +11.58 ps
     - +0.052 ps, +11.41 ps
   * - Clock slew, port skew
     - 45.4 ps, 18.9 ps
     - 45.4 ps, 18.9 ps
   * - Power, IR drop
     - 101.747 mW, 1.876%
     - 101.747 mW, 1.876%
   * - Signal wire, vias
     - 701,492 um, 1,122,201
     - 702,205 um, 1,123,089
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     - not judged
     - 0, 0, 0, 0; 60
   * - ``drc`` (78 windows), ``routing``
     - pass, pass
     - pass (3 of 3), pass (6 of 6), 0 router violations
   * - ``equiv``, ``rtl``, ``gatesim``
     - pass against release 1.1's synthesis and RTL
     - pass against the copy's synthesis and RTL
   * - Synthesized cells
     - 69,946
     - 71,213 (the copy; ``size`` passes)

``frozen`` kept base layers, clock tree, pins, pin order, ports and outline,
and M1 to M9 outside the 60 patched nets. ``equiv`` matched the spare flop
``spare_c21_dff_1`` to the copy's ``core_status[10]_reg``. The sign-off
readings of setup and hold equal those of ``make metal-eco-timing`` to the
0.01 ps. The run took 41 minutes, with the hand-off views built beside it.
The MBIST workload's power and IR were not run on this database.

Netlist and hand-off checks
---------------------------

On the same database, ``make eco-netlist-checks`` passed every check:

.. code-block:: text

   PASS scan-chains: 16 chains of 724 to 724 flops, 1 lockup latches, 11584 flops, balanced within 0; 73 spare flops left off, 1 functional registers off the chains (spare_c21_dff_1)
   PASS scan-shift: 16 chains of 724 to 724 flops shift 0011 and their marker in exactly their length, and all 11585 cells of the definition show it at their place (245 s)
   PASS vt-share: SLVT 8.04% of 79496 cells (limit 25%)
   PASS hold-buffers: 5225 hold buffers, 380.9 um2, 3.38% of cell area (limit under 10%)
   PASS m7-bands: no M7 wire or via in the 27 reserved bands (checked 79100 routed nets, 21333 M7 guides of the global routes, 163599 special shapes)
   PASS mbist-netlist: MBIST on all 13 macros in 2565 core cycles (bound 20000), read through the TAP after 5 polls (9 s)
   PASS spare-cells: 27 listed cells in use, 751 gates, 73 flops and 74 tie cells left as spares
   PASS four-state: 33 control outputs known in all 5819 samples after each reset (2 s)

``make eco-netlist-faults`` saw every fault case fail as it must, among them
``spare-list-fault`` (a used gate, then the flop, left off the list). The
scan view of the patched database is byte-equal to release 1.1's, and the
TAP view gives IDCODE 0x24B50001, which ``mbist-netlist`` read. ``make
eco-integration-check`` passed (1,350 fabric wires, 15 bumps, 892 pins) and
its fault case failed. ``make eco-timing-model-check`` passed at SS and FF
(every port group within 5 ps, worst 3.9 ps and 2.5 ps) and both fault
cases failed. ``make eco-start-fault`` failed on the damaged digest list as
it must.
