Release 1.2
===========

Release 1.2 is commit 5b284cc, tagged ``release-1.2``. Its design was built in a
fresh clone of commit 614f616, placed beside the lock, with ``build/``
linked to a new, empty folder under ``/var/cache``, at 12 threads. The build
needed two invocations of ``make signoff`` in that clone:

.. code-block:: text

   git clone <repository> rel12 && cd rel12         # at 614f616
   make signoff FLOW_THREADS=12        # release 1.1 to GDS; stopped at eco-start
   git pull                            # to 5b284cc, which changes eco/eco.mk only
   make signoff FLOW_THREADS=12        # the ECO, signoff --record, netlist checks
   # beside it, once the ECO's views were built
   make -k eco-integration-check eco-timing-model-check FLOW_THREADS=12
   make metal-eco-timing FLOW_THREADS=12
   # after the --record run, at 5b284cc, beside the netlist checks
   signoff run signoff/kingpost_eco.toml --release --out build/signoff-release

The first invocation built release 1.1's database to GDS in 2 h 40 min
(run route-thirteenth below) and then stopped at ``make eco-start``:

.. code-block:: text

   eco-start: kingpost_func_FF.lib differs from handoff/kingpost_func_FF.lib, or is missing
   eco-start: kingpost_func_SS_early.lib differs from handoff/kingpost_func_SS_early.lib, or is missing
   eco-start: kingpost_func_FF_early.lib differs from handoff/kingpost_func_FF_early.lib, or is missing
   FAIL eco-start: the start is not release 1.1's database

The check's rule named only the abstract and the SS model as its
prerequisites, so in an empty ``build/`` make built those two and the check
found the other three models missing. In the working checkout the views had
always been built before, which is how the fault went unseen until a fresh
clone. Commit 5b284cc makes all four models prerequisites and changes no
other file. Pulled to it, make found every flow stage up to date (the flow's
inputs had not changed), built the three models, and the start check passed
with every model byte-equal to ``handoff/``. The build was therefore one
clone and one empty ``build/``, but two invocations; a single uninterrupted
``make signoff`` of 5b284cc from an empty ``build/`` has not run.

Run route-thirteenth: release 1.1 rebuilt
-----------------------------------------

``rtl/``, ``flow/``, ``constraints/`` and ``design.json`` are unchanged
between 1f502c8 and 5b284cc (``git diff --stat`` is empty), so this is
release 1.1's database, built a third time after the
clean build of 1f502c8 on another machine and run route-twelfth here.

.. list-table::
   :header-rows: 1

   * - File in ``build/flow/``
     - Clean build of 1f502c8 (SHA-256)
     - This run
   * - ``1_synth.v``
     - 9b67c94b...adf284
     - equal
   * - ``final.v``
     - 42b30103...ea992ea7f
     - equal
   * - ``final.def``
     - 3fae7f95...f9342e
     - equal
   * - ``final.spef`` without ``*DATE``
     - 716a300d...c5da5bb4
     - equal
   * - ``final.odb``
     - 65a7ed55...f2d6e
     - differs: a3d79a91...f1ad99, and differs from run route-twelfth's
       a753d1eb...c163e8 too

The abstract and the four timing models built from this database are
byte-equal to ``handoff/`` (``make eco-start``). The make log equals run
route-twelfth's line for line except for times and memory: router
violations 55,302, 8,686, 7,143, 354, 13, 1, 1, 0; 11 threshold swaps in
``func`` and none in ``capture`` or ``mbist``; in the flow's final report,
setup +5.7 ps at SS in ``func`` and hold -1.6 ps at FF (extracted without
via resistance; ``runs/route-twelfth.rst`` gives why sign-off reads +0.07
ps).

