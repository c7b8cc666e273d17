drc-03: DRC draws on the top of release 1.0.2
=============================================

Release 1.0.2 laid the top out again (run top-48), so the draws of run
records drc-01 and drc-02 describe a layout that is no longer handed off.
The release run signoff-10 drew 374 of the top's 1,870 windows in each
configuration, with no marker. Further draws ran from the release run's
clone with ``make drc-draws DRC_CONFIG=... DRC_SEEDS=N``, each
configuration in a folder of its own, side by side. The bank's layout is
that of bank-33, unchanged, so its 125 windows of drc-01 and drc-02 stand.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Seed
     - drc
     - Markers judged
     - Stock markers, not judged
     - Minutes
     - Windows checked so far
   * - ``llc_slice``
     - sign-off run
     - pass
     - 0
     - 135,324
     - 46 (6 cores)
     - 374 of 1,870
   * - ``llc_slice``
     - 1
     - pass
     - 0
     - 136,080
     - 47 (4 cores)
     - 570 of 1,870 (30.5%)
   * - ``llc_slice``
     - 2
     - pass
     - 0
     - 140,095
     - 39 (5 cores)
     - 717 of 1,870 (38.3%)
   * - ``llc_slice-eco``
     - sign-off run
     - pass
     - 0
     - 135,296
     - 46 (6 cores)
     - 374 of 1,870
   * - ``llc_slice-eco``
     - 1
     - pass
     - 0
     - 136,074
     - 47 (4 cores)
     - 570 of 1,870 (30.5%)
   * - ``llc_slice-eco``
     - 2
     - pass
     - 0
     - 140,065
     - 41 (5 cores)
     - 717 of 1,870 (38.3%)

In each configuration the second draw added 196 windows to the first and
the third 147 more. No draw found a marker, so no layout script changed.
The maps of the windows checked are ``runs/maps/drc-03_llc_slice.map`` and
``runs/maps/drc-03_llc_slice-eco.map`` (``scripts/drc_coverage.py``).
