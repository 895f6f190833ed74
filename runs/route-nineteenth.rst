Run route-nineteenth: commit 101d89e from a fresh clone, not finished
=====================================================================

The run started ``make signoff FLOW_THREADS=12`` at 10:03 in a fresh clone
of commit 101d89e with an empty ``build/``, to build the head's layout in one
run from the commits that route-eighteenth's restarted build and the 20th
sign-off swap had not yet been through together, and to sign off the bench
with the TAP scans on it. The RTL and flow are those of commit 48ac6b2, so
every stage should give route-eighteenth's result. Route-eighteenth's
databases were no longer on the machine, so the stages are compared by the
flow's own reports, not by digests.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Against route-eighteenth
   * - Placement, ``5_place.odb``
     - 10:29
     - setup +4.1 ps with ideal clocks, as before
   * - Clock trees and their hold repair, ``6_cts.odb``
     - 10:55
     - window gates at x = 177.7 to 178.2 um, as before
   * - Global routes after the setup repair, ``7_grt.odb``
     - 12:04
     - ``func`` setup at SS -13.9 ps, hold +22.8 ps, as before
   * - Fixes on the global routes, ``7_fixed.odb``
     - 13:22
     - setup -6.7 ps, hold +26.3 ps at SS and +10.0 ps at FF, as before
   * - Detailed routing, first three iterations
     - 14:11, 14:47 and 15:12 (38 min 44 s, 36 min 7 s and 25 min 4 s)
     - 56,967, 9,048 and 7,183 violations, as before

The stages ran about twice as long as in route-eighteenth, whose whole
detailed route took 1 h 07 min. CI's fresh clone ran beside this run from
10:35 to 11:11, and bench and mutant runs at times up to 12:52, but the
first iteration of detailed routing had nothing beside it and still took 38
min 44 s, so the machine itself was slower. The run was stopped at 15:22 in
the fourth iteration of detailed routing, to land within the session, so
this record claims no routed figure and no sign-off. The head's last
sign-off is still signoff-fifteenth at commit 48ac6b2, whose bench did not
yet have the TAP scans. The scans have run on the RTL (the bench, coverage,
mutants and ``faults`` checks) and not on a netlist (``gatesim``).
