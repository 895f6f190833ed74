Run route-fourteenth: first build of the mended RTL, stopped at global route
===========================================================================

The run built the head of the tree at commit b774eeb, the first with release
1.2's function in ``rtl/`` and the four port mends, by ``make gds
FLOW_THREADS=12`` in a fresh clone beside the lock with an empty ``build/``.
It was stopped during the fix stage on the global routes, because a review of
the admission and ring-path mend had found two faults in the commit tracker
(``doc/design_review.rst``, rows 45 and 46), whose fix (commit de1898c)
changes the RTL. Run route-fifteenth is the build of that commit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 70,522 standard cells, 8,830 um2; 11,600 scan flops and 40 ``tck``
       flops off the chains
   * - Floorplan
     - die 256.608 x 142.560 um as frozen, estimated utilization 54.88%
   * - Placed, ideal clocks
     - setup +16.6 ps, hold -7.0 ps before the tree
   * - After the tree and its hold repair
     - setup -3.3 ps in ``func`` and ``mbist`` at SS (one endpoint), +55.1 ps at FF
   * - Global route
     - 0 overflow on every layer, 30.3% of the routing resources used

The worst placed path is no longer a register path. ``rst_cfg_n`` reaches the
AXI4-Lite readies and valids through their gates in 83.4 of its 100 ps
(the reset's one-period bound less the 900 ps output budget), against 73.1 ps
before the gates took the synchronizer's last stage as a third input. The
worst ``clk_core`` path had +36.2 ps at placement. After the tree the worst
was the crossbar's insert into ``u_mark.u_bank[5].b_mask[31]_reg`` at -5.8 ps
in ``func`` and -3.3 ps after the hold repair, which the setup repair on the
global routes takes up.

``flow/check_targets.py`` was not run on this database. On route-fifteenth's
stitched database it reads 54.47% utilization and 16 chains of 727 flops.
