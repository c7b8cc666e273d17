Pre-ECO closure and the kit-update ECO
======================================

The pre-ECO closure is the bank of run bank-32 and the top of run top-44
(commit a882232, which differs from top-42 only in the top's SRAM clock
mouths, their advance and the top's repair margin; run record top-43). The
kit-update ECO runs on those two databases (``make eco-bank eco-top``, 4
threads). The bank and its ECO went through the sign-off in signoff-07,
the top of top-44 and its ECO in trial runs of their own, and every level
again in the release run signoff-08 (``runs/signoff-08.rst``).

Pre-ECO databases
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Detailed route
     - Flow's extraction, SS
     - Sign-off
   * - ``llc_bank``
     - ``build/bank/final.odb`` (bank-32)
     - 0 violations; the repair on the routes added or resized 1,549
       cells and its second look 2
     - setup +45.5 ps, hold +15.4 ps, no slew miss
     - SIGNOFF PASS
   * - ``llc_slice``
     - ``build/top/final.odb`` (top-44)
     - 0 violations; global route overflow 1,264 tracks before it
     - setup +71.2 ps, hold +9.5 ps
     - open on two ``tool:`` rows (lane slew, bank node IR drop)

Figures of every target are in the README's table. The own checks on
this layout: flat timing of top-44 with the bank of bank-32 meets setup
and hold at SS, TT and FF (+35.7 ps and +7.3 ps at worst) and the skew,
68.7 ps at SS, 74.1 ps at TT and 78.9 ps at FF. The IR-drop sum gives
2.20% on VDD and 1.31% on VSS (top 1.89% and 0.99%), and the lanes' slew
on the flow's extraction is 213.2 ps at worst.

The kit update
--------------

``make kit`` writes the run-time copy of the kit (see *Kit update*): 96
cells removed from each corner's Liberty, the flow's layer RC and the
extraction rules with 8% more capacitance on M1 to M7. The pre-ECO
netlists held these banned cells:

.. list-table::
   :header-rows: 1

   * - Level
     - Banned cells
   * - ``llc_bank``
     - none (the flow never maps xp33 drives, and the bank has no SLVT XOR)
   * - ``llc_slice``
     - 13 in top-44: 11 XOR2x2_ASAP7_75t_SL and 2 XNOR2x2_ASAP7_75t_SL
       (top-42 held 1, top-41 3); the repair to 60 ps of setup raised the
       top's SLVT share from 0.9% (top-43) to 3.0%

Extracted capacitance of some nets of the top of top-42, whose lanes
top-44 keeps, by the flow's extraction with the installed rules and with
the kit's:

.. list-table::
   :header-rows: 1

   * - Net
     - Before (fF)
     - After (fF)
   * - ``u_bank0_rd_data_478_far``
     - 41.03
     - 44.32
   * - ``u_bank3_fill_data_49_far``
     - 41.81
     - 45.16
   * - ``net1``
     - 1.429
     - 1.544

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Change
     - Setup / hold at SS, hold at FF (flow's extraction, kit rules)
     - Route
   * - ``llc_bank``
     - no swap; one BUFx4 splits the 86 um net of an AO32x2 whose slew
       the update put over the limit
     - +43.9 / +42.1 ps, +15.9 ps, unchanged by the ECO
     - 2 nets routed again, 0 violations
   * - ``llc_slice``
     - the 13 SLVT XOR and XNOR cells swapped to their LVT twins; no
       repair needed
     - +66.9 / +20.0 ps, +12.2 ps
     - 38 nets routed again, 0 violations

The tag check cone (paths into ``u_tag_check``) has 147.3 ps of setup
slack at SS on the pre-ECO layout with the installed kit (flow's
extraction), 130.4 ps with the kit update before the swaps and 132.9 ps
after the ECO (the ECO's extraction with the kit's rules). The SLVT share
is 0.8% in the bank and 2.9% in the top after the ECO. No banned cell is
left at either level, and every macro keeps its place and orientation
(``make check-banned``, ``make check-macros``).

Flat timing of the ECO'd levels meets setup and hold at every corner
(+23.2 ps and +8.1 ps at worst) with a skew of 73.6 ps at SS, 78.1 ps at
TT and 82.5 ps at FF, and every scan chain of both ECO'd levels shifts.

What was not run
----------------

The capacitance table above was read on top-42 and not again on top-44.
