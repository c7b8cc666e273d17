top-09: placed timing met at the top, and the global route nearly free
======================================================================

The top is synthesized from the frozen RTL (23,576 cells, 8,758 registers,
the tag compare back in TC) and placed with the views of bank-13. Thirteen
trials on the top-08 netlist and views, each judged at placement or global
route, found the causes below; the flow of commit 643ae88 keeps what
helped, and ``make top-final views-top`` ran it on 4 threads in 29
minutes.

Causes and fixes
----------------

* **A highway north of the banks.** About six rows lay between the banks'
  north halo and the north port band, along the whole die. In top-08 that
  strip held 8,494 repair buffers and about 700 gates, and the worst path
  zig-zagged between it and the tag rows::

    u_bank0/rd_data[419] -> u_mesh_tx.rsp_data[419]   -169.6 ps
      AO32  at (361.9, 138.7) over u_bank1
      AO221 at (640.7, 138.7) over u_bank2

  The rows north of the banks are now cut back to the middle region, with a
  15 um piece over each channel end.
* **No rows beside the tag macros.** The side columns (14.69 um) and the
  slots between tag partners (15.23 um) lost their rows to the cut of rows
  under 14 um once both halos were counted, so between y = 65 and 137 um
  the middle region held no cells at all. They are now 15.34 um (14 um of
  row, two halos and four spare sites), which makes the die 1.3 um longer.
* **Buffers far from where repair put them.** Repair places buffers over
  the banks and tag macros, and legalization then moves them far away (one
  scan feed-through carried 14 buffers stacked at one spot). Setup repair,
  design repair and legal placement run twice more.
* **Weak bank scan pins.** The banks' scan pins load their drivers with up
  to 32 fF, and the far banks' scan pins are 240 um from the middle region.
  Each gets a BUFx12f in a fenced pocket beside it.
* **Supply stacks on M6.** Each stack from M8 to M5 had 24 x 2 cuts and a
  0.12 x 1.572 um pad on M6 and M7 at every crossing, 2,919 stacks a rail.
  With 4 rows of cuts M6 has 3.7% more capacity and M7 1.4% more; with 24
  rows the same layout overflowed 3,256 gcell edges against 47.
* **Near-bank nets on M6 and M7.** Forced there, short nets in the middle
  region got long detours (one 11 um net had 127 um of M7 guides); keeping
  M6 and M7 for the far banks' nets (2,170 of 3,218) took the overflow from
  359 to 47 edges in the trials.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - top-08
     - top-09
   * - cells / registers after synthesis
     - 23,179 / 8,878
     - 23,576 / 8,758
   * - placed setup WNS / TNS (ps)
     - -169.6 / -3,195
     - +3.0 / 0
   * - setup / hold after the tree (ps)
     - +39.2 / +14.7
     - +14.9 / +14.7
   * - global route overflow after repair (gcell edges)
     - 10,122
     - 105
   * - global route setup WNS / TNS, hold (ps)
     - -497.9 / -130,644, -45.3
     - -299.3 / -5,520, -7.7
   * - detailed route violations after the first pass / after mending
     - 762,794
     - 308,404 / 522,513
   * - final timing on global routes, WNS / hold (ps)
     - -461.2 / -23.5
     - -339.4 / +12.8

The placed timing meets the target of this stage (no worse than -56 ps).

What remains
------------

* Setup on the global routes fails on the fill buses to the far banks.
  The ``fill_data_west[447]`` register sits at the east side of the middle
  region, and an INVx1 behind it drives 28 fF with 442 ps of slew, then a
  BUFx10 drives 94 fF to the pin of ``u_bank0`` across ``u_bank1``: 760 ps
  of slew, 254 ps of wire. A second repair pass on the routes reached
  -164.5 ps in a trial but raised the overflow to 710 edges. A fill
  register of its own for each far bank, placed at the middle region's
  edge level with that bank's pins, would give each far bus one straight
  M6 wire (1,024 registers more); that is an RTL change for after this
  run.
* The detailed route does not close: 147,000 shorts on M6 and M7 and
  25,526 cut spacings on V6. The global route counts the full track
  capacity (``route_adjustment`` 0), which the router cannot realize over
  the near banks.
* 1,314 pins over the slew limit at placement, all on nets that bank pins
  drive across a near bank, where no top cell can stand.
* The IR drop with the smaller stacks is judged by the sign-off run
  signoff-02.
