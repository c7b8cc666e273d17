bank-13: the bank band without global overflow, still not routable in detail
=============================================================================

The bank RTL is the frozen one of bank-12 (14,948 cells, 4,697 registers).
Thirty trials on the bank-12 flow, each taken to global route, looked for
the cause of the overflow and of the 6,250 hold buffers; the flow of commit
b88d29b keeps what helped, and ``make bank-final`` ran it from synthesis
to the views on 4 threads in 15 minutes.

Causes and fixes
----------------

* Most of bank-12's jump from 493 to 1,138 gcell edges of overflow came
  from repair buffers on the SRAM inputs of pair 3, which the placer put in
  the strip east of the check column. Their nets then crossed the check
  column and the pair where the band has no track left. Such cells now move
  to their pair's channel mouth, south of its slice, before the last design
  repair. Inside the fence they overfilled it, and at the mouth itself they
  displaced the SRAM clock buffers.
* About 2,700 hold buffers sat on scan inputs. The chains had been cut from
  a serpentine over the whole band, so neighbours in a chain often hung on
  different clock-tree leaves, and those links kept up to 18 ps of derate
  pessimism at the fast corner. Ordering each chain by tree leaf after the
  tree cut the links between leaves from about 3,100 to 262 and the scan hold
  buffers to 377.
* Hold repair used a 15 ps margin on the global routes. The constraints
  already carry the sign-off's 8 ps, and flat timing costs 4 to 6 ps inside
  a block, so the routes now keep 6 ps (15 ps behind the tree).
* The route stage chose the port reference register before any wire had a
  load, which gave about six hold buffers an input port; the constraints
  are read again on the routes.
* The reroute after repair lengthened long write-line nets behind weak
  cells, so full repair passes never settled; the last passes only size
  cells and swap thresholds.
* The SRAM clock spine is tapped 100 ps ahead of the registers' mean
  arrival (30 ps before). The 84 um wire up each channel is mostly wire
  delay, which does not scale with the corner, so no tap point suits both
  corners; at 100 ps the SRAMs are 83 ps early at SS and 7.5 ps at FF.
* Cells are kept out of the band under the supply strap pair at x = 176 um
  and at the strip's corner, and M5 is closed over the check column's pin
  edge so that the corner nets climb in the strip.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - bank-12
     - bank-13
   * - setup WNS placed / after the tree / at global route (ps)
     - +43.8 / +41.8 / -16.9
     - +46.8 / +54.3 / +3.2
   * - hold at global route (ps)
     - +15.0
     - +7.4
   * - hold buffers, tree and global route
     - 4,230 and 2,026
     - 2,204 and about 1,130
   * - overflow before / after repair (gcell edges)
     - 493 / 1,138
     - 0 / 9
   * - detailed route violations (rounds)
     - 60,742 (10)
     - 34,164 (8)
   * - final timing on global routes, WNS / hold (ps)
     - +14.4 / +10.0
     - +43.7 / +6.9

The best trial (M5 closed over 1.08 um of the pin edge instead of 0.54 um)
had 1 gcell edge of overflow and stopped at 30,082 violations. The
extraction again refused the layout for its shorts (RCX-0577), so the
final timing and the views use global routes.

What remains
------------

The detailed router's windows with more nets than tracks are at the
mouths of pairs 2 and 3 and at the corner of the check column, its own
estimate there is 146 to 151% of what it can fill, and 97% of the
violations lie in x = 100 to 200 um, y = 10 to 40 um::

  137 at ( 162.56 40.32 ) - ( 164.25 41.70 ): more nets than tracks
  117 at ( 195.58 40.32 ) - ( 197.30 41.94 ): an obstruction takes the tracks
  112 at ( 116.67 37.44 ) - ( 118.06 38.84 ): more nets than tracks

At placement 1,328 nets cross x = 175 um, about 500 of them the write line
and 580 the read line, against about 1,420 horizontal tracks on M2 and M4.
Each line already crosses once, so per-slice syndromes, the RTL change that
bank-12 suggested, would not take nets out of the band. The band needs
more height (56 um at 48% starting utilization, run bank-09) or a routing
layer above M5, and both change a limit of the specification. A pile of
236 SRAM hold buffers in one 10 x 5 um bin under pair 3 is the other local
knot.

The first sign-off of this layout found five n-wells without a tap between
the two keep-outs, since no filler went under them; fillers now fill the
keep-outs (the final stage of commit b88d29b), and the layout was written
again with them for the sign-off run signoff-02.
