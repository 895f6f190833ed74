Release 1.0
===========

Release 1.0 is commit 76c633c, tagged ``release-1.0``. In a fresh clone of
that commit, placed beside the lock, with ``build/`` linked to a new, empty
folder, these ran one after the other and without a stop:

.. code-block:: text

   make signoff FLOW_THREADS=12        # flow to GDS, signoff --record, netlist checks: exit 0, 3 h 40 min
   make -k handoff integration-check integration-check-fault timing-model-check timing-model-check-fault
   signoff run signoff/kingpost.toml --release --out build/signoff-release

The flow is run route-ninth (``runs/route-ninth.rst``) and the sign-off run
signoff-seventh (``runs/signoff-seventh.rst``). The release run read:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        90 of 90 items passed, 773 s
   PASS  routing      6 of 6 items passed, 1797 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kingpost: 30 passed; not applicable: frozen, antenna, levels, faults

The run's report marks the release as granted. It took 30 minutes.

``record`` compared the release run's figures with ``runs/signoff.csv``,
which the ``--record`` run of ``make signoff`` had just written from the
same databases without changing it.

The tag was first set on commit 1155f19, whose release run read SIGNOFF PASS
on run route-eighth's databases. Those databases had been built in one clone
across commits a8db78c, dacd461 and d7a79c5, with make restarted while the
detailed router ran, so no single ``make signoff`` had run from a fresh clone
of the release commit. Commit 76c633c changes no flow input from 1155f19,
only the README and ``runs/``, and the fresh-clone run built the same design
as run route-eighth, netlist for netlist. The tag now marks 76c633c, where
that run was made.

What the release holds
----------------------

The hand-off views are listed in the README, with their sizes and checks.
The abstract and the late and early Liberty models are committed in
``handoff/``, and ``rebuilt`` shows them equal to the views that this run
built from the final database. The GDS, netlists, SPEF, SDCs and the scan
and TAP files are rebuilt by ``make handoff`` and are not committed.

What it does not hold
---------------------

* The timing-model check fails at SS on 13 of 32 figures, by 5.8 to 11.0 ps
  (``doc/handoff.rst``). Flat timing with the block's netlist and SPEF does
  not carry that error.
* Hold at FF has 0.2 ps of margin, on an input (``ring_in_valid``).
* The SRAMs are empty cells in the GDS, and their timing and power rest on
  typical views only.
* DRC was judged in 78 of the die's 390 windows, and LVS by tracing metal to
  the cells' pins, since the kit has no LVS deck.
