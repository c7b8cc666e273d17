top-13 to top-16: the middle region's width and the south port band
====================================================================

In top-12 the detailed route of the top stops at 308,139 violations. We
binned its markers by position (50 x 30 um) and found almost all of them
in the 50 um on each side of the middle region's two edges, the heaviest
below y = 60 um, and few over the near banks:

.. list-table:: top-12 route markers by position (x, y in um)
   :header-rows: 1

   * - y / x
     - 400
     - 450
     - 500
     - 550
     - 600
   * - 120
     - 66
     - 12,797
     - 1,668
     - 24,911
     - 1,538
   * - 90
     - 431
     - 6,963
     - 1,142
     - 7,424
     - 314
   * - 60
     - 2,260
     - 8,039
     - 5,208
     - 5,046
     - 1,904
   * - 30
     - 4,961
     - 36,649
     - 11,111
     - 28,768
     - 5,027
   * - 0
     - 6,994
     - 60,101
     - 9,238
     - 48,733
     - 10,071

A map of cell area in 10 um squares showed the south half of the middle
region at 60 to 100% cell area, against a placement density of 0.65,
because the tag rows take the north half. The top's cells grow from
4,089 um2 in the synthesized netlist to about 7,280 um2 after repair, scan
and the tree, while the outline rule sizes the middle region from the
synthesized area at a density of 0.5. The south port band is also 10 um
tall along the whole die, and its 7,125 cells (1,688 um2: the mesh port
registers with the six request entries) spread from x = 400 to 650 um,
under the near banks. Its request nets crowd the corner where the band
passes under each near bank.

We ran four trials from the floorplan to the detailed route on the flow of
commit b788b87 with the bank views of the same commit, each about 5
minutes on 4 to 8 threads:

* top-13: the south band limited to the middle region and the pin
  overhang, and as tall as its registers need at a density of 0.6
  (144.30 x 18.63 um);
* top-14: ``middle_density`` 0.2, which makes the middle region 179.71 um
  wide (die 1,118.556 x 149.580 um, 7.5:1);
* top-15: top-14 with a global-route capacity adjustment of 0.3 on every
  layer, to see the shortage that the detailed route meets;
* top-16: top-15 with the band of top-13 (195.71 x 13.77 um).

.. list-table::
   :header-rows: 1

   * - Item
     - top-12
     - top-13
     - top-14
     - top-15
     - top-16
   * - placed setup WNS (ps)
     - +37.7
     - -57.9
     - +2.6
     - +2.6
     - -134.5
   * - after the tree, setup / hold (ps)
     - +21.1 / +14.6
     - 
     - +37.7 / +14.9
     - +37.7 / +14.9
     - +7.6 / +14.8
   * - overflow after repair (tracks)
     - 135
     - 1,619
     - 1
     - 36,099
     - 69,693
   * - die above what the detailed route can fill
     - 9.8%
     - 18.5%
     - 5.9%
     - 2.9%
     - 5.9%
   * - global route setup / hold (ps)
     - -202.8 / +13.2
     - -88.6 / +15.1
     - -39.9 / -9.3
     - -88.7 / +3.6
     - -99.2 / +9.4
   * - detailed route, first pass / after mending
     - 308,139 / 535,708
     - not run
     - 218,471 / 390,331
     - 218,731 / 381,392
     - 547,635 / not read

Limiting the band made both widths worse: the band took the middle
region's south rows, so the other cells went under the banks, and the
placed setup fell by 95 to 137 ps. Widening the middle region took the
global route from 135 tracks of overflow to 1 and its setup from -202.8 to
-39.9 ps, and cut the detailed route's first pass by 29%, but the markers
stay at the same two edges, now at y = 15 to 43 um beside the near banks'
pins. With 30% of the tracks held back (top-15) the global route shows the
shortage the detailed route meets: 36,099 tracks, two thirds of it
horizontal, and 21,006 tracks of it in the two 50 um columns that hold
the middle region's edges (x = 450 to 500 and 600 to 650 um), below
y = 30 um.

Every bank pin edge is 125 um tall, and each near bank's edge carries its
own 1,069 pins and the far bank's nets that cross it on M6, while the
logic behind them sits in the south half of the middle region, next to the
mesh pins. About half of the 2,100 nets of each side therefore turn south
within a few um of that edge, where the request band also ends. A wider
middle region alone does not cure this, and none of these settings goes
into the flow. A cure has to spread that turn: the bank-facing selects
and fill drivers placed at their pins' height in wider side columns, so
that one net a bit turns south in place of three, or a bank pin order
that puts the bits the top consumes first at the south end. Both change
the floorplan of the plan, and the first also the outline that RTL freeze
fixed, so they are left to the next change of the top's floorplan.
