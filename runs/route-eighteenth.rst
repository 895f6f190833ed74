Run route-eighteenth: the window gates placed towards the clk_cfg pin
=====================================================================

Run route-fifteenth, the head's signed-off layout, spread ``clk_cfg`` over
77.6 ps in ``func`` at SS without derates, against 63.5 ps on release 1.1's
trees (run route-eleventh) and a target of 45 ps. This record traces the
cause, gives the flow's mends and the layout built with them.

Cause
-----

The clock trees of the two builds were compared at the tree stage
(``6_1_cts_tree.odb``), where the placement parasitics of the flow's own
tree stage apply and no later repair has acted. Release 1.1's tree stage
was rebuilt for this from a clone of commit 1f502c8 at 12 threads; its
synthesis and placement are run route-twelfth's, whose flow inputs equal
release 1.1's. The figures come from ``runs/probes/clock_sinks.tcl`` and
``runs/probes/clock_nets.tcl``: the latest arrival of the rising edge at
each register's clock pin at SS without derates, and, for each net of the
tree, its driver, place, loads and arrivals. The spread here is that of the
latest arrivals, so it is not ``make clock-figures``' figure, which takes
the earliest arrival from the early paths.

.. list-table::
   :header-rows: 1

   * - Tree stage, ``clk_cfg``
     - Release 1.1 (1f502c8)
     - Route-fifteenth (de1898c)
     - Route-fifteenth's placement, gates placed by the new rule
   * - Centre of the window gates' registers' box
     - 164 to 168 um, 35 to 37 um, on bank macro 6
     - 155 to 159 um, 34 to 35 um, on bank macro 5
     - the same
   * - Gates placed at
     - x = 178.8 to 180.6 um, east of bank macro 6
     - x = 137.6 to 138.7 um, west of bank macro 5; one (window 0) at
       158.5, 15.9 um, below it
     - x = 177.7 to 178.2 um, east of bank macro 6
   * - Trunk from the clock input buffer (252.6, 71.3 um) to the tree's root
     - 104 um; the root's input at 53.4 ps
     - 133 um through a repair buffer; the root's input at 81.1 ps
     - 104 um; the root's input at 53.0 ps
   * - Edge at the gates' clock pins
     - 128.5 to 129.4 ps; window 6 149.1 ps, behind a delay buffer
     - 159.3 to 165.8 ps; windows 6 and 14 179 ps, behind a delay buffer
     - 127.9 to 128.6 ps
   * - Leaf nets below the gates (128), mean half-perimeter, over 80 um
     - 56.0 um, 1
     - 67.3 um, 30
     - 67.3 um, 30
   * - Registers, latest arrivals
     - 240.8 to 274.0 ps, 33.2 ps
     - 277.2 to 321.1 ps, 43.9 ps
     - 244.6 to 278.9 ps, 34.3 ps

Each gate's registers are the window's fields in the register file, in the
east of the die (x = 197 to 246 um), and the window base's copy in the
commit tracker, along the south edge. Route-fifteenth's placement spread the
tracker's copies from x = 59.5 to 251.7 um, against 81.3 to 250.8 um in
release 1.1's, so the box's centre moved some 10 um west, from bank macro 6
(x = 159.8 to 176.6 um) onto bank macro 5 (x = 142.0 to 158.7 um). The flow
placed each gate at that centre and let the legalizer move it to the nearest
free site, which for 15 of the 16 gates was west of bank macro 5, in the
channel between banks 4 and 5, and for one below it; release 1.1's gates
had gone east of bank macro 6. The ``clk_cfg``
pin is on the east edge, so the gates stood 40 um further from it, the
trunk from the clock input buffer to the tree's root grew from 104 to 133 um
and took a repair buffer, and the gates received the edge 30 ps later. The wider box
also changed the gated trees below the roots, which the tree builder lays
out from the box's centre whatever the gate's place: 30 of their 128 leaf
nets span more than 80 um (release 1.1: 1); 24 of those leaf buffers
stand in the channel between bank macros 6 and 7 and 4 south of bank
macro 7, away from most of their registers. The fix stage, which splits
leaves that see more than 40 ps of slew on the global routes, split 103 of
them with 137 copies
(release 1.1: 74 and 109), so that 707 of the 1,567 ``clk_cfg`` registers
hang on copies. Each copy sits at its register group's centre on the leaf's
input net and lengthens that net: on route-fifteenth's extracted wires the
copies' inputs received the edge 20 ps after the leaves they were copied
from on average (268.6 against 248.6 ps), and the latest registers of the
final database hang on copies (``clkbuf_split_65`` and ``117``, 337.6 ps).
At the tree stage the split does not exist yet; it added 15 ps to the
spread at the fix stage on route-fifteenth's placement parasitics (43.9 to
59.0 ps).

