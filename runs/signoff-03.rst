signoff-03: whole sign-off of bank-15 and top-12 from an empty build folder
============================================================================

Commit 50bc2c5 was built from an empty build folder on a new machine with
the sub-targets of ``make signoff``, in order: ``make handoff THREADS=8``
(both levels from RTL to GDS, views and the hand-off folder, 7 minutes),
``make signoff-bank SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` (11 minutes),
``make signoff-top SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` (52
minutes, patience 3) and ``make own-checks``. The sign-off command ran
whole at both levels, in both modes at the slow, typical and fast corners.
The layouts are those of runs bank-15 and top-12, whose detailed routes do
not close, so routing, DRC and LVS fail at both levels and the electrical
and timing figures are read on unfinished routes.

Bank
----

``SIGNOFF OPEN``: 22 checks pass, and the five that fail are all on the
pending list.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - bench, gate-level runs, coverage
     - pass: 57.61 GB/s, 8 cycles; 20 of 20; 99.0% of lines, 98.2% of
       branches
   * - mutants
     - pass: 26 of 30, control 16 of 20
   * - equivalence, RTL comparison, structure, crossings, clocks,
       constraints, grid, macros, placement
     - pass
   * - setup
     - +2.4 ps at SS, +99.1 at TT, +142.8 at FF
   * - hold
     - -2.3 ps at FF on 4 of 10,658 endpoints, the SRAM ``wd_in`` pins of
       pair 0 from its write registers (open); +24.0 at SS, +12.9 at TT
   * - clock tree
     - 78.8 ps of skew over all clock pins, 47.7 ps of slew at TT, port
       skew 17.6 ps
   * - IR drop
     - VSS 0.51%, VDD 0.33% (limit 1.0%)
   * - power
     - 83.9 mW, of which 80.6 mW the macros at the specification's figures
   * - routing
     - 36,857 router markers (open)
   * - drc
     - 3,623 deck markers on five rules, most of them M4 spacing in the
       south band (open)
   * - lvs
     - 273 shorts (open)
   * - electrical
     - 88 pins over the slew limit at SS, 0.56 ns worst; the scan-output
       port buffer item of bank-14's run now passes (open)

Against bank-13 in signoff-02, hold went from -12.9 ps on 179 endpoints to
-2.3 ps on 4, and setup from +39.5 ps to +2.4 ps. Both are read on routes
with about 34,000 violations. Run bank-14, the same flow without the
scan-output buffers, gave +33.4 ps and +0.02 ps in a whole run of its own,
so most of that spread comes from the unfinished route and not from a
change in the design.

Top
---

``SIGNOFF FAIL``: 20 checks pass. ``placement`` and ``clocks`` fail only
because their pending rows from signoff-02 no longer match a miss, so both
rows are gone from the list, and the top is then open on routing, drc,
lvs, slack, electrical, ir and levels.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - bench, gate-level runs, coverage, goals
     - pass: 57.61 GB/s, 8 cycles; 20 of 20 on the synthesized and the final
       netlist (0 of 20 in signoff-02); 99.1% of lines, 97.8% of branches
   * - mutants
     - pass: 27 of 30, control 16 of 20
   * - equivalence, RTL comparison, structure, crossings (5 of 5), grid,
       macros, constraints, exceptions
     - pass
   * - placement
     - pass; the final stage now drops the fences that 35 pocket buffers
       stood outside of in signoff-02 (commit 1c1065f)
   * - clock tree
     - pass: slew 36.8 ps at TT (161.5 ps on 1,458 pins in signoff-02),
       skew 33.9 ps, port skew 20.9 ps
   * - setup
     - -174.3 ps at SS on 28 endpoints, ``fill_data_west`` registers to
       the far bank ``u_bank0`` across ``u_bank1``, and the minimum period
       of ``u_bank0/clk`` 17.7 ps short in the bank view (open); +100.7 ps
       at TT and +193.0 ps at FF
   * - hold
     - pass: +35.1 ps at SS, +22.8 at TT, +11.6 at FF
   * - electrical
     - 3,436 pins over the slew limit at SS, 1.11 ns worst at
       ``u_bank0/fill_data[29]``; 6 register outputs of the request entries
       over the capacitance limit, 56.4 fF against 46.1 fF (open)
   * - IR drop
     - VDD 6.69%, VSS 4.45% (limit 2.0%, open)
   * - power
     - 404.9 mW, of which 391.4 mW the macros and banks
   * - routing
     - 100,902 router markers on 40 of 44 rule items (open)
   * - drc
     - 51,091 deck markers on ten rules, 29,456 of them V6 spacing (open)
   * - lvs
     - 200 shorts (open); the 20 n-wells of signoff-02 are gone, since the
       banks' GDS now has its fillers
   * - levels
     - open while the bank's own run is open

The IR analysis draws each bank's 84 mW at one node at the bank's centre
(``u_bank0 VDD M1 114.996 74.286`` in ``ir/VDD.voltage.csv``), and those
four nodes are the worst: 6.37 to 6.69% on VDD. The register file's node
follows at 4.88%, and the top's own cells reach 2.76% on VDD and 2.49% on
VSS next to it. In signoff-02, with the M9 straps at 10 um, the top's own
cells had reached 3.90% on VDD and 2.44% on VSS.

Own checks
----------

``make own-checks`` ran after both sign-off runs, on their layouts and
parasitics (9 minutes).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, top with four banks
     - pass: 32 chains, 27,538 flops; top chains of 791 and 792 flops and
       one of 42 on ``ras_clk``, bank chains of 936 to 941
   * - scan shift, bank
     - pass: 5 chains, 4,697 flops
   * - four-state reset
     - pass: 2,496 samples over 572 cycles, ``req_link_ready`` 258 cycles
       after the core reset ends
   * - SLVT share
     - pass: bank 10.2%, top 11.0% (limit 28%)
   * - starting utilization of the bank
     - pass: 52.9%
   * - flat timing
     - fail: skew 209.5 ps at SS, 137.6 ps at TT and 106.3 ps at FF over
       27,551 registers and SRAM clock pins (limit 100 ps), setup -173.3 ps
       at SS, hold -2.3 ps at FF, and 3,419 drivers that the sign-off
       extraction of the unfinished routes left without parasitics
   * - IR-drop sum
     - fail: VDD 7.02% (bank 0.33% + top 6.69%), VSS 4.96% (bank 0.51% +
       top 4.45%), limit 3%

At SS the skew runs from an SRAM of ``u_bank3`` at 398.4 ps to a
write-buffer flop of ``u_bank1`` at 607.9 ps. The bank clocks its SRAMs
100 ps ahead of its registers on purpose (run bank-13), which gives the
SRAM inputs part of their 50 ps of hold, so most of the figure is that
advance. The rest is the skew among a bank's registers (78.8 ps in the
bank's run) and the difference between the trunks to ``u_bank1`` and
``u_bank3``.

What the run did not cover
--------------------------

Both levels were signed off on routes that do not close, so the extraction,
timing, slews and IR drop are those of unfinished wiring. The lock was
compared (``lock`` passes at both levels). The ECO stage for the bank's
last hold misses was not written, since an incremental route on a layout
with 34,000 violations would not show what the ECO itself changes.
