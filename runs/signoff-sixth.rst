Sixth complete sign-off run
===========================

``make signoff FLOW_THREADS=12`` ran in the clone of run route-eighth at
commit c627094, on the databases that the flow built there
(``runs/route-eighth.rst``), after ``make handoff`` had built the views and
their abstract and models had been committed. It ran ``signoff run
signoff/kingpost.toml --record`` and the project's netlist checks. The
complete ``signoff`` run took 32 minutes and the netlist checks 10.

Verdict at commit c627094
-------------------------

.. code-block:: text

   SIGNOFF FAIL kingpost (not signed off): 25 passed; failed: routing, slack, goals; not applicable: lock, frozen, antenna, levels, faults, record

Every check passed but for the four rows of ``signoff/pending``, which
named the misses of run route-sixth. Nothing failed under any of them:

.. code-block:: text

   fail pending/setup/shift/SS: nothing fails under the pending row kingpost:slack:setup/shift/SS: remove the row
   fail pending/setup/capture/SS: nothing fails under the pending row kingpost:slack:setup/capture/SS: remove the row
   fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row kingpost:routing:rules/Corner_Spacing/M3: remove the row
   fail pending/die_area_um2/max: nothing fails under the pending row kingpost:goals:die_area_um2/max: remove the row

Commit 1155f19 removed the rows, and ``signoff`` ran again on the same
databases, once with ``--record`` in the run's clone and once with
``--release`` in a fresh clone beside the lock, with ``build/`` linked to the
run's build folder.

.. code-block:: text

   SIGNOFF PASS kingpost: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS kingpost: 30 passed; not applicable: frozen, antenna, levels, faults

The first line is the ``--record`` run in the run's clone, which has no lock
beside it and whose figures equal those of the run at c627094, so
``runs/signoff.csv`` did not change. The second is the ``--release`` run,
which compared the lock and the recorded figures (``runs/release-1.0.rst``).
Each took about 45 minutes, side by side.

Results
-------

.. list-table::
   :header-rows: 1

   * - Class
     - Run signoff-fifth (route-sixth)
     - This run (route-eighth)
   * - Setup, ``func`` and ``mbist`` at SS
     - passes
     - +9.2 ps, ``u_mark.u_bank[5].s_busy_reg`` to
       ``q_pairs[0][12]_reg/D``
   * - Setup, ``shift`` and ``capture`` at SS
     - -79.0 ps, 73 endpoints, TNS -1.128 ns
     - +150.2 ps, ``rst_core_n`` to ``u_mark.u_commit.active_q[1][1]_reg/D``
   * - Hold, worst
     - +1.6 ps
     - +0.2 ps at FF, ``ring_in_valid`` to ``u_mark.post_seen_reg/D``
       (+14.6 ps at SS)
   * - Slew, capacitance
     - 0
     - 0 (``electrical`` 25 of 25)
   * - Clocks (clock slew, port skew)
     - pass, 44 of 44
     - pass, 44 of 44
   * - DRC
     - 0 in 78 windows; 114,488 markers in 19 rules not judged
     - 0 in 78 windows; 134,932 markers in 14 rules not judged
   * - Routing
     - 1 Corner_Spacing marker on M3
     - 0 violations, 0 opens, 0 shorts
   * - LVS
     - pass, traced
     - pass, traced
   * - IR drop, peak functional workload
     - VSS 1.74%, VDD 1.53% at 101.2 mW
     - VSS 1.86%, VDD 1.52% at 101.1 mW
   * - Goals
     - ``die_area_um2`` 36,860 against at most 36,600
     - ``die_area_um2`` 36,582, every goal met
   * - Mutants
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20 (another draw)

The netlist checks on the final database:

.. code-block:: text

   PASS scan-chains: 16 chains of 712 to 713 flops, 1 lockup latches, 11396 flops, balanced within 1
   PASS scan-shift: 16 chains of 712 to 713 flops shift 0011 and their marker in exactly their length (283 s)
   PASS four-state: 33 control outputs known in all 5819 samples after each reset (5 s)
   PASS vt-share: SLVT 8.05% of 77621 cells (limit 25%)
   PASS hold-buffers: 4810 hold buffers, 350.6 um2, 3.17% of cell area (limit under 10%)
   PASS m7-bands: no M7 wire or via in the 27 reserved bands (checked 78085 routed nets, 21635 M7 guides of the global routes, 163599 special shapes)
   PASS mbist-netlist: MBIST on all 13 macros in 2565 core cycles (bound 20000), read through the TAP after 5 polls (530 s)

Hand-off checks on the same database: the integration check passed (1,350
fabric wires clear of the block on M7, 15 bumps on their own straps, 892
pins on their edges) and its fault case failed with 50 problems, as it must.
The timing-model check passed at FF and failed at SS on 13 of 32 figures
(``doc/handoff.rst``). Its fault case failed as it must, once the
perturbation covered the whole ``harv_`` group (commit 267a593).

Not checked here
----------------

DRC ran on 78 of the die's 390 windows. LVS traced the GDS's metal to the
cells' pins, since the kit has no LVS deck. The SRAMs are black boxes with
typical views only, so their timing, power and IR figures are estimates.
