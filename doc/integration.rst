Integration
===========

Kingpost is a flat block of 256.608 by 142.560 um that you place in the DPU
under the fabric wires that cross it on M7. It needs two related clocks and
one test clock, three asynchronous resets, an IEEE 1149.1 connection, 16 scan
chains and a bump array above its M9 straps. This page gives what the top
level must provide and what it may rely on. The port list and the behaviour
at the ports are in :doc:`interface`, and the views that you receive are
described in :doc:`handoff`.

Placement
---------

The block is placed in R0 only. Every other orientation moves an interface
off its edge (write taps south, ring posts and command events north, harvest
and AXI4-Lite east, TAP and scan west) or puts the reserved M7 tracks and
the supply straps off your grids.

Place the block so that both of these hold:

* its x = 0.016 um lies on one of your M7 tracks, which are vertical at a
  0.064 um pitch;
* its point (25, 25) um lies on one of your VDD bumps, in a 50 um bump array
  of VDD and VSS in a checkerboard.

A step of one bump column moves the track phase by 0.016 um, so one column
in four meets the track rule, and the origins that meet both rules repeat
every 200 um in x and every 100 um in y. If your track grid and bump array
are not offset by a multiple of 0.016 um, no origin meets both, and the
block's reserved tracks and your fabric tracks will not line up.

Reserved M7 tracks
------------------

The block's M7 tracks are vertical, at x = 0.016 + 0.064 n um from its
lower-left corner. One track in three is reserved for the fabric: band k
holds tracks n = 150 k to 150 k + 49, so its track centres run from
x = 9.6 k + 0.016 to 9.6 k + 3.152 um, over the full height of the block.
Bands start at the origin and repeat every 9.6 um. The block is 26.7 periods
wide, so it has 27 bands, k = 0 to 26, and 1,350 reserved tracks.

.. list-table::
   :header-rows: 1

   * - Band
     - First track centre (um)
     - Last track centre (um)
   * - 0
     - 0.016
     - 3.152
   * - 1
     - 9.616
     - 12.752
   * - k
     - 9.6 k + 0.016
     - 9.6 k + 3.152
   * - 26
     - 249.616
     - 252.752

The block draws no metal, via or pin between x = 9.6 k and 9.6 k + 3.168 um
on V6, M7 or V7, which ``make netlist-checks`` confirms on the routed design.
Its own M7 wires may use the track on either side of a band, so a fabric wire
on a band's outer track is 0.032 um from the block's nearest wire, the M7
minimum spacing for minimum-width wires. The abstract LEF gives this as one
M7 obstruction with a gap from 9.6 k - 0.032 to 9.6 k + 3.2 um for each band,
with a design-rule width of 0.032 um.

Routing over the block
----------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - What the top level may route over the block
   * - M1 to M6, V1 to V6
     - Nothing. Reach each pin on its own layer from outside the die edge
   * - M7
     - Minimum-width fabric wires on the reserved tracks only, along the
       whole height of the block. No via to or from M7 inside the block
   * - M8, M9
     - Nothing but the connections from your bumps to the block's straps.
       The straps are the block's supply pins and cover two thirds of each
       layer, VDD and VSS alternating every 3 um

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Frequency
     - Source
   * - ``clk_core``
     - west
     - 1.0 GHz
     - DPU core clock
   * - ``clk_cfg``
     - east
     - 500 MHz
     - DPU divider of ``clk_core``, rising on every other ``clk_core``
       rising edge
   * - ``tck``
     - west
     - 50 MHz at most
     - Chip TAP, asynchronous to the others

The block times every path between ``clk_core`` and ``clk_cfg`` as a
synchronous path, taking both ports as rising together. You must balance the
two clock branches so that each rising edge at the ``clk_cfg`` port arrives
within 20 ps of the matching rising edge at the ``clk_core`` port, early or
late, at every corner and with the top level's own variation included. The
block's sign-off adds these 20 ps to the uncertainty of every path between the
domains, and :doc:`clocking` derives the figure. A larger skew is not covered
by the block's sign-off. In scan shift and capture, both ports run at 100 MHz
with their rising edges together, held to the same 20 ps.

Port budgets
------------

Each budget is the part of the clock period that the block leaves to the
logic outside, counted from the mean clock arrival at the block's port
registers, for inputs and outputs alike. The block was signed off with a
BUFx4 driving every input and a 10 fF load on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget outside the block (ns)
   * - ``wtap_``
     - south
     - ``clk_core``
     - 0.45
   * - ``ring_in_``, ``ring_out_``, ``cev_``
     - north
     - ``clk_core``
     - 0.50
   * - ``harv_``
     - east
     - ``clk_core``
     - 0.40
   * - ``axil_``
     - east
     - ``clk_cfg``
     - 0.90
   * - ``tap_``
     - west
     - ``tck``
     - 8.0
   * - ``scan_``
     - west
     - ``clk_core`` in shift and capture
     - 4.0

The mean arrival of each clock at its port registers, which your clock tree
must allow for, is given at each corner in :doc:`handoff`.

