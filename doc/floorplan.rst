Floorplan
=========

Kingpost is a 1.8:1 rectangle, wider than tall, with its standard cells and
its 13 SRAM macros filling 54% of the core. Marks enter from the write taps on
the south edge, cross to the eight bitmap banks in a row above them, and
their state runs north to the commit tracker. Harvest and snapshot data leave
on the east edge. The macros are placed along this flow by
``flow/macros.py``, which finds them by master and instance name and computes
every position from the core size. You build the floorplan with
``make floorplan``, and the figures on this page come from the placed design
of commit 24748c8 (``make place``).

Outline
-------

The core is sized so that the standard cells of the scan netlist, the cells
that placement repair adds, and the macros fill 54% of it. The scan netlist
is the synthesized netlist without the buffers that ABC adds for fanout,
with every functional flop replaced by ``SDFHx1``. Placement repair adds cell
area in its turn, mostly buffers on high-fanout nets such as ``scan_en`` and
the resets. The flow allows 7% for it, the growth measured on the full RTL
(``runs/place-first.rst``), so that the placed design sits at the target.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Synthesized cells, ABC buffers removed
     - 8,607.7
   * - Scan flops, increase over ``DFFHQN``
     - 821.4
   * - Placement repair allowance, 7%
     - 660.0
   * - Macros, 12 ``fakeram_256x64`` and one ``fakeram7_128x64``
     - 8,788.0
   * - Core needed at 54%
     - 34,957.9

The die height is a whole number of 0.54 um steps, the height of two rows,
and the width is 1.8 times the height. The core keeps a margin of 2.16 um,
eight rows, on every side. The flow takes the height step whose core comes
nearest the needed area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 256.608 x 142.560 um
   * - Core
     - 252.288 x 138.240 um, 34,876.3 um2
   * - Utilization at sizing
     - 54.13%
   * - Utilization placed, cells and macros
     - 54.35% (run route-third)

Macros
------

Macro origins sit on the site grid in x and on multiples of 2.16 um in y.
That step is a multiple of both the row height (0.27 um) and the M4 pitch
(0.048 um), so every SRAM pin lies on an M4 track in R0 and in MY alike. All
SRAM pins are on one edge of the macro, the west edge in R0, so a pair of
macros in MY and R0 faces its pins into a shared channel.

The bank row starts 15.12 um above the core, which leaves the south band for
the four ingress units under their tap pins. It holds the eight banks in four
pairs, bank 2k in MY and bank 2k+1 in R0, from 5.4 um inside the west edge.
The pairs sit back to back with 1.08 um gaps. Each channel is 16.2 um wide.
The first placement filled 14.04 um channels to the placement density before
any hold buffer, and the wider channel leaves room for about five hold
buffers on each SRAM input at the same density.

The north-east row sits under the ``cev_`` pins, 4.32 um below the north core
edge and 10.8 um from the east one. From the east it holds the log SRAMs 3
(R0) and 2 (MY), then 1 (R0) and 0 (MY), pairs again with 10.8 um channels,
and the queue-state SRAM in R0 at its west end, top-aligned with the row.
The queue-state SRAM is kept off the corner because the corner lies far from
the nearest VSS bump (``runs/ir-grid.rst``).

.. list-table::
   :header-rows: 1

   * - Macro
     - x, y (um)
     - Orientation
   * - ``u_mark.u_bank[0].u_ram.u_macro``
     - 7.560, 17.280
     - MY
   * - ``u_mark.u_bank[1].u_ram.u_macro``
     - 40.500, 17.280
     - R0
   * - ``u_mark.u_bank[2].u_ram.u_macro``
     - 58.320, 17.280
     - MY
   * - ``u_mark.u_bank[3].u_ram.u_macro``
     - 91.260, 17.280
     - R0
   * - ``u_mark.u_bank[4].u_ram.u_macro``
     - 109.080, 17.280
     - MY
   * - ``u_mark.u_bank[5].u_ram.u_macro``
     - 142.020, 17.280
     - R0
   * - ``u_mark.u_bank[6].u_ram.u_macro``
     - 159.840, 17.280
     - MY
   * - ``u_mark.u_bank[7].u_ram.u_macro``
     - 192.780, 17.280
     - R0
   * - ``u_event_log.u_log_ram[3].u_ram.u_macro``
     - 226.908, 92.880
     - R0
   * - ``u_event_log.u_log_ram[2].u_ram.u_macro``
     - 199.368, 92.880
     - MY
   * - ``u_event_log.u_log_ram[1].u_ram.u_macro``
     - 181.548, 92.880
     - R0
   * - ``u_event_log.u_log_ram[0].u_ram.u_macro``
     - 154.008, 92.880
     - MY
   * - ``u_event_log.u_qstate_ram.u_macro``
     - 136.188, 112.320
     - R0

The bank row leaves an east band of 44.95 um for the register file and
the harvest controller, and the middle band between the rows is 33.60 um
tall for the coalescing buffers and the pending state.

Keep-outs and rows
------------------

Rows are cut 1.08 um round every macro and 2.16 um from its pin edge, where
the M4 pins need room to escape. Row pieces shorter than 1.08 um are dropped.
No placement blockage is used, so the keep-outs are simply areas without
rows. ``tapcell`` then puts a tap every 25 um and an endcap at both ends of
every row piece.

Pins
----

