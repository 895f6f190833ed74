Fifth complete sign-off run
===========================

``make signoff FLOW_THREADS=12`` ran in the clone of run route-sixth at
commit 19ce10b, on the databases that the flow built at commit 7c5cf56 (no
input of a flow stage differs between the two; ``runs/route-sixth.rst``).
It ran ``make handoff``'s abstract and models, ``signoff run
signoff/kingpost.toml --record`` and the project's netlist checks. The
complete ``signoff`` run took 37 minutes. ``lock`` passed in a run of its own
in the working checkout at commit 64f5308.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL kingpost (not signed off): 25 passed; failed: routing, goals; open: slack; not applicable: lock, frozen, antenna, levels, faults, record

With the routing and goals rows now in ``signoff/pending`` the same results
read SIGNOFF OPEN. The block is not signed off.

.. list-table::
   :header-rows: 1

   * - Class
     - Run signoff-fourth (route-fifth)
     - This run (route-sixth)
   * - Setup, ``func`` and ``mbist`` at SS
     - -6.8 ps, 2 endpoints
     - passes (+10.9 ps in the flow's final report)
   * - Setup, ``shift`` and ``capture`` at SS
     - +23.8 ps
     - -79.0 ps, 73 endpoints, TNS -1.128 ns, ``rst_core_n`` to
       ``core_status[4]_reg/D``
   * - Hold, worst
     - +3.5 ps
     - +1.6 ps
   * - Slew, capacitance
     - 13 slew pins at SS, 19 at FF, worst 0.365 ns
     - 0
   * - Clocks (clock slew, port skew)
     - pass
     - pass (44 of 44 items)
   * - DRC
     - 0 in 78 windows; 116,733 markers in 17 rules not judged
     - 0 in 78 windows; 114,488 markers in 19 rules not judged
   * - Routing
     - pass
     - 1 marker, Corner_Spacing on M3 between ``_003636_`` and ``net13842``
       at (41.427, 79.209) um
   * - LVS
     - pass, traced
     - pass, traced
   * - IR drop, peak functional workload
     - VSS 1.86%, VDD 1.53% at 101.4 mW
     - VSS 1.74%, VDD 1.53% at 101.2 mW
   * - Goals
     - no outline goal
     - ``die_area_um2`` 36,860 against at most 36,600
   * - Synthesized cells
     - 69,007
     - 69,335

.. code-block:: text

   fail setup/shift/SS: -0.079021 ns (at least 0), rst_core_n to core_status[4]_reg/D; 73 of 23823 endpoints miss, by 1.128 ns in all
   fail rules/Corner_Spacing/M3: 1 in .../signoff-full/routing/violations.txt: _003636_ and net13842 at 41.427 79.209 um
   fail die_area_um2/max: 36860 (at most 36600)

Causes
------

The shift and capture miss is the test-mode reset path of run route-sixth:
the flow repairs setup in ``capture`` only at placement, and the deeper reset
tree of the new repair limits, read on the fitted RC, lost 79 ps after it.

The die grew because ``flow/floorplan.py`` sizes the die from the synthesized
cell area at 54% utilization, and the window-select change added 328
instances. The DEF's die is 257.580 by 143.100 um, against the frozen
256.608 by 142.560 um. The pins and macros are placed from the die size, and their places were not compared with run route-fifth. The outline goal
came into the lock after this script was written, and no run had checked it.

The detailed router's last iteration reported 0 violations, and sign-off's
fresh check of the routed wires found one corner-spacing marker on M3. It
was not read further.

Netlist checks
--------------

Scan chains (16 of 712 or 713 flops, one lockup latch), scan shift, the Vt
share (SLVT 8.69% of 81,189 cells), hold buffers (8,009, 5.14% of cell area),
the M7 bands and MBIST on the netlist (2,565 core cycles, read through the
TAP) pass. ``make integration-check`` passes on this run's abstract (1,350
fabric wires, 15 bumps, 892 pins), and its fault case fails with 50
problems. The four-state check fails to compile: Icarus Verilog
rejects the new window select of ``rtl/kp_ingress.sv`` (``A reference to a
net or variable (`i') is not allowed in a constant expression`` at line
191, 16 errors), which Verilator, Yosys and sign-off's simulator accept. The
check stays in as a listed miss until the select is written in a form that
Icarus elaborates. While it cannot compile, its fault case shows nothing.
