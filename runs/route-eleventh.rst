Eleventh routing run: release 1.1's build
=========================================

This run is the flow part of release 1.1's ``make signoff``. It ran in a
fresh clone of commit ad82696, placed beside the lock, with ``build/``
linked to a new, empty folder under ``/var/cache``:

.. code-block:: text

   git clone <repository> rel11 && cd rel11     # at ad82696
   make signoff FLOW_THREADS=12

Sign-off of its final database is in ``runs/signoff-ninth.rst`` and the
release in ``runs/release-1.1.rst``.

Change since run route-tenth
----------------------------

Run route-tenth's input path from ``ring_in_valid`` to
``u_mark.post_seen_reg/D`` missed hold at FF by 3.6 ps at sign-off. On the
fix stage's global routes it had the flow's 10 ps hold margin, and on the
extracted wires it read -7.6 ps, because the register's clock moved 17.6 ps
later against the port registers' mean arrival, from which the input's
minimum delay of 0 counts. The fix stage now ends with a hold pass on the
inputs in each mode (``ROUTE_REPAIR=input_hold`` in ``flow/route.tcl``). It
sets ``::input_hold_margin`` to ``INPUT_HOLD_MARGIN`` (15 ps) before it
reads the constraints, so that ``port_budget`` in
``constraints/ports.sdc`` gives every input a minimum delay of -15 ps, and
repairs hold to the usual 10 ps with ``-setup_margin 25``, the global
routes' setup margin. Sign-off never sets the variable.

A first trial of the pass on route-tenth's fix-stage database without the
setup margin inserted 711 buffers, one of them at ``ring_out_ready``'s pin
ahead of its setup path, and setup fell from +22.0 to +3.6 ps. With the
margin, the pass added 274 buffers in ``func`` and kept setup at +22.0 ps.
Every stage before the fix stage is the same as route-tenth's, netlist for
netlist, apart from the names of the spare tie nets and the supply pins of
the clock input buffers (commit 23af993).

Time
----

On 12 threads, from the start of make at 20:27 to the GDS at 23:12, 2 hours
45 minutes: synthesis to the placed database 10 minutes, clock trees 9,
global routes 31 and their fixes 31 (four input hold passes of about 2
minutes each included), detailed route 68, ECO 7, fill, extraction and GDS
9. A CI run on three cores and two probes of three and four threads ran
beside it for its first 1 h 40 min.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS in ``func`` at SS (ps)
     - Hold WNS at SS, FF (ps)
     - Run route-tenth, setup, hold at FF (ps)
   * - Placed (ideal clocks)
     - +30.6, 0
     - -7.0 (ideal)
     - +30.6
   * - Clock trees, after hold repair
     - -0.5, -0.5
     - +20.9, +10.0
     - -0.5, +10.0
   * - Global route, final
     - +25.1, 0
     - +26.5, +10.0
     - +25.1, +10.0
   * - Fixes on the global routes, input hold passes included
     - +22.0, 0
     - +26.5, +10.0
     - +22.0, +10.0
   * - Detailed route, extracted, before the ECO
     - -32.2, -81.9
     - +6.6, -2.3
     - -25.0, -7.6
   * - ECO (11 threshold swaps in ``func``)
     - +5.7, 0
     - +6.6, -2.3
     - +6.9, -7.6
   * - Final, filled and extracted
     - +5.7, 0
     - +10.9, -1.6
     - +6.9, -4.0

The fast-corner hold figures are the flow's, with both corners in one
session, and read hold at the scan inputs in ``func`` as well. On the final
database the flow's worst hold at FF is -1.6 ps at
``u_regfile.g_window[11].pages_q[12]_reg/SI``, a scan path, and the input
path to ``u_mark.u_ingress[0].u_lane.window_func_q[0]_reg/D`` has +1.3 ps.
Run route-tenth's flow read the same kind of scan paths at -2.5 ps, and
sign-off found them met.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:11:32, elapsed time = 01:03:03, memory = 29921.51 (MB), peak = 36887.04 (MB)

The detailed router took 8 iterations to 0 violations (55,302, 8,686,
7,143, 354, 13, 1, 1, 0), 63 minutes at a peak of 36.9 GB.

The fix stage split 74 clock leaf nets with 109 buffers, added 18 tie cells
and 32 port buffers, and its hold passes added 142 buffers in ``func`` and
274, 11, 7 and 1 more on the inputs in ``func``, ``mbist``, ``shift`` and
``capture``.
