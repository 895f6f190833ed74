Twelfth routing run: release 1.1 rebuilt as the ECO's start
===========================================================

Release 1.2 is a metal-only change on release 1.1's database, so its start
is that database rebuilt by ``make``. This run rebuilt it in a clone of
commit 1d8b370 placed beside the lock, with ``build/`` linked to a new,
empty folder under ``/var/cache``, at 12 threads:

.. code-block:: text

   git clone <repository> base && cd base     # at 1d8b370
   make signoff FLOW_THREADS=12

Between release 1.1's commit 1f502c8 and 1d8b370 only the README and
``runs/release-1.1.rst`` changed, and none of the release 1.2 commits
changes a file that the flow reads (``rtl/``, ``flow/``, ``constraints/``,
``design.json``), so the database is the one that ``make`` builds at release
1.2's commit too. The run's ``make signoff`` is release 1.1's, with its own
sign-off configuration.

The start, against a clean build of release 1.1
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - File in ``build/flow/``
     - Clean build of 1f502c8 (SHA-256)
     - This run
   * - ``1_synth.v``
     - 9b67c94b...adf284
     - equal
   * - ``final.v``
     - 42b30103...ea992ea7f
     - equal
   * - ``final.def``
     - 3fae7f95...f9342e
     - equal
   * - ``final.spef`` without ``*DATE``
     - 716a300d...c5da5bb4
     - equal
   * - ``final.odb``
     - 65a7ed55...f2d6e
     - differs: a753d1eb...c163e8

The database's digest differs while the DEF that the finish stage wrote
from it in the same session, with every cell, place, wire and via, is
byte-equal, as are the netlist and the parasitics. Writing the database
again from this run's ``9_eco.odb`` gave a753d1eb...c163e8 twice, so the
writer repeats itself on this machine, and no path or date is stored in the
file. What else differs in the other build's database was not found, since
that file is not here. ``make eco-start`` therefore judges the four other
digests and prints the database's as noted. The abstract and the four timing
models that ``make handoff`` built from this run are byte-equal to those in
``handoff/`` (``kingpost.lef``, ``kingpost_func_SS.lib``,
``kingpost_func_FF.lib``, ``kingpost_func_SS_early.lib``,
``kingpost_func_FF_early.lib``), and ``signoff``'s ``rebuilt`` passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run route-eleventh
     - This run
   * - Router violations by iteration
     - 55,302, 8,686, 7,143, 354, 13, 1, 1, 0
     - 55,302, 8,686, 7,143, 354, 13, 1, 1, 0
   * - Routed nets
     - 79,073
     - 79,073 (79,040 held in the ECO's scratch session and 33 of its 60
       patched nets had wires)
   * - Threshold swaps of the flow's ECO
     - 11 in ``func``
     - 11 in ``func``, none in ``capture`` or ``mbist``
   * - Spares
     - 777 gates, 74 flops and 74 ties
     - 777 gates, 74 flops and 74 ties (``make spare-cells``)
   * - Setup at SS, sign-off
     - +9.8 ps (``func``, ``mbist``), +25.0 ps (``shift``, ``capture``)
     - +9.772 ps, +25.032 ps
   * - Hold at FF, sign-off
     - +0.07 ps on ``u_regfile.g_window[11].pages_q[12]_reg/SI``
     - +0.072 ps on the same path
   * - Power, IR drop
     - 101.7 mW, 1.88%
     - 101.747 mW, 1.876%
   * - Wire, placed cells
     - 701,492 um, 79,496
     - 701,492 um, 79,496
   * - ``signoff``
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS, 29 passed (``--record``; not applicable: frozen,
       antenna, levels, faults, record)

The netlist checks passed (16 chains of 724 flops, one lockup latch, 74
spare flops left off).

Time
----

On 12 threads, from the start of make at 05:27 to the GDS at 08:05, 2 hours
38 minutes: synthesis to the placed database 11 minutes, clock trees 10,
global routes 30 and their fixes 29, detailed route 62 (36.1 GB peak), the
flow's ECO 7, fill, extraction and GDS 9. The release 1.2 copy's synthesis
and bench runs of up to three threads ran beside it. ``signoff`` took 30
minutes after the hand-off views.

Setup lost between the fix stage and extraction
-----------------------------------------------

