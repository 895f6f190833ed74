Eighth sign-off run: release 1.1's trial database
=================================================

``signoff run signoff/kingpost.toml`` (1.6d, without ``--record``) read the
final database of run route-tenth, in a checkout of commit 38c86b0 beside
the lock whose ``handoff/`` held the abstract and the four timing models
that ``make handoff`` had just built from that database, as
``handoff-commit`` would. The netlist checks, the clock figures and the
hand-off checks ran on the same database from the scripts of that commit.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL kingpost (not signed off): 19 passed; failed: gatesim, equiv,
   rtl, structure, crossings, grid, power, ir, parasitics, slack, record;
   not applicable: frozen, antenna, levels, faults

Two faults of the flow account for every failure but ``slack`` and
``record`` (``runs/route-tenth.rst``, "Found by sign-off"): the spare
clusters' tie cells shared their names with their nets, which no Verilog
netlist can hold, and the three clock input buffers had no supply
connection. Commit 23af993 fixes both in the flow. A probe script outside
the repository made the same two changes to a copy of the final database
(74 nets renamed, 6 supply pins connected), and on that copy:

* ``signoff --only rebuilt,rtl,structure,crossings,equiv,grid,gatesim``
  passed all seven checks, and ``--only parasitics,power,ir,slack`` passed
  parasitics, power (101.7 mW on the peak functional workload) and IR
  (1.88% of the supply at the worst rail), and failed slack as below.
* The netlist checks passed: ``scan-chains`` (16 chains of 724 flops, one
  lockup latch, 74 spare flops left off), ``scan-shift`` with the scan view
  (all 11,585 listed cells at their place, 205 s), ``mbist-netlist`` with
  the TAP view (2,565 cycles, 180 s), ``spare-cells`` and ``gate-sizes``.
  Every fault case that was run failed as it must: ``scan-chains-fault``,
  ``scan-shift-fault``, ``scan-json-fault`` (three copies),
  ``mbist-netlist-fault``, ``tap-json-fault`` (two copies),
  ``gate-sizes-fault``, ``spare-cells-fault``, ``vt-share-fault``,
  ``m7-bands-fault`` and ``four-state-fault``.

These results rest on a patched copy, not on a database that the flow
built, so they are not a sign-off of the fixes. A run of ``make signoff``
from a fresh clone of the fixed commit is needed for that.

Checks that stand on the unpatched database
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Release 1.0 (signoff-seventh)
   * - Setup at SS
     - +9.0 ps in ``func`` and ``mbist``, +25.1 ps in ``shift`` and
       ``capture``, worst over every group
     - +9.2, and +25.4 on ``rst_cfg_n`` to ``axil_awready``
   * - Hold at FF
     - -3.6 ps on ``ring_in_valid`` to ``u_mark.post_seen_reg/D`` in every
       mode, 1 of 24,148 endpoints (FAIL)
     - +0.2 ps on the same path
   * - Hold at SS
     - +9.6 ps
     - +14.6 ps
   * - Electrical, clocks
     - 25 of 25, 44 of 44; clock slew 45.0 ps, port skew 20.3 ps
     - 25 of 25, 44 of 44; 41.3 ps, 26.9 ps
   * - Routing, DRC, LVS
     - pass; DRC in 78 of 390 windows, 135,486 markers in 16 stock rules
       not judged; LVS traced
     - pass
   * - Goals
     - 8 of 8; die 36,582 um2
     - 8 of 8
   * - Bench, coverage, mutants
     - 17 of 17; 98.86% of lines, 96.20% of branches; all and control
       mutants 100%
     - the same
   * - Record
     - FAIL: ``excepted_endpoints`` 13,944 against 13,764 recorded, and
       ``power_mw`` not measured (power could not run)
     - pass

The hold miss is on the input path that had 0.2 ps in release 1.0. The
input's minimum delay of 0 counts from the mean clock arrival at the port
registers (154.9 ps at FF here), and ``post_seen_reg`` receives the edge at
177.6 ps, 22.7 ps later, while the data crosses one hold buffer in 19.6 ps.
The flow's worst hold at FF read +10.0 ps, its repair margin, on the global
routes after the fix stage, and -7.6 ps on the extracted routes before the
ECO, whose threshold swaps repair setup only. A hold margin that covers what
the detailed routes move, or a hold round in the ECO, is the next step. The record check needs
a ``--record`` run to take the new figures: the 180 more excepted endpoints
were not attributed to an exception in this run.

Hand-off checks
---------------

``make timing-model-check``: at SS 31 of 32 figures are within 5 ps of flat
timing, and ``cev_`` output min is 6.9 ps early; at FF 30 of 32, with
``cev_`` output min 11.2 ps early and ``harv_`` output max 5.9 ps late.
Release 1.0 had 13 of 32 off at SS and none at FF. ``make
timing-model-check-fault`` failed as it must. ``make integration-check``
passed and its fault case failed.

``make clock-figures`` failed its targets: ``clk_core`` spreads over 48.8 ps
and ``clk_cfg`` over 68.6 ps in ``func`` at SS without the derates, against
35 and 45 (``runs/route-tenth.rst``).
