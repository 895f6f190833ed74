Tenth routing run: release 1.1's base, from a fresh clone
=========================================================

This run built the design of release 1.1 once, from a fresh clone of commit
b7be211 with an empty ``build/`` (a link to a new folder under
``/var/cache``), placed beside the lock:

.. code-block:: text

   git clone <repository> trial1 && cd trial1     # at b7be211
   make gds FLOW_THREADS=12

It is a trial, not the release run. ``make handoff``, sign-off and the
netlist and hand-off checks then ran on its final database from the scripts
of commit 38c86b0, whose flow stages up to the GDS equal b7be211's: the one
flow script that changed between the two, ``flow/spares.py``, moved its cell
mix into ``flow/spare_mix.py``, and run on this run's stitched database it
wrote a database identical byte for byte to this run's. Sign-off is in
``runs/signoff-eighth.rst``.

Changes since run route-ninth
-----------------------------

* A ``BUFx16f`` clock input buffer 4 um inside each clock pin roots each
  tree (``flow/cts.tcl``).
* Each window gate is placed at its registers' centre before the tree and
  sized to ``ICGx3``, and each tree's root is moved beside its gate after it.
* A leaf threshold trim after the tree: 162 ``clk_core`` leaves to RVT and
  100 to SLVT, 7 ``clk_cfg`` leaves to RVT and 23 to SLVT, and 6 in a second
  round.
* The flow's Liberty copy drops the condition on the clock gates' falling
  arc (``flow/icg_arcs.py``).
* 37 spare clusters after the scan stitch (``flow/spares.py``), 851 cells
  and 74 tie cells, 115.4 um2.
* Each MBIST collar keeps its own registers (``rtl/kp_bist_collar.sv``):
  69,946 instances and 11,640 flops at synthesis, against 69,348 and 11,452.
* The ECO holds the clock gates out of its threshold swaps.

Time
----

On 12 threads, from the start of make at 15:09 to the GDS at 17:46,
2 hours 37 minutes: synthesis to the placed database 11 minutes, clock trees
9, global routes 29 and their fixes 23, detailed route 68, ECO, fill,
extraction and GDS 17. Two to three jobs of four threads each ran beside it
for its first hour, and a CI run on three cores during the global routes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS in ``func`` at SS (ps)
     - Hold WNS at SS, FF (ps)
     - Run route-ninth (release 1.0), setup, hold at FF (ps)
   * - Placed (ideal clocks)
     - +30.6, 0
     - -7.0 (ideal)
     - +29.5
   * - Clock trees, after hold repair
     - -0.5, -0.5
     - +20.9, +10.0
     - 
   * - Global route, final
     - +25.1, 0
     - +26.5, +10.0
     - +24.6, +10.0
   * - Fixes on the global routes
     - +22.0, 0
     - +26.5, +10.0
     - +22.6, +10.0
   * - Detailed route, extracted, before the ECO
     - -25.0, -85.0
     - +4.6, -7.6
     - -10.6, -1.7
   * - ECO (9 threshold swaps in ``func``)
     - +6.9, 0
     - +4.6, -7.6
     - +5.5, -1.7
   * - Final, filled and extracted
     - +6.9, 0
     - +8.8, -4.0
     - +5.5, -0.1

The fast-corner hold figures are the flow's, with both corners in one
session. ``mbist`` read +23.0 ps on the global routes, against -9.1 ps in
run route-eighth, where one collar register drove write data across the die.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:08:32, elapsed time = 00:00:54, memory = 31591.12 (MB), peak = 36476.29 (MB)
   [INFO ANT-0002] Found 0 net violations.

The detailed router took 8 iterations to 0 violations (53,098, 8,490,
6,936, 406, 14, 2, 2, 0), 68 minutes at a peak of 36.5 GB.

The fix stage split 74 clock leaf nets with 109 buffers (35 and 51 in run
route-ninth), added 18 tie cells and 32 port buffers, and left no slew
miss. The spare clusters passed ``spare-cells`` on the database after the
fix stage and on the final one, unchanged: 37 clusters, 777 gates, 74
flops, 74 tie cells, 115.4 um2, 1.03% of the 11,235 um2 of standard cells
there. The stitched database fills 54.22% of the core (``make
check-targets``, band 53 to 55%), and the chains are 16 of 724 flops with
one lockup latch and the 74 spare flops left off.

Shift timing
------------

On the database of the hold repair in ``shift`` on the global routes
(``7_4_grt_shift_hold.odb``), with the flow's Liberty, every one of the
1,481 clock pins below the window gates has an arrival in ``shift`` (249.7
to 287.5 ps at SS), and CI's constraint check in ``shift`` counts no
endpoint behind a gate held open and no unconstrained endpoint. The same
reading of run route-ninth's database gives 0 of 1,460 clocked.

Clock figures
-------------

``make clock-figures`` on the final database, ``func`` at SS, in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - Spread
     - Target
     - Derated spread
     - Release 1.0, spread and derated
   * - ``clk_core``
     - 244.9 to 293.7
     - 48.8
     - 35
     - 75.7
     - 54.9, 81.9
   * - ``clk_cfg``
     - 226.6 to 295.2
     - 68.6
     - 45
     - 94.7
     - 133.9, 164.3
   * - ``tck``
     - 133.9 to 145.7
     - 11.8
     - 
     - 25.8
     - 10.7, 24.5

Both targets are missed. At the clock tree the same run read 40.8 ps for
``clk_core`` and 48.1 ps for ``clk_cfg`` (placement parasitics, without
derates), and after the fix stage 40.8 and 64.3 ps. The latest ``clk_cfg``
registers hang on the fix stage's split leaves (``clkbuf_split_15``, ``77``,
``99``, ``109``), which copy an LVT leaf buffer to a new place on the same
input net and receive the edge 252 to 259 ps, against 219 to 221 ps at the
earliest leaves. The leaf trim runs before the split, so it does not see
them. Trimming again after the fix stage, on the global routes, is the next
step.

Found by sign-off
-----------------

Sign-off of this database found two faults of the flow, both fixed in
commit 23af993 and neither seen in the flow's own reports:

* The three clock input buffers had no supply connection. ``flow/cts.tcl``
  set ``dont_touch`` on each right after inserting it, and ``global_connect``
  skips a ``dont_touch`` cell (``grid``: 6 supply pins on no net).
* Each spare cluster's two tie cells had nets of their own names, which the
  Verilog netlist can't hold (Yosys: "Cannot add cell
  ``\spare_c00_tie_flops`` because a signal with the same name was already
  created"), so ``rtl``, ``structure``, ``crossings``, ``equiv``,
  ``gatesim``, ``power`` and ``ir`` could not run, the netlist checks could
  not compile their netlists, and the 74 nets read no parasitics.

The fixes change net names and supply connections only. They were applied
to a copy of this run's final database by a probe script outside the
repository, and sign-off and the netlist checks were run on that copy
(``runs/signoff-eighth.rst``).
