signoff-10: the release run of 1.0.2
====================================

``make THREADS=8 SIGNOFF_JOBS=6 signoff`` ran on a fresh clone of commit
be91ffa with an empty build folder. It built both levels from the RTL to
GDS, applied the kit-update ECO, wrote the hand-off, ran the sign-off
command (1.6d) on the four configurations and then the project's own
checks. It took 108 minutes: 13 for the layouts, the ECOs and the hand-off,
18 for the banks' sign-off, 49 for the tops' (the DRC check alone 46) and
28 for the own checks. The make exited with 2, from the own checks that
stay open (below). Commit be91ffa is tagged ``v1.0.2``.

A first attempt on commit bf0c842 was stopped during the tops' sign-off:
both bank configurations failed gatesim, because the bench took the record
that the RAS port presents from random flop values in the first three
``ras_clk`` edges of the power-on reset as a real one (``unexpected error
record 82013193`` in all 22 runs). Commit be91ffa makes the bench judge the
port only after both resets have been released once, and allows ``lost``
on the first record after a RAS reset, which the interface allows; the
top's bench and gatesim then passed 15 of 15 and 22 of 22 (``--only``).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Open
   * - ``llc_bank``
     - SIGNOFF PASS, 28 checks pass
     - none
   * - ``llc_bank-eco``
     - SIGNOFF PASS, 29 checks pass (outputs held to 20 fF)
     - none
   * - ``llc_slice``
     - SIGNOFF OPEN, 27 checks pass
     - electrical (101 lane ends over 0.32 ns at SS, 0.362 ns), ir (7.22%
       VDD and 4.55% VSS at the banks' solver nodes), both ``tool:`` rows
   * - ``llc_slice-eco``
     - SIGNOFF OPEN, 28 checks pass
     - electrical (109 lane ends, 0.390 ns), ir (7.22% VDD and 4.56% VSS
       at the banks' solver nodes), both ``tool:`` rows

The clone has no copy of the specification's lock outside the project, so
the ``lock`` check had nothing to compare (N/A) in all four runs. The
locked limits stand in ``signoff/`` and are read by every run. The
``record`` check passed in all four, against the figures that run top-48
wrote for the top.

Figures of the runs::

    llc_bank      setup +59.7 ps, hold +7.7 ps, power 83.15 mW, 15,135 cells synthesized (as signoff-09: same layout)
    llc_bank-eco  setup +56.9 ps, hold +9.5 ps, power 83.22 mW, 3 cells added
    llc_slice     setup +57.5 ps, hold +11.3 ps, power 402.36 mW, 24,033 cells synthesized
    llc_slice-eco setup +45.9 ps, hold +14.0 ps, power 402.96 mW, 5 banned cells swapped
    coverage      top lines 99.2%, branches 97.5%
    mutants       bank 28 of 30 and 18 of 20 (survivors 14, 17, 91, 99); top 28 of 30 and 18 of 20 (15, 19, 93, 98)
    drc           bank 63 of 315 windows, top 374 of 1,870, no marker in any of the four runs

Own checks (``signoff/excerpts/own_checks_signoff-10.txt``)::

    flat: func SS clk skew 63.1 ps (TT 66.9, FF 72.7); setup +69.0 ps, hold +16.4 ps at SS
    flat, ECO: skew 68.5 / 70.2 / 75.8 ps; every mode and corner met
    crosstalk: coupling doubled at SS +95.5 ps (ECO +68.9), removed at FF hold +7.7 ps (ECO +9.5), met
    scan: every chain shifts, 27,549 flops (pre-ECO and ECO)
    xreset: 2605 samples, 0 rules missed
    ir: VDD 2.06% (bank 0.29% + top 1.77%), VSS 1.44%, limit 3%
    lanes: 2130 lane ends, worst 243.5 ps, 0 over 320 ps
    llc_slice_lane_slew  ... worst 380.0 ps at u_bank0_fill_data_259_channel/A, 117 over 320 ps
    llc_slice_lane_noise  worst glitch 346.6 mV (55.0% of VDD, 133 ps wide) ... (ECO 349.7 mV, 55.5%)
    llc_slice_lane_windows  ... hold at FF: 4 glitches reach the capture window, worst -143.2 ps at u_bank3_rst_n_far
    slvt: bank 1.2%, top 1.6% (ECO 1.6%); banned: 0 at both ECO levels; macros: all in place

``check-lanes-xtalk``, ``check-lane-noise`` (pre-ECO and ECO) and
``check-lane-windows`` failed, as listed in ``signoff/pending``. Every other
own check passed. The windows check had passed for every functional lane on
the layout of release 1.0.1 (run record lanes-01); on this layout the
``rst_n`` lanes of banks 0 and 3 lie beside lanes that switch at the edge,
and their glitch reaches the bank's hold window at FF. The ECO's log gives
the tag check cone 79.0 ps before and after the ECO (148.0 and 149.0 ps on
top-45).

Not produced by ``make signoff`` and not compared: the ``--seed 2`` mutant
draw of the top, run separately on this RTL (30 of 30 and 19 of 20,
survivor 94, the former 95, whose proof holds), and ``make prove-mutants``,
run separately on this RTL (every listed case equivalent).

Excerpts: ``signoff/excerpts/*_signoff-10.txt`` (written by
``scripts/signoff_excerpt.py`` from each run's report) and
``signoff/excerpts/own_checks_signoff-10.txt``.
