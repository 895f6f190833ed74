Tenth sign-off: release 1.2's first ECO database
================================================

``signoff run signoff/kingpost_eco.toml --record`` on the final database of
run metal-eco-first, with the ECO's hand-off abstract and models committed
in ``eco/handoff/``:

.. code-block:: text

   SIGNOFF FAIL kingpost_eco (not signed off): 29 passed; failed: routing, drc; not applicable: antenna, levels, record

Every other check passed, among them ``frozen`` (16 of 16: base layers,
clock tree, pins, pin order, ports and outline kept, M1 to M9 unchanged
outside the 60 patched nets), ``goals`` (cells added, removed, resized and
moved 0, nets rerouted 60), ``equiv`` against the copy's synthesis with the
spare flop matched to ``core_status[10]_reg``, ``rtl``, ``gatesim``, the
copy's bench, coverage and mutants, the fault case of release 1.1's RTL,
``slack`` (90 of 90), ``rebuilt``, ``power`` and ``ir``.

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 2557 s
           fail rules/Corner_Spacing/M2: 4 in .../routing/violations.txt: _037973_ and net12104 at 251.310 54.675 um, ...
           fail rules/Corner_Spacing/M3: 10 in .../routing/violations.txt: _008376_ and _013333_ at 212.859 75.629 um, ...
   FAIL  drc          3 of 4 items passed, 854 s
           fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (210.41, 71.65) in kingpost, ...

Cause and fix
-------------

Every marker lies between a patched net and a held one, corner to corner
within 20 nm (the technology LEF's ``LEF58_CORNERSPACING`` on M2 and M3). The
scratch session held the other nets as special wiring, and the detailed
router reported no violation, so it kept no corner spacing against special
shapes. The router's own checker on the spliced database found the same
pairs (20 markers on patched nets in the four areas around them). Held as
routing obstructions instead, the other nets' wires give the router the rule,
and the same 60 nets routed with no marker on a patched net. The route stage
now holds the other nets as obstructions and ends with that check, which
fails on any violation that names a patched net. Run metal-eco-first's
database is replaced by that of the fix (``runs/signoff-eleventh.rst``).
