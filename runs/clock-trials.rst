Clock tree trials on release 1.0's placement
============================================

Release 1.0 spread ``clk_core`` over 81.9 ps and ``clk_cfg`` over 164.3 ps
at SS in ``func`` on its final database. These trials looked for the causes
at the clock tree, where a change can be judged in a minute. Each trial
builds the trees of ``flow/cts.tcl`` (``CTS_TREE=1``, 4 threads) on the
placed database of run route-ninth (commit 76c633c), which is release 1.0's,
and reads each clock's insertion delay at SS with the placement parasitics,
with the timing derates set to 1.0, the basis of ``make clock-figures`` since
release 1.1. The figures are those of ``report_clock_latency``: the earliest
arrival at any sink from the early paths and the latest from the late ones.
The two differ by about 14 ps at one sink even without derates, so a spread
of 35 ps leaves about 21 ps between the latest arrivals.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - ``clk_core`` (ps)
     - ``clk_cfg`` (ps)
   * - Release 1.0's tree (``6_1_cts_tree.odb`` of run route-ninth)
     - 250.7 to 305.3, 54.7
     - 246.9 to 380.5, 133.7
   * - Clock input buffer at each clock pin
     - 244.1 to 296.0, 51.8
     - 322.2 to 421.7, 99.5
   * - Also each window gate at its registers' centre, tree roots left
     - 244.1 to 296.0, 51.8
     - 251.4 to 352.8, 101.4
   * - Also each tree root moved beside its gate (ICGx1)
     - 244.1 to 296.0, 51.8
     - 234.2 to 307.6, 73.4
   * - Gates as ICGx3, roots left
     - 244.1 to 296.0, 51.8
     - 228.9 to 313.9, 85.0
   * - Gates as ICGx3, roots beside them
     - 244.1 to 296.0, 51.8
     - 228.3 to 285.1, 56.8
   * - Also the leaf threshold trim, 8 ps (the flow of release 1.1)
     - 251.2 to 289.3, 38.1
     - 228.4 to 279.6, 51.2

With the derates of the constraints, the last row reads 65.1 ps for
``clk_core`` and 76.6 ps for ``clk_cfg``, against 82.4 and 165.0 ps for
release 1.0's tree.

Causes and fixes
----------------

**Clock input buffers.** Each clock port drove its tree's root across half
the die from the DPU's ``BUFx4``. A ``BUFx16f`` 4 um inside each pin now
roots the tree. The tree builder skips a net that a buffer of its own list
already drives (``CTS-0105``, which left ``clk_core`` with no tree in the
first attempt with a ``BUFx12f``), so the input buffer is a size that the
list leaves out, and the tree is built below it.

**Window gates.** The tree builder starts each gated tree at the centre of
its registers' box. For the sixteen window gates that centre falls on bank
macro 6, so the builder moves the root off it, sometimes to the right edge
of the macro beside the gate and sometimes to its lower left corner, 20 to
40 um away. An ``ICGx1`` then drives that wire. Placing each gate at its registers' centre before the tree, sizing it to
``ICGx3`` and moving each root beside its gate after the tree took the
spread from 133.7 to 56.8 ps. Moving the roots beside ``ICGx1`` gates gave
73.4 ps, because the tree builder had balanced the gated branches with the
slower gate driving the far root, and the move left them early: their
leaves then received the edge between 216 and 235 ps, those of the other
gated trees between 243 and 264 ps, and those of the free branch between
262 and 265 ps.

**Leaf imbalance.** ``clk_core``'s leaves receive the edge between 228 and
256 ps, and the leaf stage adds 28 to 49 ps. The latest leaves sit in the
channels between the bank macros and the earliest east of the middle band.
Setting ``-balance_levels`` changed nothing, and smaller sink clusters
(``-sink_clustering_size 10 -sink_clustering_max_diameter 20``) widened the
spread to 63.0 ps, so the tree builder's settings are kept. The flow now
moves each leaf buffer whose registers arrive more than 8 ps before the
median leaf from LVT to RVT, and each one more than 8 ps after it to SLVT.
The swaps keep every cell's outline. One round moved 276 of 1,076
``clk_core`` leaves and 39 of 144 ``clk_cfg`` leaves, and a second round
moved 5. The same rule applied to every buffer of a subtree instead of the
leaves alone reached 37.7 and 55.7 ps with an 8 ps window and 44.6 and
83.2 ps with 3 ps, so it was not taken.

Open
----

Neither clock meets its release 1.1 target at this stage (35 ps for
``clk_core``, 45 ps for ``clk_cfg``, without derates). The gated trees of
``clk_cfg`` still differ by up to 40 ps at their leaves, and their leaves
hold up to 15 registers spread over 40 um, which take 19 to 67 ps. These
trials stop at the clock tree, so the later repairs, the fix stage's split
leaves and the routed wires are not in them. Run route-tenth gives the
figures of the final database.

After run route-tenth
---------------------

Run route-tenth built the trees above into a full layout and ended at
48.8 ps for ``clk_core`` and 68.6 ps for ``clk_cfg`` on its final database
(``runs/route-tenth.rst``). The same leaf trim, applied again as a probe
outside the flow (every leaf buffer, not only the tree builder's), gave:

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - ``clk_core`` (ps)
     - ``clk_cfg`` (ps)
   * - After the fix stage, placement parasitics, before and after a second trim
     - 40.8, 40.8
     - 64.3, 53.7
   * - Final, extracted, before and after a trim on the extracted wires
     - 48.8, 46.8
     - 68.6, 53.4

A trim on the extracted wires changes no wire, so it could run as a round of
the ECO. It would bring ``clk_cfg`` within about 8 ps of its target and
leaves ``clk_core`` 12 ps over it, where the leaves are no longer the cause:
the early and late arrivals at one sink differ by about 14 ps, and the
upper levels of the tree spread the leaves' inputs by some 28 ps. Neither
probe checked setup and hold after its swaps, and neither is in the flow.

A later probe repeated the trim on the extracted wires of route-tenth's ECO
database in a session with both corners and the ``func`` constraints, as an
ECO round would, and read the slack before and after it. Two rounds moved
49 ``clk_core`` leaves to RVT and 81 to SLVT, and 33 ``clk_cfg`` leaves to
RVT and 55 to SLVT. The flow's figures did not move:

.. code-block:: text

   before slow setup 6.9 tns 0.0 slow hold 4.6 ... fast hold -7.6 tns -14.4
   after  slow setup 6.9 tns 0.0 slow hold 4.6 ... fast hold -7.6 tns -12.6

So a trim round in the ECO costs neither setup nor hold on that database.
It was not run in release 1.1's build, which was started before the probe,
and it stays the next step for ``clk_cfg``.
