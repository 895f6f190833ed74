Eighth routing run: resistance-aware global routing
===================================================

This run continued run route-seventh's clone, whose databases up to the
clock trees were built at commit a8db78c from an empty ``build/``. The clone
was brought to commit dacd461, which changes only the global-route stages,
and ``make gds FLOW_THREADS=12`` rebuilt everything from the first global
route on. While the detailed router ran, make was stopped and the clone was
brought to commit d7a79c5, which adds the ECO's mbist round and changes no
input of a stage that had run. Make then took the routed database as it was
and ran the ECO, fill, extraction and GDS. No flow input differs between
d7a79c5 and the commits that follow it.

Changes since run route-seventh
-------------------------------

* Every ``global_route`` call has ``-resistance_aware`` (commit dacd461).
* The ECO swaps thresholds in ``func``, then ``capture``, then ``mbist``
  (commits a8db78c and 8f951d7).

Results
-------

Figures up to the ECO come from the flow's own reports at SS with propagated
clocks, and the final ones from ``flow/finish.tcl`` on the filled and
extracted database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS in ``func`` at SS (ps)
     - Hold WNS at SS, FF (ps)
     - Notes
   * - Clock trees
     - -9.4, -29.1
     - +13.3, +10.0
     - the databases of run route-seventh
   * - Global route, first repair
     - +21.9, 0
     - +9.0
     - -76.9 ps after the slew repair and before the setup repair, against
       -461.4 ps in run route-seventh; 377 slew buffers in 285 nets;
       850,054 um of wire
   * - Global route, final
     - +24.6, 0
     - +16.6, +10.0
     - 130 hold buffers in func; ``shift`` and ``capture`` at -12.3 ps on the
       reset input's bypass path
   * - Fixes on the global routes
     - +22.6, 0
     - +14.1, +10.0
     - 18 tie cells, 19 port buffers, 35 clock leaves split with 51 buffers;
       35 slew misses left on the estimate, worst 464.1 ps; 109 hold buffers
       in func and 1 in mbist; the setup passes took ``capture`` and
       ``shift`` from -39.5 to +22.6 ps; ``mbist`` at -7.2 ps on an SRAM's
       write data
   * - Detailed route, extracted
     - -10.6, -15.9
     - +12.5, -1.7
     - 
   * - ECO
     - +5.5, 0
     - +12.5, -1.7
     - 5 threshold swaps in func, none in capture or mbist
   * - Final, filled and extracted
     - +5.5, 0
     - +14.0, -0.1
     - ``mbist`` +5.5 ps, ``shift`` and ``capture`` +25.1 ps; 19,999
       um\ :sup:`2` of cells and macros, 57% of the core

The detailed router reached 0 violations after its ninth iteration (49,847,
7,400, 6,155, 394, 23, 13, 3, 3, 0) in 1 hour 3 minutes on 12 threads, at a
36.3 GB peak, with 0 antenna violations:

.. code-block:: text

   [INFO DRT-0267] cpu time = 10:33:43, elapsed time = 01:02:48, memory = 30827.75 (MB), peak = 36299.47 (MB)
   [INFO ANT-0002] Found 0 net violations.

Reading the result
------------------

Resistance-aware routing removed the detours at their cause. The first setup
repair on the global routes started at -76.9 ps, against -461.4 ps in run
route-seventh, and ended at +25.1 ps. The ``clk_core`` port net, which had
272 um of route and 168 ps in run route-seventh, took 61 to 69 ps here. The
first detailed-route iteration left 7,400 violations, against 13,903 in run
route-sixth.

The capture and shift passes of the fix stage closed the reset input's path
through the synchronizers' bypass, which no stage after placement had
repaired before. Extraction read 33 ps under the fix stage's +22.6 ps in
``func``, and five threshold swaps brought it back to +5.5 ps.

``mbist`` missed by 9.1 ps on the global routes and by 7.2 ps after the fix
stage on ``u_mark.u_bank[0].u_ram.u_macro/wd_in[28]``. The path starts at
``u_event_log.u_log_ram[0].u_ram.u_collar.bist_data_reg``: synthesis merged
the collars' equal data registers, and this one register drives SRAM write
data across the die through a chain of BUFx2 fanout buffers (one stage of
255 ps). On the extracted wires the worst ``mbist`` path equals the ``func``
one, and the mbist round swapped nothing.

The fast-corner hold of -0.1 ps is the flow's reading with both corners in
one session. Sign-off times one corner a session (``runs/signoff-sixth.rst``).

Not checked here
----------------

The flow's reports do not judge slew, clock slew or port skew. Those come
from sign-off.
