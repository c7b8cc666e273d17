Interface of the LLC slice
==========================

The slice (``llc_slice``) talks to the caching agent of its mesh stop over two
credit-based channels, one for requests and one for responses. Each transfer is
one cycle of ``clk`` and carries a 64-bit header and a 512-bit line. Error
records leave on a 32-bit valid/ready port in the ``ras_clk`` domain. Every
mesh and RAS port is registered at its pin. Cycle numbers below count from the
cycle in which a request is on the request port (cycle 0).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low, asserted asynchronously
   * - ``req_valid``
     - in
     - 1
     - clk
     - a request is on ``req_header``/``req_data`` this cycle
   * - ``req_header``
     - in
     - 64
     - clk
     - request header (below)
   * - ``req_data``
     - in
     - 512
     - clk
     - line for ``WRITE`` and ``FILL``, don't care otherwise
   * - ``req_credit``
     - out
     - 1
     - clk
     - one pulse returns one request credit to the mesh
   * - ``req_link_ready``
     - out
     - 1
     - clk
     - the slice is out of reset and its tag sweep has ended
   * - ``rsp_valid``
     - out
     - 1
     - clk
     - a beat is on ``rsp_header``/``rsp_data`` this cycle
   * - ``rsp_header``
     - out
     - 64
     - clk
     - response header (below)
   * - ``rsp_data``
     - out
     - 512
     - clk
     - line for ``DATA`` and for a dirty ``EVICT``, zero otherwise
   * - ``rsp_squash``
     - out
     - 1
     - clk
     - the beat of the previous cycle is void; 1 throughout a core reset
   * - ``rsp_credit``
     - in
     - 1
     - clk
     - one pulse grants the slice one response credit
   * - ``ras_clk``
     - in
     - 1
     - 
     - RAS clock, 4.0 ns, asynchronous to ``clk``
   * - ``ras_rst_n``
     - in
     - 1
     - async
     - RAS-domain reset, active low
   * - ``ras_err_valid``
     - out
     - 1
     - ras_clk
     - an error record is on ``ras_err_data``
   * - ``ras_err_ready``
     - in
     - 1
     - ras_clk
     - the RAS controller takes the record this cycle
   * - ``ras_err_data``
     - out
     - 32
     - ras_clk
     - error record (below)
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 32
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - 
     - scan chain outputs (tied low until stitching)

Scan chains 0 to 10 are the top's ``clk`` registers, chain 11 its ``ras_clk``
registers, and chain ``12 + 5*b + k`` is chain ``k`` of bank ``b``.

Addresses
---------

A request names a 40-bit line address ``addr`` (the byte address without its
low six bits). ``set = addr[7:0]``, ``tag = addr[39:8]`` and the bank is
``set[1:0]``. Inside bank ``b`` a line is found by the 9-bit index
``{set[7:2], way[2:0]}``.

