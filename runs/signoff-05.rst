signoff-04 and signoff-05: the top's first clean route
=======================================================

The build folder of this machine started empty, so ``make handoff`` first
rebuilt both levels from commit b788b87 (bank-15 and top-12 again, the same
figures as before). Runs top-13 to top-21 then changed the top's floorplan
until its detailed route closed. The sign-off command ran whole on the top
of top-21 (signoff-04, commit 1906ce3, ``make signoff-top``, on
6 cores, 50 minutes, patience 3), then on the bank (signoff-05, commit 4d28b00, with the
bench cases of that commit, 18 minutes on 8 cores) and on the top of
top-24 (signoff-05, commit 2dacbfd with the bench of 4d28b00, 43 minutes
on 8 cores), and the project's own checks ran after both.

Bank
----

``SIGNOFF OPEN``, 22 checks pass, open on routing, drc, lvs, slack and
electrical, all on the pending list. The layout is bank-15, rebuilt, and
every figure equals signoff-03: 36,857 router markers, 3,623 deck markers,
273 shorts, hold -2.3 ps at FF on 4 SRAM inputs (setup +2.4 ps), 88 pins
over the slew limit at SS, IR drop 0.51%, power 83.87 mW. The bench cases
added for the surviving mutants raised control to 17 of 20 (16 before);
all stays at 26 of 30. Coverage is 98.99% of lines and 98.25% of branches.

Top
---

signoff-04, on top-21, failed routing and lvs only on their pending rows,
which no longer matched a miss, and levels because the bank's own run on
this build had not been made. It found 12,134 V6 spacing faults in the via
stacks from M8 to the M5 straps, which the grid's 78 nm cut pitch removes
(run top-22). That change moved the placement, and the register file's
write address came out at -3.5 ps of hold in the flow's own extraction,
so the repair on the routes now keeps 25 ps of hold margin (run top-24).

signoff-05, on top-24: ``SIGNOFF FAIL`` with 22 checks passing. routing
and lvs fail only on the two stale pending rows, which are now removed,
and the top is then open on ir, drc, slack, electrical and levels.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-03 (top-12)
     - signoff-05 (top-24)
   * - routing
     - 100,902 router markers
     - pass
   * - lvs
     - 200 shorts
     - pass
   * - drc
     - 51,091 markers, 29,456 of them V6 spacing
     - 2,925 markers on five rules, every one inside a bank's own layout
   * - setup, worst over modes and corners
     - -174.3 ps at SS
     - +11.8 ps at SS; the bank view's minimum period of ``u_bank0/clk``
       is still 17.7 ps short
   * - hold, worst
     - +11.6 ps at FF
     - +6.7 ps at FF
   * - slew over the limit at SS
     - 3,436 pins, 1.11 ns worst
     - 1,242 pins, 0.68 ns worst, all on the far banks' nets
   * - IR drop, VDD / VSS (limit 2%)
     - 6.69% / 4.45%
     - 6.78% / 4.97%, at the node of ``u_bank3``
   * - mutants, all / control
     - 27 of 30 / 16 of 20
     - 29 of 30 / 17 of 20
   * - bench, gate-level runs, coverage, clocks, power
     - pass
     - pass: 57.61 GB/s, 8 cycles; 20 of 20; 99.15% of lines and 97.81% of
       branches; 404.4 mW

Every slew miss is on a far bank's net. Each crosses the near bank for
about 240 um of M6 with no place for a cell, at 23 to 64 fF and about
3 kohm in the sign-off extraction. The banks' BUFx2 read outputs give up to
0.68 ns at the edge buffers, and the edge BUFx12f up to 0.52 ns at the far
banks' fill pins (0.19 ns on a net of 31 fF). A stronger output in the bank
mends only the read side.

The drop analysis draws each bank's 83.87 mW at one node at its centre,
and those nodes are the worst points. In signoff-04 the banks drew nothing,
because the bank's own run on this build did not exist yet, and the top
then reached 4.41% on VDD and 3.49% on VSS at the register file.

Own checks
----------

``make own-checks`` ran after both sign-off runs, on their layouts and
parasitics (about 14 minutes, beside the CI run).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, top with four banks
     - pass: 32 chains, 27,538 flops
   * - scan shift, bank
     - pass: 5 chains, 4,697 flops
   * - four-state reset
     - pass: 2,496 samples over 572 cycles
   * - SLVT share
     - pass: bank 10.2%, top 1.2% (11.0% in signoff-03; limit 28%)
   * - starting utilization of the bank
     - pass: 52.9%
   * - flat timing
     - fail: skew 215.3 ps at SS, 148.4 ps at TT and 108.8 ps at FF (limit
       100 ps), hold -2.3 ps at FF on the bank's SRAM inputs, and 3,439
       drivers that the banks' extraction of their unfinished routes left
       without parasitics; setup +51.1 ps at SS (-173.3 ps in signoff-03)
   * - IR-drop sum
     - fail: VDD 7.12% (bank 0.33% + top 6.78%), VSS 5.47% (bank 0.51% +
       top 4.97%), limit 3%

What the runs did not cover
---------------------------

The bank's route still does not close, so the bank's own figures, its
timing views and its part of the top's extraction rest on unfinished
wiring. The lock was compared at both levels (``lock`` passes). The top's
drop analysis takes each bank as one node, and the top's DRC ran on 336 of
the die's 1,680 windows, as the command draws them. The ECO stage for the
last hold misses was not written: the top has none, and the bank's wait
for a route without violations.
