Seventh complete sign-off run
=============================

``make signoff FLOW_THREADS=12`` ran once (signoff 1.6d), without a stop, in a fresh clone
of commit 76c633c with an empty ``build/``, placed beside the lock. It built
the design to GDS (``runs/route-ninth.rst``), the abstract and the Liberty
models that sign-off compares with the committed ones, ran ``signoff run
signoff/kingpost.toml --record``, the netlist checks and their fault cases,
and left make with exit status 0 after 3 hours 40 minutes. ``make -k
handoff integration-check integration-check-fault timing-model-check
timing-model-check-fault`` then built the other hand-off views and ran the
hand-off checks in the same clone, and ``signoff run signoff/kingpost.toml
--release`` ran last (``runs/release-1.0.rst``).

Verdict at commit 76c633c
-------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        90 of 90 items passed, 683 s
   PASS  electrical   25 of 25 items passed, 681 s
   PASS  clocks       44 of 44 items passed, 1287 s
   PASS  routing      6 of 6 items passed, 1571 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kingpost: 29 passed; not applicable: frozen, antenna, levels, faults, record

The complete ``signoff`` run took 27 minutes, and the netlist checks with
their fault cases 13. ``rebuilt`` found the abstract and the four Liberty
models that this run built equal to the committed ones, and the record it
wrote left ``runs/signoff.csv`` unchanged. ``signoff/pending`` is empty.

Results
-------

Every figure equals run signoff-sixth's on run route-eighth, since the flow
built the same design.

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
   * - Setup, ``func`` and ``mbist`` at SS
     - +9.2 ps, ``u_mark.u_bank[5].s_busy_reg`` to ``q_pairs[0][12]_reg/D``
   * - Setup, ``shift`` and ``capture`` at SS
     - +150.2 ps, ``rst_core_n`` to ``u_mark.u_commit.active_q[1][1]_reg/D``
   * - Hold, worst
     - +0.2 ps at FF, +14.6 ps at SS, ``ring_in_valid`` to
       ``u_mark.post_seen_reg/D``, in every mode
   * - Output setup and hold at SS
     - +25.4 ps (``rst_cfg_n`` to ``axil_awready``), +92.8 ps
   * - Slew, capacitance
     - ``electrical`` 25 of 25
   * - Clock slew, port skew
     - ``clocks`` 44 of 44; clock slew 41.3 ps, port skew 26.9 ps
   * - DRC
     - 0 in 78 of the die's 390 windows; 134,932 markers in 14 rules that
       stock blocks break, not judged
   * - Routed wires
     - 0 violations, 709,369 um of wire, 1,107,318 vias
   * - LVS
     - passes, traced (the kit has no LVS deck)
   * - IR, static
     - VSS 1.86%, VDD 1.52% at 101.1 mW (limit 2.4%)
   * - Goals
     - every goal met, ``die_area_um2`` 36,582
   * - Bench, coverage, mutants
     - 17 of 17; lines 98.9%, branches 96.2%; 30 of 30 and 20 of 20

The netlist checks on the final database:

.. code-block:: text

   PASS scan-chains: 16 chains of 712 to 713 flops, 1 lockup latches, 11396 flops, balanced within 1
   PASS scan-shift: 16 chains of 712 to 713 flops shift 0011 and their marker in exactly their length (174 s)
   PASS four-state: 33 control outputs known in all 5819 samples after each reset (1 s)
   PASS vt-share: SLVT 8.05% of 77621 cells (limit 25%)
   PASS hold-buffers: 4810 hold buffers, 350.6 um2, 3.17% of cell area (limit under 10%)
   PASS m7-bands: no M7 wire or via in the 27 reserved bands (checked 78085 routed nets, 21635 M7 guides of the global routes, 163599 special shapes)
   PASS mbist-netlist: MBIST on all 13 macros in 2565 core cycles (bound 20000), read through the TAP after 5 polls (163 s)

Each fault case failed as it must:

.. code-block:: text

   FAIL scan-chains: 16 chains of 565 to 713 flops, 1 lockup latches, 3 problems
   FAIL scan-shift: 1 of 16 chains do not shift their pattern in their traced length (172 s)
   FAIL four-state: 2774 of 5819 samples found an unknown control output (1 s)
   FAIL vt-share: SLVT 73.09% of 77621 cells (limit 25%)
   FAIL hold-buffers: 53889 hold buffers, 3928.5 um2, 26.84% of cell area (limit under 10%)
   FAIL m7-bands: 1 shapes inside the 27 reserved bands (checked 78086 routed nets, 21635 M7 guides of the global routes, 163599 special shapes)
   FAIL mbist-netlist: MBIST status 0a050103: FAIL 1 with failing-macro mask 0000001000000; (175 s)

Hand-off
--------

``make handoff`` wrote every view of the README's table into
``build/handoff/``, with the sizes given there. The integration check passed
and its fault case failed:

.. code-block:: text

   PASS integration: 1350 fabric wires clear of the block on M7, 15 bumps on their own straps, 892 pins on their edges
   FAIL integration: 50 problems

The timing-model check passed at FF and failed at SS, with the figures of
run signoff-sixth (``doc/handoff.rst``), so make ended with status 2. Both
fault cases failed as they must:

.. code-block:: text

   PASS timing-model: every port group at FF within 5.0 ps of nominal flat timing
   FAIL timing-model: 13 groups at SS differ from nominal flat timing by more than 5.0 ps
   FAIL timing-model: 14 groups at SS differ from nominal flat timing by more than 5.0 ps   (late model perturbed)
   FAIL timing-model: 14 groups at SS differ from nominal flat timing by more than 5.0 ps   (early model perturbed)

Not checked here
----------------

DRC ran on 78 of the die's 390 windows. LVS traced the GDS's metal to the
cells' pins, since the kit has no LVS deck. The SRAMs are black boxes with
typical views only, so their timing, power and IR figures are estimates.
``signoff`` notes that neither Liberty nor the SDC limits fanout; the flow's
repairs hold nets to 20 loads.
