Fifth routing run: repeated guides dropped, slew margin 30%, setup on every endpoint
====================================================================================

This run built the RTL of commit 24748c8 from a clean clone at commit
abb3263, with an empty ``build/``, by ``make signoff FLOW_THREADS=12``: the
flow to GDS, the complete ``signoff`` and the project's netlist checks, in
one command. Figures up to the ECO come from the flow's own reports at SS
and FF with propagated clocks; the final ones from ``flow/finish.tcl`` on the
extracted wires, in all four modes. The complete sign-off run on its final
database is ``runs/signoff-fourth.rst``.

An earlier attempt with the same flow (a clean clone built through global
route at commit d6523a9, then from the fix stage on at d34b7e5, also on 12
threads) was cut off in detailed routing, after at least three of its
iterations, when its machine was shut down, and left no database. The figures noted from it (the
clock trees, both global-route reports, each step of the fix stage and the
router's first three iterations: 70,331, 18,665 and 15,714 violations) equal
this run's at every stage; its logs were lost with the machine.

Changes since the fourth run
----------------------------

* Repeated guides are dropped (``flow/guides.tcl``, commit dfcfb66). Every
  routing session calls ``drop_repeated_guides`` after reading its database
  and before writing it. A guide is dropped only when the same net has
  another with the same layer, via layer, box and flags. In run
  route-fourth the fix stage's sessions wrote each rerouted net's guides
  again on top of those they read: 5.06 of 5.96 million guides were exact
  repeats after the first hold pass, the databases reached 3 GB, and the
  detailed router peaked at 47.7 GB.
* The fix stage's slew and capacitance repair uses a 30% margin (was 20%,
  commit 312886e). On run route-third's extracted wires, the extracted wire
  capacitance was 0.93 times the global-route estimate at the median on nets
  of 0.5 to 2 fF, 1.02 to 1.10 times on nets of 2 to 40 fF, and 1.2 to 1.23
  times at the 90th percentile; the one net that kept slew misses after the 20%
  margin of run route-fourth (a ``BUFx10`` with 26 loads) read 0.387 ns
  against the 0.32 ns limit.
* The fix stage's setup pass repairs every endpoint under the 30 ps margin
  (``-repair_tns 100 -max_passes 30``). In run route-fourth a bound to the
  worst fifth of the endpoints stopped at +21 ps on the output port
  ``axil_awready`` and left the rest under the margin; on the extracted
  wires the critical endpoints of run route-third (extracted slack under
  50 ps, 716 of 13,884) read 31.9 ps worse than on the global routes at the
  median.
* The Liberty files are unpacked from the platform's list of releases only
  (``flow/liberty.mk``, commit d6523a9). The kit's fast RVT SIMPLE files of
  the two releases are the same bytes, so this changed no timing; the
  earlier attempt reproduced run route-fourth's figures at every stage
  through global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS in ``func`` at SS (ps)
     - Hold WNS at SS, FF (ps)
     - Notes
   * - After the clock trees
     - -0.8, -0.8
     - +11.8, +10.0
     - as runs route-third and route-fourth
   * - Global route, before and after its repairs
     - -70.7 then +16.2, 0
     - +20.1, +10.0
     - as run route-fourth; 926,778 guides, no repeat left
   * - Edits on the global routes
     - -1.2, -2.7
     - +16.9 (SS only)
     - 18 tie cells, 39 port buffers, 76 clock leaves split with 109 buffers
   * - Slew and setup repair
     - +16.8, 0
     - +12.0 (SS only)
     - 387 slew and 1 capacitance misses found; 658 buffers in 379 nets, 33 cells resized; 0 slew misses left. Setup on 61 of 61 endpoints: 65 resized (20 up, 45 threshold), 8 buffers, 22 pin swaps; 3 endpoints left under the 30 ps margin, worst ``axil_awready``
   * - Hold in four modes, last setup pass
     - +16.8, 0
     - +20.1, +9.9
     - 185 hold buffers in ``func``, 1 in ``mbist``, none in ``shift`` or ``capture``; design area 20,041 um2 (57%) after them
   * - Detailed route, extracted
     - -33.6, -758.6
     - +4.6, +1.9
     - 0 router violations, 0 antenna violations
   * - ECO, 66 threshold swaps
     - -6.8, -11.6
     - +4.6, +1.9
     - 2 endpoints left; no change taken back
   * - Final, filled and extracted again
     - -6.8, -11.6
     - +15.5, +3.5
     - ``mbist`` the same; ``shift`` and ``capture`` +23.8 setup, hold +15.5 at SS and +6.0 and +3.5 at FF