In the rebuild of release 1.1, setup in ``func`` at SS is +22.0 ps on the fix
stage's global routes (``7_fixed.odb``, parasitics from the fitted layer RC)
and -32.2 ps, TNS -81.9 ps, on the extracted wires of ``8_drt.odb``
(``9_eco_in.spef``). Both figures were read again in sessions of one corner
with the flow's libraries, wire RC and ``func`` constraints, and equal the
flow's own. Every constrained endpoint's worst path was written at both
stages and joined by endpoint. For each of the ten largest losses, the worst
path on the extracted wires was timed along the same pins on the global
routes, and the change in each stage's delay was charged to the net that it
drives (driver delay and wire delay to the next pin on the path). The two
databases have the same master on every instance, so no loss comes from a
resized driver. Lengths are the global route's and the router's own, vias
count every cut on V1 to V7, and capacitance is the estimate against the
SPEF total, of which the coupling part is given. The estimated resistance is the
global route's length on each layer times the fitted layer resistance, with
its vias.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - 7_fixed (ps)
     - Extracted (ps)
     - Loss (ps)
     - Nets that carry the loss (share of the loss)
     - Estimate against route
     - Cause
   * - ``u_mark.u_commit.look_offset_q[16]_reg/D``
     - 320.3
     - 246.8
     - 73.4
     - ``net10724`` (20.3), ``net10725`` (20.2), ``net10726`` (15.2)
     - ``net10724``, BUFx3, 19 loads: 125 um on M6 and M7 against 127 um
       with 36 um on M3 and M4, vias 128 to 181, 21.5 to 27.4 fF (18.0 fF
       coupling), 4.2 to 5.4 kohm
     - layer and vias, coupling
   * - ``u_mark.u_commit.look_high_same_q_reg/D``
     - 38.2
     - -32.2
     - 70.4
     - ``net10706`` (28.4), ``net12332`` (14.3), ``net10705`` (10.9)
     - ``net10706``, BUFx6f, 18 loads: 127 um (M6 75, M7 34) against
       128 um (M3 9, M4 29, M6 46, M7 18), vias 128 to 191, 22.5 to 26.7 fF,
       4.3 to 5.5 kohm
     - layer and vias
   * - ``u_mark.hreq_valid[0]_reg/D``
     - 80.1
     - 17.4
     - 62.6
     - ``_032706_`` (12.7), ``_033027_`` (12.7), ``net7283`` (11.0)
     - 55, 58 and 111 um, on M6 in both, same length, resistance within 6%,
       10.2 to 13.5, 11.0 to 13.6 and 20.6 to 24.6 fF
     - coupling capacitance
   * - ``u_mark.u_commit.look_enable_q_reg/D``
     - 284.5
     - 226.8
     - 57.7
     - ``net12330`` (18.7), ``net12645`` (13.1)
     - ``net12330``, BUFx2, 20 loads: 104 um on M6 and M7 against 106 um
       with 16 um on M3 and M4, vias 125 to 147, 17.4 to 23.3 fF (15.5 fF
       coupling)
     - coupling, partly layer
   * - ``u_mark.u_commit.look_limit_q[6]_reg/D``
     - 261.4
     - 206.8
     - 54.6
     - ``net10769`` (18.0), ``net10771`` (16.0), ``net10768`` (15.6)
     - ``net10769``: 90 um on M6 and M7 in both, 14.7 to 19.7 fF, resistance
       unchanged. ``net10771``: 127 um (M6 84) against 130 um (M4 49, M6 38),
       vias 106 to 149, 3.9 to 4.8 kohm
     - coupling, and layer on ``net10771``
   * - ``u_mark.u_harvest.rob_data_q[14][11]_reg/D``
     - 345.0
     - 291.0
     - 54.0
     - ``net9600`` (23.2), ``_056605_`` (18.6)
     - ``net9600``, BUFx5, 17 loads: 106 um (M6 83) against 112 um (M3 8,
       M4 14, M6 66), vias 85 to 142, 19.6 to 26.1 fF, 3.3 to 4.3 kohm.
       ``_056605_`` (OR3x1): 39 um on M6 in both, 6.9 to 9.3 fF
     - layer and vias, coupling on a weak driver
   * - ``u_mark.u_harvest.rob_data_q[14][12]_reg/D``
     - 349.3
     - 295.5
     - 53.8
     - ``net9600`` (23.2), ``_056605_`` (18.6)
     - as above
     - as above
   * - ``u_mark.u_commit.look_limit_q[10]_reg/D``
     - 289.3
     - 235.9
     - 53.4
     - ``net10769`` (18.0), ``net10771`` (16.0), ``net10768`` (15.7)
     - as for ``look_limit_q[6]``
     - as for ``look_limit_q[6]``
   * - ``u_mark.u_harvest.rob_data_q[14][29]_reg/D``
     - 372.0
     - 318.8
     - 53.2
     - ``net9600`` (23.2), ``_056605_`` (18.6)
     - as for ``rob_data_q[14][11]``
     - as for ``rob_data_q[14][11]``
   * - ``u_mark.u_harvest.rob_data_q[14][17]_reg/D``
     - 347.7
     - 294.8
     - 53.0
     - ``net9600`` (23.2), ``_056605_`` (18.6)
     - as for ``rob_data_q[14][11]``
     - as for ``rob_data_q[14][11]``

