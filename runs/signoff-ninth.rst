Ninth sign-off run: release 1.1's record
========================================

``make signoff FLOW_THREADS=12`` ran once, without a stop, in a fresh clone
of commit ad82696 with an empty ``build/``, placed beside the lock. It
built the design to GDS (``runs/route-eleventh.rst``), the abstract and the
Liberty models that ``rebuilt`` compares, ran ``signoff run
signoff/kingpost.toml --record`` (1.6d), then the netlist checks and their
fault cases, and ended with exit status 2 after 3 hours 48 minutes, on the sign-off
verdict alone.

Verdict at commit ad82696
-------------------------

.. code-block:: text

   FAIL  rebuilt      1 of 5 items passed, 2 s
   FAIL  slack        90 of 91 items passed, 858 s
           fail pending/hold/*/FF: nothing fails under the pending row kingpost:slack:hold/*/FF: remove the row
   PASS  electrical   25 of 25 items passed, 854 s
   PASS  clocks       44 of 44 items passed, 1595 s
   PASS  routing      6 of 6 items passed, 2020 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kingpost (not signed off): 27 passed; failed: slack, rebuilt; not applicable: frozen, antenna, levels, faults, record

Every timing item passed. ``slack`` failed only on the row of
``signoff/pending`` that held run route-tenth's hold miss at FF, since
nothing fails under it any more, and the release commit removes the row.
``rebuilt`` found the abstract equal to the committed one and the four
Liberty models different: ``handoff/`` still held the models of run
route-tenth, and a new design's views can be committed only once it is
built. The release commit holds the views that ``make handoff`` built from
this run's database with that commit's scripts.

The complete ``signoff`` run took 34 minutes, and the record it wrote
changes ``runs/signoff.csv`` in the figures below.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Release 1.0 (signoff-seventh)
   * - Setup at SS, worst over every group
     - +9.8 ps in ``func`` and ``mbist``, +25.0 ps in ``shift`` and
       ``capture``
     - +9.2 ps, +25.4 ps
   * - Hold at FF, every mode
     - +0.07 ps, ``u_regfile.g_window[5].pages_q[13]_reg`` to
       ``u_regfile.g_window[11].pages_q[12]_reg/SI``
     - +0.2 ps on ``ring_in_valid`` to ``u_mark.post_seen_reg/D``
   * - Hold at FF on the inputs
     - +2.1 ps from ``wtap_func[0]``; +9.3 ps from ``ring_in_valid`` to
       ``u_mark.post_seen_reg/D`` (run route-tenth: -3.6 ps)
     - +0.2 ps
   * - Hold at SS, TT
     - +11.6 ps, +7.7 ps
     - +14.6 ps at SS
   * - Clock slew, clock skew, port skew
     - 45.4 ps, 44.8 ps, 18.9 ps
     - 41.3 ps, port skew 26.9 ps
   * - Power on the peak functional workload, IR drop
     - 101.7 mW, 1.88% at the worst rail
     - 101.1 mW, 1.86%
   * - Standard-cell area, routed wire
     - 11,277.8 um2, 701,492 um
     - 11,060.9 um2, 709,369 um
   * - Timed and excepted endpoints
     - 97,836 and 13,944
     - 96,367 and 13,764

The 180 more excepted endpoints came with the design of commit b7be211
(per-macro collar registers and spare cells) and were not attributed to a
single exception. 0.07 ps at FF is the thinnest margin of the run: the flow
read that scan path at -1.6 ps on its own extraction, and repairs register
paths to 10 ps on the global routes only.

Netlist checks
--------------

Every netlist check passed, and every fault case failed as it must
(``make netlist-checks`` and ``make netlist-faults`` in ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-chains``
     - 16 chains of 724 flops, one lockup latch, 74 spare flops left off
   * - ``scan-shift``, with ``kingpost_scan.json``
     - every chain shifts in its length, all 11,585 listed cells at their
       place
   * - ``four-state``
     - 33 control outputs known in all 5,819 samples after each reset
   * - ``vt-share``, hold buffers
     - SLVT 8.04% of 79,496 cells; 5,225 hold buffers, 380.9 um2, 3.38%
       of the cell area
   * - ``m7-bands``
     - no M7 wire or via in the 27 reserved bands
   * - ``mbist-netlist``, with ``kingpost_tap.json``
     - MBIST on all 13 macros in 2,565 core cycles, read through the TAP
   * - ``spare-cells``
     - 37 clusters, 777 gates, 74 flops, 74 tie cells, 115.4 um2, 1.02% of
       11,277.8 um2
   * - ``gate-sizes``
     - shift and MBIST pass with every allowed clock gate size

The fault cases of ``scan-chains``, ``scan-shift``, ``scan-json``,
``mbist-netlist``, ``tap-json``, ``gate-sizes``, ``spare-cells``,
``vt-share``, ``m7-bands`` and ``four-state`` each failed on their damaged
copy.
