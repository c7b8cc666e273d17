top-17 to top-21: a top route without violations
================================================

Runs top-13 to top-16 placed the top's route markers at the middle
region's two edges, beside the near banks' pins, below y = 60 um, and
showed that a wider middle region alone does not clear them. These runs
follow the nets that the markers name. Each ran from the floorplan to the
detailed route on the flow of commit ce1c7eb, with the bank views of the
same commit, in about 5 minutes on 6 to 8 threads. The global route counts
70% of the tracks in all of them (``route_adjustment`` 0.3), since top-15
showed that the detailed route fills no more at those edges.

What the markers named
----------------------

* The request entries. Each request pin feeds all six entries, so the
  port-register query put their 3,444 flops (1,254 um2 of the band's
  1,688) into the south port band, which is 10 um tall and therefore
  stretched under the near banks. Their nets crowded the corner where the
  band meets each near bank.
* The fill registers. Each side's 512 fill registers drive the same bit of
  the near and the far bank, whose pins share a height and spread over the
  whole 125 um edge. The placer gathered them beside the request queue,
  all between y = 10 and 50 um, so every fill net turned north at the
  edge.
* Repair buffers of the far banks' nets. A far bank's nets cross the near
  bank, where no cell can stand, for about 240 um. Repair split them at
  the 150 um bound, and legalizing put those buffers at the middle
  region's edge in whatever rows were free, up to 20 um from their pins'
  height (for example ``u_bank1/fill_data[66]``: its driver at y = 38 um,
  its far branch's first buffer at y = 19 um). Chains of such buffers
  zig-zagged along the edge.
* The register file's pins. In top-12 621 of the markers sat on the
  register file's pin edge, where its 210 signal pins, 24 nm squares, face
  cells at 60 to 100% of the area.

Changes, one run each
---------------------

* top-17: middle region 179.71 um (as top-14), and a port that feeds more
  than one register keeps only its buffers in the band, so the request
  entries are placed freely.
* top-18: top-17, and each fill register with its output inverter starts
  at its near bank's pin, beside the edge, and holds that place through
  global placement.
* top-19: top-18, and each far-bank net other than the clock and the scan
  nets gets one BUFx12f at the edge, at its pin's height, with the wire
  beyond it left whole and untouched by repair (2,112 buffers). A first
  try also put these buffers behind the scan pins' corner buffers, which
  made the scan paths 329 ps short after the tree; the scan pins are now
  left out.
* top-20: top-19 with the middle region at the frozen 128.30 um, and the
  two tag rows a halo apart, since the last markers of top-19 were at the
  corners where the rows abutted. A wider keep-out beside the register
  file's pins (2.16 um) changed nothing, and with a gap of 1.152 in place
  of 1.104 um the count rose to 148.
* top-21: top-19 with the tag rows 1.152 um apart, at 179.71 um. This is
  the flow of commit 1906ce3.

.. list-table::
   :header-rows: 1

   * - Item
     - top-12
     - top-17
     - top-18
     - top-19
     - top-20
     - top-21
   * - middle region (um)
     - 128.30
     - 179.71
     - 179.71
     - 179.71
     - 128.30
     - 179.71
   * - placed setup WNS (ps)
     - +37.7
     - -20.7
     - +44.2
     - +81.9
     - +105.0
     - +149.8
   * - after the tree, setup / hold (ps)
     - +21.1 / +14.6
     - +54.1 / +14.8
     - +36.8 / +14.9
     - +38.9 / +15.0
     - +10.0 / +14.7
     - +28.1 / +15.0
   * - global route overflow after repair, at 70% of the tracks
     - 
     - 5,295
     - 6,949
     - 2,518
     - 3,631
     - 2,820
   * - global route setup / hold (ps)
     - -202.8 / +13.2
     - +10.6 / +15.1
     - +1.6 / +15.0
     - +28.4 / +15.0
     - +7.8 / +15.2
     - +17.9 / +15.2
   * - detailed route, first pass / at the end
     - 308,139 / 535,708
     - 166,683 / 295,214
     - 175,084 / 325,853
     - 4,552 / 9
     - 3,926 / 88
     - 4,221 / 0

The first two changes took the global route's overflow down but left the
detailed route stopping after its first pass. The edge buffers removed the
knot: the first pass fell from 175,084 to 4,552 and the router closed but
for 9 markers, all on M4 where the upper and lower tag rows abutted. At the
frozen width the last markers stay on the register file's pin edge
(x = 529.5 um, y = 29 to 58 um), so the middle region keeps the width of
top-14. top-21 routes without violations, and its extracted timing at the
end of the flow is +61.8 ps of setup and +6.2 ps of hold.

The wider middle region makes the die 1,118.556 x 149.580 um (7.5:1), 51.4
um longer than the outline recorded at RTL freeze. The banks' outline and
the 53% rule that sets it are unchanged. The global route still reports
2,820 tracks of overflow against 70% of the tracks, almost all in the
centre of the middle region, over the tag rows and beside the register
file, and the detailed route closes there.