The guides: every session read a database with no repeated guide and
dropped 9,800 to 31,100 repeats of its own before it wrote, so
``7_fixed.odb`` is 92 MB (3.0 GB in run route-fourth), ``8_drt.odb`` 150 MB
and ``final.odb`` 249 MB.

Detailed route
--------------

The router reached no violation in its twelfth optimization iteration (13
passes with the first), in 2 hours 0 minutes on
12 threads, with a peak of 35.8 GB (run route-fourth: 13 iterations, 2 hours
17 minutes, 47.7 GB). The 16 GB swap file, added by hand as before, held no page after the run.

::

   [INFO DRT-0199]   Number of violations = 70331.
   [INFO DRT-0199]   Number of violations = 18665.
   [INFO DRT-0199]   Number of violations = 15714.
   [INFO DRT-0199]   Number of violations = 1959.
   ...
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:33:30, elapsed time = 02:00:07, memory = 29139.33 (MB), peak = 35763.19 (MB)
   router_violations 0
   antenna_violations 0

The 17 to 19 violations left after the eighth iteration stayed in a few
tiles, where the router's time equalled its processor time (one thread busy),
until the twelfth (stubborn tiles) cleared them.

Setup on the extracted wires
----------------------------

The repairs on the global routes reached +16.8 ps, 4.2 ps under run
route-fourth, and the extracted wires took 50.4 ps from it (47.4 ps in run
route-fourth). The ECO's threshold swaps recovered 26.8 ps and stopped at
-6.8 ps on two endpoints of lane 1's lookup. The worst path, from
sign-off's report at SS:

::

   u_mark.u_ingress[1].u_lane.tap_func_q[1]_reg/QN (SDFHx1_ASAP7_75t_L)   0.4109
   place12719/Y (BUFx5_ASAP7_75t_SL)      35 loads 47.8 fF   0.0471    0.4580
   _067196_/Y (NAND2x1_ASAP7_75t_SL)      10 loads 18.3 fF   0.2390    0.6970
   ... 14 SLVT cells ...
   _104089_/Y (XNOR2x2_ASAP7_75t_SL)                                  1.2230
   u_mark.u_ingress[1].u_lane.look_dist_q[16]_reg/D                   1.2281
   slack (VIOLATED)                                                  -0.0068

One NAND2x1 of the window-select decode drives 10 loads and 18.3 fF of
extracted wire, and takes 239 ps, a fifth of the cycle. Every cell of the
path is already SLVT, so the ECO's threshold swaps have no headroom on it;
a larger drive or a buffer there needs new wires, and an ECO that adds
cells on the routed database costs a full detailed route (see below). The
fix stage did not see this gate as critical: it repairs setup on its
estimate of the wires, which for long nets with many loads is low (run
route-third: the critical endpoints read 31.9 ps worse extracted at the
median).

A probe on the final database, timed at SS in ``func`` with the final
extracted wires (a scratch session that wrote nothing, not committed),
tried useful skew by threshold swaps of clock leaf buffers, which keep
every wire. It first reproduced sign-off's figures: -6.8 ps, TNS -11.6 ps,
hold +15.3 ps, with the second failing endpoint ``u_ingress[1]``
``differ[19]`` at -4.8 ps. Then:

