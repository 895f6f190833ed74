Fifteenth sign-off: the head on run route-eighteenth after the sign-off swaps
==============================================================================

Commit 48ac6b2, in the clone of run route-eighteenth, on its final database
after the sign-off ECO stage's 20 swaps. The hand-off views had been built
from the same database with ``make handoff``; they equal the files that
commit bcbe146 committed in ``handoff/`` (the 20th swap changed none of
them). The commands of ``make signoff`` were run side by side rather than
one after another, to save time: ``signoff run signoff/kingpost.toml
--record --out build/signoff-full``, and ``make netlist-checks`` then ``make
netlist-faults``, each on the same database. A first ``make signoff`` on the
database with 19 swaps (commit bcbe146) failed ``electrical`` and was
stopped; ``runs/route-eighteenth.rst`` gives that failure and its swap.

.. code-block:: text

   SIGNOFF PASS kingpost: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  electrical   25 of 25 items passed
   PASS  slack        90 of 90 items passed
   PASS  clocks       44 of 44 items passed
   PASS  routing      6 of 6 items passed
   PASS  rebuilt      5 of 5 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared

The sign-off run took 31 minutes, the detailed-route check (``routing``)
the longest at 29 minutes. ``frozen`` has nothing to judge, since the
head's configuration freezes nothing, and ``record`` wrote the figures that
``runs/signoff.csv`` now holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff-fourteenth (route-fifteenth)
     - This run (route-eighteenth)
   * - Setup at SS, ``func`` and ``mbist``, ``shift`` and ``capture``
     - +11.724 ps, +20.352 ps
     - +8.702 ps, +20.069 ps
   * - Setup at TT and FF, every mode
     - +42.8 ps, +54.5 ps
     - +42.5 ps, +54.3 ps
   * - Hold at FF, TT, SS, every mode
     - +2.203 ps, +14.05 ps, +22.48 ps
     - +2.670 ps, +13.90 ps, +23.45 ps
   * - Clock slew, port skew
     - 56.8 ps, 17.6 ps
     - 53.5 ps, 15.7 ps
   * - Mean clock arrival at the port registers at SS, ``clk_core`` and
       ``clk_cfg``
     - not listed there
     - 259.1 ps, 256.1 ps
   * - Power, IR drop (peak functional workload)
     - 102.18 mW, 1.880% (11.8 mV)
     - 102.13 mW, 1.879% (11.84 mV)
   * - Signal wire, vias
     - 723,677 um, 1,144,670
     - 714,290 um, 1,139,745
   * - Synthesized cells, cell area, placed cells
     - 70,849, 11,404.2 um2, 80,583
     - 70,849, 11,368.1 um2, 80,429
   * - Timed endpoints, excepted endpoints
     - 98,219, 14,008
     - 98,219, 14,008
   * - Bench: marks per kcycle, harvest, commit and pass bounds, merge, MBIST
     - 2,261, 64, 6, 4, 0, 2,565
     - 2,261, 64, 6, 4, 0, 2,565
   * - Coverage, lines and branches
     - 98.9%, 96.3%
     - 98.9%, 96.3%
   * - Mutants, default draw and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - ``faults``
     - ``rtl_as_released``: the bench fails on release 1.2's RTL
     - the same

The mutants differ on the same RTL and bench: this run set mutant 6
(``slot_q[i] == WAIT`` with bit 0 stuck at 1 in the commit tracker's
``fresh_near``) aside by the tool's own rule, "without proof", and drew
another in its place, which the bench caught; run signoff-fourteenth
counted mutant 6 as a survivor. Why the rule took it this time was not
traced. Mutant 29 (``hs_tag[src]`` stuck at 1 in bank 1) survived in both
runs. Both have their formal proofs in ``make mutant-proof``, which was not
run again here. ``drc`` ran the deck on 78 of the die's 390 windows, as
before.

Netlist checks
--------------

``make netlist-checks`` passed every check and ``make netlist-faults`` saw
each of its fault cases fail as it must (``failed: none`` after each), in 20
and 12 minutes.

.. code-block:: text

   PASS scan-chains: 16 chains of 727 to 727 flops, 1 lockup latches, 11632 flops, balanced within 0; 74 spare flops left off
   PASS scan-shift: 16 chains of 727 to 727 flops shift 0011 and their marker in exactly their length, and all 11633 cells of the definition show it at their place (214 s)
   PASS four-state: 33 control outputs known in all 5819 samples after each reset (2 s)
   PASS vt-share: SLVT 9.83% of 80429 cells (limit 25%)
   PASS hold-buffers: 4923 hold buffers, 358.9 um2, 3.16% of cell area (limit under 10%)
   PASS m7-bands: no M7 wire or via in the 27 reserved bands (checked 80016 routed nets, 22012 M7 guides of the global routes, 163599 special shapes)
   PASS mbist-netlist: MBIST on all 13 macros in 2565 core cycles (bound 20000), read through the TAP after 5 polls (219 s)
   PASS spare-cells (37 clusters, 777 gates and 74 flops, 74 tie cells, 115.4 um2, 1.02% of 11368.1 um2 of standard cells)

``gate-sizes`` repeated the chain, shift and MBIST runs with the 16 window
clock gates resized across ``ICGx1`` to ``ICGx4``, four of each, and
passed. The MBIST run read IDCODE 0x24B50001, release 1.2's, which the
head keeps.

The MBIST workload's power and IR ran as a second run on the same database,
``signoff run signoff/kingpost.toml -D power_workload=test=mbist --only
power,ir``: both pass, 98.35 mW (SRAMs 75.7 mW) and 1.84% (11.6 mV) at the
worst rail.

Hand-off views
--------------

``make handoff`` built the views in 10 minutes. ``make integration-check``
passes (1,350 fabric wires clear of the block on M7, 15 bumps on their own
straps, 892 pins on their edges) and its fault case fails with 50 problems.
``make timing-model-check`` passes at SS and FF, every group within 5 ps of
flat timing (worst 2.7 ps at SS, the ``harv_`` outputs' minimum, and 1.6 ps
at FF, the ``tap_`` inputs' minimum), and its fault cases move the ``harv_``
outputs by 20 ps as they must (-0.2 to -20.2 ps and 2.7 to 22.7 ps).
