Release 1.1
===========

Release 1.1 is commit 1f502c8, tagged ``release-1.1``. Its design was built by
one ``make signoff`` in a fresh clone of commit ad82696, placed beside the
lock, with ``build/`` linked to a new, empty folder:

.. code-block:: text

   make signoff FLOW_THREADS=12        # flow to GDS, signoff --record, netlist checks
   # release commit: views, record and pending list, then in the same clone
   git pull                            # to the release commit
   make -k handoff integration-check integration-check-fault timing-model-check timing-model-check-fault
   signoff run signoff/kingpost.toml --release --out build/signoff-release

The flow is run route-eleventh (``runs/route-eleventh.rst``) and the
``--record`` run signoff-ninth (``runs/signoff-ninth.rst``). That run failed
``rebuilt``, because ``handoff/`` still held run route-tenth's models, and
``slack`` on the pending row of route-tenth's hold miss, under which
nothing failed any more. The release commit differs from ad82696 only in
files that the flow does not read: the hand-off model scripts of commit
069988e (four sessions a corner, port wire delays in the output tables),
the abstract and models that those scripts built from this run's final
database, ``runs/signoff.csv`` as the ``--record`` run wrote it,
``signoff/pending`` without the hold and timing-model rows, the documents
and ``runs/``. The ``--release`` run then read the same databases in the
same clone, pulled to the release commit.

What the release holds
----------------------

The hand-off views are listed in the README with their sizes and checks.
The abstract and the late and early Liberty models are committed in
``handoff/``. On this run's database:

* ``make timing-model-check`` passes at SS and FF, every group of 32
  within 5 ps (worst 3.9 ps at SS and 2.5 ps at FF), and its fault case
  fails as it must.
* ``make integration-check`` passes, and its fault case fails.
* ``make clock-figures`` fails its release 1.1 targets: ``clk_core`` 46.5
  ps and ``clk_cfg`` 63.5 ps without derates, against 35 and 45.
* The netlist checks pass, and each fault case fails (``runs/signoff-ninth.rst``).

What it does not hold
---------------------

* The clock spread targets, which stay in ``signoff/pending`` with their
  best figures and cause (``runs/clock-trials.rst``).
* Hold at FF has 0.07 ps of margin, on a scan path.
* The SRAMs are empty cells in the GDS, and their timing and power rest on
  typical views only.
* DRC was judged in 78 of the die's 390 windows, and LVS by tracing metal to
  the cells' pins, since the kit has no LVS deck.

Release run
-----------

The first ``--release`` run, on commit 868a253, stopped at ``rebuilt``:
the hand-off model scripts wrote each model before its port wire delays as
``kingpost_func_<corner>_lumped.lib``, which the glob
``build/handoff/kingpost_func_*.lib`` also matched, so it found six built
files against four committed. Commit 1f502c8 names that file
``kingpost_lumped_func_<corner>.lib`` and changes nothing else. In the same
clone, pulled to 1f502c8, ``make -k handoff integration-check
integration-check-fault timing-model-check timing-model-check-fault``
rebuilt the models (exit 0; byte for byte equal to ``handoff/``; both
timing-model corners and the integration check pass, and both fault cases
fail), and the ``--release`` run read:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        90 of 90 items passed, 694 s
   PASS  electrical   25 of 25 items passed, 687 s
   PASS  clocks       44 of 44 items passed, 1444 s
   PASS  routing      6 of 6 items passed, 1682 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kingpost: 30 passed; not applicable: frozen, antenna, levels, faults

The run's report marks the release as granted. It took 28 minutes.
``record`` compared the run's figures with ``runs/signoff.csv`` as the
``--record`` run had written it from the same databases. The sign-off
command does not judge the project's own row in ``signoff/pending``, the
clock spread, which stays open beside this verdict.