The slice hash of an address is the XOR of the 6-bit fields of the tag:
``addr[13:8] ^ addr[19:14] ^ addr[25:20] ^ addr[31:26] ^ addr[37:32] ^ {4'b0, addr[39:38]}``.
A request whose hash differs from the slice's hash ID is misrouted.

Request header
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[2:0]``
     - opcode
     - 0 ``READ``, 1 ``READ_UNIQUE``, 2 ``WRITE``, 3 ``UPDATE``, 4 ``FILL``, 5 ``CONFIG``; 6 and 7 are illegal
   * - ``[42:3]``
     - addr
     - line address (not used by ``CONFIG``)
   * - ``[45:43]``
     - state
     - new coherence state for ``WRITE``, ``UPDATE`` and ``FILL``
   * - ``[61:46]``
     - vector
     - new core-valid vector for ``WRITE``, ``UPDATE`` and ``FILL``; for ``READ`` and ``READ_UNIQUE``, ``[49:46]`` is the requesting core
   * - ``[63:62]``
     - reserved
     - sent as zero, ignored

Fields that an opcode does not use are ignored.

A ``CONFIG`` header uses other fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - ``[2:0]``
     - opcode
     - 
     - 5
   * - ``[3]``
     - spec_fwd
     - 1
     - speculative forwarding enable
   * - ``[4]``
     - hash_write
     - 
     - 1 to write ``hash_id`` with this packet
   * - ``[10:5]``
     - hash_id
     - 0
     - the slice's hash ID
   * - ``[18:11]``
     - tag_threshold
     - 1
     - corrected tag errors per record (0: no record for corrected tag errors)
   * - ``[26:19]``
     - data_threshold
     - 1
     - corrected data errors per record (0: no record for corrected data errors)
   * - ``[63:27]``
     - reserved
     - 
     - sent as zero, ignored

Coherence state codes: 0 is invalid; 1 shared and 2 unique are the codes that
the slice writes itself; every nonzero code is a valid line, and its meaning
beyond that belongs to the agent.

Response header
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[2:0]``
     - type
     - 0 ``DATA``, 1 ``MISS``, 2 ``ACK``, 3 ``EVICT``, 4 ``ERROR``
   * - ``[3]``
     - poison
     - the line of a ``DATA`` or ``EVICT`` beat has an uncorrectable error
   * - ``[4]``
     - with_line
     - ``rsp_data`` carries a line (``DATA``, dirty ``EVICT``)
   * - ``[44:5]``
     - addr
     - line address of the request, or of the victim for ``EVICT``; 0 for ``CONFIG``
   * - ``[47:45]``
     - old_state
     - state of the line before this request (0 on ``MISS``, ``ACK`` of an allocation, ``ERROR``, and every ``CONFIG`` beat)
   * - ``[63:48]``
     - old_vector
     - core-valid vector before this request

Requests and their beats
------------------------

A line is present in way ``w`` of its set when the way's state is nonzero and
its stored tag equals the request's tag.

.. list-table::
   :header-rows: 1

   * - Request
     - Present
     - Absent
   * - ``READ``
     - ``DATA`` with the line; the requester joins the vector; state unchanged
     - ``MISS``; nothing changes
   * - ``READ_UNIQUE``
     - ``DATA`` with the line; vector becomes the requester alone, state 2
     - ``MISS``; nothing changes
   * - ``WRITE``
     - ``ACK``; line, state and vector written; dirty
     - allocates a way (victim rule below), then as present; ``ACK``, and ``EVICT`` for a valid victim
   * - ``UPDATE``
     - ``ACK``; state and vector written; line and dirty bit unchanged
     - ``ACK`` with old state 0; nothing changes
   * - ``FILL``
     - ``ACK``; line, state and vector overwritten in place; clean
     - allocates a way; ``ACK``, and ``EVICT`` for a valid victim; clean
   * - ``CONFIG``
     - ``ACK``, or ``ERROR`` for a refused hash ID change (below)
     - 

A misrouted request, an illegal opcode, or a ``WRITE`` or ``FILL`` whose
request carries state 0 gets ``ERROR`` and changes nothing.

Victim rule: the lowest-numbered way whose state is 0; when every way is valid,
the tree-PLRU victim. An ``EVICT`` beat is sent for a victim with a nonzero
state only. It carries the victim's address, state and vector, and its line
when the victim's dirty bit is set (``with_line`` = 1). A way whose state is 0
is never evicted, whatever its dirty bit holds.

Tree PLRU: seven bits ``p[6:0]`` per set. The victim way is
``w[2] = p[0]``, ``w[1] = p[1 + w[2]]``, ``w[0] = p[3 + w[2:1]]``. An access to
way ``w`` sets ``p[0] = ~w[2]``, ``p[1 + w[2]] = ~w[1]``,
``p[3 + w[2:1]] = ~w[0]``. ``READ`` and ``READ_UNIQUE`` hits, ``WRITE`` and
``FILL`` access their way; ``UPDATE``, misses and ``CONFIG`` leave the bits
alone. Reset and the tag sweep clear them.

Dirty bit: set by ``WRITE``, cleared by ``FILL``, unchanged by the others.

Timing and order
----------------

Without contention, every beat of a first pass leaves in cycle 8 with
forwarding enabled, and in cycle 9 with it disabled. An ``EVICT`` beat and
every beat of a replay take the bank's corrected path and leave in cycle 10 of
their pass, except the ``ACK`` or ``ERROR`` of a replayed ``WRITE`` or
``FILL``, which leaves in cycle 8. ``rsp_valid`` is high for exactly one cycle
a beat.

* ``rsp_squash`` is high in the cycle after a beat that must be discarded, and
  low in the cycle after every other beat. Its value in any other cycle out of
  reset is 0. It is 1 while the core domain is in reset.
* A squashed beat is followed, later, by exactly one further beat for the same
  request, from its replay.
* ``EVICT`` beats and beats of a replay are never squashed.
* Beats for requests to one line leave in request order. Beats for different
  lines may leave in any order.
* With forwarding disabled no beat is ever squashed; a beat is sent only when
  both its tag and data syndromes are zero, or else the request replays.

Squash and replay
-----------------

A first-pass beat is squashed when any tag word of the set has a nonzero
syndrome (tag flag), or, for ``DATA``, when any codeword of the line has a
nonzero syndrome (data flag). The tag flag cancels every write of the pass
(tag word, dirty and PLRU bits, write-buffer commit, eviction). The data flag
comes too late for that, so a pass squashed by the data flag alone has made
its writes, and its replay returns the old state and vector that the first
pass saw and writes nothing again.

A replay looks the set up again. After a tag flag it sees the corrected words.
An uncorrectable tag word is rewritten as invalid (state 0, payload zero) and
the request that found it ends with ``ERROR`` on its replay. A line with an
uncorrectable data error leaves as ``DATA`` or ``EVICT`` with ``poison`` = 1.
Every uncorrectable error gives one error record.

A replayed ``READ`` or ``READ_UNIQUE`` that corrects a data error writes the
corrected line back to its bank (scrub), if issue could reserve a write-buffer
entry for it. A line read for eviction is never scrubbed.

Credits and link
----------------

The request queue has 6 entries. After ``req_link_ready`` rises, the slice
sends 6 ``req_credit`` pulses, one a cycle from the second cycle after the
rise, and one more each time a queue entry is freed. An entry is freed in TR
of its request's first pass and its credit pulse follows in the next cycle,
so without contention the pulse is in cycle 3. A mesh that sends its next
request in the cycle after a credit pulse keeps one request a cycle flowing.

The mesh grants response credits by ``rsp_credit`` pulses, up to 31 at a time,
after ``req_link_ready`` rises. Issue reserves one credit for each beat that a
request may send (one for ``READ``, ``READ_UNIQUE``, ``UPDATE``, ``CONFIG``;
two for ``WRITE`` and ``FILL``, misrouted ones included; one for an illegal
opcode, a refused ``CONFIG`` and a ``WRITE`` or ``FILL`` with state 0) and
gives back the unused one when no ``EVICT`` follows. Every beat, squashed or
not, uses one credit. A ``WRITE`` or ``FILL`` never issues with fewer than two
credits, so the mesh must grant at least 2. The response credit loop is about
14 cycles, so it must grant at least 16 for one beat a cycle.

The mesh sends no request and no ``rsp_credit`` while ``req_link_ready`` is
low, and the slice ignores both then.

Configuration
-------------

A ``CONFIG`` takes one issue slot and applies to every request issued after
it. The hash ID can be written only while the slice holds no valid line, that
is from the end of the tag sweep until the first ``WRITE`` or ``FILL`` that is
neither misrouted nor of state 0 issues. A ``CONFIG`` with ``hash_write`` = 1
later gets ``ERROR``, and none of its fields are written. A reset of the core
domain restores every field to its reset value and allows a hash write again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two requests to one line
     - the younger issues only after the older has passed cycle 8 (SQ); it sees the older's writes, and its beats follow the older's
   * - two requests to one set, other lines
     - the younger issues only when the older has left BX; order of beats free; the younger sees the older's tag and PLRU writes
   * - two requests to one bank
     - no order between different lines; the bank's return bus and write buffer are reserved at issue
   * - a squashed request and younger requests to its set
     - the replay issues ahead of every younger request to its set that has not issued yet
   * - a read of a line that sits in the write buffer
     - the read returns the newest committed write of that line (read bypass)
   * - two writes of one line in the write buffer
     - the newer replaces the older, which is dropped unwritten
   * - ``FILL`` or ``WRITE`` evicting a dirty line
     - the ``EVICT`` carries the victim's old line; the new line is written after the victim is read
   * - ``CONFIG`` in mid-traffic
     - requests issued before it use the old settings, those issued after it the new
   * - core reset alone
     - all traffic ends; in-flight requests are lost without beats; ``rsp_squash`` is 1; the link rises again after the 256-cycle sweep, with all tags invalid and all fields at reset values
   * - RAS reset alone
     - records in the FIFO are dropped and counted lost; ``ras_err_valid`` stays low until both domains are out of reset
   * - error record with the FIFO full
     - the record is dropped and the next record carries ``lost`` = 1

Detailed rules of order and replay
----------------------------------

These rules settle what the sections above leave open. The pipeline and
message models (*Protocol models*) found the need for most of them.

* A ``WRITE`` or ``FILL`` pass, first or replay, does not issue while a pass
  of another request to its set is anywhere from IS to SQ inclusive, so it
  issues 8 or more cycles after that pass. Reads are not held by this, so
  read throughput is unchanged. Without it, a read squashed by the
  data flag alone could find another line in its way when it replays.
* Among the replays of one set, those after a data flag alone issue first,
  and the others issue oldest first.
* Every replay reads its set again, and the set is corrected before the
  replay issues, whatever flag squashed the first pass.
* The ``ACK`` or ``ERROR`` of a replayed ``WRITE`` or ``FILL`` leaves in
  cycle 8 of the replay pass and its ``EVICT`` in cycle 10. Every other
  replay beat leaves in cycle 10. Issue reserves every beat cycle and
  bank return-bus cycle that a pass may use when the pass issues; a
  reservation that goes unused stays reserved.
* An ``EVICT`` leaves after the final beat of every request to the victim
  line whose pass issued before the evicting pass, and before every beat of a
  request to that line that issues later.
* ``CONFIG`` beats are never squashed. ``ERROR`` passes (misrouted, illegal
  opcode, state 0) read their set, are squashed by a tag flag like any first
  pass, and give ``ERROR`` again on their replay.
* A misrouted request reserves what a legal request of its opcode reserves.
  For a ``WRITE`` or ``FILL`` that is two credits, a write-buffer entry until
  BX, beat cycles 8 and 10 and return-bus cycle 9; it sends its line in TR
  and discards the entry in BX, where it gives back its second credit. An
  illegal opcode, a refused ``CONFIG`` and a ``WRITE`` or ``FILL`` with state 0
  reserve one credit and their own beat cycle or cycles only, and the last is
  refused at issue and sends no line.
* With forwarding disabled the held beat stays in the response port register
  for cycles 8 and 9, so issue reserves both, and such traffic runs at one
  beat every two cycles.
* The hash ID write is refused once any legal ``WRITE`` or ``FILL`` has issued
  since the sweep ended, since at issue the slice cannot yet know whether it
  allocates. A replay keeps the misroute result of its first pass.
* ``old_vector`` is 0 whenever ``old_state`` is 0. An ``UPDATE`` to state 0
  invalidates the line and keeps its dirty bit, which is never used again
  because an invalid way is never evicted.
* Data errors are recorded from corrected-path reads only (replays and
  evictions), so one error gives one record. Tag errors are recorded by the
  correction, one record a faulty word.
* A scrub gets an entry only when no write is waiting for one. A replayed read
  that misses or ends in ``ERROR`` frees its scrub entry at the top, without
  the bank. A line read from the write buffer is never flagged.
* A committed write-buffer entry is not written to the array before cycle 7
  of its command, and an older entry that a newer binding replaces is dropped
  only after the command's own read in DR. A victim read therefore always
  sees the victim's newest line.
* The tag word write of a pass takes place one cycle after BX and takes that
  cycle's issue slot; the register-file write stays in BX.
* ``rsp_squash`` is the squash register ORed with the inverted raw ``rst_n``,
  so it is 1 from the first instant of a core reset.
* The mesh may send requests and ``rsp_credit`` pulses from the cycle after
  the one in which it first sees ``req_link_ready`` high; the slice ignores
  both in that first cycle. When the link falls, the mesh drops the request
  credits it holds and the response credits it owes.

Error records and RAS detail
----------------------------

* Thresholds are registered on entry, so a ``CONFIG`` change applies one cycle
  after the ``CONFIG`` issues. A record is made when the corrected errors of a
  kind since its last record reach the threshold; a threshold lowered below
  that count takes effect at the next error, and a threshold of 0 keeps the
  count at 0.
* The ``count`` field includes the error of the record and counts every error
  of its kind, recorded or not.
* A tag and a data event in one cycle are both recorded through a one-entry
  holding register. With that register full and both events arriving, the
  data event is dropped and the next record written carries ``lost`` = 1.
* A RAS reset alone sets ``lost`` on the next record when any record was in
  the FIFO, the holding register or the event registers as the FIFO's
  ``clk`` side entered reset, or an event arrived while it was in reset. A
  record counts as in the FIFO until the core side has seen it read, so one
  taken shortly before or during the reset can still set ``lost``. A core
  reset clears ``lost`` with everything else. An event that reached the
  FIFO in the one ``clk`` cycle between the release of ``lost``'s reset and
  the FIFO's would set ``lost``, but the tag sweep holds all traffic then.
* ``ras_err_valid`` falls at the fourth ``ras_clk`` edge after either reset
  asserts (the fifth when the reset falls within a synchronizer's setup
  window), and records are taken normally until then. A record taken at that
  edge counts as delivered. A record left in the RAS port register then is
  dropped without setting ``lost``, since the core side has seen it read.
  From power-on, ``ras_err_valid`` and ``ras_err_data`` mean nothing until
  that fourth edge, so the RAS controller takes no record before both
  resets have been released once.
* The error counts and the threshold progress are cleared by either reset,
  like the FIFO. Under back-pressure the slice keeps nine records, eight in
  the FIFO and one in the RAS port register.
* ``rsp_squash`` stays 1 for at most three cycles after ``rst_n`` rises (the
  reset synchronizer), and ``req_link_ready`` rises 256 to 296 cycles after
  it. A ``CONFIG`` that switches forwarding may have its own beat sent under
  either setting.
* The corrector (``llc_tag_correct``) takes a word a cycle and gives its
  result exactly four cycles later; a parity-bit-only error counts as
  corrected, and an uncorrectable word comes out as the encoding of a zero
  payload.

Error records
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[1:0]``
     - kind
     - 0 tag corrected, 1 tag uncorrectable, 2 data corrected, 3 data uncorrectable
   * - ``[2]``
     - lost
     - at least one record was dropped since the last one sent
   * - ``[10:3]``
     - set
     - set of the error
   * - ``[13:11]``
     - way
     - way of the error
   * - ``[16:14]``
     - codeword
     - lowest failing codeword of a data error, 0 for a tag error
   * - ``[23:17]``
     - reserved
     - 0
   * - ``[31:24]``
     - count
     - errors of this kind since reset, saturating at 255

A corrected error of a kind gives a record every ``threshold`` errors of that
kind; uncorrectable errors give a record each. The FIFO holds 8 records.

Resets
------

Both resets are asynchronous to the clocks. The core domain takes ``rst_n``
through a reset synchronizer that asserts at once and releases at the second
``clk`` edge, and the error FIFO synchronizes both edges of both resets
(below). Each must be held low for at least eight cycles of the slower clock (32 ns in
the functional mode, 80 ns in the shift mode). A reset of the core domain ends
all traffic, holds ``req_link_ready`` low and ``rsp_squash`` high, and clears
every tag word and register-file row by a 256-cycle sweep after the reset
ends. ``req_link_ready`` falls at the first ``clk`` edge after ``rst_n``
asserts, and a request sent from the cycle in which ``rst_n`` asserts is lost.
No port takes a transfer while the logic behind it is in reset.

The error FIFO is reset by the OR of both resets. Each side takes it from a
register of its own clock, behind a two-stage synchronizer of each reset, so
the FIFO's registers on ``clk`` are reset from the fourth ``clk`` edge after
either reset asserts, and those on ``ras_clk`` from the fourth ``ras_clk``
edge (one edge later in either case when the reset falls within a
synchronizer's setup window). A side in reset writes or reads nothing. The
core side clears the write pointer and the record words, and the RAS side the
read pointer, only once a synchronizer shows the other side in reset too,
which the minimum reset length above allows for.

Bank ports (``llc_bank``)
-------------------------

Every bank port is registered at the bank's edge. Cycle numbers are those of
the request.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Cycle
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - 
     - clock; synchronous reset from the top's synchronizer
   * - ``fill_valid``
     - in
     - 1
     - 2 (TR)
     - a line for a write-buffer entry
   * - ``fill_slot``
     - in
     - 2
     - 2
     - write-buffer entry that takes the line (it becomes pending)
   * - ``fill_data``
     - in
     - 512
     - 2
     - the line, natural bit order
   * - ``cmd_valid``
     - in
     - 1
     - 4 (BX)
     - a command
   * - ``cmd_read``
     - in
     - 1
     - 4
     - read the line at ``cmd_index``
   * - ``cmd_correct``
     - in
     - 1
     - 4
     - the read takes the corrected path
   * - ``cmd_scrub``
     - in
     - 1
     - 4
     - a corrected read writes its line back through entry ``cmd_slot``
   * - ``cmd_commit``
     - in
     - 1
     - 4
     - pending entry ``cmd_slot`` is written to ``cmd_index``
   * - ``cmd_discard``
     - in
     - 1
     - 4
     - entry ``cmd_slot`` is freed unwritten
   * - ``cmd_slot``
     - in
     - 2
     - 4
     - write-buffer entry of the command
   * - ``cmd_index``
     - in
     - 9
     - 4
     - ``{set[7:2], way}``
   * - ``rd_valid``
     - out
     - 1
     - 7, or 9
     - a line is on ``rd_data``: raw in cycle 7, corrected in cycle 9
   * - ``rd_data``
     - out
     - 512
     - 7, or 9
     - the line
   * - ``rd_ce``
     - out
     - 1
     - 8
     - a codeword had a correctable error
   * - ``rd_ue``
     - out
     - 1
     - 8
     - a codeword had an uncorrectable error
   * - ``err_codeword``
     - out
     - 3
     - 8
     - lowest codeword with a nonzero syndrome
   * - ``wb_free``
     - out
     - ``WB_ENTRIES``
     - any
     - one pulse per entry freed (written, replaced, discarded, or a scrub reservation unused)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 
     - 1, 5, 5
     - 
     - scan

A read without ``cmd_correct`` drives ``rd_data`` in cycle 7 only; a corrected
read drives it in cycle 9 only, so issue reserves the bank's return bus for the
cycle that the read uses. A command's read happens before its commit, so a
victim read and the new line's commit can share one command. An entry's index
binds in cycle 5 (DA), and a newer binding of the same index replaces the
older entry. A scrub reservation binds only when its read missed the write
buffer, so it replaces only an older scrub reservation of its index. The
write buffer writes a committed entry to the array in a cycle in which no
read presents its macro address (DA); a write in a read's DR cycle is
allowed.

Further bank rules:

* A scrub reservation whose line is clean, has an uncorrectable codeword or
  was served from the write buffer is freed unwritten, with its ``wb_free``
  pulse in cycle 9. A commit that binds the index of a scrub still waiting for
  its line drops the scrub, which is freed unwritten. A read of an index whose
  scrub reservation still waits for its line is not allowed.
* ``fill_valid`` is never high three cycles after a command with
  ``cmd_scrub``, because that fill and the scrub's line would meet on the
  write buffer's one write bus.
* An entry may take a fill or a scrub reservation again from the cycle after
  its ``wb_free`` pulse. A commit comes two or more cycles after its entry's
  fill.
* A line served from the write buffer is flagged clean (``rd_ce``, ``rd_ue``
  and ``err_codeword`` 0). If one codeword of a line is correctable and
  another is not, both ``rd_ce`` and ``rd_ue`` are 1; the corrected read fixes
  what it can and no scrub follows.
* ``rd_ce``, ``rd_ue`` and ``err_codeword`` are 0 in every cycle 8 that does
  not follow a read. ``rd_data`` keeps its last value while ``rd_valid`` is low.
* A discard or a replacement pulses ``wb_free`` in cycle 6 of its command; a
  write to the array pulses it in the next cycle. Discard wins over commit in
  one command. Entries are written to the array oldest first, and a scrub line
  and a commit that enter in one cycle count the scrub as older.
* The bank registers ``rst_n`` at its edge, so its logic leaves reset one
  cycle after the top's. Its input port registers take a transfer in the first
  cycle in which ``rst_n`` is high at the port. A reset drops the write
  buffer's entries and leaves the array's lines as they are.
