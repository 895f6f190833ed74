Fourteenth sign-off: the head on run route-fifteenth after the sign-off swaps
=============================================================================

``make signoff FLOW_THREADS=12`` at commit 0664cc6, in the clone of run
route-fifteenth, on its final database after the sign-off ECO stage. The
flow stages were already built, so the target ran ``signoff run
signoff/kingpost.toml --record`` and then the netlist checks and their
fault cases. The hand-off abstract and models had been built from the same
database with ``make handoff`` and committed with ``make handoff-commit``
before the run.

.. code-block:: text

   SIGNOFF PASS kingpost: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  slack        90 of 90 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared

The run took 50 minutes, the detailed-route check (``routing``) the longest
at 48 minutes beside the others. ``frozen`` has nothing to judge, since the
head's configuration freezes nothing, and ``record`` wrote the figures that
``runs/signoff.csv`` now holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run signoff-twelfth)
     - This run
   * - Setup at SS, ``func`` and ``mbist``, ``shift`` and ``capture``
     - +9.772 ps, +25.032 ps
     - +11.724 ps, +20.352 ps
   * - Setup at TT and FF, every mode
     - not listed here
     - +42.8 ps, +54.5 ps
   * - Hold at FF, TT, SS, every mode
     - +0.052 ps at FF, +11.41 ps at SS
     - +2.203 ps, +14.05 ps, +22.48 ps
   * - Clock slew, port skew
     - 45.4 ps, 18.9 ps
     - 56.8 ps, 17.6 ps
   * - Power, IR drop (peak functional workload)
     - 101.747 mW, 1.876%
     - 102.18 mW, 1.880% (11.8 mV)
   * - Signal wire, vias
     - 702,205 um, 1,123,089
     - 723,677 um, 1,144,670
   * - Synthesized cells, cell area, placed cells
     - 69,933 (release 1.1's), 11,277.8 um2
     - 70,849, 11,404.2 um2, 80,583
   * - Timed endpoints, excepted endpoints
     - 97,836, 13,944
     - 98,219, 14,008
   * - Bench: marks per kcycle, harvest, commit and pass bounds, merge, MBIST
     - 2,261, 64, 5, 4, 0, 2,565
     - 2,261, 64, 6 (own-page marks counted), 4, 0, 2,565
   * - Coverage, lines and branches
     - 98.86%, 96.20%
     - 98.9%, 96.3%
   * - Mutants, default draw and control
     - 30 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - ``faults``
     - ``eco_rtl_as_released``
     - ``rtl_as_released``: the bench fails on release 1.2's RTL

The two mutant survivors, ``slot_q[i] == WAIT`` with bit 0 stuck at 1 in
the commit tracker's ``fresh_near`` and ``hs_tag[src]`` stuck at 1 in bank
1, are the ones that the verification page gives with their reasons
(Mutants and coverage). ``drc`` ran the deck on 78 of the die's 390 windows,
as before. ``equiv`` compared with ``scan_en`` and ``scan_mode`` at 0.

Netlist checks
--------------

On the same database, ``make netlist-checks`` passed every check, and
``make netlist-faults`` saw each of its fault cases fail as it must
(``failed: none`` after each). The whole target took 77 minutes.

.. code-block:: text

   PASS scan-chains: 16 chains of 727 to 727 flops, 1 lockup latches, 11632 flops, balanced within 0; 74 spare flops left off
   PASS scan-shift: 16 chains of 727 to 727 flops shift 0011 and their marker in exactly their length, and all 11633 cells of the definition show it at their place (265 s)
   PASS four-state: 33 control outputs known in all 5819 samples after each reset (2 s)
   PASS vt-share: SLVT 9.72% of 80583 cells (limit 25%)
   PASS hold-buffers: 4890 hold buffers, 356.5 um2, 3.13% of cell area (limit under 10%)
   PASS m7-bands: no M7 wire or via in the 27 reserved bands (checked 80170 routed nets, 22209 M7 guides of the global routes, 163599 special shapes)
   PASS mbist-netlist: MBIST on all 13 macros in 2565 core cycles (bound 20000), read through the TAP after 5 polls (235 s)
   PASS spare-cells: 37 clusters, 777 gates and 74 flops, 74 tie cells, 115.4 um2, 1.01% of the standard cells

``gate-sizes`` repeated the chain, shift and MBIST runs with the 16 window
clock gates resized across ``ICGx1`` to ``ICGx4``, four of each, and
passed. The MBIST run read IDCODE
0x24B50001, release 1.2's, which the head keeps.

The MBIST workload's power and IR ran as a second run on the same database,
``signoff run signoff/kingpost.toml -D power_workload=test=mbist --only
power,ir``: both pass, 98.36 mW (SRAMs 75.7 mW) and 1.84% (11.6 mV) at the
worst rail.

Hand-off views
--------------

``make handoff`` built the views from the same database in 16 minutes, and
``make handoff-commit`` copied the abstract and the four models into
``handoff/``. The abstract is the same file as release 1.1's. ``make
integration-check`` passes (1,350 fabric wires clear of the block on M7,
15 bumps on their own straps, 892 pins on their edges) and its fault case
fails with 50 problems. ``make timing-model-check`` passes at SS and FF, every
group within 5 ps of flat timing (worst 2.7 ps at SS and 1.6 ps at FF), and
its fault cases move the ``harv_`` outputs by 20 ps as they must.
