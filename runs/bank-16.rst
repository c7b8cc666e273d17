bank-16: the bank at 48% and 44% starting utilization, outside the specification's rule
=====================================================================================

The bank's detailed route stops at about 34,000 violations at the plan's
53% starting utilization (bank-15), and bank-13 traced that to the south
band: about 1,330 nets cross x = 175 um against about 1,420 horizontal
tracks on M2 and M4. This trial measures what a taller band buys. The
flow of commit 50bc2c5 ran with only ``core_utilization`` changed, which
keeps the width (the macro row) and makes the core taller, on 4 threads.
The specification fixes the 53% rule, so neither outline is a candidate
layout. The trial only sizes the gap.

.. list-table::
   :header-rows: 1

   * - Item
     - 53% (bank-15)
     - 48%
     - 44%
   * - die (um)
     - 229.39 x 125.28
     - 226.80 x 140.40
     - 224.64 x 155.52
   * - setup WNS placed / after the tree (ps)
     - +46.8 / +54.0
     - +60.1 / +52.5
     - +68.5 / +46.5
   * - overflow after repair (gcell edges)
     - 6
     - 0
     - 0
   * - setup / hold on the global routes (ps)
     - +4.4 / +6.2
     - +11.9 / +12.7
     - +31.6 / +6.3
   * - detailed route violations, after mending
     - 35,225
     - 2,970
     - 2,913

At 48% the router ran 19 rounds in its default time and again 25 with
four times that limit, and both times it levelled off near 3,000
violations. What is left sits at the mouth of pair 3's channel, where its
396 nets turn into the band next to the traffic of the other three pairs,
and at the corner of the check column::

    46 at ( 162.66 54.77 ) - ( 164.08 56.09 ): more nets than tracks
    45 at ( 162.71 53.30 ) - ( 164.15 54.70 ): more nets than tracks
    40 at ( 197.27 50.40 ) - ( 198.21 51.58 ): more nets than tracks

A taller band therefore removes the band-wide shortage (35,225 to about
3,000) but not the knot at pair 3's mouth, and 44% is no better than 48%.
A route without violations needs the band's extra height and a way to
spread the nets at the mouths, such as a wider channel at pair 3 or the
read select of each pair moved further south. Both the outline and the
channel width follow from limits of the specification.
