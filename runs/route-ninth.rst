Ninth routing run: the flow from a fresh clone of one commit
===========================================================

Run route-eighth built its databases in one clone across three commits, with
make stopped and restarted while the detailed router ran. This run is the
whole flow, once, from a fresh clone of commit 76c633c with an empty
``build/`` (a link to a new folder under ``/var/cache``), placed beside the
lock:

.. code-block:: text

   git clone <repository> kp-run9 && cd kp-run9    # at 76c633c
   make signoff FLOW_THREADS=12

Make ran from synthesis to the GDS, ``make handoff``'s views, the complete
``signoff`` run with ``--record``, and the netlist checks and their fault
cases, without a stop. No flow input differs between 76c633c and commit
d7a79c5, at which run route-eighth's last stages ran. Sign-off is recorded in
``runs/signoff-seventh.rst``.

Time
----

On 12 threads, from the start of make at 04:47 to the GDS at 07:41, 2 hours
54 minutes: synthesis to the placed database 14 minutes, clock trees 11,
global routes and their fixes 62, detailed route 70, ECO, fill, extraction
and GDS 17. Another job of two to four threads ran beside it for its first
hour.

Results
-------

Every report of the flow equals run route-eighth's: the placed and
clock-tree databases are identical byte for byte, the timing summaries of
every stage from placement to the final database are identical, the
detailed router left the same counts after each iteration (49,847, 7,400,
6,155, 394, 23, 13, 3, 3, 0), the ECO made the same five threshold swaps,
and the final netlist is identical. The final SPEF differs only in its date
line. The global-route databases differ from run route-eighth's in a few
bytes while every report read from them is the same; the cause was not
looked into.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS in ``func`` at SS (ps)
     - Hold WNS at SS, FF (ps)
   * - Global route, final
     - +24.6, 0
     - +16.6, +10.0
   * - Fixes on the global routes
     - +22.6, 0
     - +14.1, +10.0
   * - ECO (5 threshold swaps in ``func``)
     - +5.5, 0
     - +12.5, -1.7
   * - Final, filled and extracted
     - +5.5, 0
     - +14.0, -0.1

The fast-corner hold of -0.1 ps is the flow's reading with both corners in
one session. Sign-off, one corner a session, reads +0.2 ps
(``runs/signoff-seventh.rst``).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:17:17, elapsed time = 01:06:40, memory = 30239.18 (MB), peak = 36414.32 (MB)
   [INFO ANT-0002] Found 0 net violations.

Reading the result
------------------

At a fixed thread count the flow repeats: a fresh clone gives the same
design as run route-eighth's clone, which was brought to the later commits
stage by stage. The figures of run route-eighth therefore stand for this
run, and the README's figures name both.
