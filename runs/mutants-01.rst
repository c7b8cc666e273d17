mutants-01: the survivors of signoff-07's mutant check
=====================================================

Signoff-07 left four bank mutants (13, 14, 17, 26) and one top mutant (93)
that no proof case explained. We applied each one by hand to a scratch copy
of the RTL (bank mutants in ``u_bank0`` only, with the RTL's assertions left
out as the sign-off leaves them out), found the sequence that shows it, and
wrote a bench case where one exists. The new bench run is
``+test=write_buffer``, in both designs' bench runs. The mutant check then
ran again with ``signoff run signoff/llc_bank.toml --only mutants`` (201 s)
and ``signoff run signoff/llc_slice.toml --only mutants`` (402 s), on 3 cores
each, one after the other.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - signoff-07
     - Now
   * - bank 13
     - ``sq_scrub`` stuck at 1
     - survived
     - caught by ``test=write_buffer``
   * - bank 14, 17
     - ``rt_bypass ? 8'h00 : syndrome[c]`` becomes ``8'h40``, ``8'h04``
     - survived
     - survived, proved equal in functional mode
   * - bank 26
     - ``u_wbuf.older[0]`` stuck at 0
     - survived
     - caught by ``test=write_buffer``
   * - top 93
     - ``tx_busy`` stuck at 0 in C_DRAIN
     - survived
     - survived, no specified behaviour shows it

Bank mutant 13
--------------

With ``sq_scrub`` at 1, every corrected read acts as a scrub in cycle 8 and
frees the entry named by its ``cmd_slot``. A corrected read without a
reservation comes from an evicting WRITE, which frees its own entry a cycle
before that entry drains in the earlier runs, or from a replayed read that
found no free entry, which names entry 0.
The case in ``write_buffer`` puts three WRITEs with tag errors and two READs
with data errors of one bank in one squash group. The READs replay first
while all three entries wait for the WRITEs' replays, the first READ frees
entry 0 by mistake, and the second READ reserves it and scrubs its line over
the first WRITE's line::

    BENCH FAIL: line of the DATA beat for #138 READ addr=48d159cf60 state=0 vector=0001 sent@2111 differs from the model

Bank mutant 26
--------------

The sign-off names the bit by the flattened array, so ``older[0]`` is
``older[2][0]`` of the RTL (entry 2 bound before entry 0). Three WRITEs take
the three entries, reads keep entry 2 waiting after entries 0 and 1 drain,
and a WRITE that evicts a dirty line binds entry 0 again. Its victim read
opens no drain cycle, so entries 2 and 0 wait together, and with the mutant
both become drain candidates. Entry 0 is then written with the OR of both
indexes and lines, for 4, 5 and 6 reads before the evicting WRITE::

    BENCH FAIL: beat squashed with no error in its set or line: #73 READ addr=430d0feef0 state=0 vector=0001 sent@1159, beat DATA poison=0 line=1 addr=430d0feef0 state=1 vector=0002

We first took ``older[0][2]`` for the mutant. Its case (a scrub line bound
between two WRITE commits) stays in the run, because no other run catches
that bit.

Bank mutants 14 and 17
----------------------

The changed syndrome names a check bit, and every data column of the code
has weight 3 or 5, so only ``fixed_check`` changes, and only for a line read
from the write buffer. It reaches an entry in cycle 8 of a scrub reservation,
either by a scrub commit, which needs a correctable codeword and so never
follows a buffered read, or by a fill in that cycle, which issue's
``scrub_busy`` holds off. The proof under ``bank_rules.sv`` found a
difference only with ``scan_en`` high, where every clock gate opens and the
entries load the write bus each cycle. With ``scan_en`` held at 0
(``llc_bank_functional``) PDR proves both equal in about 95 s each, and the
two cases are in ``tests/cases/mutants`` for ``make prove-mutants``.

Top mutant 93
-------------

Without ``tx_busy`` the correction sequence leaves C_DRAIN once TR, TC and
BX are empty, and picks the first replay of a squash group before the passes
in DA to cycle 9 have pushed theirs. Only that first pick changes, and only
when the first squash had a tag flag and a pass issued 3 to 7 cycles later is
squashed by the data flag alone. The mutant then replays the tag-flagged pass
first.

The specification orders replays only within a set. Two passes of one set in
one squash group read the same tag words, since a tag-flagged pass writes
nothing, the set interlock and the BX tag-write slot keep every other write
of the set out, and corrections run only after the group. So a younger pass
of the set cannot be squashed by the data flag alone unless a tag fault
vanishes without a write between the two reads, which neither the slice nor
the bench's faults (flips last until written, stuck bits last) can do. Even
then the order would not show, because the read's replay writes nothing and
returns the state and vector of its first pass, and its way cannot be taken
by the other replay (no two passes of one line share a group, and the read's
own first pass made its way the most recent in the PLRU tree).

Across sets the order does show. With three tag-flagged WRITEs of a bank
ahead of a READ of the bank with a data error, the RTL replays the READ
first, finds every entry pending and skips the scrub, while the mutant
replays a WRITE first, whose entry drains, so the READ scrubs and a later read
of its line is clean. The specification leaves the order of replays of
different sets open, so a case on it would test the issue unit's own choice
rather than the interface, and we wrote none.

Left open
---------

* Bench time of all 11 runs in the sign-off's build is 1.78 s
  (``write_buffer`` 0.21 s).
* Only the ``mutants`` check ran. The gate-level runs of ``write_buffer`` and
  the coverage check wait for the next whole sign-off.
* Reports: ``build/so-mut-bank/report.json`` and
  ``build/so-mut-slice/report.json`` in the build folder of this branch.