Mends
-----

* The window gates (``flow/cts.tcl``). Where a macro covers the centre of a
  gate's registers, the gate goes to the free point nearest the centre among
  those on a shortest path from the clock pin to the centre, on a 0.54 um
  grid within 60 um, at least the macros' 1.08 um halo from any macro. On
  route-fifteenth's placement this gives release 1.1's arrangement (the
  last column above).
* A trim of ``clk_cfg``'s leaves on the extracted wires in the ECO's first
  round, ahead of its setup swaps (``flow/eco.tcl``,
  ``ECO_CLOCK_TRIM_CLOCKS``): a leaf more than 8 ps after the median moves
  one flavour faster, one more than 8 ps before it one flavour slower, two
  rounds. On route-fifteenth's routed database with its extracted wires it
  moved 34 leaves faster and 58 slower, then 7 slower, and took
  ``make clock-figures``' ``clk_cfg`` spread from 77.6 to 66.8 ps (260.0 to
  270.7 ps at the earliest register, 337.6 to 337.4 ps at the latest, which
  hang on SLVT copies already). The flow's ``func`` timing read setup
  -24.1 ps before and after the trim, and hold at FF -0.0 ps before and
  -0.2 ps after.
* A trim after the split on the global routes was tried first (commit
  e0dce45) and taken out before any run used it (commit bc5e816): on
  route-fifteenth's database its second round moved 124 leaves after the
  first moved 60, and the median leaf moved 23 ps between rounds, because a
  threshold swap drops the leaf's global routes and the session estimates
  those nets from placement again; on placement parasitics the trimmed
  database read 59.7 ps against 59.0 ps untrimmed.

The run
-------

