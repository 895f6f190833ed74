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
   * - Detailed routing, ``8_drt.odb``
     - 15:25 (1 h 11 min; violations 57,244, 9,335, 7,305, 320, 26, 6, 6, 0)
     - equal, with the same violations at each iteration
   * - The flow's swap rounds
     - 15:31
     - the same 5 swaps in ``func``, none in ``capture`` and ``mbist``
   * - Sign-off ECO stage and final database: ``final.def``, ``final.v``, ``final.spef``
     - 15:33
     - 19 swaps; DEF and netlist equal, the SPEF equal apart from its date line

Every stage gave route-fifteenth's result exactly, so the signed-off final
database (run signoff-fourteenth) is the head's build. The GDS was still being
written when the comparison was made and was not compared.