The database file's digest therefore differs between two builds on this
machine as well, while the DEF, netlist and parasitics written from each are
byte-equal. The two files here were compared object by object with
OpenROAD's Python interface: instances (528,803 with fill), nets (79,079),
ports, routing guides (1,225,282, and a digest of each net's guide boxes),
pin access points (294,829, and a digest of their places), rows,
obstructions, non-default rules, the block's properties and their values,
and the marker categories with every marker's box are equal. The files
differ in size by 308 bytes, in a part of the database that this comparison
does not reach; the digest of ``final.odb`` is therefore not a repeatable
figure of the flow, and ``make eco-start`` rightly only notes it.

On 12 threads, from 11:45:51 to the GDS at 14:26:09, 2 hours 40 minutes:
synthesis to the placed database 11 minutes, clock trees 9, global routes
30 and their fixes 29, detailed route 65 (37.7 GB peak resident for the
whole make), the flow's ECO 7, fill, extraction and GDS 8, and the release
1.1 views for the start check 4.

Run metal-eco-third: the ECO on the rebuilt database
----------------------------------------------------

The second invocation made the ECO on that database with the scripts of run
metal-eco-second, unchanged. It found the same patch and wrote the same
database:

.. code-block:: text

   PASS eco-start: the start is release 1.1's database
   eco-patch: STATUS read select: AND of ~_039983_, ~_032663_, _037973_ (417 nets of 1061 cover it)
   eco-patch: ID read select: AND of _037938_, _037956_, ~_032663_, _037973_ (399 nets of 1061 cover it)
   eco-patch: IDCODE capture: AND of ~_050711_, _050699_ (36 nets of 42 cover it)
   eco-patch: OVERFLOW_ANY register on spare_c21_dff_1 at 239.1 71.7 um, 15.5 um from the flags' centre
   eco-route: 79040 routed nets held as obstructions, 60 left to route (39 s)
   eco-route: router_violations 0 (239 s)
   eco-route: 60 nets rerouted, 1013.1 um of wire after against 300.1 um before (11 s)
   eco-route: checked 4 areas around the patched nets: 0 violations on them (256 s)

The patched database's DEF and netlist, the list of changed nets and the
report of rerouted nets (length and layers by net) are byte-equal to run
metal-eco-second's, and so are the abstract and the four timing models that
``make eco-handoff`` built from it and ``eco/handoff/`` as committed. The
spares used are those of ``eco/spares_used.rst``: 26 gates (8 inverters, 4
NAND2, 4 NAND3, 5 NOR2, 5 NOR3) and ``spare_c21_dff_1``, in clusters 13, 20,
21, 23 and 31.

``make metal-eco-timing``, run in the same clone after the ECO, reads each
mode at one corner a session with via resistance in the extraction, as
sign-off does. Its table equals run metal-eco-second's digit for digit:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS before, after
     - Setup FF before, after
     - Hold SS before, after
     - Hold FF before, after
   * - ``func``, ``mbist``
     - +9.77, +9.77
     - +56.69, +56.69
     - +11.58, +11.41
     - +0.07, +0.05
   * - ``shift``, ``capture``
     - +25.03, +25.03
     - +56.69, +56.69
     - +11.58, +11.41
     - +0.07, +0.05

The patched endpoints, worst over the four modes, setup at SS before and
after (ps): ``axil_rdata[0]`` 351.6, 292.1; ``axil_rdata[10]`` 410.0, 357.9;
``u_tap.dr[28]`` 774.6, 665.8; ``u_tap.dr[29]`` 789.2, 699.7; the 16
OVERFLOW flags 414.5 to 469.7 before and 352.6 to 448.0 after; the new
register ``spare_c21_dff_1/D`` 74.4 after, with hold 58.0 ps at FF. The
paths through each loaded net are in ``runs/metal-eco-second.rst``, equal
here.

Stage times on 12 threads (4 a timing session): the three start models and
the start check 3 minutes, the slack before the patch 11 (eight sessions),
the patch 11 seconds, routing 8 minutes (scratch 4, checker 4.3), finish and
extraction 1, GDS 1, the copy's synthesis 3, the ECO's hand-off views 12,
and the slack after the patch 9.

Run signoff-twelfth: the ``--record`` run
-----------------------------------------

``make signoff`` then ran ``signoff run signoff/kingpost_eco.toml --record
--out build/signoff-full`` on the patched database, with the ECO's views
already built:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  frozen       16 of 16 items passed, 389 s
   PASS  equiv        6 of 6 items passed, 537 s
   PASS  drc          3 of 3 items passed, 743 s
   PASS  slack        90 of 90 items passed, 878 s
   PASS  clocks       44 of 44 items passed, 1626 s
   PASS  routing      6 of 6 items passed, 1990 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       1 of 1 items passed, 89 s
   SIGNOFF PASS kingpost_eco: 31 passed; not applicable: antenna, levels, record

(ten of the 31 lines shown; every check passed). It took 37 minutes. The
record it wrote, ``runs/signoff.csv``, is byte-equal to the one committed
with run signoff-eleventh, so the release commit needs no new record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run route-thirteenth's start)
     - Release 1.2 (this run)
   * - Setup at SS: ``func`` and ``mbist``; ``shift`` and ``capture``
     - +9.772 ps; +25.032 ps
     - +9.772 ps; +25.032 ps
   * - Setup at FF, every mode
     - +56.69 ps
     - +56.693 ps
   * - Hold at SS; at FF, every mode
     - +11.58 ps; +0.072 ps
     - +11.406 ps; +0.052 ps, on ``u_regfile.g_window[5].pages_q[13]_reg/QN``
       to ``u_regfile.g_window[11].pages_q[12]_reg/SI``
   * - Clock slew, port skew (``clk_core`` at SS)
     - 45.4 ps, 18.9 ps
     - 45.4 ps, 18.9 ps
   * - Power (functional workload), IR drop
     - 101.747 mW, 1.876%
     - 101.747 mW, 1.876% (VSS; VDD 1.531%)
   * - Signal wire, vias, router violations
     - 701,492 um
     - 702,205 um, 1,123,089, 0
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     - not judged
     - 0, 0, 0, 0; 60 (goals 0 and 60..60); base layers, clock tree, pins,
       pin order, ports, outline and M1 to M9 outside the excepted nets: 0
       changes
   * - ``equiv`` against the copy's synthesis
     - not judged here
     - 261 of 261 outputs, 11,642 of 11,642 registers' next states, 974 of
       974 macro inputs
   * - ``drc`` (78 windows), ``lvs`` (traced)
     - pass, pass
     - pass, pass
   * - Synthesized cells (``size``)
     - 69,933
     - 71,200
   * - ``faults``: ``eco_rtl_as_released``
     - not judged
     - caught by the bench (register 000 reads 4b500100)

The MBIST workload was judged by a second run on run metal-eco-second's
database in the working checkout, whose DEF and netlist are byte-equal to
this run's: ``signoff run signoff/kingpost_eco.toml -D
power_workload=test=mbist --only power,ir``, 98.063 mW (SRAMs 75.7 mW) and
1.837% IR drop on VSS, 1.508% on VDD, both under the ``qstate`` SRAM of the
event log; both checks passed. The functional workload stays the heavier.

The same ``make signoff`` then ran the project's netlist checks and their
fault cases on the patched database:

.. code-block:: text

   PASS scan-chains: 16 chains of 724 to 724 flops, 1 lockup latches, 11584 flops, balanced within 0; 73 spare flops left off, 1 functional registers off the chains (spare_c21_dff_1)
   PASS scan-shift: 16 chains of 724 to 724 flops shift 0011 and their marker in exactly their length, and all 11585 cells of the definition show it at their place (212 s)
   PASS vt-share: SLVT 8.04% of 79496 cells (limit 25%)
   PASS hold-buffers: 5225 hold buffers, 380.9 um2, 3.38% of cell area (limit under 10%)
   PASS m7-bands: no M7 wire or via in the 27 reserved bands (checked 79100 routed nets, 21333 M7 guides of the global routes, 163599 special shapes)
   PASS mbist-netlist: MBIST on all 13 macros in 2565 core cycles (bound 20000), read through the TAP after 5 polls (197 s)
   PASS spare-cells: 27 listed cells in use, 751 gates, 73 flops and 74 tie cells left as spares
   PASS four-state: 33 control outputs known in all 5819 samples after each reset (3 s)
   failed: none

The gate-size runs (shift and MBIST with every allowed clock-gate size)
passed, and every fault case failed as it must, ``spare-list-fault`` among
them (``failed: none`` after the faults). The second invocation ended with
exit 0 after 1 h 35 min; the netlist checks and their faults took 19
minutes of it, beside the ``--release`` run.

In the same clone, ``make -k eco-integration-check eco-timing-model-check``
(which build nothing new, the views being made) passed: the integration
check found 1,350 fabric wires clear of the block on M7, 15 bumps on their
own straps and 892 pins on their edges, and its fault case failed with 50
problems; the timing models were within 5 ps of flat timing in every port
group at SS (worst 3.9 ps) and FF (worst 2.5 ps), and both fault cases
failed (the harvest outputs moved by 20.0 ps late and 20.0 ps early).

The ``--release`` run
---------------------

The ``--record`` run left the repository unchanged (its record equals the
committed one), so the release commit is 5b284cc itself: the commit that the
clone was pulled to, whose files the second invocation built from. In the
same clone, at 5b284cc with a clean working tree, and beside the netlist
checks' last minutes:

.. code-block:: text

   signoff run signoff/kingpost_eco.toml --release --out build/signoff-release
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  frozen       16 of 16 items passed, 347 s
   PASS  slack        90 of 90 items passed, 898 s
   PASS  exceptions   3 of 3 items passed, 1652 s
   PASS  clocks       44 of 44 items passed, 1652 s
   PASS  sdc          44 of 44 items passed, 1653 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       1 of 1 items passed, 95 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kingpost_eco: 32 passed; not applicable: antenna, levels

(Eleven of the 34 lines shown; the other 21 checks passed too.) The report marks the release as granted (``"release": true``). It took 34
minutes. ``record`` compared the run's figures with ``runs/signoff.csv``.
The command does not judge the project's own row in ``signoff/pending``,
the clock spread, which stays open beside this verdict. The tag
``release-1.2`` points at 5b284cc.

What it does not hold
---------------------

* A single uninterrupted ``make signoff`` of the release commit: the build
  was one clone and one empty ``build/``, but two invocations, with the
  start check's fault mended between them (above).
* Release 1.1's clock spread targets, which a metal-only change keeps
  (``signoff/pending``).
* Hold at FF has 0.052 ps of margin on the scan path into
  ``u_regfile.g_window[11].pages_q[12]_reg/SI`` (0.072 ps before the
  patch).
* The digest of ``final.odb`` is not repeatable from build to build (above).
* The OVERFLOW_ANY register is the one functional register off the scan
  chains, an unknown at ``axil_rdata[10]_reg`` in capture unless a pattern
  holds the STATUS select low (``doc/eco.rst``).
* Two one-cycle mutants of the new clear logic that no register read
  reaches, and mutant draws with seeds 2 and 3 that catch 24 and 25 of 30
  on survivors in release 1.1's logic (``doc/verification.rst``).
* DRC judged in 78 of the die's 390 windows, LVS by tracing metal to the
  cells' pins, and the SRAMs as empty cells with typical views only.
