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

The rerouted nets, their length before and after and the layers whose
length changed (``build/eco/reports/2_route_nets.txt``, in um):

.. code-block:: text

   net before_um after_um layers_changed
   _012350_ 0.31 7.02 M2:0.14>3.40 M3:0.16>2.18 M4:0.00>1.44
   _012360_ 0.52 10.60 M2:0.32>6.34 M3:0.20>1.34 M4:0.00>2.92
   _013323_ 0.52 3.67 M2:0.22>0.83 M3:0.31>0.72 M4:0.00>2.12
   _013324_ 0.20 4.67 M2:0.04>1.01 M3:0.16>1.40 M4:0.00>2.27
   _013325_ 0.81 29.57 M2:0.58>2.34 M3:0.23>25.65 M4:0.00>1.58
   _013326_ 0.43 8.36 M2:0.36>3.96 M3:0.07>1.40 M4:0.00>2.14 M5:0.00>0.34 M6:0.00>0.53
   _013327_ 0.41 6.32 M2:0.18>2.66 M3:0.23>1.60 M4:0.00>2.05
   _013328_ 0.68 11.94 M2:0.18>0.11 M3:0.50>1.68 M4:0.00>10.15
   _013329_ 0.70 16.73 M2:0.40>6.77 M3:0.31>2.95 M4:0.00>6.91 M5:0.00>0.10
   _013330_ 0.70 11.57 M2:0.00>4.97 M3:0.70>3.87 M4:0.00>2.74
   _013331_ 0.88 34.66 M2:0.40>2.02 M3:0.49>7.91 M4:0.00>22.92 M5:0.00>0.47 M6:0.00>1.34
   _013332_ 0.34 14.45 M2:0.04>0.11 M3:0.31>3.83 M4:0.00>9.55 M5:0.00>0.44 M6:0.00>0.53
   _013333_ 0.34 35.51 M2:0.11>1.08 M3:0.23>7.76 M4:0.00>26.39 M5:0.00>0.29
   _013334_ 0.34 19.99 M2:0.11>2.99 M3:0.23>5.60 M4:0.00>11.02 M5:0.00>0.38
   _013335_ 0.47 7.25 M2:0.40>1.84 M3:0.07>4.08 M4:0.00>1.33
   _013336_ 0.32 12.30 M2:0.32>2.09 M3:0.00>6.25 M4:0.00>3.96
   _013337_ 0.16 10.76 M2:0.00>3.82 M3:0.16>6.12 M4:0.00>0.83
   _015626_ 0.38 17.86 M2:0.25>1.03 M3:0.13>16.83
   _015627_ 0.45 11.86 M2:0.32>1.40 M3:0.13>10.46
   _020923_ 0.23 32.09 M2:0.00>1.04 M3:0.23>26.69 M4:0.00>2.92 M5:0.00>1.44
   _032663_ 97.62 105.37 M2:13.52>16.29 M3:38.09>43.15 M4:46.01>34.82 M5:0.00>1.66 M6:0.00>9.46
   _037938_ 37.83 45.24 M2:2.12>7.27 M3:1.79>23.59 M4:0.37>6.27 M5:1.00>8.11 M6:4.38>0.00 M7:28.16>0.00
   _037956_ 1.48 22.97 M2:0.88>7.11 M3:0.59>15.86
   _037973_ 32.51 61.16 M2:0.77>13.82 M3:3.21>36.49 M4:3.54>10.84 M5:5.22>0.00 M6:11.64>0.00 M7:8.13>0.00
   _039983_ 37.44 45.88 M2:0.99>13.46 M3:1.47>21.64 M4:2.96>9.00 M5:3.83>1.78 M6:12.00>0.00 M7:16.19>0.00
   _050699_ 14.90 40.01 M2:2.11>6.34 M3:0.46>28.70 M4:0.49>4.97 M5:2.82>0.00 M6:8.06>0.00 M7:0.96>0.00
   _050711_ 0.92 33.37 M2:0.14>3.06 M3:0.77>30.13 M4:0.00>0.18
   eco_overflow_any_n 0.00 2.32 M2:0.00>0.81 M3:0.00>1.19 M4:0.00>0.32
   eco_overflow_any_next 0.00 0.63 M2:0.00>0.18 M3:0.00>0.45
   eco_overflow_any_next_0 0.00 2.32 M2:0.00>0.40 M3:0.00>1.93
   eco_overflow_any_next_1 0.00 0.86 M2:0.00>0.32 M3:0.00>0.54
   eco_overflow_any_next_2 0.00 2.00 M2:0.00>0.32 M3:0.00>1.24 M4:0.00>0.43
   eco_overflow_any_next_3 0.00 32.23 M2:0.00>0.07 M3:0.00>1.65 M4:0.00>26.50 M5:0.00>1.13 M6:0.00>2.88
   eco_overflow_any_next_4 0.00 35.36 M2:0.00>7.16 M3:0.00>3.92 M4:0.00>21.11 M5:0.00>0.90 M6:0.00>2.26
   eco_overflow_any_next_5 0.00 28.33 M3:0.00>2.92 M4:0.00>1.60 M5:0.00>23.81
   eco_overflow_any_next_6 0.00 29.06 M2:0.00>0.05 M3:0.00>0.09 M4:0.00>1.89 M5:0.00>27.02
   eco_rdata0_next 0.00 9.85 M2:0.00>6.70 M3:0.00>1.28 M4:0.00>1.87
   eco_rdata0_next_13 0.00 0.49 M2:0.00>0.41 M3:0.00>0.07
   eco_rdata0_next_14 0.00 3.10 M2:0.00>1.51 M3:0.00>0.40 M4:0.00>1.19
   eco_rdata0_next_15 0.00 33.39 M2:0.00>1.31 M3:0.00>21.04 M4:0.00>2.25 M5:0.00>7.78 M6:0.00>1.01
   eco_rdata0_next_16 0.00 0.49 M2:0.00>0.05 M3:0.00>0.43
   eco_rdata10_next 0.00 9.88 M2:0.00>4.18 M3:0.00>5.06 M4:0.00>0.65
   eco_rdata10_next_10 0.00 30.41 M2:0.00>0.97 M3:0.00>23.81 M4:0.00>0.93 M5:0.00>4.70
   eco_rdata10_next_11 0.00 1.57 M2:0.00>0.05 M3:0.00>1.51
   eco_rdata10_next_8 0.00 2.48 M2:0.00>0.20 M3:0.00>2.29
   eco_rdata10_next_9 0.00 28.06 M2:0.00>1.98 M3:0.00>26.08
   eco_tap_dr28_next 0.00 9.90 M2:0.00>0.32 M3:0.00>9.58
   eco_tap_dr28_next_18 0.00 0.76 M2:0.00>0.40 M3:0.00>0.36
   eco_tap_dr28_next_19 0.00 0.45 M2:0.00>0.32 M3:0.00>0.13
   eco_tap_dr28_next_20 0.00 2.25 M2:0.00>1.22 M3:0.00>1.03
   eco_tap_dr29_next 0.00 20.65 M2:0.00>0.94 M3:0.00>19.71
   eco_tap_dr29_next_22 0.00 2.66 M2:0.00>0.27 M3:0.00>2.39
   eco_tap_dr29_next_23 0.00 3.71 M2:0.00>1.30 M3:0.00>2.41
   eco_tap_dr29_next_24 0.00 3.02 M2:0.00>0.31 M3:0.00>1.93 M4:0.00>0.79
   spare_c13_tie_gates_net 14.50 11.07 M2:9.94>6.17 M3:4.45>4.90 M4:0.11>0.00
   spare_c20_tie_gates_net 13.16 11.52 M2:8.37>6.70 M3:4.79>4.82
   spare_c21_tie_flops_net 1.85 1.75 M2:0.58>0.43 M3:1.28>1.31
   spare_c21_tie_gates_net 12.96 8.78 M2:7.56>4.77 M3:5.40>3.47 M4:0.00>0.54
   spare_c23_tie_gates_net 14.40 12.39 M2:9.02>6.26 M3:5.38>5.12 M4:0.00>1.01
   spare_c31_tie_gates_net 11.29 10.13 M2:7.38>7.70 M3:3.91>2.43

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
