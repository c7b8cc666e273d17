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

The top's run gave no verdict. The machine it ran on was shut down while
its ``drc`` check was at window 296 of 321, before ``mutants`` had started,
and its report went with the machine. The results below are those that the
run had printed by then. Run signoff-03 repeats it on a rebuilt layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - design, bench, coverage, equivalence, RTL comparison, macros, grid,
       power, corners, constraints, exceptions
     - pass
   * - crossings
     - pass, 5 of 5
   * - gate-level runs
     - 0 of 20 (fail): an RTL assertion fired in the first cycle, before
       reset. Commit 9bb350c arms the assertions after the first reset, and
       a run of that check alone then passed 20 of 20 on the same netlist
   * - placement
     - fail: 35 scan-pin pocket buffers outside their fences after repair;
       commit 1c1065f drops the fences in the final stage
   * - setup, hold
     - setup -272.3 ps at SS and -41.6 ps at TT on 64 endpoints at SS,
       request data into the request entries (fail); hold met
   * - clock tree
     - slew 161.5 ps at TT on 1,458 register clock pins of the request
       entries' gated branches (limit 60 ps, fail); port skew passes
   * - electrical
     - 4,509 pins over the slew limit at SS, 1.44 ns worst, on nets that
       bank pins drive across a near bank; 3 over the capacitance limit
   * - IR drop
     - VDD 8.10%, VSS 4.58% (limit 2.0%, fail); the top's own cells 3.90%
       and 2.44%
   * - routing
     - router markers on 43 of 47 rule items (fail)
   * - lvs
     - 170 shorts, and 20 n-wells without a tap inside the banks, whose GDS
       predates the fillers under the bank keep-outs (fail)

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
     - not run: it reads the top's report, which was lost

The check counts the SRAM clock pins with the registers. At SS the
extremes are an SRAM of ``u_bank0`` at 410.5 ps and a write-buffer flop of
``u_bank2`` at 577.8 ps, so most of the 167.3 ps is the bank's deliberate
advance of its SRAM clock (100 ps, run bank-13), which gives the SRAM
inputs part of their 50 ps of hold. At FF the extremes are a tag macro of
the top at 288.9 ps and a bank flop at 374.8 ps (85.9 ps).
