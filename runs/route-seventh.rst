Seventh routing run: frozen die, stopped at the fix stage
=========================================================

This run built a clean clone at commit a8db78c with an empty ``build/`` by
``make gds FLOW_THREADS=12``. It was stopped in the hold passes of the fix
stage, because setup in ``func`` had stayed at -147 ps through every repair
on the global routes. Its databases up to the clock tree were kept, and run
route-eighth continued from them.

Changes since run route-sixth
-----------------------------

* The die is fixed at the frozen outline, 256.608 x 142.560 um
  (``flow/floorplan.py``). The cell-area estimate alone gave 257.580 x
  143.100 um, and the placed utilization is 54.41%.
* The fix stage has setup passes in ``capture`` and ``shift``, and the ECO a
  threshold-swap round in ``capture`` after the one in ``func``.
* The window select of ``rtl/kp_ingress.sv`` is written with flat vectors,
  proved equivalent to the version before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS (ps)
     - Hold WNS at SS (ps)
   * - Clock trees, ``func``
     - -9.4, -29.1
     - +13.3
   * - First global route, before repair
     - -461.4, -235,870 (endpoint TNS)
     -
   * - First global route, after repair
     - -147.0, -19,928
     - -53.3
   * - Global route, final
     - -147.5, -15,384
     - +13.5
   * - Global route, ``shift`` and ``capture``
     - -109.6, -3,018
     - +26.7, +13.5

The last setup pass on the global routes ran 2,100 moves and ended at
-145.9 ps:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -146.988 |   -89922.4 |   -20627.7 |   1021 | u_mark.u_harvest.issue_left_q\[2\]_reg/D
    final |       3 |     654 |      111 |     12 |    64 |    +0.1% | -145.865 |   -86960.2 |   -14845.5 |    539 | u_mark.u_harvest.issue_left_q\[2\]_reg/D

Reading the result
------------------

The worst path runs from ``u_mark.u_harvest.state_q[1]_reg`` to
``issue_left_q[2]_reg``, and two of its nets carry most of the miss. The
net from ``wire19171`` to ``wire12392`` joins pins 65 um apart, yet the
estimate gave it 31.7 fF of wire and 131 ps, with 395 ps of slew at the load.
Its global route climbs from y = 86 um to the die's top edge on M3, runs 32
um along the edge on M2, and comes back down between the queue-state and log
SRAMs. A count over the database found 383 nets of more than 20 um whose
global route is over 1.8 times their half perimeter, most of them in the open
logic area west of the north SRAM row, and 514 nets with more than 5 um of
route in the margin between core and die. The ``clk_core`` port net, 131 um
from the west-edge pin to the root buffer at the centre, had 272 um of route
and 168 ps of delay.

Every layer was under half full (M2 47.8%, M3 37.4%, no overflow), so the
detours were not forced by capacity. The router ignores wire resistance by
default and takes such nets on M2 and M3, whose fitted resistance (55.8 and
48.8 ohm/um) is two to four times that of M5 to M7. On this run's clock-tree
database, global route alone read:

.. list-table::
   :header-rows: 1

   * - Global route settings
     - Setup WNS at SS (ps)
     - TNS (ns)
     - Wire (um)
   * - As in the flow (adjustment 0.25 on every layer)
     - -259.2
     - -77.2
     - 854,907
   * - Adjustment 0.10
     - -128.3
     - -45.2
     - 810,263
   * - ``-critical_nets_percentage 10``
     - -259.2
     - -77.2
     - 854,907
   * - ``-resistance_aware``
     - -55.9
     - -12.4
     - 846,882

The critical-nets setting changed nothing, since it acts only in the
congestion iterations, which a route with no overflow never reaches. A lower
adjustment shortens the detours but leaves the detailed router less room, on
a die that has routed clean at 0.25. Resistance-aware routing acts on the
cause, and commit dacd461 gives ``-resistance_aware`` to every
``global_route`` call of the flow. The argument has to be given on each call,
because a call without it turns it off.

Not checked here
----------------

The run did not reach detailed routing, so none of its figures comes from
extracted wires. Run route-sixth's global-route figures came from a die 0.9%
larger, and this run does not show why its first repair ended at -26.8 ps
against -147.0 ps here.
