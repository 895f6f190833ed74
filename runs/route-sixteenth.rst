Run route-sixteenth: the second window select copy, to the global route
=======================================================================

Run route-fifteenth read the commit tracker's own-page lookup as the only
paths under the period (``u_mark.u_commit.look_dist_q[19]_reg``, -43.5 ps on
the global routes after the hold fixes). Commit 65d2b58 gives the lookup's
low base bits a second copy of the window select register. This run judged
the change at placement and on the global routes: ``make grt FLOW_THREADS=3``
on the RTL of 65d2b58, in a worktree whose ``build/`` held
only a synthesis of the same RTL. It ran beside route-fifteenth's detailed
routing and was stopped after the setup repair on the global routes, to keep
that routing's memory free.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-fifteenth (de1898c)
     - route-sixteenth (65d2b58)
   * - Synthesis, standard cells
     - 70,849
     - 70,554
   * - Placed, setup
     - +4.1 ps (``look_dist_q[19]``)
     - +20.3 ps (the AXI4-Lite reset gates); worst ``clk_core`` path +36.0 ps
   * - After the tree, ``func`` at SS
     - -21.6 ps (``look_dist_q[19]``)
     - -13.7 ps (a tap lane's lookup, ``u_ingress[3]``)
   * - Global routes, after the setup repair
     - -9.0 ps (``look_dist_q[19]``)
     - +8.7 ps (``out_onehot_q[10]``, ``ring_out_data[68]``)
   * - Global route overflow
     - 0
     - 0

The tracker's lookup is no longer among the worst paths. The worst paths on
the global routes are now the tracker's send decision into the ring output
register and the window select (+8.7 to +11 ps). Release 1.1 read +25.1 ps at this stage and lost about 54 ps to the
extracted wires, so +8.7 ps is not yet enough for a clean detailed route.
The send decision now also reads the three-cycle hold of the own-page guard
beside the pending report, and has not been restructured.

Commit 2c3cfaa took the copy out again, so that ``rtl/`` is the RTL that
run route-fifteenth laid out, and that layout was closed by threshold swaps
on its routed database (``runs/route-fifteenth.rst``). The copy and a
restructured send decision remain a way to margin for a future full build.