* ``clkbuf_leaf_974_clk_core`` (``BUFx8_ASAP7_75t_L`` to ``_R``), the
  capture leaf of ``look_dist_q[16]``: that endpoint met at +1.9 ps, but the
  same leaf launches lane 2's ``tap_func_q[1]``, and lane 2's
  ``look_high_below_q[0]`` fell from +5.5 to -4.5 ps; WNS -4.8 ps, TNS
  -9.3 ps.
* with ``clkbuf_leaf_1036_clk_core``, the capture leaf of ``differ[19]``,
  also to ``_R``: WNS -4.5 ps on that same lane 2 endpoint, TNS -4.5 ps;
  hold unchanged, +15.3 ps at SS and +3.5 ps at FF, and FF setup +56.6 ps.

Useful skew with no new wires can therefore move the miss by a few
picoseconds, but each leaf also launches other near-critical paths, so it
needs a script that weighs every sink of a leaf as launch and as capture;
no such step is in the flow yet.

This was the third well-founded attempt at setup: run route-third's ECO
(-1.3 ps), run route-fourth's fixes on the global routes and its ECO
(-3.1 ps), and this run's repair of every endpoint on the global routes
with a 30% slew margin (-6.8 ps). The miss stays open in
``signoff/pending`` with its best figure, -1.3 ps of run route-third, and
its cause.

ECO that adds cells, tried on run route-third's routed database
---------------------------------------------------------------

A trial script ran ``repair_design`` and ``repair_timing`` with new cells on
run route-third's ``8_drt.odb`` (its guides first cleared of repeats), then
the detailed router: 108 buffers went in, setup reached +5.2 ps on the
ECO's own estimate, 132 cells changed and 173 nets lost their wires. The
router then track-assigned every net of the design again (397,532 and
296,155 wires) and reached 29.4 GB at 20% of its first iteration on 6
threads, where it was stopped. An ECO that adds cells therefore costs a
full detailed route of about two hours, and the repeated guides were not
the cause of its memory. The project's ECO stays with threshold swaps. The
trial script is not committed.

The ECO session's repair also reported one pin swap, although it was run
with ``-sequence vt_swap``. ``flow/eco_apply.py`` makes only the listed
changes of master, so that swap is not in the routed database; the final
extracted figures, the same -6.8 ps and -11.6 ps, show it made no
difference at the failing endpoints.

Slew
----

Sign-off finds 13 pins over the 0.32 ns limit at SS, 12 at TT and 19 at FF
(17, 16 and 26 in run route-fourth), worst 0.365 ns at FF (was 0.392 ns).
They lie on three nets that the 30% margin left just under the limit on the
global routes:

* ``net20137``, driven by the repair buffer ``wire20137``
  (``BUFx16f_ASAP7_75t_R``), 25 loads, among them ``place11774/A`` at
  0.365 ns;
* ``net9309``, driven by ``place9309`` (``BUFx10_ASAP7_75t_L``), 34 loads,
  up to 0.324 ns;
* ``net8978``, driven by ``wire8978`` (``BUFx16f_ASAP7_75t_R``), 5 loads
  over a long wire, 0.329 ns at ``max_length4565/A``.

A probe on the final database, timed at FF in ``func`` with the final
extracted wires, swapped the three drivers to their SLVT twins
(``replace_cell``, in a scratch session that wrote nothing): the worst slew
fell by 2.1 ps only, from 0.3651 to 0.3630 ns, and the same 19 pins stayed
over. The misses are the wires' own RC, so a threshold swap can't repair
them; splitting the nets needs new buffers and a new detailed route. The
probe script is not committed.

What remains, and what was not checked
--------------------------------------

* Setup misses by 6.8 ps on two endpoints in ``func`` and ``mbist`` (see
  above).
* 13 slew pins at SS, 19 at FF, worst 0.365 ns.
* The earlier attempt's figures were compared with notes taken from its
  logs while it ran, not with the logs themselves, which were lost.
