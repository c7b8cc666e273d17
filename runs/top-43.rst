top-43 and top-44: skew across the hierarchy and the tag check margin
====================================================================

Both runs start from the top of top-42 (commit aeadd4c) with the bank of
bank-32, in a build folder of their own: top-43 on 12 threads, top-44 on 8.
Each went through the whole sign-off of the top and the flat timing check.

Skew
----

Flat timing of top-42 missed the skew at SS by 6.8 ps::

    flat: func SS clk skew 106.8 ps over 27547 registers (u_bank3/rd_data[179]$_DFF_P_/CLK 430.5 ps, u_tag_array.g_way[1].u_sram.u_ram/clk 537.3 ps)

We read the clock arrival at every sink on the sign-off's SPEF (midway
between early and late, SS). The banks' sinks lay at 430.5 to 489.4 ps and
the top's registers at 461.6 to 513.0 ps, so only the tag macros stood out
(492.1 to 537.3 ps). The mouth buffer of ways 1 and 5 was the register
file's: the mouths were grouped by clock pins within 16 um, and the
register file's pins at x = 544.2 um came first, so the tag column at
x = 531.7 um joined it. That mouth stands 120 um south of the tag rows, and
the wire from its output to way 1 took 118 ps at SS with a slew of 265 ps.
The column with four macros took 66 to 95 ps.

Top-43 gives each column of tag macros its own mouth (a span of 8 um, five
mouths). The tap is chosen on the global routes' estimate, which put the
mouths' macros 44 to 62 ps earlier than the sign-off's extraction did in
top-42, so the advance went from 15 to 50 ps.

Tag check margin
----------------

Top-43 met the skew (64.8 ps at SS) but its tag check cone came out at
50.2 ps at the sign-off and 40.6 ps on the flow's extraction::

    0.0502 Startpoint: u_tag_array.words[172]$_DFF_P_ | Endpoint: u_tag_check.cmd_correct[1]$_DFF_P_

The design plan asks for 56 ps on the TC, BX and RT cones before the kit
update. The data path of that cone was 985 ps against 891 ps in top-42,
where the path to the same endpoint had a rebuffer behind the launching
register, and its capture clock came 22 ps earlier. A repair margin of
10 ps never asks the repair to work on a path with 40 ps of slack, so the
cone's margin was left to chance. Top-44 repairs to 60 ps of setup slack
at every stage, and the cone keeps 147.3 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-42
     - top-43
     - top-44
   * - skew at SS / TT / FF (flat timing)
     - 106.8 / 94.8 / 89.0 ps
     - 64.8 ps at SS
     - 68.7 / 74.1 / 78.9 ps
   * - tag macros at SS, after the top registers' mean
     - +13.5 to +58.7 ps
     - -33.4 to -19.7 ps
     - -35.4 to -18.7 ps
   * - tag check cone at SS, flow's extraction
     - 138.0 ps
     - 40.6 ps
     - 147.3 ps
   * - worst setup / hold at sign-off
     - +45.6 / +10.7 ps
     - +25.9 / +10.1 ps
     - +27.0 / +12.4 ps
   * - flat setup / hold at SS
     - +59.8 / +7.7 ps
     - not run in full
     - +35.7 / +7.3 ps
   * - lane ends over 320 ps at SS (sign-off)
     - 107 (0.364 ns)
     - 121 (0.369 ns)
     - 97 (0.367 ns)
   * - top's own worst drop, VDD / VSS
     - 1.77% / 0.90%
     - not read
     - 1.89% at ``sram_clock_1`` / 0.94%
   * - IR-drop sum, VDD / VSS
     - 2.09% / 1.31%
     - not run
     - 2.20% / 1.31%
   * - SLVT share of the top's cells
     - 1.3%
     - 0.9%
     - 3.0%

The worst setup at the sign-off is on the scan inputs into the banks in
every run, whose port budget is fixed. In top-44 no path inside the top is
among the five worst of the clock at SS (all above 78.9 ps). The worst
lane end reads 213.2 ps on the flow's extraction (``make check-lanes``, 0
over 320 ps). The register file's clock pin is now the slice's earliest
sink, 6 ps ahead of the banks' window.

The top-44 layout is the top of the pre-ECO closure. Its ECO swaps 13 SLVT
XOR and XNOR cells; the tag check cone reads 130.4 ps with the kit update
before the swaps and 132.9 ps after them, on the ECO's extraction.

Not checked
-----------

Top-43's flat timing was read at SS only. Whether top-44's placement and
route repeat exactly at another thread count was not tried.
