Second metal ECO run: the patched nets routed around obstructions
=================================================================

This run repeated run metal-eco-first on the same start (run route-twelfth)
with one change in ``eco/route.py``: the scratch session holds every other
net's wires as routing obstructions instead of special wiring, and the
route stage ends with the router's checker around the patched nets
(``runs/signoff-tenth.rst`` gives the cause). The patch itself is the same,
spare for spare and net for net, since ``eco/patch.py`` and its inputs did
not change:

.. code-block:: text

   make metal-eco-timing metal-eco-gds ECO_THREADS=8
   eco-route: 79040 routed nets held as obstructions, 60 left to route
   eco-route: router_violations 0 (269 s)
   eco-route: 60 nets rerouted, 1013.1 um of wire after against 300.1 um before (9 s)
   eco-route: checked 4 areas around the patched nets: 0 violations on them (262 s)

The same check on run metal-eco-first's database found 20 violations on
patched nets, all corner spacing on M2 and M3, and failed as it must.

Timing
------

Read as in run metal-eco-first, from extractions with the platform's via
resistance, one mode and corner a session.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, before and after (ps)
     - Setup at FF (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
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

The worst FF hold path is still the scan path into
``u_regfile.g_window[11].pages_q[12]_reg/SI``, 0.02 ps thinner than on the
start.

.. list-table::
   :header-rows: 1

   * - Endpoint or net (worst over the four modes)
     - Setup SS, before, after (ps)
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``core_overflow[0..15]_reg/D`` (worst of 16)
     - 414.5, 352.6
     - 646.5, 617.4
     - 80.7, 90.3
     - 34.1, 39.4
   * - ``axil_rdata[0]_reg/D``
     - 351.6, 292.1
     - 627.1, 596.1
     - 100.7, 149.2
     - 47.3, 70.8
   * - ``axil_rdata[10]_reg/D``
     - 410.0, 357.9
     - 654.8, 629.5
     - 88.8, 84.2
     - 42.0, 33.2
   * - ``spare_c21_dff_1/D`` (OVERFLOW_ANY)
     - unconstrained, 74.4
     - unconstrained, 485.4
     - unconstrained, 122.9
     - unconstrained, 58.0
   * - ``u_tap.dr[28]_reg/D``
     - 774.6, 665.8
     - 889.1, 838.6
     - 46.1, 82.6
     - 20.6, 37.9
   * - ``u_tap.dr[29]_reg/D``
     - 789.2, 699.7
     - 894.2, 855.3
     - 45.8, 101.8
     - 20.4, 47.3
   * - through ``_032663_``
     - 375.3, 354.3
     - 657.7, 645.4
     - 219.1, 232.0
     - 72.7, 78.0
   * - through ``_037938_``
     - 1230.0, 1221.4
     - 1583.4, 1577.3
     - 309.8, 234.0
     - 145.8, 114.6
   * - through ``_037956_``
     - 914.1, 850.0
     - 1431.1, 1393.2
     - 290.8, 226.3
     - 135.9, 109.7
   * - through ``_037973_``
     - 1366.5, 1263.3
     - 1644.7, 1595.8
     - 222.4, 241.9
     - 99.3, 110.0
   * - through ``_039983_``
     - 914.1, 850.0
     - 1431.1, 1393.2
     - 327.4, 338.2
     - 157.7, 159.0
   * - through ``_050699_``
     - 9051.4, 8939.2
     - 9275.8, 9224.5
     - 109.6, 118.7
     - 54.4, 54.0
   * - through ``_050711_``
     - 774.6, 665.8
     - 889.1, 838.6
     - 179.9, 231.8
     - 83.7, 107.0

No endpoint misses, so no spare buffer was needed.

Time
----

Routing 10 minutes (scratch session 4.5, check 4.5), finish and extraction
2 minutes, GDS 1 minute, the patched database's slack 5 minutes.
