Fourth complete sign-off run, from make signoff on a clean clone
================================================================

``make signoff FLOW_THREADS=12`` built run route-fifth
(``runs/route-fifth.rst``) from a clean clone at commit abb3263, with an empty
``build/``, and then ran ``signoff run signoff/kingpost.toml --record --out
build/signoff-full`` on its final database, followed by the project's netlist
checks and their fault cases. The whole command took 3 hours 46 minutes; the
``signoff`` run took 28 minutes of it. Its verdict was SIGNOFF OPEN: 25
checks passed, and every item of the two open checks is on the pending
list:

::

   PASS size, structure, bench, design, coverage, crossings, equiv, grid,
        gatesim, macros, placement, drc, mutants, power, rtl, parasitics, lvs,
        corners, ir, exceptions, constrained, clocks, sdc, routing, goals
   OPEN electrical, slack
   N/A  frozen, lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kingpost (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no lock to compare, so ``lock`` was not applicable there; it
passed in a run of its own in the working checkout (``signoff run
signoff/kingpost.toml --only lock``, 2 of 2 items). The run wrote its 20
figures to ``runs/signoff.csv``. ``signoff`` ends with status 0 on an open
verdict, so ``make signoff`` reported ``failed: none``; only SIGNOFF PASS
counts as signed off.

What changed since the second run
---------------------------------

The third run (``runs/signoff-third.rst``) was not seen to finish. Against
the second (``runs/signoff-second.rst``), ``clocks`` now passes: the clock
slew at TT is 57.1 ps against the 60 ps limit (88.4 ps on 160 pins behind
the window clock gates before the clock leaves were split), and the port
skew is 24.3 ps on ``clk_core`` (limit 50 ps) and 39.2 ps on ``clk_cfg``
(limit 100 ps) at SS. Slew misses fell from 528 pins at SS (worst 0.856 ns)
to 13 (worst 0.365 ns at FF). Setup in ``func`` and ``mbist`` went from
-1.3 ps on one endpoint to -6.8 ps on two.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - -6.8 ps (``func`` and ``mbist`` at SS, 2 of 23,544 endpoints, -11.6 ps in all); +23.8 ps in ``shift`` and ``capture``
   * - Hold slack, worst mode and corner
     - +3.5 ps (every mode at FF); +15.3 ps at SS
   * - Power, peak functional workload (``test=workload``)
     - 101.4 mW, of which the SRAMs 75.7 mW and the clocks 10.3 mW; leakage 3.0 mW
   * - Static IR drop at that power, sources under the bumps
     - VSS 1.86% (11.7 mV), VDD 1.53% (9.7 mV), limit 2.4%
   * - Cells, cell area, utilization
     - 76,775 placed cells, 11,103 um2, 57.5% with the macros
   * - Routed wire, vias
     - 758,702 um, 1,110,531
   * - DRC
     - 0 violations in 78 of the die's 390 windows, as ``signoff`` draws them; 116,733 markers in 17 rules that stock blocks break too, not judged
   * - LVS
     - passed by tracing the GDS's metal and vias to the cells' pins (the kit has no LVS deck); both SRAM types taken as their LEF pins

The MBIST workload was judged by a second run in the same clone,
``signoff run signoff/kingpost.toml -D power_workload=test=mbist --only
power,ir --out build/sg-mbist-ir``: 97.5 mW (SRAMs 75.7 mW), and an IR drop
of 1.82% (11.4 mV) on VSS and 1.49% (9.4 mV) on VDD, both under the
``qstate`` SRAM of the event log; both checks passed. The functional
workload is the heavier of the two, so it stays the configuration's
``[power] workload``.

Open items
----------

* ``slack``: -6.8 ps at SS in ``func`` and ``mbist``, from
  ``u_ingress[1].u_lane.tap_func_q[1]`` to ``look_dist_q[16]``, the lane's
  lookup through the window select; one ``NAND2x1`` there drives 10 loads
  and 18.3 fF in 239 ps.
* ``electrical``: 13 pins over the 0.32 ns slew limit at SS, 12 at TT and
  19 at FF, in every mode, worst 0.365 ns at FF on ``place11774/A``, on the
  nets of three repair buffers.

Causes and the attempts made are in ``runs/route-fifth.rst`` and
``signoff/pending``.

Netlist checks
--------------

``make signoff`` then ran ``make netlist-checks`` and ``make netlist-faults``
on the final database:

::

   PASS scan-chains: 16 chains of 704 to 705 flops, 1 lockup latches, 11268 flops, balanced within 1
   PASS scan-shift: 16 chains of 704 to 705 flops shift 0011 and their marker in exactly their length (167 s)
   PASS four-state: 33 control outputs known in all 5819 samples after each reset (1 s)
   PASS vt-share: SLVT 11.81% of 76775 cells (limit 25%)
   PASS hold-buffers: 5547 hold buffers, 404.4 um2, 3.64% of cell area (limit under 10%)
   PASS m7-bands: no M7 wire or via in the 27 reserved bands (checked 77225 routed nets, 327 M7 guides of the global routes, 163599 special shapes)
   PASS mbist-netlist: MBIST on all 13 macros in 2565 core cycles (bound 20000), read through the TAP after 5 polls (163 s)

Each fault case failed its check as it should, and ``make netlist-faults``
ended with ``failed: none``: a cut chain, a chain whose last flop is renamed
as a synchronizer's first stage, a tied scan enable, the stream mux's RTL
without the reset of two control outputs, a copy with 74.7% SLVT cells, a
copy with 49,079 hold buffers added, an M7 wire in a band, and a stuck SRAM
bit, which the MBIST on the netlist reports.