Pins on the north and south edges are on M5, and pins on the east and west
edges alternate between M4 and M6 from one pin to the next. Every pin sits
on a track of its layer, 0.192 um long.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
   * - South
     - M5
     - ``wtap_`` by tap, tap 0 to 3 from west to east, each in the middle 80%
       of its quarter of the core: ``valid``, ``ready``, ``func``, ``len``,
       ``addr``
   * - North
     - M5
     - ``ring_in_`` then ``ring_out_`` from the west edge to the north-east
       row, ``cev_`` over the north-east row
   * - East
     - M4, M6
     - From south to north: ``axil_`` data, addresses and handshakes, with
       ``rst_cfg_n`` beside the readies and valids that it gates, then
       ``clk_cfg`` at mid-height, then ``harv_``
   * - West
     - M4, M6
     - From south to north: ``scan_``, then ``clk_core`` and ``rst_core_n``
       at mid-height, then ``tck``, ``trst_n`` and ``tap_`` in the top
       quarter

Reserved M7 tracks
------------------

The block's M7 tracks are vertical, at x = 0.016 + 0.064 n um from the die's
lower-left corner. Band k reserves tracks n = 150 k to 150 k + 49, one track
in three, and the flow puts a routing blockage on M7 from x = 9.6 k to
9.6 k + 3.168 um over the full die height, which keeps the neighbouring
tracks usable. The bands start at the die origin, so a part period at the
east edge still reserves its third. On this die there are 27 bands. The
M7 power straps sit in the free part of each period, VDD at 4.8 um and VSS at
8.0 um past the band start (:doc:`power_plan`).

Placement
---------

Global placement is timing-driven with the ``func`` SDC at a target density
of 0.62. Repair then runs with the ``func``, the ``mbist`` and last the
``capture`` SDC, since each mode's case analysis holds different nets
constant and the repair skips a constant net. Only ``capture`` leaves the
collars' ``bist_active`` registers free, and it times the reset inputs through
the test-mode bypass. Setup is repaired with a 40 ps margin for what the
clock trees and the routed wires take later. The chains are stitched between
global placement and repair (:doc:`specification`, Test).

The placed design of run route-third (RTL of commit 24748c8) fills 54.35% of
the core with cells and macros (18,956 um2), against the 54% at which the
outline was sized, and the routed design fills 56.97% (19,868 um2) with the
clock trees and the hold buffers (``runs/route-third.rst``).

.. image:: layout_placed.png
   :width: 100%

The picture shows cell outlines in grey, the macros in blue, the reserved M7
bands hatched in green, and the M8 and M9 straps over them.

Spare cells
-----------

A fix after tapeout changes metal only, so the base layers carry spare
cells for it. ``flow/spares.py`` adds them after the scan stitch, in
clusters on a grid over the core. A cluster point that falls on a macro or
within 3 um of it moves to the nearest side of that keep-out, which puts
clusters in the bank channels, and a point with no room on any side is
dropped.

The pitch comes from how far a fix wire can run in one cycle. On the fitted
M2 figures of the flow (56 ohm and 0.19 fF a micron) a 30 um wire adds
5.7 fF, which costs an x1 NAND2 at SS about 37 ps, and the wire itself adds
about 5 ps. A fix runs out to the spare and back, so two such wires take
about 85 ps, under a tenth of the 1 ns period. With clusters 30 um apart no
point of the core is more than 30 um (Manhattan) from one. The grid is 8 by
5 points over the 252 x 138 um core (31.5 by 27.6 um), and 37 of its 40
points hold a cluster.

.. list-table::
   :header-rows: 1

   * - Cell
     - Each cluster
     - Reason
   * - ``INVx2``, ``BUFx2``
     - 2, 2
     - Polarity and drive fixes, delay on a hold path
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 3
     - Gating a term with an enable or a reset
   * - ``NAND3x1``, ``NOR3x1``
     - 2, 2
     - Wider terms of a decode
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 2, 2, 1, 1
     - A mux or a set and clear term in one cell
   * - ``XOR2x1``
     - 2
     - Parity and compare fixes
   * - ``DFFHQNx1``
     - 2
     - A pipeline stage or a sticky bit
   * - ``TIELOx1``
     - 2
     - One for the gates' inputs, one for the flops' D

Every spare input is tied low. The gates share one tie cell and the flops
another, so that a metal fix cuts a cell's inputs off its tie net and
leaves the rest of the cluster as it was. Gates and tie cells carry
``dont_touch``, so no repair resizes, moves to another net or removes them,
and the fix stage's tie split skips the nets of ``dont_touch`` tie cells.
Outputs are left open. A spare flop is not ``dont_touch``, because the tree
builder stops on such a flop. Its clock pin is on the ``clk_core`` port net
when the tree is built, so the tree builder hangs it on a nearby leaf, which
keeps it a clocked register for ``check_setup``. The spares are made after
the chains are stitched and are no scan flops, so no spare joins a chain.
``make spare-cells`` checks every cluster on the final database: the mix,
``dont_touch``, the tie nets, the open outputs and the flops' clock.

On release 1.0's stitched database the clusters hold 851 cells and 74 tie
cells, 115.4 um2 in all, 1.15% of the standard-cell area, and the
utilization rises from 53.56% to 53.89%, within the 54 +/- 1% band of
``make check-targets``. In run route-tenth, with the per-macro collar
registers as well, the stitched database fills 54.22% of the core, and the
same clusters come through every repair unchanged, 1.03% of the 11,235 um2
of standard cells on the final database (``runs/route-tenth.rst``). In run
route-eleventh, release 1.1's build, they are 1.02% of 11,278 um2
(``runs/route-eleventh.rst``).