The loss is in the data paths. On these ten paths both clock edges arrive
earlier on the extracted wires, the launch edge by 17.0 to 23.6 ps and the
capture edge by 13.7 to 24.9 ps, so the change in skew gives back 0.9 ps on
average (from 5.2 ps gained to 4.9 ps lost, the latter on the worst
endpoint). The reconvergence credit falls by 1.2 to 1.8 ps and the setup
time changes by at most 3 ps. The data path from the launch clock pin to
D takes 57.5 ps longer on average. The six endpoints that fail on the
extracted wires lose 46.1 ps on average, of which 0.4 ps is clock.

No net detours. Every net that carries the loss is routed within 6% of its
global route's length. The lost time sits on long nets: the repair's buffer
chains of the commit tracker (``place10723`` to ``place10771`` and
``fanout12330``, 11 to 20 loads over 60 to 130 um, along the south band
under banks 4 to 7 and up the east side of bank 7) and the harvest's
``net9600`` along the top edge of banks 2 to 5. The global routes put them almost wholly on
M6 and M7. The router moved up to 56 um of each onto M3 and M4 (about 35 um
of ``net10724`` and ``net10706``) with 18 to 67% more vias, which raised
their resistance by 17 to 33%, and their capacitance rose by 15 to 35%,
with coupling about 60 to 70% of the total. The
wire delay to the far loads nearly doubles, for example from 34.8 to
67.9 ps at ``place10705/A``, where the slew goes from 124 to 210 ps. Single
long M6 wires that keep their layer and length still gain about 20 to 35%
of capacitance from coupling. Over the whole design the trend runs the other
way for short nets, which extract 11% below the global-route estimate, so
24,361 endpoints gain 6.1 ps on average while the long nets lose:

.. list-table::
   :header-rows: 1

   * - Signal nets
     - Count
     - Length, routed against global route
     - Share on M2 to M4, global route, routed
     - Capacitance
     - Vias
   * - Fewer than 10 loads, under 80 um
     - 72,563
     - -10.7%
     - 63.7%, 64.4%
     - -10.9%
     - +28.4%
   * - Fewer than 10 loads, 80 um or more
     - 938
     - +0.2%
     - 26.6%, 28.6%
     - +7.3%
     - +60.6%
   * - 10 loads or more, under 80 um
     - 3,711
     - -11.1%
     - 56.7%, 64.1%
     - -9.0%
     - +23.7%
   * - 10 loads or more, 80 um or more
     - 223
     - +0.2%
     - 21.9%, 32.5%
     - +16.1%
     - +32.1%

Over the die, M3 grows from 88.4 to 128.3 mm of wire and M4 from 135.1 to
166.6 mm, while M6 falls from 194.8 to 167.0 mm and M7 from 81.0 to
66.4 mm. Vias grow from 0.90 to 1.12 million. The layer RC fitted over all
nets therefore reads long, many-load nets as faster than they route.

.. code-block:: text

   fixed setup_wns_ps 22.0 setup_tns_ps 0.0
   drt setup_wns_ps -32.2 setup_tns_ps -81.9
   7_fixed  18  32.63   78.54   40.68  442.48 ^ place10706/Y (BUFx6f_ASAP7_75t_L)
   7_fixed                123.70   34.77  477.26 ^ place10705/A (BUFx3_ASAP7_75t_L)
   8_drt    18  36.79   82.79   35.94  416.86 ^ place10706/Y (BUFx6f_ASAP7_75t_L)
   8_drt                  210.32   67.94  484.79 ^ place10705/A (BUFx3_ASAP7_75t_L)

Release 1.0's endpoints were not read again, so the difference from its
33 ps is not explained here. The ECO's 11 threshold swaps were not
analysed, and the paths were read at SS only.
