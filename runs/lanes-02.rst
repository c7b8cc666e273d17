lanes-02: shields between the far-bank lanes (trial, not yet taken)
====================================================================

The crosstalk checks of release 1.0.1 fail on the far-bank lanes: with
their coupling doubled, 111 lane ends read over 320 ps at SS (374.8 ps),
and 2,009 of 2,122 lanes glitch over 25% of VDD (54.9%) when both
neighbours switch (run signoff-09). The cause is in the lane plan: the
lanes were planned two M6 tracks apart with nothing between them, the
router put about half of them on the track next to another, and even two
tracks apart a lane couples about half of its capacitance to its
neighbours (run record top-46). This trial changes the plan at that
cause: each lane runs between two shields over the near bank.

Every run below rebuilt the top from its floorplan on the release's bank
(the bank's final DEF rebuilt in this session equals that of signoff-09),
with 8 threads, in build folders of their own, and judged the result on
the flow's extraction. None of it is on the release: the trial's commits
are ``08f0406``, ``7830f7d``, ``db77fc0`` and ``75da930`` on top of
``a0da3b1``, and ``runs/lanes-02.patch`` holds them (``git format-patch``
of the four).

The plan
--------

* Lanes and shields alternate on the M6 tracks over each near bank
  (``lane_plan`` in ``flow/top/place.tcl``). The supply stacks from M5 to
  M8 leave a band of tracks every 5 um whose pads no lane can pass
  (0.288 to 0.522 um tall, kept 0.072 um away, the spacing table's step
  for shapes over 0.033 um wide), so lanes and shields alternate on the
  free tracks between the bands, and a run of free tracks starts and ends
  with a lane. Tracks where no M5 supply shape lies under the shield
  (between the edge bands' straps and the bank's pins) take neither.
  From 3.0 um above the core's bottom edge to 3.0 um below its top, the
  plan has 1,110 lane places on each side for 1,065 lanes; the 45 left
  over are spread at an even step.
* Each shield is a VSS or VDD wire of 0.032 um over the near bank's
  width, with a VIA56 down to every M5 supply pin of its net that it
  crosses (``lane_shields``): 1,083 shields a side.
* The global route counts every M6 track (``open_layer``), each lane gets
  a route guide of its own along its track's gcell row
  (``flow/top/lane_guides.tcl``), and the lanes keep to M5 and M6, so
  that over the near bank, where the bank owns M5, a lane cannot leave
  its track. The far banks' clock trunk keeps M6 and M7.
* Lane buffers whose rows lie in the port bands join the bands' groups.
* Tracks between the first lane and the last that hold neither a lane nor
  a shield, beyond the near bank's lower and upper edges or where no
  shield can tie, are closed by routing obstructions a track wide.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Route
     - Lanes
     - Slew at SS, grounded / doubled coupling (flow's extraction)
   * - release (signoff-09's layout)
     - 0 violations
     - coupling to other lanes median 28.2 fF, worst 47 fF (top-46)
     - 0 over 320 ps (213.3 ps) / 111 over (374.8 ps)
   * - shields, M6 adjustment 0.3 beside the banks
     - global route 2,054 tracks over, 1,739 of them on M6 in the gcells where the shields end; detailed route 0 violations
     - 2,107 of 2,130 lanes step from track to track on M7 (over four M7 pieces each)
     - 1,347 over 320 ps (606.5 ps) / not run
   * - every M6 track counted
     - estimate 5 tracks over (1,761 before); global route 11
     - the global route's own guides still step from track to track
     - not run
   * - own guides along each lane's row
     - 0 violations
     - 708 lanes with over four M7 pieces
     - 40 over (571.9 ps) / not run
   * - every other track closed by obstructions
     - 4,865 violations, 3,224 of them shorts on M6 ("more nets than tracks")
     - not judged
     - not run
   * - 45 places spread as slack, obstructions removed
     - 0 violations
     - 702 lanes with over four M7 pieces
     - 31 over (462.1 ps) / 42 over (482.7 ps)
   * - lanes on M5 and M6 (commit 08f0406)
     - global route 70 over, 0 violations
     - 120 lanes with over four M7 pieces; coupling to other lanes median 0.4 fF, 90% under 0.8 fF, worst 22.7 fF; a lane's total median 52.8 fF (38 fF in the release)
     - 0 over (308.9 ps) / 3 over (360.6 ps)
   * - lane buffers in the port bands' groups (7830f7d)
     - global route 60 over, 0 violations
     - 128 lanes with over four M7 pieces
     - 0 over (297.2 ps) / 1 over (320.8 ps)
   * - tracks beyond the bank's lower and upper edges closed (db77fc0)
     - global route 19 over, 0 violations
     - 120 lanes with over four M7 pieces
     - 0 over (296.6 ps) / 1 over (331.9 ps at ``u_bank0_fill_data_234_channel/A``)
   * - tracks that no shield ties to closed as well (75da930)
     - global route 90 over, 0 violations
     - 87 lanes with over four M7 pieces
     - 1 over (320.7 ps) / 5 over (427.8 ps at ``u_bank0_fill_data_207_channel/A``)

The glitch at SS with both neighbours switching, against 25% of VDD
(``scripts/check_lane_noise.py --all``; the model of commit 2fd5404 on
08f0406, of 01725ba on the others):

.. list-table::
   :header-rows: 1

   * - Layout
     - Lanes over 25% of VDD
     - Worst
     - Setup / hold, flow's extraction
   * - release (signoff-09)
     - 2,009 of 2,122
     - 54.9%
     - +72.2 / +7.2 ps
   * - 08f0406
     - 11 of 2,109 (21 coupled to no net, left unjudged by that model)
     - 39.1% at ``u_bank3_fill_data_30_far``
     - +35.8 / +14.5 ps
   * - 7830f7d
     - 4 of 2,077 (53 coupled to no net)
     - 33.3% at ``u_bank3_rd_data_510_far``
     - +17.5 / +18.1 ps
   * - db77fc0
     - 2 of 2,073 (57 coupled to no net)
     - 36.1% at ``u_bank3_fill_data_34_far``
     - +41.8 / +16.2 ps
   * - 75da930
     - 1 of 2,066 (64 coupled to no net)
     - 27.2% at ``u_bank3_cmd_index_0_far``
     - +48.6 / +12.9 ps

On 08f0406 the lanes over the margin lay in the south port band, whose
region admits only its group's cells: legalizing had moved 522 lane
buffers out of the port bands, away from their lanes' rows, and their
lanes ran on the free tracks beside the bank's lower edge, where no
shield is (7830f7d keeps those buffers at their rows). On 7830f7d and
db77fc0 the worst lanes ran on tracks beyond the bank's edges, or in the
strip at its lower edge below its first supply pins, where no shield can
tie; db77fc0 and 75da930 close those tracks. What remains is a handful of
lanes that leave their own track near their ends, in the channel or at
the middle region's edge, where M5 is free, and take a track beside
another lane; which lanes do so changes from run to run (the doubled
slew's worst went from 331.9 to 427.8 ps between the last two). A lane
whose route the plan fixes end to end, rather than guides, would take
that freedom away.

``make check-lane-windows`` with ``LANE_WINDOWS_TOP`` and
``LANE_WINDOWS_BANK`` pointed at the build folder of 75da930 (the checks of
01725ba) passes there: the one lane over the margin,
``u_bank3_cmd_index_0_far``, ends its glitch 314.2 ps before its
receiver's setup requirement at SS with the coupling doubled and begins it
215.0 ps after the hold requirement at FF with the coupling removed, and
no ``scan_en`` lane glitches over the margin.

Each lane now carries its shields' capacitance, about 15 fF more than in
the release, as grounded load, and setup at the top falls by 24 to 55 ps
on the flow's extraction.

Sign-off of the trial
---------------------

``signoff run signoff/llc_slice.toml -j 6`` ran on the layout of commit
08f0406 in its build folder (excerpt
``signoff/excerpts/llc_slice_lanes-02.txt``). That folder held no sign-off
report of the bank, so power and levels could not run and ir stopped
before its analysis; those three say nothing of the trial. Otherwise:

* LVS, grid, routing, macros and the DRC deck's draw of 374 of 1,870
  windows pass. Among the markers of the 16 rules that the sign-off does
  not judge, since stock blocks break them too, V5.M6.AUX.2 rose from
  37,978 (signoff-09) to 53,998: the shields' VIA56 cuts.
* Slack passes at every corner and mode: setup +22.2 ps, hold +17.0 ps
  (the release: +40.6 and +14.6 ps, signoff-09).
* Electrical: one lane end over 0.32 ns, ``u_bank3_fill_data_211_channel/A``
  at 0.321 ns, under the ``tool:`` row (the release: 87 ends, 0.368 ns). A
  lane's coupling now goes mostly to its shields, which the sign-off's
  extraction counts as load to ground, not to a switching net.
* Record fails: the cell area is 7,576.6 um2 against the 7,376 um2 that
  ``designs/llc_slice.json`` records (tolerance 148), from repair on the
  heavier lanes; the record would change with the plan.

The ECO configuration and the flat timing of both netlists were not run
on the trial.

The noise model
---------------

Between shields a lane has one lane neighbour or none, and the noise
check took only lanes with two: on 08f0406 it left 670 lanes out and still
gave its verdict on the rest. The check now fails on any lane that it
cannot model (commit d33c126), takes a lane with one lane neighbour or
none, with the other nets switching as one line built like the lane and
driven from its receiver's end (2fd5404), and gives no glitch to a lane
that the extraction couples to no other net, failing only when no lane
couples at all (01725ba). On the release layout this changes no verdict:
the check fails there on its glitches.

Why not taken yet
-----------------

The trial changes the top's layout, so it needs its own sign-off of all
four configurations and a release run from a clean checkout (about three
hours, signoff-09), which did not fit after the trial in this session.
On the last layout one lane end reads over 320 ps with the coupling as
extracted and five with it doubled, and one lane glitches over the
margin. The lanes' extra load costs setup at the top, and the sign-off's
own extraction, which puts a lane's load at its far end (the ``tool:``
row), will read the heavier lanes slower.