The run built commit bc5e816 by ``make build/flow/final.gds
FLOW_THREADS=12`` in a clone from 16:35, restarting from route-fifteenth's
placement: synthesis, placement and their logs were copied from that run's
clone, since the mends change nothing before the tree stage, and the target
was given ``-o build/flow/5_place.odb``. The clone started at commit
e0dce45; after its tree stage it was stopped in the hold repair at the tree,
moved to commit bc5e816 (which changes only the fix stage, the ECO and their
variables) and started again, and it remade the tree stage's hold repairs
from ``6_1_cts_tree.odb``. The tree stage of e0dce45 is that of bc5e816.
After the GDS, a ``make clock-figures`` in the clone, whose copied early stages were older than the
checkout, began to rebuild synthesis and placement and was stopped in global
placement: its synthesis netlist equalled route-fifteenth's byte for byte,
the floorplan, grid and scan-swap databases were copied back from
route-fifteenth's clone, no file of the placement or a later stage was
written, and the stages' dates were then set in their order.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Tree stage (16:37)
     - window gates at x = 177.7 to 178.2 um; the tree trim moved 24
       ``clk_cfg`` leaves to RVT and 13 to SLVT, then 1 more to SLVT; mean
       arrival at the ``clk_cfg`` port registers 251.1 ps at SS, against
       286.1 ps in route-fifteenth; ``func`` setup at SS -21.6 ps, as before
   * - Global routes, after the setup repair (17:29)
     - setup -13.9 ps, 0 overflow (route-fifteenth: -9.0 ps); the
       own-page lookup, as before
   * - Fixes on the global routes (17:55)
     - 98 clock leaves split with 132 copies (route-fifteenth: 103 and
       137), 18 tie cells, 12 port buffers; setup -6.7 ps, hold +26.3 ps at
       SS and +10.0 ps at FF
   * - Detailed routing (19:07)
     - 0 violations after 8 iterations (56,967, 9,048, 7,183, 373, 36, 10,
       4, 4, 0), 1 h 07 min on 12 threads, 37.3 GB peak
   * - The ECO's rounds on the extracted wires
     - ``func`` at SS -14.5 ps before; the clock trim moved 43 ``clk_cfg``
       leaves faster and 60 slower, then 4 slower (median 278.9 ps
       derated), with setup unchanged and hold at FF +0.7 to +0.3 ps in the
       flow's extraction; then 2 setup swaps, +6.1 ps; none in ``capture``
       and ``mbist``
   * - Sign-off swaps (``9_swaps.odb``)
     - the 19 swaps of ``flow/signoff_swaps.txt``, every wire kept; the
       listed cells and masters are in this database as in route-fifteenth's
   * - Final database (19:14), GDS (19:21)
     - the flow's final report: ``func`` and ``mbist`` +4.2 ps at SS,
       ``shift`` and ``capture`` +19.7 ps; hold +23.1 ps at SS and +0.3 ps
       at FF
   * - ``signoff --only slack``
     - 90 of 90 items pass: setup +8.7 ps, hold +2.7 ps
   * - ``make signoff`` at commit bcbe146, stopped
     - ``electrical`` failed: 6 pins over the 320 ps slew limit at SS in
       every mode, all on the net of ``mbist_active_reg``'s QN (worst
       ``_093259_/A``, 344.1 ps), the same six that the fix stage's report
       had left (its slew repair skips the net, which the SRAM owner
       select's case analysis holds constant in ``func``); 21 other checks
       had passed when the run was stopped
   * - Sign-off swaps again (commit 48ac6b2), final database and GDS (20:19)
     - ``mbist_active_reg`` to SLVT as a 20th swap, every wire kept: that
       net's worst pin 344.1 to 299.5 ps on sign-off's SS parasitics.
       ``make signoff-swaps-timing`` on ``9_eco.odb`` with that run's
       parasitics: ``func`` and ``mbist`` at SS -8.7 ps before the 20 swaps
       and +8.7 ps after, ``shift`` and ``capture`` +20.1 ps, FF +54.3 ps;
       hold +23.4 ps at SS and +2.7 ps at FF before and after, in every
       mode. The hand-off views built from it equal those built before the
       20th swap, and ``make clock-figures`` reads the same figures
   * - Full sign-off (run signoff-fifteenth)
     - see ``runs/signoff-fifteenth.rst``

Clock figures
-------------

``make clock-figures`` on the final database, ``func`` at SS, in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Route-fifteenth: insertion, spread, derated spread
     - This run: insertion, spread, derated spread
     - Release 1.1 (route-eleventh): spread, derated
   * - ``clk_core``
     - 35
     - 238.2 to 279.5, 41.4, 67.2
     - 239.6 to 282.9, 43.3, 69.4
     - 46.5, 73.4
   * - ``clk_cfg``
     - 45
     - 260.0 to 337.6, 77.6, 107.5
     - 236.3 to 297.1, 60.8, 87.5
     - 63.5, 89.5
   * - ``tck``
     -
     - 138.9 to 152.0, 13.0, 27.6
     - 137.8 to 150.1, 12.3, 26.7
     - 12.0, 26.0

``clk_cfg`` arrives 24 ps earlier at its earliest register and 40 ps
earlier at its latest, and spreads 16.8 ps less than on route-fifteenth, and
2.7 ps less than on release 1.1's trees. Both targets stay missed. Read with
``runs/probes/clock_sinks.tcl`` on the final database and its parasitics,
the latest arrivals run from 251.4 to 297.1 ps; the five latest groups hang
on split copies of window gate 11's leaves (``clkbuf_split_113`` to
``115``, 288.0 to 297.1 ps), and the copies' inputs receive the edge 12.4 ps
after their originals' on average (233.6 against 221.2 ps), against 20 ps
on route-fifteenth. The 30 leaf nets over 80 um remain, since the gate's
place does not change the trees below the root.

``clk_core`` spreads 1.9 ps more than on route-fifteenth. Its tree is the
same up to the tree stage (the same leaves and trim counts); its latest
register is now ``u_mark.u_ingress[1].u_lane.tap_addr_q[24]_reg`` at 282.9
ps, against ``u_mark.u_ingress[2].u_lane.look_dist_q[7]_reg`` at 279.5 ps,
after the later repairs and routes. That change was not traced.

What is left for ``clk_cfg``
----------------------------

Three attempts at ``clk_cfg``'s spread in this layout's flow are recorded
here: the gates' place (kept), the trim after the split on the global
routes (taken out, above), and the trim on the extracted wires (kept).
With the trials of release 1.0 and 1.1 (``runs/clock-trials.rst``) they
leave the split leaves as the cause of the remaining spread: a copy at its
group's centre on the leaf's input net lengthens that net, and the leaves
that need splitting come from the gated trees' wide leaf nets. A split that
keeps the input net's length, or gated trees whose leaves the fix stage does
not need to split, is not built or tried.
