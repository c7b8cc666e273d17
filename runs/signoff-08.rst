signoff-08: the release run of 1.0
==================================

``make THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record signoff`` ran on a
fresh clone of commit d04c6f9 with an empty build folder, on this machine.
It built both levels from the RTL to GDS, applied the kit-update ECO,
wrote the hand-off, ran the sign-off command on the four configurations
(each level's pre-ECO and ECO runs side by side) and then the project's
own checks. It took 71 minutes: 8 for the layouts, the ECOs and the
hand-off, 14 for the banks' sign-off, 36 for the tops' and 13 for the own
checks. The make exited with 0. Commit d04c6f9 is tagged ``v1.0``.

The layouts are the trial runs': the final DEFs of the bank and its ECO
equal those of bank-32 and its ECO, and the top's and the top ECO's equal
those of top-44 and its ECO (same MD5). The GDS files differ in their
bytes; what differs in them was not looked at.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Open
   * - ``llc_bank``
     - SIGNOFF PASS, 28 checks pass
     - none
   * - ``llc_bank-eco``
     - SIGNOFF PASS, 29 checks pass
     - none
   * - ``llc_slice``
     - SIGNOFF OPEN, 27 checks pass
     - electrical (97 lane ends over 0.32 ns at SS, 0.367 ns), ir (7.22%
       VDD and 4.55% VSS at the banks' solver nodes), both ``tool:`` rows
   * - ``llc_slice-eco``
     - SIGNOFF OPEN, 28 checks pass
     - electrical (108 lane ends, 0.395 ns), ir (7.22% VDD and 4.56% VSS at
       the banks' solver nodes), both ``tool:`` rows

Figures of the runs::

    llc_bank      setup +42.8 ps, hold +7.7 ps, power 83.16 mW, IR 0.31% / 0.31%
    llc_bank-eco  setup +41.8 ps, hold +8.1 ps, power 83.23 mW, IR 0.32%
    llc_slice     setup +27.0 ps, hold +12.4 ps, power 402.58 mW, cell area 7,356 um2
    llc_slice-eco setup +13.6 ps, hold +15.5 ps, power 403.17 mW

The top's worst setup at SS is the port budget of the scan inputs into
the banks in both runs. The own checks all passed::

    flat: func SS clk skew 68.7 ps over 27547 registers (pre-ECO; 74.1 TT, 78.9 FF)
    flat: func SS clk skew 73.6 ps over 27547 registers (ECO; 78.1 TT, 82.5 FF)
    scan: every chain shifts, 27534 flops (pre-ECO and ECO)
    ir: VDD 2.20% (bank 0.31% + top 1.89%), limit 3%
    lanes: 2130 lane ends of 2130 lanes, worst 213.2 ps at u_bank0_fill_data_156_channel/A, 0 over 320 ps
    slvt: bank 0.8%, top 3.0% (ECO 2.9%); banned: 0 at both ECO levels; macros: all in place

Comparison with the README
--------------------------

Every figure of the README's table at d04c6f9 was compared with this run's
reports and log, and every one of them matched. The README had taken them
from the trial runs of bank-32 (signoff-07), top-44 and its ECO. The ECO
row of the IR drop says "as pre-ECO", and the run reads 7.22% and 4.56%
where the pre-ECO run reads 7.22% and 4.55%.

Excerpts: ``signoff/excerpts/*_signoff-08.txt`` (written by
``scripts/signoff_excerpt.py`` from each run's report) and
``signoff/excerpts/own_checks_signoff-08.txt``.

After the release
-----------------

The bench run ``write_buffer`` (run record mutants-01) came after d04c6f9.
On commit f8ad3dd, with the release run's layouts, the sign-off's bench,
coverage, gate-level and mutant checks were run alone (``--only
bench,coverage,gatesim,mutants``) and passed at both levels: bench 14 and
15 runs, gate-level 22 and 22, coverage 99.0% / 98.2% (bank) and 99.1% /
97.8% (top), mutants bank 28 of 30 and 18 of 20, top 29 of 30 and 18 of 20
(27 of 30 by the design's own bench). No whole sign-off run was made on
that commit.
