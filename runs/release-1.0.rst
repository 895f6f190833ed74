Release 1.0
===========

Release 1.0 is commit 1155f19, tagged ``release-1.0``. The release run was
``signoff run signoff/kingpost.toml --release --out build/signoff-release``
in a fresh clone of that commit, placed beside the lock, with ``build/``
linked to the build folder of run route-eighth. ``make`` was not run in that
clone, so the databases, the GDS and the hand-off views are those that run
route-eighth and ``make handoff`` built (``runs/route-eighth.rst``,
``runs/signoff-sixth.rst``).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        90 of 90 items passed, 1471 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kingpost: 30 passed; not applicable: frozen, antenna, levels, faults

The run's report marks the release as granted. ``record`` compared the run's
figures with ``runs/signoff.csv``, which the ``--record`` run at commit
c627094 wrote from the same databases.

What the release holds
----------------------

The hand-off views are listed in the README, with their sizes and checks.
The abstract and the late and early Liberty models are committed in
``handoff/``, and ``rebuilt`` shows them equal to the views built from the
final database. The GDS, netlists, SPEF, SDCs and the scan and TAP files are
rebuilt by ``make handoff`` and are not committed.

What it does not hold
---------------------

* The timing-model check fails at SS on 13 of 32 figures, by 5.8 to 11.0 ps
  (``doc/handoff.rst``). Flat timing with the block's netlist and SPEF does
  not carry that error.
* The SRAMs are empty cells in the GDS, and their timing and power rest on
  typical views only.
* The flow's databases were built across commits a8db78c, dacd461 and
  d7a79c5 in one clone. No single ``make signoff`` from a fresh clone of the
  release commit has run from end to end.
* DRC was judged in 78 of the die's 390 windows, and LVS by tracing metal to
  the cells' pins, since the kit has no LVS deck.
