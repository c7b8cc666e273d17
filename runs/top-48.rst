top-48: the error FIFO's reset taken from a register of each clock
===================================================================

Cause
-----

Both sides of the error-record FIFO in ``llc_ras`` took their reset from a
reset synchronizer with an asynchronous clear, fed by ``rst_n & ras_rst_n``.
Its output fell at the instant either reset asserted, and every flop behind
it takes it as a synchronous reset, that is as data. With the other domain's
clock running, the reset net reached those flops at different edges, and a
flop whose D input moved inside its setup window could go metastable. Two
outcomes were possible:

* a RAS reset alone while records waited: the pointers, the holding
  register and the event registers clear at one ``clk`` edge and ``lost``
  one edge later, when the FIFO already reads as empty, so the first record
  after the reset carries ``lost`` = 0 although up to nine were discarded;
* a core reset alone while the RAS controller takes records: ``ras_entry``
  clears one ``ras_clk`` edge before ``ras_err_valid``, which stays high for
  one more cycle and presents a record of zeros that the slice never made.

Neither shows in a zero-delay simulation, since both hang on where the
reset falls in the other clock's cycle and on the skew of one net.

Fix
---

Each reset now passes a plain two-stage synchronizer (``llc_sync``) into
each clock, and each side's FIFO reset is one register fed by both
synchronizers (``fifo_rst_n`` on ``clk``, ``ras_fifo_rst_n`` on
``ras_clk``), so that every flop of a side takes the assertion at one edge.
A side in reset writes or reads nothing. The core side clears the write
pointer and the record words, and the RAS side the read pointer, only while
a further synchronizer shows the other side in reset, so a running side
never reads a pointer or word that the other has cleared. ``lost`` takes the
FIFO's occupancy at the first edge in reset only. The interface moves the
fall of ``ras_err_valid`` to the fourth ``ras_clk`` edge after a reset
asserts and asks for each reset to be held for eight cycles of the slower
clock (32 ns). The SDCs bound the two new crossings to one core cycle like
the Gray pointers.

Tests
-----

``scripts/check_fifo_reset.py`` checks the reset structure of ``llc_ras``:

.. code-block:: text

    previous llc_ras   llc_ras_fifo_reset  14 misses, first: u_core_reset_sync.stage1: asynchronous reset or set ($aldff)
    this llc_ras       fifo_reset: llc_ras.sv, 394 flop bits (345 on clk, 49 on ras_clk)
                       fifo_reset: PASS

The RAS unit bench runs each reset alone in mid-traffic at random phases,
40 times each, with further runs aimed at the edge that reads a record:
61,756 checks pass on this RTL; on the previous one 227 fail, every one on
the new reset timing, and none on a record of zeros or a wrong ``lost``, as
expected of a zero-delay simulation. The top bench, the extra bench, the
smoke bench and the four-state reset run now hold each reset for its
minimum.

Layout
------

The bank is unchanged. The top was laid out again from synthesis, on 8
threads, and the kit-update ECO was applied to it:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-45 (release 1.0.1)
     - top-48
   * - cells synthesized
     - 23,772
     - 24,033
   * - detailed route violations
     - 0
     - 0
   * - sign-off setup / hold, pre-ECO
     - +40.6 / +14.6 ps
     - +57.5 / +11.3 ps
   * - sign-off setup / hold, ECO
     - +31.6 / +15.2 ps
     - +45.9 / +14.0 ps
   * - banned cells swapped by the ECO
     - 28
     - 5
   * - tag check cone at SS, kit update's extraction, before / after ECO
     - 148.0 / 149.0 ps
     - 79.0 / 79.0 ps
   * - lane ends over 0.32 ns at SS, sign-off's extraction (``tool:`` row)
     - 87, 0.368 ns
     - 101, 0.362 ns

The sign-off figures above come from ``signoff run --only placement, size,
routing, slack, exceptions, constrained, electrical, clocks --record`` on
both configurations of the top (signoff 1.6d), which wrote
``runs/signoff.csv``; the crossings, equiv, rtl and structure checks passed
on the same layout. The whole sign-off is run record signoff-10, which
gave the same figures. Its own checks found one change for the worse that
the new layout brought: the glitches on the ``rst_n`` lanes of banks 0 and
3, beside lanes that switch at the clock edge, now reach the bank's hold
window at FF (-143.2 ps), where on top-45 every functional lane was clear
(``signoff/pending``, ``llc_slice_lane_windows``).
