Run route-fifteenth: the mended RTL to its final database
========================================================

The run built commit de1898c, release 1.2's function with the four port
mends and the ring-path fixes of rows 45 and 46 of the review, by ``make gds
FLOW_THREADS=12`` in a fresh clone beside the lock with an empty ``build/``,
from 06:06 to the final database at 09:40. Run route-fourteenth had built the previous RTL to
the global routes.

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
     - 09:40; the GDS was being written at the landing
   * - ``signoff --only slack`` (run signoff-thirteenth)
     - 88 of 90 items pass; setup -17.3 ps in ``func`` and ``mbist`` at SS
       (2 of 24,250 endpoints, the own-page lookup), +20.4 ps in ``shift`` and
       ``capture``; hold +2.2 ps at FF and +22.5 ps at SS in every mode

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

Not run
-------

Sign-off ran its timing check alone, on the final database at this commit.
Its other checks, the hand-off views and the netlist checks were not run, and
the GDS was not yet written when the work landed. The
stitched database passed ``flow/check_targets.py`` (54.47%, 16 chains of 727
flops, 27 M7 bands), and CI's flow steps passed on the head's RTL at commit
f2f3fa7.

