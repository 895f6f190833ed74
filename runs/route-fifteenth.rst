Run route-fifteenth: the mended RTL to its final database
========================================================

The run built commit de1898c, release 1.2's function with the four port
mends and the ring-path fixes of rows 45 and 46 of the review, by ``make gds
FLOW_THREADS=12`` in a fresh clone beside the lock with an empty ``build/``,
from 06:06 to the final database at 09:40 and the GDS at 09:54. Run
route-fourteenth had built the previous RTL to the global routes. Sign-off's
timing check on that database (run signoff-thirteenth) found two setup
misses, and commit 54c3e7a added the sign-off ECO stage, which the same
clone, checked out at the later commits, ran on the same routed database
(``make build/flow/final.gds FLOW_THREADS=12`` remade only ``9_swaps.odb``,
the final database and the GDS). The rest of the head's tree equals commit
de1898c in ``rtl/``, ``constraints/`` and ``flow/`` apart from that stage.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 70,849 standard cells and 13 macros, 11,688 flops (16 of them
       asynchronous, off the chains), SLVT 14.1%
   * - Stitch and spares
     - 16 chains of 727 flops, one lockup latch; 37 spare clusters, 851 cells
       and 74 tie cells; utilization 54.47%
   * - Placed, ideal clocks
     - setup +4.1 ps, hold -7.0 ps before the tree
   * - After the tree and its hold repair, ``func`` at SS
     - setup -21.6 ps
   * - Global routes, after the setup repair
     - setup -9.0 ps, 0 overflow
   * - After the hold repairs and the fixes on the global routes
     - setup -10.3 ps, hold +23.7 ps at SS and +7.8 ps at FF
   * - Detailed routing
     - 0 violations after 8 iterations (57,244, 9,335, 7,305, 320, 26, 6, 6,
       0), 0 antenna, 1 h 41 min on 12 threads, 36.7 GB peak
   * - Extracted, before and after the flow's threshold swaps
     - ``func`` at SS -24.1 ps before, -1.2 ps after 5 swaps; ``capture``
       +20.1 ps with none; hold at FF -0.0 ps in the flow's extraction, which
       takes vias as shorts
   * - Finish, final database
     - 09:40, GDS at 09:54; the flow's final report read ``func`` at SS
       -24.1 ps, where its swap round had read -1.2 ps after the swaps (the
       difference was not traced)
   * - ``signoff --only slack`` (run signoff-thirteenth)
     - 88 of 90 items pass; setup -17.3 ps in ``func`` and ``mbist`` at SS
       (2 of 24,250 endpoints, the own-page lookup), +20.4 ps in ``shift`` and
       ``capture``; hold +2.2 ps at FF and +22.5 ps at SS in every mode
   * - Sign-off swaps (``9_swaps.odb``, commit 54c3e7a)
     - 19 threshold swaps, every wire kept; ``make signoff-swaps-timing`` on
       run signoff-thirteenth's parasitics: ``func`` and ``mbist`` at SS
       -17.3 ps before, +11.7 ps after; the flow's final report +5.9 ps in
       ``func`` and ``mbist``, +20.1 ps in ``shift`` and ``capture``
   * - Full sign-off (run signoff-fourteenth)
     - see ``runs/signoff-fourteenth.rst``

Setup
-----

Every path under the period, from placement to sign-off, is the commit tracker's
lookup of the own page of the post in the ring output register, into
``u_mark.u_commit.look_dist_q[19]_reg`` and ``look_borrow_q_reg``: each bit of
the window select register drove 88 AND gates of the window multiplexer
through four buffers (about 75 ps) ahead of a 20-bit ripple subtraction. Every
other ``clk_core`` path read +25 ps or more on the global routes. The path is
not new, but in route-fourteenth, on the same flow and almost the same RTL,
it was not among the worst paths after the tree (the worst read -3.3 ps
elsewhere), where here it read -21.6 ps, so its margin rests on the
placement of the tracker. Commit 65d2b58 gives the low base bits
their own copy of the select register, and run route-sixteenth judged that
change at the global routes (``runs/route-sixteenth.rst``).

Sign-off ECO
------------

Every cell of the lookup's data path was already SLVT, so the stage takes
the time from its ends. Sign-off's path starts at ``out_onehot_q[2]_reg``,
an LVT ``SDFHx1`` whose output drives four buffers to the window
multiplexer, and its clock arrives through ``clkbuf_leaf_797``, the one RVT
leaf buffer on the path, 41 ps after the capturing registers' clock (30 ps
after the common-path credit). The stage moves the 16 window select
registers and the two capturing registers to SLVT and that leaf buffer to
SLVT. ``flow/signoff_swaps.txt`` lists the swaps and gives the reason of
each; ``flow/eco_apply.py`` makes them and fails on a cell whose master is
not the one listed, as it did when given an RVT master for
``look_borrow_q_reg``, an LVT cell.

``make signoff-swaps-timing`` times the swaps on the database before them
with run signoff-thirteenth's parasitics, one corner a session, making them
in the session only:

.. code-block:: text

   mode     corner  setup WNS before  after   hold WNS before  after  (ps)
   func     SS           -17.3        +11.7        +22.5        +22.5
   mbist    SS           -17.3        +11.7        +22.5        +22.5
   shift    SS           +20.4        +20.4        +22.5        +22.5
   capture  SS           +20.4        +20.4        +22.5        +22.5
   func     FF           +54.5        +54.5         +2.2         +2.2
   mbist    FF           +54.5        +54.5         +2.2         +2.2
   shift    FF           +54.5        +54.5         +2.2         +2.2
   capture  FF           +54.5        +54.5         +2.2         +2.2

The leaf buffer's 11 registers lose the same 15 ps at their own inputs,
which read +15.7 ps or more afterwards. Hold does not change in any mode.
The share of SLVT cells changes by 19 cells.

Clock spread
------------

``make clock-figures`` on the final database after the swaps: ``clk_core``
41.4 ps and ``clk_cfg`` 77.6 ps in ``func`` at SS without derates, against
the targets of 35 and 45 ps (``doc/clocking.rst``). The target stays
missed, and ``signoff/pending`` keeps its row.
