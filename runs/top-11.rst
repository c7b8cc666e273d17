top-10 and top-11: clock leaves in the port bands, sizing-only repair on the routes
==================================================================================

Run top-10 rebuilt the top of commit e9c9d55 from an empty build folder,
with the M9 straps at 8 um, on the bank views of bank-14. Placement and the
tree met timing (+26.4 ps and +23.7 ps), but the route stage ended at
-528.5 ps with hold at -323.9 ps, far worse than top-09 on the same flow.
Run top-11 is the set of trials that found the cause, each taken from the
tree to extraction on 4 threads, about 5 minutes a trial.

Clock leaves outside the port bands
-----------------------------------

The worst hold paths in top-10 ended on the request entries of
``u_mesh_rx``, whose capture clock came 370 ps late on the routes::

    u_mesh_rx.g_entry[3].line_q[68] -> u_mesh_rx.g_entry[1].line_q[68]/SI
      clock network delay (propagated)   323.9 launch   696.3 capture
      slack                             -323.9 ps (FF)

The request entries and the response port registers are port registers, so
placement fences them into a 10 um band along the south edge, and the fence
keeps every other cell out. The tree builder therefore put the leaf
buffers of those registers in the nearest free rows, in the middle region,
up to 90 um from their loads::

    clknet_leaf_0__11426_  49 sinks in 20.7 x 7.8 um at (402.4, 2.6),
      driver at (482.4, 12.6), farthest sink 89.9 um
      -> 230.3 ps of slew at u_mesh_rx.g_entry[5].line_q[54]/CLK (TT)

The clusters themselves were compact, so a slew bound or a smaller cluster
would not have helped. The long leaf wires gave 1,761 clock pins more than
60 ps of slew at TT (the sign-off had found 161.5 ps on 1,458 pins of
top-09), and the detours of those wires on the routes made the arrival of
each entry's clock depend on congestion. The clock tree stage now moves
each leaf buffer whose loads all lie in one band to the middle of its
loads and into the band's group (92 leaves south and 2 north, at most
3 um from where they were put). A trial that emptied the groups while the
tree was built instead left 269 overlaps, and legalizing moved 23,560
cells.

Setup repair on the routes
--------------------------

With the clock fixed, the route stage's setup repair was no longer taken
back for its cost in hold, and it added 7,280 buffers on the fill buses
to the far banks. Those buffers can only stand in the middle region, next
to where the band meets it, and the overflow after repair rose to
thousands of tracks there. The first repair on the routes now only sizes
cells and swaps thresholds (``route_setup_sequence``).

Results
-------

The last two columns share one placement (placed +3.0 ps, +57.0 ps after
the tree). The placement of the earlier columns differs, since the bank
views were written again between them.

.. list-table::
   :header-rows: 1

   * - Item
     - top-10
     - leaves moved
     - leaves moved, full repair
     - leaves moved, sizing only
   * - max clock pin slew at TT, estimated (ps)
     - 230.3
     - 33.5
     - 
     - 
   * - route stage setup WNS / TNS (ps)
     - -528.5 / -41,731
     - -31.2 / -129.8
     - -64.2 / -1,884.7
     - -24.8 / -24.8
   * - route stage hold (ps)
     - -323.9
     - +9.3
     - -162.9
     - +10.1
   * - buffers of the setup repair on the routes
     - 0 (taken back)
     - 7,280
     - 6,886
     - 0
   * - overflow after repair (tracks)
     - 89
     - 3,400
     - 5,890
     - 1,208
   * - detailed route violations
     - 544,878
     - 817,323
     - 874,159
     - 543,054
   * - final timing on the routes, WNS / hold (ps)
     - -558.1 / -148.5
     - -66.3 / +8.3
     - -70.8 / -74.8
     - -39.3 / +13.6

Commits f3a8d42 (leaves) and 50bc2c5 (sizing only) keep both changes.

What remains
------------

The detailed route still does not close. Before any repair the global
route already asks for up to 174% of what the router can fill near
(466, 11) um, where the south band meets the middle region, and for 148%
near (589, 22) um. The fill buses to the far banks keep the worst setup
paths: ``fill_data_west`` registers drive both west banks, and the far
bank's branch runs up to 700 um on M6 and M7 (123 fF, 439 ps of wire at
SS on global routes). The slews of the final extraction are on the
unfinished route and are judged by the sign-off run signoff-03.
