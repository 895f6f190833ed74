Kingpost-DTE
============

Kingpost-DTE is the DPU's dirty-tracking engine for live migration, a flat
ASAP7 block at 1.0 GHz. It marks the guest pages that the DPU's emulated
virtio-blk and NVMe functions write, holds ring posts until those marks are
committed, logs inflight commands, and streams the dirty bitmap and the
quiesce snapshot to host software.

.. toctree::
   :maxdepth: 2
   :caption: Design

   specification
   interface
   pipeline
   mark_path
   control
   test_logic
   clocking

.. toctree::
   :maxdepth: 2
   :caption: Verification

   models
   verification
   design_review

.. toctree::
   :maxdepth: 2
   :caption: Implementation and hand-off

   floorplan
   power_plan
   integration
   handoff
   eco
