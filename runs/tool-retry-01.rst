tool-retry-01: the two tool rows tried again on release 1.0.3
==============================================================

The two pending rows whose reason starts with ``tool:`` (the top's
electrical slew on the far-bank lanes and the IR drop at bank 0's solver
node) were tried again with the same sign-off version as the release run
(signoff 1.6d). The run used the clean clone of the release run signoff-11
(commit 6664cd1, the layout of release 1.0.3) and its build. It ran
``signoff run signoff/llc_slice.toml --only electrical,ir -j 4`` and the
same for ``signoff/llc_slice_eco.toml``, each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - configuration
     - electrical, lane ends over 0.32 ns at SS (worst)
     - ir, VDD / VSS at u_bank0
   * - llc_slice
     - 89 (0.3616 ns)
     - 7.218% / 4.554%
   * - llc_slice-eco
     - 108 (0.3894 ns)
     - 7.224% / 4.559%

These are the figures of signoff-11. Both rows stay in ``signoff/pending``
with their reasons unchanged.
