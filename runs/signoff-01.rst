signoff-01: first whole sign-off runs, on the bank-12 and top-08 layouts
========================================================================

The sign-off command ran whole, both modes and all three corners, on the
final layouts of runs bank-12 and top-08 at commit 3dcf997, the bank first
(``signoff run signoff/llc_bank.toml``, 57 minutes on 4 cores) and then the
top (patience 3, stopped after 114 minutes once its layout had been replaced
by run top-09). Both layouts were known to be dirty. The runs were made to
find every failure at once, and several of them were in the project's own
files rather than in the layouts.

Bank
----

The bank failed eight checks. Setup was met at every corner (+30.7 ps at
SS), the IR drop was 0.51% against the bank's 1.0%, and equivalence,
crossings, grid, coverage and the bench passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and what followed
   * - routing, drc, lvs
     - 45,635 router markers, 6,106 deck markers, 306 shorts
     - the band's congestion (run bank-12); bank-13 halves the markers
   * - slack
     - hold -29.3 ps at FF, SRAM ``wd_in`` from the pair's write register
     - the SRAMs' 50 ps hold, on the dirty routes
   * - electrical
     - 142 pins over the slew limit at SS, write-buffer entry inputs
     - long detours of the write line in the dirty route
   * - gatesim
     - 10 of 20 runs failed on both netlists
     - the bench's own fault: the gate-level simulation prefixes each
       flattened instance name (``u_u_data_array...``), so no data error
       was injected; the memory models now match scope by scope, and the
       bank's netlist passes 20 of 20
   * - mutants
     - 20 of 30 caught over all bank modules (control 14 of 20)
     - survivors in the SECDED decoder, the bypass syndrome and the
       write buffer's scrub logic; the bench gets directed cases for them
   * - record
     - no row in ``runs/signoff.csv``
     - the next run of each level records its figures

Top
---

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and what followed
   * - structure
     - 7 constant outputs, 2 unread inputs
     - the reserved record bits and header bits of the specification; now
       listed with their reason
   * - crossings
     - 200 crossings without an entry
     - the error-record FIFO words into the ``ras_clk`` side; now a
       qualified crossing
   * - placement
     - the legality check gave no verdict
     - the sign-off's placement checker stopped on an index out of range
       (516 against 281); the flow's own ``check_placement`` passes the same
       layout
   * - lvs
     - u_bank2 and u_bank3 not at their places in the GDS
     - the GDS merge found no LEF for the bank (a relative path counted
       from the DEF's folder) and placed the mirrored banks one bank width
       west; paths are now absolute and the merge fails on a missing macro
   * - ir
     - VDD 7.35%, VSS 3.73% (top's share 2.0%)
     - each bank's 84 mW is drawn at one node at its centre, on one thin
       M5 strap; the top's own cells reach 3.37% on VDD and 2.08% on VSS,
       and each VDD bump feeds one M9 strap where each VSS bump feeds two
   * - slack
     - setup -425.8 ps at SS, hold -18.5 ps at FF
     - the far banks' return buses into ``u_mesh_tx`` on the dirty routes
   * - clocks
     - port skew 105 ps at SS, 1,087 clock pins over 60 ps of slew
     - the request entries under ``u_bank1`` (run top-08)
   * - rtl
     - 48 registers differ
     - the layout predates the tag check change of commit 4c238ad
   * - routing
     - 40 of 44 rule items fail
     - 762,794 router violations (run top-08)

The drc, gatesim and mutants checks of the top had not finished when the
run was stopped.
