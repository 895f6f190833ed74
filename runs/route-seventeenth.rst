Run route-seventeenth: the head rebuilt from a fresh clone
=========================================================

The run built commit 3364199, the signed-off head, by ``make
build/flow/final.gds FLOW_THREADS=12`` in a fresh clone with an empty
``build/``, from 12:52, to check that the head's flow gives run
route-fifteenth's layout. Route-fifteenth's own clone had built commit de1898c
to the routed database, and the head's commits then added the sign-off ECO
stage to it, so its final database had never been built in one run of the
head. Each stage's output was compared with route-fifteenth's: the synthesis
netlist and the placed DEF by their digests, and the databases by the
digests of a DEF written from each (``write_def``), since the database
file's own digest differs from build to build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Against route-fifteenth
   * - Synthesis, ``1_synth.v``
     - 12:56
     - equal
   * - Placement, ``5_place.def``
     - 13:04
     - equal
   * - Clock trees and their hold repair, ``6_cts.odb``
     - 13:14
     - equal
   * - Global routes after the setup repair, ``7_grt.odb``
     - 13:47
     - equal
   * - Fixes on the global routes, ``7_fixed.odb``
     - 14:14
     - equal

Every stage through the fixes on the global routes gave route-fifteenth's
result exactly. Detailed routing started at 14:14 and had not finished when
the work landed, so detailed routing, the flow's swap rounds, the sign-off
ECO stage and the final database of this run were not compared. On
route-fifteenth those stages start from ``7_fixed.odb``, which this run
reproduced exactly.
