signoff-02: whole sign-off of bank-13 and top-09, and the own checks
=====================================================================

The sign-off command ran whole, in both modes at the slow, typical and fast
corners, first on the bank and then on the top, each with ``--record``. The
bank ran on the final layout of bank-13 written again with fillers under
its keep-outs (the final stage of commit b88d29b), 50 minutes on 4 cores;
the top ran on top-09 with patience 3 on 6 cores. The top's GDS holds the
bank's GDS from before that refill. The own checks then ran on the layouts
and parasitics that these runs wrote.

Bank
----

``SIGNOFF FAIL``: 21 checks pass and five fail, all of them effects of the
unfinished detailed route.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - bench, gate-level runs on both netlists, coverage
     - pass: 57.61 GB/s, 8 cycles; 20 of 20; 98.9% of lines, 98.1% of branches
   * - mutants
     - pass: 26 of 30, control 16 of 20 (20 of 30 in signoff-01)
   * - equivalence, RTL comparison, structure, crossings, clocks, constraints
     - pass
   * - setup
     - +39.5 ps at SS, +113.5 at TT, +153.9 at FF
   * - hold
     - -12.9 ps at FF on 179 SRAM ``wd_in`` pins (fail); +13.3 at SS
   * - clock tree
     - 56.7 ps of skew, 347 ps of latency at SS, 51.2 ps of slew
   * - IR drop
     - 0.49% (limit 1.0%)
   * - power
     - 83.8 mW, of which 80.6 mW the macros at the specification's figures
   * - routing, drc
     - 36,381 router markers, 3,576 deck markers (fail)
   * - lvs
     - 256 shorts (fail); the five n-wells without a tap of the first run
       of this layout are gone
   * - electrical
     - 68 pins over the slew limit at SS (fail)

The hold miss is on the pairs' write registers into the SRAM inputs, which
need 50 ps of hold. The flow's timing on global routes gave +6.9 ps there,
so the detailed route's detours cost about 20 ps.

Top
---

TOP_SUMMARY

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, top with four banks
     - pass: 32 chains, 27,538 flops; top chains of 791 and 792 flops and
       one of 42 on ``ras_clk``, bank chains of 936 to 941
   * - scan shift, bank
     - pass: 5 chains, 4,697 flops
   * - SLVT share
     - pass: bank 11.6%, top 10.0% (limit 28%)
   * - starting utilization of the bank
     - pass: 52.9%
   * - four-state reset
     - pass, on the RTL (CI)
   * - flat timing
     - fail: skew 167.3 ps at SS and 109.2 ps at TT over 27,551 registers
       (limit 100 ps), setup -276.5 ps at SS, hold -12.9 ps at FF, and 3,379
       drivers that the sign-off extraction of the unfinished routes left
       without parasitics
   * - IR-drop sum
     - IR_SUM_RESULT

The check counts the SRAM clock pins with the registers. At SS the
extremes are an SRAM of ``u_bank0`` at 410.5 ps and a write-buffer flop of
``u_bank2`` at 577.8 ps, so most of the 167.3 ps is the bank's deliberate
advance of its SRAM clock (100 ps, run bank-13), which gives the SRAM
inputs part of their 50 ps of hold. At FF the extremes are a tag macro of
the top at 288.9 ps and a bank flop at 374.8 ps (85.9 ps).
