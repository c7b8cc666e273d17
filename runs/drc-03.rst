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

The second draw added 196 windows to the first in each configuration. No
draw found a marker, so no layout script changed.