The minimum input and output delay in sign-off is 0: an input may change at
the clock edge at the port registers, and an output is held for nothing
after it. In release 1.1 (run route-eleventh, sign-off run signoff-ninth)
the block's worst hold at FF on an input is 2.1 ps, from ``wtap_func[0]``
to ``u_mark.u_ingress[0].u_lane.window_func_q[0]_reg``, and 9.3 ps from
``ring_in_valid`` to ``u_mark.post_seen_reg``, the path that had 0.2 ps in
release 1.0 and missed by 3.6 ps in the trial run route-tenth. The flow
repairs the inputs' hold with 15 ps more margin than the registers' for
that reason. Its worst output hold is 47.5 ps, on ``axil_rresp[1]``, in
release 1.0. The top level must therefore deliver every input no
earlier than the port registers' clock edge, through at least a BUFx4's
delay, and should time the block flat with its netlist and SPEF to see hold
across the edge.

Resets
------

``rst_core_n``, ``rst_cfg_n`` and ``trst_n`` are active low and may be
asserted at any time, with or without a clock. Each is released through a
two-flop synchronizer in its own domain, so you may release it at any time
as well. The domain's clock must then run for at least two edges before its
logic leaves reset. No minimum assertion time is needed beyond that.

Each ready and outgoing valid is gated by the raw reset of its domain and by
the domain's synchronized reset. The block bounds the path from a reset port
to the registers and to those gated outputs to one core period, 1000 ps,
including the output's budget. A transfer is therefore never completed at a
clock edge that comes 1000 ps or more after the reset port falls, nor at any
later edge until the logic has left reset, however short the pulse.
``trst_n`` resets the TAP with ``tck`` stopped and returns the SRAMs to the
function, as :doc:`interface` describes.

Test access port and scan
-------------------------

Connect ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi`` and ``tap_tdo`` into the
chip's 1149.1 chain. ``tap_tdo`` changes on the falling edge of ``tck``. The
TAP ignores the first two rising edges of ``tck`` after ``trst_n`` rises, so
hold TMS high for them. The instruction register has 4 bits, and IDCODE reads
0x24B50001. MBIST is started and read back through the TAP with the
instructions of the TAP instruction list (:doc:`handoff`). The core ports
close one edge after the MBIST controller's ``active`` flag
(STATUS.MBIST_ACTIVE) rises and stay closed while it is high, and a transfer
that they accept in the first two cycles of a run is lost with the rest of the
functional state.

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, of 727
flops (run route-fifteenth), with one lockup latch. All ``scan_`` pins are on the west edge.
For scan test, set up the block as follows:

.. list-table::
   :header-rows: 1

   * - Signal
     - Shift
     - Capture
   * - ``scan_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk_core``, ``clk_cfg``
     - 100 MHz, in phase
     - 100 MHz, in phase
   * - ``rst_core_n``, ``rst_cfg_n``
     - 1
     - from the pattern
   * - ``trst_n``
     - 0
     - 0

With ``scan_mode`` high the reset synchronizers are bypassed, so the reset
ports drive the registers directly. ``trst_n`` low keeps the TAP, which is off
the chains, in Test-Logic-Reset with the SRAMs given to the function. The
tester holds ``scan_en`` and ``scan_mode`` steady within each shift and each
capture. The kit's scan flops have only an inverted output, so a chain may
invert. The scan chain definition gives the order, the polarity and every
lockup latch.

Outside test, hold ``scan_en``, ``scan_mode`` and ``scan_in`` low. The block
is timed with these values there. Each ``scan_out`` leaves the block through
an AND gate with ``scan_mode``, so it is low outside test.

Power
-----

The block's supply pins are its M8 and M9 straps, 2.0 um wide, VDD and VSS
alternating every 3 um, with the first VDD strap centred 1.5 um before the
first bump row and column. The power plan and its IR-drop checks assume this
bump map:

* a 50 um array, starting 25 um from the block's lower-left corner in x and
  y;
* VDD and VSS in a checkerboard, with VDD at (25, 25) um, so that the rails
  alternate along every row and column and each rail has a bump every 100 um
  along a row;
* a 16 um square pad, which covers at least two M9 straps of its own net
  wherever it falls.

This gives five columns and three rows over the block, eight VDD bumps and
seven VSS bumps. A denser map lowers the block's drop, and a map aligned
otherwise needs a new IR run.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - Static drop, VSS
     - Static drop, VDD
   * - Peak functional (all taps busy, harvest running)
     - 101.1 mW
     - 1.86%
     - 1.52%
   * - MBIST on all 13 SRAMs
     - 97.5 mW
     - 1.82%
     - 1.49%

The functional figures come from the sign-off run ``signoff-sixth`` on the
database of run ``route-eighth``, and the MBIST ones from the run
``signoff-fourth`` on the database of run ``route-fifth``, which was not
repeated. Both are at the slow corner (0.63 V), with the sign-off tool's
sources at the M9 straps under each pad. The SRAM power rests on the
macros' typical views, so it is an estimate.

IR-drop budget
--------------

The specification allows 3% of static drop per rail at 1.25 times the heavier
workload, which is the functional one. The block's drop is linear in current,
so at 1.25 times the functional workload it takes 2.33% on VSS and 1.90% on
VDD, measured from the pads down to the cells. The drops of the levels above
add to it, so the bumps, the package and the chip grid above the pads may
take at most 0.67% on VSS and 1.10% on VDD at that load.

SRAM macros
-----------

The 13 SRAMs (``fakeram_256x64`` and ``fakeram7_128x64``) have no layout in
the kit and only typical timing and power views. Note these consequences:

* they are empty cells in the GDS, so DRC and LVS of the top level see only
  their LEF pins and obstructions;
* every timing figure through them, in the block's sign-off and in the
  timing models, is an estimate, with twice the cell derate standing in for
  the missing corners;
* their power, which is most of both workloads, is an estimate, and so is
  every IR figure above.
