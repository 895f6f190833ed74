ECO with new cells on the routed database, rerouting only the changed nets
==========================================================================

This trial asked whether the ECO stage can resize and buffer on the routed
database and route only the nets it changes, so that setup and slew misses
left after detailed routing can be repaired without a full detailed route.
It ran on a copy of run route-fifth's ``8_drt.odb`` (flow of commit abb3263)
with 4 threads, from trial scripts that were not committed. The stage of
``make signoff`` stays the threshold-swap ECO of ``flow/eco.tcl``.

Why the earlier attempt redid the whole design
----------------------------------------------

``8_drt.odb`` keeps the global-route guides of every net (``guides written:
894744 kept`` at the end of ``8_drt.log``), and the detailed router routes
every net that has guides. Restarted on that database, it track-assigned
every net again (397,532 and 296,155 wires) and read each routed wire as
work. In the earlier attempt extraction ran in the same session, which also
dropped the router's patches.

The trial therefore removed the guides of every net that keeps its wires,
destroyed the wires of each net whose pins changed or moved, and gave only
those nets new global routes. A plain ``global_route`` was used for them,
since ``global_route -end_incremental`` left them without guides (``net
net20789 has neither wires nor guides``). A check before the router stops on
a net that keeps its wires and still has guides, and it was seen to fail on
``8_drt.odb`` itself (``net _000000_ keeps its wires but has guides``).

Repair
------

On the extracted wires of ``8_drt``, with both corners loaded, the repair
session fixed every miss that sign-off reported in func, on its own reading
(flow extraction for unchanged nets, placement estimate for the 40 changed
ones), in 3 minutes 50 seconds at a 3.9 GB peak:

.. code-block:: text

   before mode func corner slow setup_wns_ps -33.6 setup_tns_ps -758.6 hold_wns_ps 4.6
   before slew violations: 19, worst 363.9 ps
   [INFO RSZ-0038] Inserted 3 buffers in 7 nets.
   [INFO RSZ-0040] Inserted 7 buffers.
   [INFO RSZ-0051] Resized 22 instances: 10 up, 0 up match, 0 down, 12 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   repaired mode func corner slow setup_wns_ps 5.3 setup_tns_ps 0.0 hold_wns_ps 22.9
   repaired mode func corner fast setup_wns_ps 56.6 setup_tns_ps 0.0 hold_wns_ps 2.8
   repaired slew violations: 1, worst 335.2 ps

The 32 new and resized cells were legalized with every other cell locked,
moving at most 6.7 um. One slew miss was left, ``max_length4565/A`` at
335.2 ps on net8978, which the repair did not touch.

Router
------

With guides only on the 40 changed nets, the router's set-up work shrank as
intended, but its first iteration did not:

.. list-table::
   :header-rows: 1

   * - Router step
     - This trial (4 threads)
     - Full route of run route-fifth (12 threads)
   * - Guides read
     - 2,011
     - 894,744
   * - Track assignment
     - 865 vertical and 670 horizontal wires
     - 391,267 vertical and 289,012 horizontal wires
   * - Pin access
     - 6 min 18 s, 1.1 GB
     - 1 min 33 s, 1.5 GB
   * - First iteration, 10%
     - 2 min 13 s, 12.4 GB
     - 50 s, 11.8 GB
   * - First iteration, 20%
     - 6 min 41 s, 24.1 GB
     - 1 min 59 s, 19.9 GB
   * - First iteration, 30%
     - 8 min 41 s, 29.2 GB, 311 violations
     - 

.. code-block:: text

   [INFO DRT-0184] Done with 865 vertical wires in 9 frboxes and 670 horizontal wires in 5 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:13, memory = 12438.71 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:06:41, memory = 24051.77 (MB).
       Completing 30% with 311 violations.
       elapsed time = 00:08:41, memory = 29219.46 (MB).

The router's first iteration works through every tile of the die whether or
not a net in it needs routing, and its memory grows with the tiles done, as
in a full route. Three earlier starts on 2 and 4 threads were stopped at
10 GB, and on 2 threads the memory grew at half the rate of 4. The last start was
stopped at 30.4 GB after 17.5 minutes, because the full flow run of the
closure (run route-sixth) was about to start its own detailed route of about
36 GB on the same machine. The 311 violations at 30% were not read.

Result
------

An ECO that adds cells is possible on this database in principle: the repair
closes every func miss on its own reading, and the router takes only the
changed nets' guides. It costs about as much memory as a full route, and on
4 threads a first iteration of about half an hour, so it cannot run beside
another detailed route on this machine. It was not finished, and no routed,
extracted or signed-off figure comes from it. The stage of ``make signoff``
keeps the threshold swaps. The next step is to run the trial alone on 12
threads, and to read the violations of its first iteration.
