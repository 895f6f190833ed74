Admission probes for the own-page mark and the taps' waits
==========================================================

Release 1.2 wrote the own-page mark of a post 10 cycles after the post left
while another post waited, against the 8 of the interface, and tap 0 starved
while posts kept coming. The mend (commits 0773735 to 43b64d9) was judged on
the RTL with a scratch testbench that was not kept in the tree, since the
bench is written by another author. The one-bank case that it drove is now
the extra bench ``tests/admission_stress_tb.sv`` (``doc/verification.rst``).

The probe enabled the windows of all 16 functions (base page 0x10000 f, 4096
pages, offset 4096 f) and put every tap beat and every post's own page in one
bank: four taps with a new single-page write as soon as the last was taken,
a new post on ``ring_in`` as soon as the last was accepted, and harvests of
all 2,048 words back to back with ``harv_tready`` high. ``ring_out_ready``
was high for 3,000 cycles and then stalled and released at random for 3,000
more, so that waiting posts left in bursts. It timed each own-page mark that
was issued while another post waited, from the edge that accepted its post on
``ring_out`` to the SRAM write of its word with its bit set, and each tap
beat from the edge that first presented it to the edge that accepted it.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - Longest tap wait (cycles)
     - Own-page marks over 8 cycles
   * - Own-page reservation, departures two edges apart, lane 0 not asking
       while it dispatches an own-page mark (0773735)
     - tap 0: 211 to 291; taps 1 to 3: 46 to 54 (three seeds)
     - not timed
   * - Lane 0 asks while it dispatches, urgent lanes (e22c1d6)
     - 46 to 56 on every tap (eleven seeds)
     - not timed
   * - Leader keeps its banks (9797b33)
     - 49 to 55 (eight seeds)
     - 24, 77 and 22 of about 1,450 (three seeds), worst 10 cycles
   * - Departures three edges apart (43b64d9)
     - 39 to 52 (six seeds)
     - 0 of about 1,400 (six seeds), worst 8 cycles

Causes and fixes
----------------

**Lane 0 never eligible.** With a post leaving every four cycles, the cycle
of the departure blocked every lane, the cycle of the own-page reservation
blocked lane 0, and lane 0 stopped asking for the two cycles of its own-page
dispatch, so tap 0 had no cycle left. Lane 0 now stops asking only after its
own tap's grant, since a reserved head register is always taken at once and a
dispatch may follow an own-page dispatch at the next edge.

**Lanes passed while not eligible.** A lane that was not eligible when its
turn came (lane 0 in an own-page reservation cycle, or a beat with two banks,
one of them busy) lost its place to a lane further on, with no limit on how
often. The first urgent lane in round-robin order now keeps its banks from
every other lane, and the pointer moves only with its grant.

**Own-page marks past the deadline in bursts.** Five own-page marks of one
bank two cycles apart fill its port for ten cycles, and two harvest requests
eight cycles apart then push the later marks two cycles past their deadline,
since an own-page mark's path leaves it only five cycles of work ahead. With
departures three edges apart the bank's work count falls by one between own
page marks and stays within those five cycles (``doc/mark_path.rst``,
Reservation rule).

The main bench, with own-page marks held to the bound, read
``mark_commit_cycles_max`` 6 at each step and passed at depths 2, 4 and 8.
