Specification
=============

Design
------

The rge block is the request gather engine of the SmartNIC's SMB Direct receive path. It takes SMB Direct data
transfer messages from the RDMA receive engine, reassembles the fragments of each connection into SMB2 messages,
walks the compound headers of every message, and writes the payload of each SMB2 WRITE into posted 4 KiB host
page buffers with one descriptor per page. It returns one receive credit for every fragment that it accepts. The
chip carries two instances, one for each network port. What is seen at the ports and registers is given in
Interface. This document describes how the block produces that behaviour and how it is built.

The block is one flat level, ``rge``, with the top module ``rge``. It is built in ASAP7 and timed at 943 ps
(1.06 GHz) at SS, 0.63 V and 100 C. It has 13 SRAM macros and, after synthesis, 101,914 logic cells (see
Size). One 256-bit beat per cycle is 271.5 Gb/s, and the block accepts a beat in every cycle under the
conditions of Interface, section Throughput. The sustained workload must reach at least 268 Gb/s, 99% of that rate.

Every stage after the port register advances in every cycle, and no unit can stall the unit before it.
Backpressure acts only at the ports. Each unit that owns a buffer drives a registered room signal that is high
while the buffer can take everything that could still reach it, and the ingress accepts a receive beat only while
every room signal is high, so no stall net runs through the pipeline.

Data flow
~~~~~~~~~

A receive beat is captured in the port register of ``rge_ingress``. Beats of connection 255 go to ``rge_config``
and all other beats enter the reassembly pipeline. ``rge_reassembly`` reads the connection's state row, checks
the fragment header, writes the updated row back and hands a credit return to ``rge_credit``. Rotator A moves the
payload so that message byte ``n`` lies in lane ``n mod 32``, and a partial line waits in the residue cache for
the connection's next fragment. Lines leave through the line FIFO to ``rge_walker``, which follows the compound
chain of each message, keeps the chain's identifiers in the context memory and produces the ``CMD``, ``WRITE``
and ``ERROR`` descriptors. It passes the lanes that hold WRITE data to ``rge_splitter``. The splitter cuts that
data at 4 KiB file page boundaries, takes a posted buffer from ``rge_postq`` for each new page, moves the data to
its host lanes with rotator B and produces the ``PAGE`` descriptors. ``rge_outq`` stages the host lines, sends
them on ``pay_``, and sends every descriptor on ``desc_`` in order, a ``PAGE`` descriptor only after its data.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``rge``
     - Top level: clock mux, reset synchronizer and the units
   * - ``rge_ingress``
     - Port register and skid of ``rx_``, admission, steering of connection 255, memory sweep after reset
   * - ``rge_reassembly``
     - State read-modify-write (S1 to S5), header checks, credit accounting, rotator A, residue cache, line FIFO
   * - ``rge_rotator``
     - 32-lane byte rotator
   * - ``rge_credit``
     - Credit return queue, pending return counters per context slot, ``cred_`` output
   * - ``rge_walker``
     - Compound header walker, live context, context RAMs and their write buffer
   * - ``rge_splitter``
     - WRITE page splitter, page state, rotator B, carry cache, ``PAGE`` descriptors
   * - ``rge_postq``
     - ``buf_`` port, buffer address check, posted buffer FIFO, frame prefetch
   * - ``rge_outq``
     - Staging buffer, descriptor queue, ``pay_`` and ``desc_`` outputs
   * - ``rge_config``
     - Configuration commands, registers and responses
   * - ``rge_ram_1p``, ``rge_ram_2p``
     - Wrappers of the single-port and two-port SRAM macros
   * - ``rge_clock_mux``, ``rge_sync``, ``rge_clock_gate``
     - Scan clock mux, reset synchronizer and clock gate

Each memory, table and queue has exactly one owning unit, so no RAM port is driven by two units.

Pipeline
--------

A beat transferred on ``rx_`` in cycle 0 passes the stages below. The numbering is used throughout this document.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Cycle
     - Stage
     - Work
   * - 0
     - port
     - Beat transferred on ``rx_``
   * - 1
     - S1
     - Port register output, connection 255 steered to ``rge_config``, header fields sliced, state RAM read
       address presented
   * - 2
     - S2
     - State RAM read, payload lanes of the beat, forwarding source chosen
   * - 3
     - S3
     - Row forwarded, pending credits added, header checks, row update, credit return, length check at the
       last beat
   * - 4
     - S4
     - State RAM write at the end of the cycle, rotator A, residue cache lookup
   * - 5
     - S5
     - Merge with the partial line, residue allocation and spill, up to two lines pushed into the line FIFO
   * - 6
     - line FIFO
     - Line popped, at most one a cycle
   * - 7
     - walker
     - Line at the walker input. The walk record follows at most ``WALKER_DEPTH`` (5) cycles later
   * - 12 at most
     - splitter
     - Walk record at the splitter. Host lines and descriptors reach ``rge_outq`` at most ``SPLITTER_DEPTH``
       (5) cycles later
   * - 17 at most
     - outq
     - Staging write and descriptor queue, then the ``pay_`` and ``desc_`` skid registers

The cycles from the walker on are for a line that finds the line FIFO empty. A line that waits in the FIFO is
delayed by its wait, and the later stages keep their own depths.

Admission
---------

The ingress registers ``rx_tready``. It is high in a cycle when, in the cycle before, every room signal was
high, the memory sweep was over, no configuration packet was held and no configuration beat was passed.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Room signal
     - Owner
     - Buffer that it protects
   * - ``reassembly_room``
     - ``rge_reassembly``
     - Line FIFO (15 lines)
   * - ``walker_room``
     - ``rge_walker``
     - Context write buffer (32 entries at the default) and its evict register
   * - ``splitter_room``
     - ``rge_splitter``
     - None. The splitter hands every descriptor on in its record's cycle, so the room is high from the end of
       reset
   * - ``outq_room``
     - ``rge_outq``
     - Staging buffer (256 lines) and its run table (128 runs at the default), descriptor front FIFO (116 at the default)
       and queue (128)
   * - ``credit_room``
     - ``rge_credit``
     - Credit return queue (16 entries and a two-entry skid)
   * - ``post_room``
     - ``rge_postq``
     - Posted buffers (at least ``POST_RESERVE`` held) and the frame prefetch (``PREFETCH_RESERVE``)

A room signal is a register, and the ingress registers ``rx_tready`` from it, so ``rx_tready`` falls one cycle
after the first cycle in which a room signal reads low. At most three beats, counting the one in the port
register, enter S1 after that first cycle. A room signal must therefore be low whenever its buffer could overflow
from everything between the port and the buffer plus three beats, at the largest number of entries that a beat
can make.

A beat can give at most two lines. The last fragment of a message emits its tail line and caches nothing, so its
last beat can give a whole line and the tail, and a spill can leave beside a beat of one line. The line FIFO drains
one line in every cycle, so only a beat that pushes two lines raises its fill. Its room is therefore high while the
fill of the next cycle (at least 1), plus one for each record in S1 to S4, plus four late beats, is below
``LINE_FIFO_DEPTH``. The four late beats are the three of the rule and the beat that enters S1 in the cycle in
which the room register first reads low, which the count of S1 to S4 made a cycle earlier does not include. The
compare is strict because that count can grow by one in the cycle before a low room takes effect. The closing beat
of a message can push two lines, and its connection has paid for that with an earlier beat that pushed none. That
beat may have come while the FIFO was empty and lowered nothing, and only a connection that holds a partial line
can close in this way. With ``RESIDUE_ENTRIES`` connections closing in a row the fill therefore reaches
``RESIDUE_ENTRIES`` + 1 while every output is ready, and the records behind them keep S1 to S4 full. The room lets
the fill reach ``LINE_FIFO_DEPTH`` - 9, so the FIFO is ``RESIDUE_ENTRIES`` + 11 lines deep, one line above the
bound (see Size).

Because every fragment carries its 24-byte SMB Direct header, a message never gives more lines than it has
beats, and the line FIFO drains on header beats. Spills are the exception. Each spill line takes one pop slot
that no beat paid for, and admission pays for it with one cycle of ``rx_tready`` low.

Lines behind the line FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~

The walker's write buffer and the frame prefetch of ``rge_postq`` lie behind the line FIFO, and a line can take
more from them than they regain in the cycle in which it passes. Their reserves are therefore counted in lines
that leave the line FIFO. Let cycle t be the last cycle in which such a room is computed high. The room reads low
from cycle t + 2, the three late beats enter S1 up to cycle t + 5, the last of them leaves S5 in cycle t + 9,
and a spill that it causes is pushed in cycle t + 10. No line is pushed after that. A line that leaves the FIFO
from cycle t on therefore leaves in one of these 11 cycles, one a cycle at most, or is among the at most ``LINE_FIFO_DEPTH``
lines that the FIFO still holds after cycle t + 10. This holds however many lines a beat gives.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Lines that leave the line FIFO from cycle t on
     - Lines
   * - One a cycle from t to t + 10, ``SLACK_BEATS`` + ``REASSEMBLY_DEPTH`` + 3
     - 11
   * - Still in the line FIFO, ``LINE_FIFO_DEPTH``
     - ``RESIDUE_ENTRIES`` + 11
   * - Total, ``ADMITTED_LINES``
     - ``RESIDUE_ENTRIES`` + 22 (26 at the default)

``SLACK_BEATS`` (3) is the number of late beats of the rule above. The functions ``line_fifo_depth`` and
``admitted_lines`` of ``rge_pkg`` give ``LINE_FIFO_DEPTH`` and ``ADMITTED_LINES`` from ``RESIDUE_ENTRIES``, and
every reserve below takes them from there.

Posted buffer reserve
~~~~~~~~~~~~~~~~~~~~~

Nothing behind the ingress can wait for a posted buffer. Admission therefore holds ``rx_tready`` low unless
enough buffers are held for every page that the beats already accepted could open. ``POST_RESERVE`` is derived
from the depths in ``rge_pkg``:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Source of lines after ``post_room`` falls
     - Lines
   * - Beats in S1 to S5 and three late beats, two lines each, 2 x (``REASSEMBLY_DEPTH`` + 3)
     - 16
   * - Line FIFO, ``LINE_FIFO_DEPTH`` and one line of margin
     - ``RESIDUE_ENTRIES`` + 12
   * - Walker, ``WALKER_DEPTH``
     - 5
   * - Splitter up to page opening, ``SPLITTER_DEPTH``
     - 5
   * - Total
     - ``RESIDUE_ENTRIES`` + 38 (42 at the default)

A line holds at most 32 consecutive bytes of one WRITE's data, because the next WRITE's data starts at least 112
bytes after its header. It can therefore cross at most one page boundary and open at most two pages. The reserve is
two buffers for each line, plus two for the takes that happen while ``post_room`` is still registered high, so
``POST_RESERVE`` = 2 x (``RESIDUE_ENTRIES`` + 38) + 2, which is 86 at the default (see Size for the other values).
``rge_postq`` counts the frames in its RAM and its prefetch, including a read in flight, before the take of the
cycle, and compares the count against ``POST_RESERVE``, ``POST_RESERVE`` + 1 or ``POST_RESERVE`` + 2 for a take of
0, 1 or 2. This keeps ``post_take`` off its critical path.

The reserve bounds the total number of buffers held. The rate at which the prefetch is refilled is covered by a
second reserve, given under Posted buffers.

Reassembly
----------

State row
~~~~~~~~~

Each connection has a 128-bit state row, split in two 64-bit halves with different owners. The reassembly half
lies in ``u_state_ram_0`` (even connections) and ``u_state_ram_1`` (odd), at row ``conn[7:1]``, and is owned by
S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Use
   * - 0
     - ``enable``
     - Connection enabled
   * - 1
     - ``error``
     - Error mark, fragments dropped until the next ``ENABLE``
   * - 8:2
     - ``slot``
     - Context slot
   * - 16:9
     - ``credits``
     - Receive credits, 0 to 255
   * - 17
     - ``in_message``
     - A message is in progress
   * - 38:18
     - ``expected``
     - Expected RemainingDataLength of the next fragment
   * - 59:39
     - ``length``
     - Length of the message in progress
   * - 63:60
     -
     - Spare, written 0

The message offset of the next fragment is not stored. It is ``length - expected``, since every fragment of a
message lowers the remainder by exactly its DataLength.

Read-modify-write and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S1 presents the row address to the two-port macro, the macro returns the row in S2, and the row is registered at
the end of S2. The update in S3 depends only on the header fields and the old row, so it does not wait for the
fragment's last beat. S4 writes the row at the end of cycle 4, so a header beat transferred in cycle 0 has its
state written back 4 cycles later, within the bound of 6 cycles.

A fragment of the same connection may follow on the next beat, so S3 cannot trust the RAM. When a record is in
S3, the RAM has missed the rows of the three records ahead of it. The record in S4 has not written yet, the record
in S5 wrote one edge after the read, and the record in S6 wrote on the read's own edge, for which the macro
returns the old contents. At the end of S2 the two older rows are merged with the RAM data into a base row, the
newer of them winning, and a flag records whether the record then in S3 has the same connection. S3 therefore
chooses only between the row of S4 and the base row. The RemainingDataLength compare for S3 is made in S2 against
every value that the S4 row can take (updated, cleared or kept) and selected in S3, so that the late row choice
does not sit in front of the compare.

Configuration commands enter S1 as records of their own and use the same path. They are issued only while the
pipeline is idle, so they never meet a fragment in the forwarding window.

Header checks and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

S3 checks a header beat in the order that Interface gives, with the forwarded row. Pending credit returns are
added first. The unit shows the row's slot on ``pending_slot``, reads ``pending_count`` from ``rge_credit``, adds
it to ``credits`` with saturation at 255, and pulses ``pending_take`` for every header of an enabled connection
without an error mark, which clears that slot's counter. The returns are added at the header even when a later
check fails, and the row is written with the sum. A fragment that passes decrements the credits and pushes one
return (connection, slot and CreditsGranted) to the credit queue. A fragment with DataLength 0 does only the
credit accounting. It never starts, continues or ends a message, and leaves the message state, the residue and
the compound state as they were.

``BAD_LENGTH`` is found at the fragment's last beat, which comes after the header's row write. Only header beats
write the row, so the last beat of a multi-beat fragment has a free S4 slot, in which the error mark is written.
The beats of the fragment already delivered stay delivered.

A header or length error sets the error mark and sends an abort line with the error code into the line FIFO, in
order with the connection's lines. The walker then ends the message, and the splitter closes the open page with
an aborted ``PAGE`` descriptor after the ``ERROR`` descriptor. A fragment of a disabled or marked connection is
dropped whole and pulses ``drop_event`` for the ``DROPS`` register.

Credit queue
~~~~~~~~~~~~

``rge_credit`` keeps the returns in a 16-entry flop queue and sends them on ``cred_`` through a two-entry skid,
because ``cred_ready`` is registered at the port. A transferred return increments the pending counter of its slot
(128 counters of 5 bits, saturating at 31). A take in the same cycle as an increment keeps the increment.

The slot is handed to a new connection only by ``ENABLE``, which clears the slot's counter. Every configuration
step waits until ``rge_credit`` reports idle, which is when its queue, its skid and the return leaving S3 are all
empty and every return has been transferred on ``cred_``. A queued return of the slot's previous owner can
therefore never credit the new connection. Each queue entry also carries a counted flag, which ``ENABLE`` clears
for its slot, and a clear wins over an increment in the same cycle. With the queue empty at ``ENABLE`` these
never act.

Rotator A and the residue cache
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rotator A (``rge_rotator``, a five-level logarithmic shifter) rotates each beat by ``(message offset - DataOffset)
mod 32`` bytes, so packet byte ``DataOffset + k`` of a fragment at message offset ``m`` lands in lane
``(m + k) mod 32``. The lane positions of a message never move.

A fragment that is not the last of its message and ends inside a line leaves that partial line in the residue
cache. An entry holds the connection, its slot, the line number, the message length, a first-line flag, a 31-lane
mask and 31 data bytes. Lane 31 is never held, because a line that reaches it is whole and leaves. The cache has
``RESIDUE_ENTRIES`` + 1 physical entries in flops, so that ``RESIDUE_ENTRIES`` connections can hold partial lines
at once without a spill.

The cache is looked up in S4 and merged, allocated and written in S5, where the fragment's message offset is
known. A fragment whose connection is in S5 in the same cycle takes the entry that S5 is writing instead of the
table, so that back-to-back fragments of one connection merge without a gap. The last fragment of a message
always emits its tail line and leaves nothing in the cache.

Spill
~~~~~

When S5 takes the last free entry, the oldest entry whose connection is not in S1 to S3 is moved to the spill
register, which keeps one entry free for the next cycle. Connections in S1 to S3 are passed over, because their
next beat would find the line gone and would need a second partial line. The spill register is searched like an
entry, so a continuation that reaches S5 before the spill line has left merges into it instead of overtaking it.
The spill line is pushed into the line FIFO beside a beat of at most one line. It carries only the cached lanes,
and the continuation later fills the remaining lanes of the same line number. Each spill costs one cycle at the
port.

Line FIFO
~~~~~~~~~

The line FIFO holds ``LINE_FIFO_DEPTH`` lines in flops (15 at the default), takes up to two lines a cycle and gives
one. It pops whenever it holds a line. The walker never stalls.

Each line carries the connection, its slot, the line number (message byte ``n`` is in lane ``n mod 32`` of line
``n / 32``), the message length, first and last flags, the lane mask, the data, and an abort flag with an error
code. A message with DataLength 0 in every fragment produces no line.

Walker
------

The walker follows the compound chain of each message line by line. An SMB2 header starts on an 8-byte boundary,
so it starts in lane 0, 8, 16 or 24. The walker keeps the message offset of the current header in 8-byte units,
and for a WRITE the message offset of the end of its data. NextCommand lies at header bytes 20 to 23, so it is in
the header's own line for a header in lane 0 or 8, and in the connection's next line for a header in lane 16 or
24. The WRITE fields reach header byte 96, so a header's fields can lie in its own line and up to three following
lines of the connection, with lines of other connections in between. The walker finds each field by comparing
the line number with the header's line and with the three lines before, and it takes only the bytes that are
present in the line's mask.

The next-header decision is a one-cycle loop. NextCommand, added to the header offset, gives the next header
offset, which is taken at the end of the command (header byte 47) and decides in which line and lane the next
header starts. A compound command can be shorter than three lines, so the decision cannot be spread over more
cycles. Each 8-byte word of a line is decoded in the walker's first stage as every header word it could be, and
the header lane selects among the four results late.

The walker issues the ``CMD``, ``WRITE`` and ``ERROR`` descriptors as Interface gives them, up to two per line,
and marks the lanes of each line that carry WRITE data. Its record to the splitter holds the descriptors, the
WRITE-data mask, the file offset that lane 0 of the line would have (``file_base``), the WRITE's first and last
flags, and the abort flag. Page boundaries and host lanes need only the offset within the 4 KiB page, so only
bits 11 to 0 of the file position are carried, and ``file_base`` bits 63 to 12 are always zero.

The walker has five stages, which give ``WALKER_DEPTH``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - lookup
     - Line registered, field decode, context read issued for a line of a new slot
   * - prepare
     - Bounds of the chain and the WRITE, context of a new slot chosen from the RAM, the evict register or the
       write buffer
   * - update
     - Header and WRITE fields captured, checks, new context written into the live register
   * - finish
     - Descriptors, WRITE-data lanes and ``file_base``
   * - output
     - Walk record registered for the splitter

Live context and read-ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The context of a slot holds the chain's identifiers and the walker's state between fragments. The context of the
slot that the walker is working on is live in flops. When a line of a new slot leaves the line FIFO, its context
read is issued at once (read-ahead), and the context is loaded into the live register in the prepare stage. A
slot that is still in the evict register or in the write buffer is taken from there without a read. The evict
register is compared again in the prepare stage, because in the order X, Y, X the first X is evicted only when Y
loads, one cycle after the second X has looked up. A fragment that follows its predecessor on the next line
therefore never reads a stale context. Consecutive lines of one slot skip the read and the write-back.

The live context leaves through the evict register when another slot loads. The context macros are single-port, so
a read and a write of one macro in the same cycle collide. Reads win, because the walker never stalls, and an
evicted context that cannot be written at once waits in a write buffer. The buffer drains one entry a cycle into a
macro that no read needs, picked a cycle ahead. The pick is registered one-hot, once for each 32 bits of the
context, so that a select bit of the 256-bit mux that feeds the drain and the prepare stage drives 32 gates, not
the whole width. Synthesis is kept from merging the eight copies. An older entry of the same slot is dropped when a
newer one enters. ``walker_room`` is high while the buffer entries, the evict register, the slot changes in the
lookup and prepare stages and the slot change of the incoming line add up to at most 6. Each of the
``ADMITTED_LINES`` lines that can still leave the line FIFO after that can be a slot change whose eviction has to
wait (see Admission), so the buffer has ``ADMITTED_LINES`` + 6 entries, 32 at the default. The reserve does not
rely on one line a beat. Spill lines and lines that waited in the FIFO reach the walker one a cycle, and when they
change between slots on one context macro, every one of them adds an entry.

Context row
~~~~~~~~~~~

Each slot has a 256-bit row in ``u_context_ram_0`` (even slots) or ``u_context_ram_1`` (odd) at row
``slot[6:1]``. Only the volatile half of FileId goes to the host, so the persistent half is not stored. It is
needed only for the all-ones test of a related WRITE, which is tracked as a flag while its bytes arrive. The
volatile bytes are held back while every FileId byte so far is 0xFF, and are written as 0xFF once a byte that is
not shows up.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Use
   * - 63:0
     - ``session_id``
     - SessionId after replacement
   * - 95:64
     - ``tree_id``
     - TreeId after replacement
   * - 159:96
     - ``file_id``
     - Volatile half of FileId after replacement
   * - 160
     - ``active``
     - A message is in progress
   * - 161
     - ``chain_done``
     - The chain has ended, on NextCommand 0 or a chain error
   * - 162
     - ``have_write``
     - A WRITE of this message passed its checks, for the related FileId rule
   * - 164:163
     - ``write_state``
     - None, fields, check or data
   * - 181:165
     - ``header``
     - Offset of the current header in 8-byte units, replaced by the next header's at header byte 47
   * - 251:182
     - ``work``
     - Common work area. It holds the fields captured from the current header (Command, related flag, next
       header offset and its checks), and from the end of a WRITE command until the end of its data the WRITE's
       fields (header offset, DataOffset, data end, file page offset and flags)
   * - 252
     - ``capture_fresh``
     - The next capture starts from the header offset
   * - 253
     - ``write_dead``
     - A WRITE refused at the end of its command takes no fields
   * - 255:254
     -
     - Spare, written 0

The plan gave the walker 32 bits of state. That did not suffice, since the fields of an open WRITE alone take
70 bits, so the state takes the 96 bits that the identifiers leave.

Rate limit of the context RAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot change is a line whose slot differs from that of the line before it. It reads the new slot's context in
the lookup stage, and two cycles later the old slot's context reaches the evict register. The evicted context is
written at once unless a slot change in lookup is reading its macro, and otherwise enters the write buffer. A slot
change in lookup keeps writes off its macro even when its context comes from the buffer. Both macros take their
write data from one mux, so at most one context is written a cycle, the evict register ahead of the buffer. A
buffered entry is written two cycles after it enters at the earliest, because the pick is made a cycle ahead
from the entries already held. The count that ``walker_room`` compares is the number of evictions not yet
written, including those of the slot changes in lookup, in prepare and on the incoming line, and it may reach 6.

Slots alternate between ``u_context_ram_0`` and ``u_context_ram_1`` by bit 0. A slot change between slots that
differ in bit 0 reads one macro and writes back into the other. When such changes come in consecutive cycles,
each evicted context finds its macro free of reads and is written at once. They run at one a cycle, with four
slot changes in the pipeline and the buffer empty.

A slot change between slots that share bit 0 needs a read and a write of one macro, so such changes can come at
most one in two cycles on average. At that rate each eviction meets the read of the next change and waits in the
buffer for a free cycle, and with the pick made a cycle ahead the count holds 4. Every change above the average
adds one, since its cycle takes a read and gives no write. On traffic whose slots all share bit 0, three changes
in a row after a long run at the average bring the count to 6, and a fourth brings it to 7, which stalls
``rx_tready``.

The two kinds interfere. During a run of changes between slots that differ in bit 0 the evict register takes the
write port in every cycle, and the buffer does not drain until the run ends. A change between slots that share
bit 0 next to such a run can leave two evictions waiting, its own and the one before it, while four changes are
in the pipeline. A burst of two changes on one macro followed by one free cycle and such a run brings the count to
6, and a burst of three to 7. Interface therefore allows bursts of two, at most (n + 2) / 2 changes between slots
that share bit 0 in any n cycles at the walker, and none of them next to a change between slots that differ in
bit 0. An exhaustive search over sequences of slot changes, with the stages, the buffer and its pick modelled
cycle by cycle, found no sequence under these rules that brings the count above 6. The search assumes that no
slot returns while its eviction waits, and random streams in which slots return within a few cycles stayed at 6
as well.

Directed streams on the RTL of commit 3c70e68 with every output ready, 3,000 cycles each, give the figures
below. Each line passes the walker in the cycle of its beat, from fragments of two beats and whole messages of
one. In the patterns, S is a change between slots that share bit 0, x a change between slots that differ in
bit 0, and a dot a cycle without a change.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stream at the walker
     - Largest count
     - ``rx_tready`` low
   * - ``S.``, ``S..`` and ``S...`` repeated
     - 4, 2 and 1
     - 0
   * - k times S, then k dots, for k = 2 to 6
     - k
     - 0
   * - Seven times S, then seven dots
     - 7
     - 291
   * - ``S.S.SSS.S`` and a pause, repeated
     - 6
     - 0
   * - ``S.S.SSSS.S`` and a pause, repeated
     - 7
     - 135
   * - ``.S.S.S.SS`` repeated (five changes in nine cycles)
     - 7
     - 456
   * - ``x`` in every cycle
     - 4
     - 0
   * - Bench ``context_slot_rate`` (``.x``, ``.S`` seven times, ``S.x``, ``xxxx``)
     - 6
     - 0
   * - ``.S`` four times, ``SS.``, ``xxxxxx`` (a burst of three before a run)
     - 7
     - 244
   * - ``.Sxxx.xSxxxx.S`` and a pause (a change that shares bit 0 inside a run)
     - 7
     - 115
   * - Random streams within the Interface rules, twelve seeds, four of them with slots that return
     - 6
     - 0
   * - Random streams with bursts of three, eight seeds
     - 7
     - 12 to 31
   * - Random streams on even slots only with bursts of three, four seeds
     - 5 to 6
     - 0

Splitter
--------

The splitter receives the walker's records in stream order. For each WRITE it cuts the data at 4 KiB file page
boundaries. A page opens when the WRITE's first data byte or a page boundary passes, and takes the next posted
buffer from the prefetch of ``rge_postq``. A line can open two pages in one cycle (an 8-byte WRITE at page offset
0xFFD, for example), so ``post_take`` takes up to two buffers a cycle from the first two prefetch entries.

The splitter has four stages after the walker's record:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - input
     - Record registered, page row read issued unless the record before was of the same connection
   * - rotate
     - Rotator B, split of the line into at most two host lines
   * - page
     - Newest page state, page boundaries, pages opened and closed
   * - carry
     - Buffers taken, carry cache merge and eviction, page row write, ``PAGE`` descriptors, host lines and
       descriptors registered for ``rge_outq``

The open page of each connection is kept in the page half of its state row, in ``u_state_ram_2`` (even
connections) and ``u_state_ram_3`` (odd) at row ``conn[7:1]``.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Use
   * - 0
     - ``open``
     - A page is open
   * - 40:1
     - ``frame``
     - Host frame of the open page (address bits 51 to 12)
   * - 52:41
     - ``first``
     - Offset in the page of the page's first byte
   * - 63:53
     -
     - Spare, written 0

The number of bytes in the page is not stored. The data of one WRITE in a page is contiguous, so the count
follows from the first and the last offset when the page closes. The page stage takes the newest row from the
carry stage, then from the two writes that the read did not see, and only then from the RAM. A record that
follows one of its own connection skips the read and takes the row from the carry stage.

Rotator B shifts each line by ``file_base mod 32``, from message lanes to host lanes. The buffers are 4 KiB
aligned, so the host lane of a byte is its file offset mod 32. A line can fall into two host lines, and the
splitter passes up to two host lines a cycle to ``rge_outq``.

Carry cache
~~~~~~~~~~~

A WRITE fragment usually ends inside a host line. Sending the partial line at once would cost an extra payload
beat for every fragment, which breaks full rate for short fragments. The carry cache keeps each connection's
unfinished host line (connection, host line address, byte mask and 256 data bits) in ``RESIDUE_ENTRIES`` + 1 flop
entries, and the connection's next data fills it. A host line leaves the carry cache when it is complete, when its
page or its WRITE ends, on an abort, or when its entry is evicted for another connection, which takes the least
recently written entry. The host may therefore
see one host line written by more than one beat, with lanes that do not overlap, as Interface allows.

Page descriptors
~~~~~~~~~~~~~~~~

A ``PAGE`` descriptor is made when the page's last byte passes, when the WRITE's last byte passes, or on an
abort, and the page is closed. The walker's descriptors of a record are placed ahead of the ``PAGE`` descriptors
that the same record causes. Every descriptor passes this one merge point in stream order. A record can carry
four descriptors (two from the walker and two page closes), and the carry stage registers all four for
``rge_outq`` in the record's own cycle. The splitter therefore holds no descriptors, and a compound command's
descriptor never overtakes the page descriptors of an earlier WRITE.

A record carries four descriptors when its line holds byte 95 of a WRITE header in lane 8 and the WRITE's data
starts in lane 24 of the same line (DataOffset 112), crosses a page boundary and ends there. The walker then gives
``CMD`` and ``WRITE`` and the splitter closes two pages. Such lines of different connections can follow each other
one a cycle. Whether a line carries four descriptors is decided by bytes of its connection that were accepted
earlier and wait as a partial line in the residue cache, or by a WRITE header that the walker has already
passed, so no room signal can count such lines while they are in flight. The buffer for them is the front FIFO
of ``rge_outq``, sized for four descriptors in every cycle in which a record can still arrive (see Descriptor
queue).

Output queues
-------------

Staging
~~~~~~~

``rge_outq`` stages host lines in a circular buffer of 256 lines (two pages) in the four macros
``u_stage_ram_0`` to ``_3``, and every word of the macros holds the data of one line. Line ``i`` is in macro
``i mod 4`` at row ``i / 4``, so each macro holds half a page. The two host lines that can arrive in one cycle
always go to different macros, and a reader one or two lines behind the writer never meets it. The macros are
single-port, and a read has priority over a write of the same macro. The line of that write waits one cycle in
a defer register and is written in the next cycle. The writer's line index advances in every cycle that brings
lines, and a cycle brings at most two, so the writer never uses one macro in two consecutive cycles. The reader
has moved on to the next macro after its read, so the deferred macro is free in the next cycle and at most one
line waits. A reader that meets a write is at least four lines behind that line, so it cannot reach a deferred
line before the line is written. The deferred line counts as staged in the room and in the ``PAGE`` stamp,
because the write count includes it. A reader that lost its cycle to every write instead kept a backlog from a
``pay_`` stall for as long as the traffic lasted (see Admission streams).

The host line address and the lanes of each staged line are kept in flops, grouped in runs. A run is a sequence
of consecutive staged lines of one page in which each line starts at the byte that follows the last byte of the
line before it. A line that continues the newest staged line in this way joins its run, and any other line
starts a run and takes an entry of the run table. The second host line of a cycle is compared with the first
only as the next host line of the page, from lane 0 after a first line that ends at lane 31. Any other second
line starts a run, which costs an entry but never gives a wrong address.

.. list-table::
   :header-rows: 1
   :widths: 22 14 50 14

   * - Store
     - Entries
     - Content
     - Bits
   * - Line flags
     - 256
     - Starts a run, ends at lane 31, continues the burst
     - 3
   * - Run table
     - 128 at the default (Size)
     - Host line address of the run's first line (frame and line in the page), first line starts at lane 0
     - 48

The lanes of a staged line always form one contiguous range. A host line holds bytes of one WRITE in one page,
which are contiguous, and the carry cache adds a connection's bytes in stream order, so no line has a gap between
two written lanes. A line that does not start at lane 0 carries its first lane in byte 0 of its word, and a
line that does not end at lane 31 carries its last lane in byte 31. Both bytes lie outside ``pay_tkeep``, so the
host never writes them.

The reader takes the address of a run's first line from the run table and frees the entry when it reads that
line. Every other line of the run lies in the host line of the line read before it when that line ended below
lane 31, and in the next host line, from lane 0, when it ended at lane 31. ``pay_tuser`` is rebuilt from the
run's first address in this way, and ``pay_tkeep`` from the flags and the two carried bytes.

The buffer is counted in lines, not in pages, so short fragments of many connections share it without rounding
up to a bank. A line continues a burst when it joins a run as the next host line after a line that ended at lane
31, and it arrives in the same cycle as that line or the next. A cycle without lines ends the burst, so the
reader never waits long for the line that decides ``pay_tlast``. The line read last waits in a register until the
next line shows its burst flag, or until the newest line is closed, and ``pay_tlast`` is set on a line that the
next one does not continue. The ``pay_`` output has a skid of five spare entries, and no more than five lines
are read ahead of ``pay_``, because everything behind the output register sees ``pay_tready`` only through its
registered copy.

The source of the ``pay_`` output register (a spare entry or the waiting line) is chosen one cycle ahead, once
for ``pay_tready`` high and once for low, and registered one-hot. Each 32-bit group of the 336-bit beat
(``pay_tdata``, ``pay_tkeep``, ``pay_tuser`` and ``pay_tlast``) has its own copy of both choices and of
``pay_tready``, so a bit of the output register is one 2:1 choice and a six-input AND-OR away from registers,
and no select net drives more than its group of 32 bits. The read data of the four macros is selected the same
way, with one copy of the registered macro select for every 64 bits. The copies carry the ``keep`` attribute,
without which synthesis merges equal registers.

Descriptor queue
~~~~~~~~~~~~~~~~

Descriptors enter a 116-entry flop FIFO that takes four a cycle, and then wait in a queue of 128 entries in
``u_desc_ram_0`` (bits 63 to 0) and ``u_desc_ram_1`` (bits 127 to 64). The two macros together take one
descriptor a cycle, so the FIFO writes one a cycle to the queue while the queue is not full. The FIFO is written
in four banks by position, one write each, and its head is read through a registered one-hot select with one copy
for every 64 bits, because a 116:1 select by index does not fit in the cycle in front of the macros. A ``PAGE``
descriptor is stamped on entry with the number of host lines staged so far, its own cycle's lines included, in
bits 127 to 104, which are zero in every ``PAGE`` descriptor. It waits at the head of the queue until ``pay_``
has taken every line up to that stamp, and the stamp is cleared as it leaves. The host therefore never sees a
descriptor ahead of its data. A skid of eight entries feeds ``desc_``. A queue read gets its entry back five
cycles later, after the held entry, ``desc_tvalid`` and the registered copy of ``desc_tready``, so the skid keeps
one descriptor a cycle with three entries to spare. Configuration responses enter the same FIFO
while the splitter is idle, and a discarded posted buffer adds an ``ERROR`` descriptor with code 8 at the next
free input slot.

A discarded buffer whose error has not yet entered waits as a count of up to 255, and an error enters only while
``outq_room`` is high and an input slot is free. ``rge_outq`` registers ``bad_room``, which is high while the count
after the cycle plus four is at most 255, and ``rge_postq`` holds ``buf_tready`` low while ``bad_room`` is low. A
buffer transferred on ``buf_`` in cycle c is counted at the end of cycle c + 2, and ``buf_tready`` falls two cycles
after ``bad_room``. If cycle t is the last in which ``bad_room`` is computed high, the buffers transferred in
cycles t - 1 to t + 2 are not yet in its count, so four more can arrive. ``buf_tready`` is therefore low while
252 or more errors wait, and no error is lost. The count grows only while ``outq_room`` is low, as it is when
``desc_tready`` or ``pay_tready`` has been held low.

``outq_room`` reserves room for the ``RESIDUE_ENTRIES`` + 38 records (42 at the default) that can still arrive
after it falls, counted as for ``POST_RESERVE``. Each record hands over at most two host lines, and each of those
lines can start a run. A staging line is free once it has been read, and a run table entry once the first line of
its run has been read. The run count that the room compares leaves out a run whose first line is read in the same
cycle, so that the line metadata that ``read_count`` selects stays off the room's path. The room is high while all
of these hold:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Buffer
     - Reserve
     - Size
   * - Staging lines
     - 2 x 42 + 2 = 86 lines
     - 256 lines
   * - Run table
     - 2 x 42 + 2 = 86 runs
     - 128 runs
   * - Front FIFO
     - 111 descriptors, at most 5 held
     - 116 entries
   * - Front FIFO and queue together
     - 4 x 37 + 4 + 2 = 154 descriptors
     - 244 entries

The table gives the default. Size gives the reserves, the run table and the front FIFO for other values of
``RESIDUE_ENTRIES``. The staging buffer and the queue keep their sizes. The run table has 42 entries more than its
reserve at every size (``RUN_ENTRIES``), so the runs that can wait do not shrink as the reserve grows. A table whose
size is not a power of two, as at 8 and 12, wraps its indices at ``RUN_ENTRIES``. The two added in the line and run
reserves cover the lines of the cycle in which the room register is still high. ``outq_room`` therefore falls once
more than 42 runs wait to be read, or more lines than 256 less the line reserve (170 at the default, 162 at 8 and
154 at 12). The run table limits the staging when lines of many pages interleave. With a run on every line, at
most 42 lines wait when the room falls, and at most ``RUN_ENTRIES`` are staged.

The descriptor reserves are counted in cycles, because a record's descriptors arrive in its own cycle. Let cycle t
be the last cycle in which ``outq_room`` is computed high. The last line that leaves the line FIFO does so by cycle
t + ``ADMITTED_LINES`` - 1 (see Lines behind the line FIFO) and reaches ``rge_outq`` 11 cycles later.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Cycles from t on in which descriptors can arrive
     - Cycles
   * - Lines that leave the line FIFO from cycle t on, ``ADMITTED_LINES``
     - ``RESIDUE_ENTRIES`` + 22
   * - Walker input register, ``WALKER_DEPTH`` and ``SPLITTER_DEPTH``
     - 11
   * - Total
     - ``RESIDUE_ENTRIES`` + 33 (37 at the default)

At most four descriptors arrive in a cycle, and the FIFO writes one to the queue in every cycle in which the queue
has room, so the FIFO grows by at most three a cycle and ``FRONT_RESERVE`` is 3 x 37 = 111 at the default. Cycle t
is among those cycles, and its descriptors are already counted in the fill that the room compares, which leaves one
cycle of margin. The FIFO holds the larger of 5 + ``FRONT_RESERVE`` and the descriptor reserve of the FIFO and queue
together + 90 - 128, rounded up to a multiple of four so that the banks stay apart at the wrap: 116 at the default,
where the two are equal. The second keeps room for 90 waiting descriptors in the FIFO and the queue above their
reserve at every size, because that reserve grows by four descriptors for each step of ``RESIDUE_ENTRIES`` and
``FRONT_RESERVE`` by three. The FIFO writes its first descriptor to the queue in the cycle after
they arrive, so the room stays high while the records of any n consecutive cycles bring at most n + 4 descriptors.
Five held descriptors let a record of four follow one of two, or records of two come in four cycles in a row,
without a stall. At most 4 x 37 = 148 descriptors arrive from cycle t on at the default, and the reserve of the
FIFO and the queue together adds four configuration responses and two ``BAD_BUFFER`` errors that can enter while
the room register is still high. With 90 descriptors or fewer held, the queue cannot fill within the 37 cycles, so
the FIFO keeps writing one a cycle. If the queue fills, as it can at other sizes, the FIFO stops writing, but the
reserve of the two together still keeps the FIFO within its depth, because the full queue then holds 128 of them.
The count of four a record is the largest that the records allow, and it does not rest on the traffic.

The other place for these descriptors is a queue in the splitter behind a two-a-cycle link. An 8-entry queue whose
room left six entries for the records in flight lost two descriptors on five four-descriptor lines in a row
(the density stream under Verification). Counted as above, such a queue would need 2 + 2 x 34 = 70 entries, and the front FIFO behind it 2 + 37 + 70 / 2 = 74,
because that queue drains two a cycle into it. That is 144 entries against 116 here. A yosys synthesis of the
two units alone (``read_slang`` with the hierarchy kept, ``synth``, ``abc`` on the ASAP7 RVT cells, ``stat``)
gives these cells, flops included:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Cells before
     - Flops before
     - Cells after
     - Flops after
   * - ``rge_splitter``
     - 18,913
     - 5,819
     - 14,491
     - 4,919
   * - ``rge_outq``
     - 41,425
     - 15,429
     - 53,218
     - 23,831
   * - Both
     - 60,338
     - 21,248
     - 67,709
     - 28,750

The change adds 7,371 cells and 7,502 flops. The 64-entry splitter queue and 68-entry FIFO were not
synthesized. They hold 28 entries more, 3,584 flops above this design before any select logic.

Posted buffers
~~~~~~~~~~~~~~

``rge_postq`` registers ``buf_``, discards a buffer whose address bits 11 to 0 or 63 to 52 are not 0, and keeps
the frames (address bits 51 to 12) in a FIFO of 256 in ``u_post_ram``. The macro is single-port. Prefetch reads
win, so that the prefetch refills as fast as possible, and writes take the other cycles, with up to three
accepted buffers waiting in flops. ``buf_tready`` is low while 258 buffers would be held, and while 252 or more
discarded buffers wait for their ``ERROR`` descriptor (see Descriptor queue).

Up to ``PREFETCH`` frames (``PREFETCH_RESERVE`` + 6, 42 at the default) are prefetched into flops for the splitter,
which takes them from the first two entries. A read is issued in every cycle in which the prefetch and the read in
flight hold fewer than ``PREFETCH`` frames, and a frame reaches the prefetch two cycles after its read. The
prefetch keeps up with one page opening in every cycle. A line that opens two pages takes one frame more than the
RAM returns, so a run of such lines drains it, and ``post_room`` is high only while the prefetch also holds
``PREFETCH_RESERVE`` frames. The count includes the read in flight and a read issued in the cycle, and is compared
before the take of the cycle against ``PREFETCH_RESERVE`` (36 at the default) plus the take, as for
``POST_RESERVE``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Lines that can still take frames after cycle t
     - Lines
   * - Lines that leave the line FIFO from cycle t on, ``ADMITTED_LINES`` (see Admission)
     - ``RESIDUE_ENTRIES`` + 22
   * - Walker input register, ``WALKER_DEPTH`` stages, splitter rotate and page stages
     - 8
   * - Total, L
     - ``RESIDUE_ENTRIES`` + 30 (34 at the default)

Each of the L lines can take two frames, and they reach the carry stage one a cycle from cycle t + 1 on. A read
issued from cycle t + 1 on reaches the prefetch two cycles later, so the RAM adds only L - 2 frames before the last
of these takes, and the prefetch must hold ``PREFETCH_RESERVE`` = 2 x L - (L - 2) = L + 2 frames in cycle t after
its take, 36 at the default. The six frames above the reserve let a full prefetch serve five lines in a row that
each open two pages without a stall. The room stays high while the lines of any n consecutive cycles open at
most n + 5 pages.

Configuration
-------------

``rge_config`` captures a configuration beat and holds ``config_hold`` high, which keeps ``rx_tready`` low, until
that beat's commands are done. It runs the commands one at a time and starts each step only after
``rge_reassembly``, ``rge_walker``, ``rge_splitter`` and ``rge_credit`` have reported idle in two consecutive
cycles and a settle time of six cycles has passed. The units therefore drain everything accepted before the
packet first, and every credit return is transferred on ``cred_`` before a command acts. The partial line of a
message in progress is not drained. It waits in the residue cache for its connection's next fragment, and
``ENABLE`` and ``DISABLE`` discard it. This wait closes the race in which a queued return of a slot's previous
owner credits the connection that ``ENABLE`` gives the slot to (see Protocol models).

``ENABLE`` sends an abort of the connection's message to the reassembly pipeline, waits for idle, then writes the
new state row and drops the connection's residue entry, clears the context slot (the RAM row and any live or
buffered copy), clears the connection's page row and the slot's pending credit counter, waits for idle again and
responds. ``DISABLE`` does the same abort, writes the row as disabled, clears the page row, waits and responds.
The abort line of a message in progress makes the splitter close its open page with an aborted ``PAGE``
descriptor, which therefore comes ahead of the ``CONFIG`` response. ``WRITE_REG``, ``READ_REG`` and refused
commands respond once the units are idle, without a connection step, and ``NOP`` gives no response.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 17 19 6 26 18 14

   * - Use
     - Macro
     - Count
     - Organization
     - Instances
     - Owner
   * - Reassembly state
     - ``fakeregfile_128x64`` (1R1W)
     - 2
     - Row ``conn[7:1]``, macro by ``conn[0]``
     - ``u_state_ram_0``, ``_1``
     - ``rge_reassembly``
   * - Page state
     - ``fakeregfile_128x64`` (1R1W)
     - 2
     - Row ``conn[7:1]``, macro by ``conn[0]``
     - ``u_state_ram_2``, ``_3``
     - ``rge_splitter``
   * - Contexts, 128 x 256
     - ``fakeram7_64x256`` (1RW)
     - 2
     - Row ``slot[6:1]``, macro by ``slot[0]``
     - ``u_context_ram_0``, ``_1``
     - ``rge_walker``
   * - Staging, 256 lines
     - ``fakeram7_64x256`` (1RW)
     - 4
     - Line ``i`` in macro ``i mod 4``, row ``i / 4``, data only
     - ``u_stage_ram_0`` to ``_3``
     - ``rge_outq``
   * - Posted buffers
     - ``fakeram_256x64`` (1RW)
     - 1
     - FIFO of 256 frames in bits 39 to 0
     - ``u_post_ram``
     - ``rge_postq``
   * - Descriptor queue
     - ``fakeregfile_128x64`` (1R1W)
     - 2
     - Bits 63 to 0 and 127 to 64
     - ``u_desc_ram_0``, ``_1``
     - ``rge_outq``

The macros are reached only through ``rge_ram_1p`` and ``rge_ram_2p``. A single-port macro returns read data on
the edge after the address, and the data is registered before use, so it is usable two cycles after the address
cycle. The two-port macro returns the old contents for a row that is written on the same edge. Every macro's read
data is registered before any logic, because the macro models give 218 ps from clock to output. The one exception
is the one-hot select among the four staging macros, a four-input AND-OR in front of the staging read register. Those models have
typical timing only (50 ps setup and hold), so sign-off derates them by 10%, and every result that rests on them
is an estimate.

The reassembly half of the state row is given under Reassembly, the context row under Walker and the page half
under Splitter.

Field budgets
~~~~~~~~~~~~~

The widths of the stored fields rest on three bounds, each of which Interface enforces with an error.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Bound
     - Error beyond it
     - Fields that it sizes
   * - Host addresses below 2\ :sup:`52`
     - ``BAD_BUFFER``
     - 40-bit frames in ``u_post_ram``, the page row and the staging run table, 47-bit ``pay_tuser``
   * - Messages of at most 1 MiB (the SMB Direct maximum fragmented size)
     - ``TOO_LONG``
     - 21-bit ``length`` and ``expected`` (``MSG_W``), 16-bit line numbers (``LINE_W``), the walker's 21-bit
       data end and 17-bit header offset in 8-byte units
   * - At most 7 bytes of padding after a WRITE's data
     - ``BAD_WRITE``
     - No padding count. The next header must lie at the data end rounded up to 8 bytes

With these bounds the reassembly half needs 60 of its 64 bits and the page half 53. The context needs 160 bits of
identifiers and 96 bits of walker state, exactly its 256.

Clocks, reset and modes
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - ``clk``
     - ``clk``
     - 0.943 ns
     - ``func``
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns (100 MHz)
     - ``shift``

``rge_clock_mux`` selects ``scan_clk`` while ``test_mode`` is 1 and drives the single core clock tree. There is
one functional clock domain, and every register of the block is on it. Clock uncertainty is 28 ps for setup and
8 ps for hold in both modes, and hold also closes at the fast corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock
     - Port delays
   * - ``func``
     - 0
     - 0
     - ``clk``
     - Port budgets as given in Integration, ``scan_in`` and ``scan_out`` at 470 ps against ``clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
     - 2.0 ns on every port against ``scan_clk``

``test_mode`` and ``scan_en`` are static within a mode and are held by case analysis in each sign-off mode. The
flow itself closes timing with both left free, so that the shift paths also get hold repair. The capture cycles
of a scan test (``test_mode`` 1, ``scan_en`` 0) are not a sign-off mode. They run the functional paths on
``scan_clk``, with more than ten times the period of ``clk``.

Reset
~~~~~

``rst_n`` is asynchronous and active low. ``rge_sync`` passes it through two flops to the synchronous reset
``rst``, on both edges, because the ASAP7 scan flops have no asynchronous reset. Reset therefore reaches the
registers on the third rising edge of ``clk`` at which ``rst_n`` is low. The minimum assertion is 8 cycles of a
running ``clk``, which covers the two synchronizer stages and the reset edge with five cycles of margin.

Reset clears every register that holds control state: valid bits, pointers, counters, state machines, the
residue cache and carry cache valid bits, the pending credit counters, the posted buffer count, the ``SCRATCH``,
``ERRORS`` and ``DROPS`` registers, and the handshake outputs. Registers that hold only data have no reset.

After reset the ingress runs a sweep of 128 cycles (``SWEEP_CYCLES``), in which every state RAM row and every
context RAM row is written with zeros by its owner. ``rx_tready`` and ``buf_tready`` stay low until the sweep
ends. The staging, descriptor and posted buffer RAMs are not cleared, because only entries written since reset
are read.

In test mode the synchronizer is bypassed (``rst`` follows ``rst_n`` directly), so the tester controls reset.
When ``test_mode`` falls, the synchronizer flops hold shifted data and ``rst`` may be 0 for up to two cycles. For
this reason ``rst_n`` must be low while ``test_mode`` falls and for at least 8 cycles of ``clk`` after, so that a
whole reset and the sweep follow.

Registers behind a clock gate of the RTL see the reset edge, because ``rst`` holds every such gate open (see Clock
gates).

Clock gates
~~~~~~~~~~~

Clock gates are instantiated in the RTL through the wrapper ``rge_clock_gate``, which holds one
``ICGx1_ASAP7_75t_R``. The cell is instantiated in simulation as well as in synthesis, because RTL that reads
differently in the two fails the sign-off design check. Simulation takes the cell's function from its Liberty
state table: a latch that is open while ``clk`` is low holds ``enable`` or ``test_enable``, and ``gated_clk``
follows ``clk`` while the latch holds 1. Lint and the residue-size simulation read a model of the cell with that
function from ``sim/cells``, because the kit's Verilog is not clean under the lint warnings.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Port
     - Direction
     - Function
   * - ``clk``
     - input
     - Core clock
   * - ``enable``
     - input
     - Enable of the register group, ORed with ``rst`` by the unit
   * - ``test_enable``
     - input
     - ``scan_en``, which holds the gate open during shift
   * - ``gated_clk``
     - output
     - Clock of the register group

A gate serves a group of registers that load under one enable, and a group must have at least 16 flops. The
registers of a group load on every edge of the gated clock and have no enable of their own, so synthesis finds
no enable left in front of them. A register that can change in any cycle stays on ``clk``, as the counted flags
of the credit queue do, because a slot clear can reach them at any time.

The enable of every gate is ORed with ``rst``, so every gate is open throughout reset. Registers with a
synchronous reset can therefore be gated and still see the reset edge. The data registers of a group load
whatever their inputs carry during reset, which does no harm because they hold no control state. The test
enable of every gate is ``scan_en``, which ``rge`` passes to each unit as ``test_enable``. Every gate is open
during shift, and in the capture cycles of a scan test the gates follow their enables, so that scan patterns
reach the enable logic. The table counts the gates of the default configuration.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Unit
     - Gates
     - Register groups
   * - ``rge_ingress``
     - 1
     - Port register
   * - ``rge_reassembly``
     - 28
     - Command copy, S2, beat bounds, S3 with its base row and remainder compares, header context with the
       credit return, S4, S5 with the message position, each of the 5 residue entries, each of the 15 line FIFO
       entries, line register
   * - ``rge_credit``
     - 50
     - Each of the 16 queue entries (31 bits), spare and output entries of the skid, and the pending counters
       in 32 groups of four (20 bits)
   * - ``rge_walker``
     - 40
     - Lookup, prepare, update and finish stages, walk record, stashed context, evict register, live context,
       each of the 32 write buffer entries
   * - ``rge_splitter``
     - 12
     - Input register, page stage, page row, carry stage, each of the two host line registers, each of the 5
       carry cache entries, descriptor outputs
   * - ``rge_postq``
     - 46
     - Port register, each of the 3 frames that wait for the RAM, each of the 42 prefetch entries
   * - ``rge_config``
     - 5
     - Captured commands, response fields, ``SCRATCH`` on its write, ``ERRORS`` and ``DROPS`` in a cycle in
       which they count
   * - ``rge_outq``
     - 297
     - Each of the run table entries (128 at the default), the line flags in 32 groups of eight lines (24 flops), tail of the
       newest line, reader position with the macro select copies and the read count, frame of a run's first
       line, waiting line, deferred staging line, each of the 5 spare entries of the ``pay_`` skid, ``pay_`` output register, each
       of the 116 descriptor front FIFO entries, the head select copies of the front FIFO, each of the 8 entries of the ``desc_`` skid, ``desc_`` output
       register

A register array whose entries have gates of their own is declared packed. Yosys infers a memory from an
unpacked array, and it cannot map a memory whose entries are written on different clocks. When ``rst`` alone
opens a gate, the registers behind it load their data input and never their own value, because a path that holds
the value would leave an enable for synthesis to gate a second time. The live context of ``rge_walker`` therefore
takes the read-ahead context in such a cycle.

``rge_rotator`` holds no registers, and the two flops of ``rge_sync`` have no enable. Every unit with enabled
registers is gated in the RTL. The ``clockgate`` pass of yosys still runs in synthesis with the same rule of 16
flops or more, so that an enabled group that the RTL leaves ungated gets a gate, with its test enable tied low
until the scan stage connects it to ``scan_en``. Smaller enabled groups keep their enable multiplexers and are
clocked every cycle: the five 4-bit rows of the residue age matrix in ``rge_reassembly``, the 8-bit connection of
the open packet in ``rge_ingress``, the 7-bit live slot in ``rge_walker``, the valid bits and age matrix of the
carry cache in ``rge_splitter``, and the 3-bit line flag entries of ``rge_outq``, which share a gate for each
group of eight lines but keep their own enables.

A yosys synthesis of the gated units alone, with ``RESIDUE_ENTRIES`` of 4 and without technology mapping, gives
the figures below for the RTL frozen at commit 5d28c7d, before the front FIFO took four descriptors a cycle. The columns before are the same synthesis of the RTL without gates, followed by the
``clockgate`` pass as the flow runs it. The pass had given the credit unit 128 gates of one 5-bit pending counter
each, and had left the 768 line flag flops of ``rge_outq`` ungated.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 20 12 24

   * - Unit
     - Flops
     - RTL gates
     - Flops behind them
     - Gates before
     - Flops behind them before
   * - ``rge_ingress``
     - 316
     - 1
     - 297 (94.0%)
     - 2
     - 305 (96.5%)
   * - ``rge_reassembly``
     - 7,853
     - 25
     - 7,783 (99.1%)
     - 30
     - 7,791 (99.2%)
   * - ``rge_credit``
     - 1,243
     - 50
     - 1,198 (96.4%)
     - 162
     - 1,214 of 1,247 (97.4%)
   * - ``rge_walker``
     - 11,076
     - 35
     - 10,783 (97.4%)
     - 36
     - 10,790 (97.4%)
   * - ``rge_splitter``
     - 5,819
     - 20
     - 5,648 (97.1%)
     - 37
     - 5,669 (97.4%)
   * - ``rge_postq``
     - 1,623
     - 39
     - 1,584 (97.6%)
     - 39
     - 1,584 (97.6%)
   * - ``rge_config``
     - 444
     - 5
     - 401 (90.3%)
     - 2
     - 305 (68.7%)
   * - ``rge_outq``
     - 15,429
     - 215
     - 15,135 (98.1%)
     - 183
     - 14,343 of 15,437 (92.9%)
   * - Total
     - 43,803
     - 390
     - 42,829 (97.8%)
     - 491
     - 42,001 of 43,815 (95.9%)

The flow synthesis of the whole block, which gave 298 gates before the RTL gates, has not been run with them.

Scan
~~~~

Every flop is a scan flop (``SDFH`` cells) in one of 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. The flops
are replaced by scan flops after floorplanning, and the chains are stitched after placement (``flow/stitch.tcl``).
The flops are sorted west to east into 16 columns of equal count, 3,501 or 3,502 flops on run 12, and each column
is one chain. A chain runs north through the west half of its column and back south through the east half, so both
of its ends lie near the south edge with the scan ports. Each half is cut into tiles of four bands of two rows.
Within a tile the chain takes the registers of one clock gate after another and snakes across the bands within
each, because a hop between two gates' branches needs a hold buffer once their clocks differ by more than about 17
ps at FF. On run 7 this left 11,454 of 51,266 hops between branches, against 41,949 when the chains followed
location alone, for about three times the chain wire (261 against 86 mm, estimated). The tree stage then clones
each gate for groups of up to 16 registers within 40 um, which splits a gate's registers in a tile between clones:
on run 12 half the hops joined two clones, and 10,297 of them took hold buffers. Once the tree is built and
trimmed, each tile is therefore ordered again (``flow/scan_order.tcl``). The registers of one clone stay together
in their stitched order, and the clones follow one another from the latest mean arrival at SS to the earliest, so
that a hop between clones in a tile launches no earlier than it captures. The first and last register of each chain
keep their places. On run 13 this left 3,529 hold endpoints for the tree's repair, against 8,252, and 4,637 hold
buffers, against 10,168 (``runs/layout_run13.rst``). The column takes the scan input that lies in the same
west-to-east position and the scan output of the same bit. A scan input reaches its first flop through one buffer,
and the last flop drives the buffer of its scan output. Hold repair may add buffers between the last flop and
``scan_out``, because the port has an output hold budget in shift mode, and the chain check accepts any number of
buffers there. No chain ends on the first stage of the reset synchronizer. A chain takes 35.0 us to load at 100
MHz. The SRAM macros are not in the chains, and their output registers are. The clock gates of the RTL take
``scan_en`` as their test enable. Synthesis ties the test enable of the gates that it inserts low, and the scan
stage connects it to ``scan_en``, so every gate is open during shift.

Clock tree
~~~~~~~~~~

One tree is built from the output of ``rge_clock_mux`` (``flow/cts.tcl``) and brings every register and SRAM clock
pin to one latency. Before the tree is built, every register and SRAM is put one cell below what will be a leaf
of the tree:

* Every clock gate is cloned for groups of at most 16 registers within 40 um (width plus height), and each clone
  (``ICGx4``) is placed at the centre of its group. A front FIFO entry's registers stand one per bit column
  across the FIFO's area, so its clones hold few registers each (3.4 on average on run 11, within 32 um).
* The ungated registers are split into groups by the same rule, each behind a ``BUFx4`` at its centre
  (``clkgroup_<n>``).
* The clock pins of each SRAM are driven by a ``BUFx12`` of their own at the pins (``clkmacro_<n>``).

The tree builder then sees only light sinks, builds one tree over them with ``BUFx4``, ``BUFx8`` and ``BUFx12`` in
LVT, estimated with M5's resistance, and builds a branch of two levels under each gate and group buffer. It is
run with ``-no_insertion_delay``. Without that option it hangs the gates and SRAMs on a separate macro tree and
balances the two trees by inserting delay buffers by group averages, which left the mean arrivals of the gated
groups 110 ps apart at SS. Each group (the registers behind one gate or group buffer, or the pins of one SRAM) is
then trimmed by ``BUFx4`` cells in front of it (``clktrim_<n>``) until its mean arrival at SS lies within half a
buffer (11 ps) of the arrival that 75% of the sinks reach.

The spread of clock arrival over all register and SRAM clock pins must stay within 46 ps at FF, where hold is
repaired with the least delay per buffer. At FF the shortest register path, a scan hop from ``QN`` to ``SI``, has
29 ps of clock-to-output against 4 ps of hold time, so with the 8 ps hold uncertainty it needs hold delay for any
skew beyond 17 ps. An SRAM input needs hold delay in any case, 50 ps of hold time plus 8 ps against the same 29 ps,
so 29 ps. At 46 ps of skew (the SRAM hold time less the register's) no register path needs more hold delay than
every SRAM input does. The SRAMs are clocked with the registers, without useful skew. Clocked early they would
lose the margin at their inputs against the 50 ps setup time, and the staging RAM inputs are among the worst
setup endpoints, and clocked late every SRAM input would need more hold delay.

Clock slew must stay within 60 ps at TT at every register and SRAM clock pin. ``scripts/clock_report.tcl`` reads
the tree before repair (``4_2_tree.odb``) at SS, FF and TT, and reports the arrival of each sink class, the
spread, the slew and the hold endpoints by class (``make clock-report``). The tree stage of commit 76fb8cf on run
6's stitched database gives the figures below (run record Balanced clock tree), before repair.

.. list-table::
   :header-rows: 1

   * - Corner
     - Gated registers, mean (spread)
     - Ungated registers
     - SRAMs
     - Spread of all
     - Worst slew
   * - SS
     - 525.0 (59.2)
     - 524.3 (43.4)
     - 530.5 (30.4)
     - 59.2
     - 37.0
   * - TT
     - 388.0 (45.2)
     - 387.6 (34.5)
     - 392.1 (25.2)
     - 45.2
     - 32.4
   * - FF
     - 309.6 (43.2)
     - 309.3 (29.8)
     - 312.8 (23.1)
     - 43.2
     - 31.0

Times are in ps. The 46 ps bar is met at FF with 2.8 ps to spare. Hold repair on that tree inserted 12,451
buffers, 11,090 of them on scan inputs, because the chains are stitched across gate groups whose arrivals differ by
more than the 17 ps that a scan hop can take, and it left -37.7 ps (open).

On run 7 (RTL b2776e1, chains stitched gate after gate within tiles, see Scan) the same stage spread the register
and SRAM clock pins over 32.8 ps at FF and 44.3 ps at SS before repair, with the class means within 8.5 ps of each
other at FF and a worst slew of 25.3 ps. Its hold repair closed every endpoint on the placement estimate with
9,100 buffers, 6,373 of them on scan inputs, and setup ended at -8.0 ps (``runs/layout_run7.rst``).

One register is clocked late on purpose. ``outq_room``, the output queue's admission flag that the ingress
ANDs into ``rx_tready``, is computed from the front FIFO's counts through about 20 cells, most of them SL, and on
run 10's global routes it was the only endpoint left after setup repair, at -40.60 ps (``runs/layout_run10.rst``).
The ECO (``flow/eco_sizing.tcl``) puts ``BUFx2`` cells (``clkskew_<n>``) in front of its clock pin, one at a time,
while its input misses setup and the paths that it launches keep more than 50 ps, three at most. Its clock
therefore arrives up to three buffer delays after the tree's, outside the 46 ps spread above, which is judged on
the tree before repair. The register's hold is repaired by the ECO with the rest. Run 10b's ECO put in two,
about 15 ps each at SS, and the launched paths kept 62.61 ps (``runs/layout_run10.rst``, section Run 10b).

A clock gate clone's enable is checked at the clone's own clock pin, which arrives ahead of the registers
behind it by the clone's delay. On run 11's global routes the enables of the run table's clones (``g_run``) missed
setup by up to 29.83 ps through 24 cells, all SL. The ECO gives such a clone the same buffers at its clock pin,
one at a time, while its enable misses setup, the registers behind it launch paths with more than 50 ps, and their
data and scan inputs and the enable itself keep more than 15 ps of hold, three at most. One buffer took 12 ps of
that hold on run 11's placement estimate. The registers behind the clone move with it, so within a group the
clocks stay together.

Clock buffers are kept out of the box that holds the middle half of the residue cache entries (29.2 to 53.5 um by
58.3 to 95.6 um on run 6's placement), where rotator A and the residue cache meet. While the tree is built, the
box, widened by 5 um, is a placement blockage. Trim buffers that fall inside are moved to its nearest edge before
legalization.

Clock nets are routed on M4 to M7, and the trunk nets, which drive only clock buffers, have a non-default rule of
twice the spacing on M5 to M7 (``flow/global_route.tcl``). The constraints are read again once the tree is built,
so that the port budgets count from the registers' mean clock arrival, and setup and hold are repaired at SS and FF
with the tree.

Floorplan
---------

The data flows from west to east, so the outline is a 1.5:1 rectangle with its long side east to west. The
``rx_`` pins are on the west edge and the ``pay_`` pins on the east edge, both placed along the middle band where
the logic that registers them lies. ``buf_``, ``desc_`` and ``cred_`` are on the north edge, and the clock, reset
and scan ports on the south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - ``rx_``
     - 299
   * - East
     - ``pay_``
     - 338
   * - North
     - ``buf_``, ``desc_``, ``cred_``
     - 230
   * - South
     - clock, reset, test and scan
     - 37

Core size
~~~~~~~~~

The macro area follows from the LEF sizes:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um\ :sup:`2`)
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 6
     - 9,336.6
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - 702.2
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 6
     - 1,685.4
   * - Total
     -
     - 13
     - 11,724.2

Utilization counts cells, taps and macros over the core, as the placer and sign-off do. The outline was fixed at
RTL freeze from the frozen netlist's synthesized cells (23,389.5 um\ :sup:`2`), its taps (240.2 um\ :sup:`2`) and the
macros (11,724.2 um\ :sup:`2`), 35,353.9 um\ :sup:`2` in all, at 56% (``scripts/outline.tcl`` on the grid database).
That asks for a core of 63,132 um\ :sup:`2`. At 1.5:1 for the die, with the core height on the 2.16 um row grid
and its width on a 0.432 um step, the core is 308.880 um by 205.200 um (95 rows), and a margin of 2.16 um on
every side gives a die of 313.200 um by 209.520 um, 65,621.7 um\ :sup:`2`. The die ratio is 1.4948, and the
utilization 55.78%. The tap count depends on the core, so the figures were taken again on a floorplan of that core
and did not change. ``flow/settings.tcl`` holds the core as fixed figures, and the floorplan check holds the
utilization of the synthesized cells, taps and macros to 56% within 0.5 points.

Macro rows
~~~~~~~~~~

The macros stand flush with the north and south core edges, so the datapath runs through a middle band and no
short rows form beside a macro. The 64x256 macros are 46.8 um high, which leaves a middle band of 181.44 -
2 x 46.8 = 87.84 um.

.. list-table::
   :header-rows: 1

   * - Region
     - North edge
     - Middle band
     - South edge
   * - West
     - Credit queue, ``u_post_ram``, ``cred_`` and ``buf_`` pins
     - Ingress, S1 to S5
     - ``u_state_ram_0`` to ``_3``
   * - Middle
     - ``u_desc_ram_0``, ``_1``, ``u_context_ram_1``, ``desc_`` pins
     - Rotator A, residue cache, line FIFO, walker
     - ``u_context_ram_0``
   * - East
     - ``u_stage_ram_0``, ``_1``
     - Rotator B, splitter, carry cache, staging read-out
     - ``u_stage_ram_2``, ``_3``

The macro pins lie on one vertical edge, on M4, so each macro is placed as R0 or MY to face its pins toward the
logic that uses it. The macros block M1 to M4 only, so M5 to M7 cross them. The pin wires turn along the channel
beside the pin edge on M3 and M5, which give about 48 vertical tracks per um together. With 10% spare a channel
takes about 43 pins per um, which gives 12 um for a 64x256 edge (521 pins), 5 um for a 128x64 edge (210 pins)
and 3 um for the 256x64 edge (139 pins).

.. list-table::
   :header-rows: 1

   * - Row
     - Macro widths (um)
     - Channels (um)
     - Width (um)
   * - South
     - 4 x 8.36 + 3 x 33.25 = 133.2
     - 3 x 12 + 4 x 5 = 56
     - 189
   * - North
     - 16.72 + 2 x 8.36 + 3 x 33.25 = 133.2
     - 3 x 12 + 2 x 5 + 3 = 49
     - 182

Both rows fit the 271.3 um core with more than 80 um to spare, and the region edges are cut at the macro edges.
The floorplan check holds every macro legal and every channel at its width.

Both rotators, the residue cache and the carry cache lie in the middle band between the macro rows, where
congestion and peak current meet. Cell density there is capped by partial placement blockages, and clock buffers
are spread outside it. The front FIFO's area north of the band (x 40 to 180 um, y 120 um to the top) is capped
for global placement at 78% of the placement density, below the band's 85%, because the clock tree adds about 20
points there with its gate clones and hold buffers.

Power
-----

The grid is a mesh from the M1 rails to M9. M8 and M9 carry power only, and signals use M1 to M7. Bumps form an
array at 50 um pitch over the block, alternating VDD and VSS in a checkerboard and landing on M9. The array is
centred on the die, and Integration gives its bumps. Sign-off feeds each rail at the M9 straps under its bumps.

The static drop must stay within 3% per rail at 1.25 times the power virus' power. Drop scales with current, so
the limit at the virus' own power is 2.4%, which is 16.8 mV of the nominal 0.7 V. The virus drew 156.5 mW in the
first routed layout (sign-off's power check, typical corner), 107.4 mW of it in the 13 SRAMs, whose power is the
typical view's own plus the requirements' figure for each macro (5 mW for a 64x256, 3 mW for the 256x64 and for
each 128x64 two-port). Each rail then carries 224 mA, about 19 mA per bump.

.. list-table::
   :header-rows: 1

   * - Layers
     - Budget (mV)
     - Grid
   * - M9 and M8
     - 11.8
     - 2.0 um straps of each net on a 5.0 um pitch, crossing
   * - M7 to M5
     - 3.0
     - 0.544 um on 10.8 um (M7), 0.288 um on 5.4 um (M6), 0.12 um on 5.4 um (M5)
   * - M4 to M1
     - 2.0
     - followpin rails on M1 and M2, and the macros' own M4 rails
   * - Total
     - 16.8
     -

The current of a macro cluster crosses M8 and M9 from bumps up to 60 um away, so those layers carry most of the
drop, and their straps are the widest that the rules allow (2 um). The two-port register files draw 8.85 mW each
on 281 um2, four times the density of a 64x256 macro, and were the worst points of both rails. The grid's hot-spot
repair (``flow/pdn.tcl``) puts M5, M6 and M7 straps on 1.08, 1.08 and 2.16 um pitches over them, joined directly
to M8. The 64x256 macros keep the core grid above them, so that signals can still cross them on M5 to M7. The
maps before the repair are drawn from the final layout with the grid taken back to the base grid
(``make ir-before``).

Size
----

``RESIDUE_ENTRIES`` sets the number of connections that can hold a partial line without a spill. It is 4 by
default, and values from 4 to 12 are accepted. The residue cache and the carry cache each have
``RESIDUE_ENTRIES`` + 1 entries. Each of them can close a message with two lines in one beat, so the line FIFO
and every reserve counted in lines behind it grow with the parameter (see Admission). The run table grows with its
reserve, and the descriptor front FIFO with the reserve of the FIFO and the queue, so that 42 runs and 90
descriptors can wait before ``outq_room`` falls at every size (Descriptor queue). The staging buffer, the descriptor
queue and the macros keep their sizes, so the host lines that wait before the room falls shrink by the growth of the
line reserve (Interface, Staging capacity). Of the accepted values, 4 comes nearest to the planned 50,000 logic
cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``RESIDUE_ENTRIES``
     - 4 (default)
     - 8
     - 12
   * - Line FIFO, ``LINE_FIFO_DEPTH`` (``RESIDUE_ENTRIES`` + 11)
     - 15
     - 19
     - 23
   * - ``ADMITTED_LINES`` (``RESIDUE_ENTRIES`` + 22)
     - 26
     - 30
     - 34
   * - ``POST_RESERVE``, and the line and run reserves of ``rge_outq`` (2 x ``RESIDUE_ENTRIES`` + 78)
     - 86
     - 94
     - 102
   * - ``PREFETCH_RESERVE`` and ``PREFETCH`` (``RESIDUE_ENTRIES`` + 32 and + 38)
     - 36 and 42
     - 40 and 46
     - 44 and 50
   * - Context write buffer (``RESIDUE_ENTRIES`` + 28)
     - 32
     - 36
     - 40
   * - Run table, ``RUN_ENTRIES`` (2 x ``RESIDUE_ENTRIES`` + 120)
     - 128
     - 136
     - 144
   * - ``FRONT_RESERVE`` (3 x ``RESIDUE_ENTRIES`` + 99) and the front FIFO (4 x ``RESIDUE_ENTRIES`` + 100)
     - 111 and 116
     - 123 and 132
     - 135 and 148
   * - Descriptor reserve of the front FIFO and queue (4 x ``RESIDUE_ENTRIES`` + 138)
     - 154
     - 170
     - 186

The other values follow from the same expressions. At every accepted size the front FIFO is set by the room for
90 waiting descriptors, which is already a multiple of four.

The size check counts logic cells at flow synthesis, buffers and ties left out, and allows 1.5 times the
planned 110,000, so 165,000. Synthesis of the RTL after the rate fixes of the ``desc_`` skid, the line FIFO, the
descriptor front FIFO, the walker's write buffer and the frame prefetch (run 11, ``make synth``) gives the figures
below. Run 7's RTL, before those fixes, gave 151,401 logic cells and 51,282 flops in the same flow, and the frozen
RTL of commit 5d28c7d 145,854 and 43,570.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Flow synthesis, flat
     - Run 11
   * - Logic cells
     - 164,288
   * - Flops
     - 56,029
   * - Clock gates
     - 479
   * - Buffers
     - 14,670
   * - SLVT cells, of all 178,960 cells
     - 16,127 (9.0%)
   * - SRAM macros
     - 13

The flat netlist carries no unit, so ``scripts/size_by_unit.tcl`` maps the same RTL with the same libraries and
steps with each unit kept whole. Its cells add up to 2.2% more than the flat count, because nothing is shared or
removed across unit ports.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Unit
     - Logic cells
     - Flops
     - Clock gates
   * - ``rge_ingress``
     - 700
     - 316
     - 1
   * - ``rge_credit``
     - 7,649
     - 1,243
     - 50
   * - ``rge_reassembly``
     - 33,511
     - 8,894
     - 28
   * - ``rge_walker``
     - 31,720
     - 12,440
     - 40
   * - ``rge_splitter``
     - 16,999
     - 4,919
     - 12
   * - ``rge_outq``
     - 68,068
     - 26,173
     - 297
   * - ``rge_postq``
     - 7,799
     - 1,903
     - 46
   * - ``rge_config``
     - 1,417
     - 444
     - 5
   * - Top level
     - 9
     - 2
     - 0
   * - Total
     - 167,872
     - 56,334
     - 479

Most flops sit in a few arrays. ``scripts/flops_by_array.py`` groups the flat netlist's flops by register name.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Array
     - Flops
   * - Descriptor front FIFO (116 entries)
     - 14,747
   * - Walker context write buffer (32 entries)
     - 8,480
   * - Staging run table (128 runs)
     - 6,166
   * - Line FIFO (15 lines)
     - 5,175
   * - Splitter pipeline
     - 3,598
   * - Walker pipeline and live context
     - 3,372
   * - Reassembly pipeline
     - 1,974
   * - Carry cache
     - 1,740
   * - Staging spare lines
     - 1,689
   * - Residue cache
     - 1,680
   * - Frame prefetch
     - 1,600
   * - Credit counters and queue
     - 1,216
   * - Descriptor skid
     - 1,034
   * - Output skids and port registers
     - 870
   * - Staging line metadata
     - 768
   * - Configuration
     - 704
   * - Staging read-out and queue control
     - 615
   * - Staging write defer register
     - 265
   * - Posted buffer FIFO control
     - 234
   * - Ingress, rooms and top-level control
     - 102
   * - Total
     - 56,029

The block is three times the 50,000 cells that the requirements estimated, because the line-wide FIFOs, the
caches, the run table, the skids, the write buffer and the descriptor front FIFO are built from flops. Four
descriptors can arrive in every cycle of the 37 in which a record can still reach ``rge_outq`` after its room is
last computed high, and the descriptor RAMs take one a cycle, so the front FIFO alone holds a quarter of the
flops (see Descriptor queue).

Open deviations
---------------

The block deviates from its requirements or from its own rules in the points below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Deviation
   * - Utilization
     - The fixes after the first freeze and the rate mend bring the synthesized netlist to 164,288 logic cells
       and 56,029 flops, so the synthesized cells, taps and macros fill 63.31% of the fixed core at the start
       (run 11), against 56%. The outline stays as it was fixed at the first freeze.
   * - Timing
     - Not closed on the frozen RTL. Run 11's placement repair ended at +0.47 ps at SS with ideal clocks, and
       its later stages are recorded in ``runs/layout_run11.rst``. The last routed layout, run 10b of the RTL
       before the rate mend, met setup at SS on its extracted wires (+4.88 ps) and missed hold at FF by 1.76 ps
       at one scan input (``runs/layout_run10.rst``)

Verification
------------

The self-checking testbench checks every output against the reference model (``rge_model``), which is written
from Interface. Every payload byte is checked at its host address, every descriptor in its connection's order,
and every ``PAGE`` descriptor after all the data of its page. The bench is made of the scenarios below, selected
by ``+test``. A run can join scenarios with ``+`` (``+test=spill+context``), and they then run in order, each
from its own reset, with every output ready and the run's seed, so that each scenario sees the same stimulus as
when it runs alone. A run passes when its last line is ``BENCH PASS``. Every scenario prints the number of
cycles in which ``rx_tready`` was low while a beat was offered.

Sign-off allows at most twelve runs. The bench has these: ``workload``, ``power_virus``,
``short_fragments+bad_buffer_rate+error_rate+descriptor_bursts+page_bursts+line_fifo_bursts+walker_buffer_bursts+context_slot_rate+closing_bursts``,
``staging_full+staging_interleaved``,
``descriptor_density``, ``post_prefetch+descriptor_triples``, ``walker_buffer_reserve``,
``spill+context``, ``backpressure+post_empty``, ``credits+errors+config``, ``chains+reset`` and ``random``
at seed 1.

.. list-table::
   :header-rows: 1
   :widths: 17 83

   * - Scenario
     - Content
   * - ``workload``
     - Interleaved fragments of WRITE and other messages on four connections with every output ready. Prints
       ``FIGURE rx_gbps``, the accepted receive rate over 8,000 cycles that start 1,500 cycles after bring-up,
       at ``+period_ns``. It must be at least 268.
   * - ``power_virus``
     - One-beat fragments on eight connections whose slots alternate in bit 0, with random payload at odd page
       offsets, so that both rotators toggle fully and every SRAM is accessed in every cycle. Its activity gives
       the power and the static drop.
   * - ``short_fragments``
     - Two connections on slots 0 and 1 alternate fragments of two beats, each with 40 bytes of WRITE data at odd
       file offsets, with every output ready. Over 4,000 cycles that start 500 cycles after bring-up, the run
       prints the receive beats accepted per cycle and the payload bytes per cycle on ``pay_``, each also in Gb/s
       at ``+period_ns``. Interface, section Throughput, requires one beat a cycle for this stream, and the run
       fails below 268 Gb/s, 99% of that rate as for ``workload``. No payload rate is specified beyond it, so
       the payload figure is printed and not checked.
   * - ``bad_buffer_rate``
     - With no receive traffic, a discarded buffer (address bits 11 to 0 not 0) is offered in every cycle for
       2,000 buffers. ``desc_`` must carry one ``BAD_BUFFER`` error a cycle, and the run fails if ``buf_tready``
       is low in any cycle with a buffer offered. Prints ``FIGURE bad_buffer_rate_held_cycles``.
   * - ``error_rate``
     - Connections 0 and 1 on slots 0 and 1 alternate one-beat fragments back to back for 3,000 cycles, each a
       whole 8-byte message (DataOffset 24) that gives one ``BAD_CHAIN`` error, so one descriptor a beat.
   * - ``descriptor_bursts``
     - ``RESIDUE_ENTRIES`` connections take turns for 3,000 cycles with messages of one eight-beat fragment. Each
       holds a WRITE with DataOffset 112, Length 2 and page offset 0xFFF, followed by 100 bytes, so that line 2
       gives ``CMD`` and ``WRITE`` and line 3 closes two pages.
   * - ``page_bursts``
     - Connections 50 and 51 on slots 0 and 1 send WRITEs of 100 bytes with DataOffset 120 at page offset 0xFFC,
       so that message line 3 opens two pages. The fragments are cut so that line 3 of one connection leaves in
       the beat before that of the other, which gives two lines in a row that each open two pages, for 3,000
       cycles.
   * - ``line_fifo_bursts``
     - Connections 30 to 33 on slots 30 to 33 send 68-byte messages of random bytes, each cut into fragments
       of 40, 20 and 8 bytes, for 3,000 cycles. Each fragment size is sent by all four connections in turn, so
       the four one-beat last fragments come in a row. Each of them completes a partial line and ends its
       message with a 4-byte line, so four beats push eight lines into the line FIFO (see Admission). Each
       message gives a ``CMD`` descriptor and a ``BAD_CHAIN`` error on its last line. On commit 1cc5052, with a
       line FIFO of 12, ``reassembly_room`` fell and ``rx_tready`` was low in 396 cycles.
   * - ``walker_buffer_bursts``
     - Connections 60 to 111 are on the even slots 0 to 102, so every context lies in ``u_context_ram_0``.
       Connections 60 to 63 send long commands, first 31 bytes and then fragments of whole lines, so that each
       keeps 31 bytes of a partial line and a 32-byte fragment completes a line in its first beat. A burst is
       three such fragments, each followed by a whole 8-byte message of the next of connections 64 to 111
       (one ``BAD_CHAIN`` error), which gives two slot changes on one context macro in three cycles. Four
       64-byte fragments follow, in which the write buffer drains. Each burst leaves up to four contexts in the
       write buffer, and the count that ``walker_room`` compares reaches 5 with a slot change coming in, which
       is the most it allows (see Live context and read-ahead). The bursts run for 3,000 cycles. With four
       entries above the reserved switches, as on commit 1cc5052, ``rx_tready`` was low in 564 cycles, and
       with five in 3.
   * - ``context_slot_rate``
     - Connections 20 to 35 and 40 to 55 send long commands in 32-byte fragments, two beats that give one line in
       the second, and connections 100 to 115 and 140 to 155 send whole 8-byte messages of one beat. Connections 20
       to 35 and 100 to 115 lie on even slots, the others on odd slots. Eight fragments on even slots change slot
       once in two cycles, and a message of another even slot right after the eighth makes a burst of two, the most
       that Interface allows. One fragment and four messages follow that alternate between odd and even slots, and
       the evict register takes the write port in every cycle while the contexts of the burst wait. The count that
       ``walker_room`` compares reaches 6, the most it allows (see Rate limit of the context RAMs). The stream runs
       for 3,000 cycles. With one write buffer entry less (five above the reserved switches) ``rx_tready`` was low
       in 244 cycles, and on commit 1cc5052 in 791.
   * - ``closing_bursts``
     - ``RESIDUE_ENTRIES`` connections, from connection 30 on slots 0 upward, send 68-byte messages of random
       bytes, each cut into fragments of 40, 20 and 8 bytes (DataOffset 24), for 3,000 cycles. Each fragment
       size is sent by all the connections in turn, so every connection holds a partial line when the one-beat
       last fragments come in a row. Each of them completes the partial line and ends its message with a 4-byte
       line, so the fill of the line FIFO reaches ``RESIDUE_ENTRIES`` + 1 (see Admission). With the 15-line FIFO
       of commit a199a4f, ``rx_tready`` was low in 272 cycles at ``RESIDUE_ENTRIES`` 8 and in 396 at 12.

       In ``error_rate``, ``descriptor_bursts``, ``page_bursts``, ``line_fifo_bursts``, ``walker_buffer_bursts``,
       ``context_slot_rate`` and ``closing_bursts`` every connection is enabled with 255 credits, 258 buffers are
       posted first, and a beat is offered in every cycle. The run fails if ``rx_tready`` is low in any cycle with
       a beat offered, and prints that count as ``FIGURE <scenario>_held_cycles``.
   * - ``staging_full``
     - ``pay_tready`` is held low from reset while four connections offer WRITEs of 16,000 bytes in fragments of
       1,000 bytes, until ``rx_tready`` has been low for 100 cycles with a beat offered. The host lines of the
       WRITE data accepted by then, held in staging, the carry cache and the ``pay_`` skid, must number at least
       256 less the line reserve of Size (170 at the default, 162 at 8 and 154 at 12), and are printed as
       ``FIGURE staging_lines_long``. That is what admission lets in with the two pages (256 lines) that the
       requirements ask for, less the reserve given under Descriptor queue. ``pay_tready`` is then released and
       every byte and descriptor is checked. The measurement is repeated from a new reset with the
       ``short_fragments`` stream, in which every host line starts a run, and its lines are printed as
       ``FIGURE staging_lines_interleaved``. The run table limits that figure (Design review, row T1), and
       ``staging_interleaved`` holds its bound, but every byte and descriptor is checked here as well.
   * - ``staging_interleaved``
     - Connections 80 and 81 on slots 0 and 1, with 255 credits, alternate back to back fragments of 40 bytes of
       message data (DataOffset 24, two beats) of WRITEs of 1,000 to 4,000 bytes with DataOffset 112 at odd file
       offsets, so every host line starts a run. In each of six rounds ``pay_tready`` is held low after 300 to
       600 cycles of traffic, the input stops once ``rx_tready`` has been low for 300 cycles in a row (the beat
       on ``rx_`` stays valid), ``pay_tready`` rises 50 cycles later, and the host lines that then leave on
       ``pay_`` are counted. Traffic resumes once ``pay_`` has been idle for 100 cycles. The mean of the six
       rounds, printed as ``FIGURE staging_lines_interleaved_mean``, must be at least 68 (Interface, Staging
       capacity), and every byte and descriptor is checked. It runs in the bench and in the residue-size
       simulation at 8 and 12.
   * - ``descriptor_density``
     - Each message is a 72-byte command and an 8-byte WRITE whose header lies in lane 8, so that the last line
       holds the end of the WRITE fields and data across a page boundary and gives ``CMD``, ``WRITE`` and two
       ``PAGE`` descriptors. Four connections send all but the last 8 bytes, a fifth sends its whole message
       with DataOffset 32 so that no partial line waits, and the four one-beat tails follow. This gives five
       consecutive records of four descriptors, repeated for 2,500 cycles. Every descriptor is checked, and
       ``rx_tready`` must fall.
   * - ``descriptor_triples``
     - The ``descriptor_density`` traffic with WRITE data that stays inside its page, so that each of the five
       consecutive records gives three descriptors (``CMD``, ``WRITE`` and one ``PAGE``) instead of four, for
       1,000 cycles. Every descriptor is checked, and ``rx_tready`` must fall.
   * - ``post_prefetch``
     - Eight connections on slots 0 to 7 send the first 120 bytes of a message whose 8-byte WRITE data crosses a
       page boundary, and then the eight one-beat tails, so that eight consecutive lines each open two pages.
       This is repeated for 2,500 cycles with buffers posted as usual.
   * - ``walker_buffer_reserve``
     - Thirty-two connections on even slots send chains of 72-byte commands, each message as a fragment of 156
       bytes, eight one-beat fragments of 8 bytes and a one-beat tail that crosses a line boundary and so gives
       two lines. Every round sends the tails, then the one-beat fragments, then new first fragments, in a
       shuffled order of connections, for 4,000 cycles. Slot changes on one context macro fill the write buffer
       while spill and tail lines wait in the line FIFO, and a lost context shows as a wrong ``CMD`` descriptor.
   * - ``spill``
     - One and two more connections than ``RESIDUE_ENTRIES`` holding partial lines, in long and in one-beat
       fragments, then twelve one-beat fragments back to back on one connection and on two alternating
       connections.
   * - ``backpressure``
     - The full 258 posted buffers with nothing used, random readiness on every output, long stalls of one output
       at a time, a WRITE followed by a FLUSH, and an 8-byte WRITE at page offset 0xFFD with and without a
       payload stall. Then eight connections send WRITEs of 6,144 bytes whose data is aligned to host lines both
       in the message (DataOffset 128) and in the file, in fragments of one or two host lines (0.6 host lines a
       cycle, since each fragment also carries its 24-byte header), and ``pay_tready`` is held low for 150
       cycles. No WRITE ends while staging is measured, so no header fragment gives the reader a free cycle.
       Staging counts as drained once no WRITE data accepted more than 40 cycles earlier still waits for
       ``pay_``, about twice the transit that the pipeline table gives. The run fails unless that happens within
       1,000 cycles of the end of the stall (Design review, row T2), and prints the cycles that it took as
       ``FIGURE drain_cycles``.
   * - ``post_empty``
     - WRITEs offered with no buffer posted, which must not enter, then buffers posted one at a time, and
       buffer addresses out of range (``BAD_BUFFER``). Then, from a new reset with ``desc_tready`` low, 400
       buffers whose address bits 11 to 0 are not 0 are posted back to back, and ``desc_tready`` rises 700
       cycles later. Every one of them must give its ``BAD_BUFFER`` descriptor, and ``ERRORS`` must read 400
       (Design review, row T3).
   * - ``credits``
     - Credits exhausted while returns are held back, credits spent, returned and used again, fragments with
       DataLength 0 inside a message, and a marked connection enabled again.
   * - ``errors``
     - Every header and length check in the middle of a WRITE and on a first fragment, the largest message,
       every NextCommand and WRITE fault, each followed by a good fragment of the same connection and traffic
       on another, and marked connections enabled again.
   * - ``config``
     - A fragment right behind its ``ENABLE``, a ``DISABLE`` and a slot reassignment in the middle of a WRITE,
       an ``ENABLE`` in the middle of a WRITE with a partial line pending, register accesses and refused
       commands.
   * - ``chains``
     - Chains of 120-byte commands with headers in all four 8-byte lanes, a chain split after the header line
       with another connection's beat before the NextCommand line, related operations, a 64 KiB WRITE in
       1,364-byte fragments, fragments of connections X, Y and X on slots of both parities, and messages of 1
       to 8 bytes past a line, whole and split, then silence or another message.
   * - ``reset``
     - Reset in mid-traffic, a pass through test mode that is left under reset, and the minimum reset while
       traffic runs with the first transfer offered as ``tready`` rises.
   * - ``random``
     - A random mix of traffic, configuration and faults on many connections, with faults only where their
       outcome is fixed.
   * - ``context``
     - One-beat fragments on one connection, then on eight connections whose slots share bit 0. Then 60
       bursts of four one-beat messages on seven connections whose slots share bit 0, each line a slot change,
       with twelve keep-alives after each burst. A burst never has more than four slot changes in flight, which
       ``walker_room`` allows (see Live context and read-ahead), so the run fails if ``rx_tready`` is low in
       any cycle of the bursts.

The bench does not override parameters, so it runs at the default ``RESIDUE_ENTRIES`` of 4. A separate
residue-size simulation (``tests/run_residue.sh``, ``make residue``) builds the block with ``RESIDUE_ENTRIES`` of
8 and of 12 and runs ``spill``, ``closing_bursts``, ``staging_full`` and ``staging_interleaved`` on each.

Admission streams
~~~~~~~~~~~~~~~~~

Four streams fill a buffer behind the line FIFO faster than it drains. The ports accept each of them, so each
stream must stall ``rx_tready`` before its buffer overflows, and every output must still match the model. In
each, every connection is enabled with 255 credits, about 250 posted buffers are held, every output is ready, and each packet is offered as soon
as the one before it is taken. A step is sent only after the pipeline has emptied from the one before, and every
message is completed after the stream.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Stream
     - Traffic
     - Expected
   * - Write buffer
     - Connections 60 to 75 on slots 0, 2, ..., 30 each receive one WRITE of 2,000 bytes (DataOffset 112) at a
       page-aligned file offset. Each first sends message bytes 0 to 59, so all but four of the partial lines
       are spilled. Then each sends bytes 60 to 67 as a one-beat fragment, in connection order and back to back.
       Each of these beats ends line 1 of its connection. Where that line was spilled, the beat also starts
       line 2 in a new entry, which spills the partial line of another connection, so most beats give two
       lines of different slots on ``u_context_ram_0``
     - ``walker_room`` falls and ``rx_tready`` stalls the fragments. The write buffer and the evict register
       hold at most 15 contexts. With 14 entries, an evicted context was lost and a ``PAGE`` descriptor was
       missing
   * - Prefetch
     - Connections 100 to 139 on slots 0 to 39 each receive one WRITE with DataOffset 120, Length 100 and a
       file offset at page offset 0xFFC. Each first sends message bytes 0 to 119. Then each sends bytes 120 to
       127 as a one-beat fragment, in connection order and back to back. Each of these lines opens two pages
       and closes the first, so it carries one ``PAGE`` descriptor
     - ``post_room`` falls and ``rx_tready`` stalls the fragments, and no buffer serves two pages. The
       prefetch keeps at least 15 frames. With eight frames, the sixth line took a frame already used
   * - Descriptor density
     - Connections 10 to 12 on slots 0, 2 and 4 (Y) and 40 to 42 on slots 1, 3 and 5 (X) each receive a
       72-byte command, a WRITE whose header is at message offset 72 (lane 8 of line 2) with DataOffset 112,
       and a 72-byte command at offset 192. The WRITE has Length 8 at page offset 0xFFC for Y and Length 7 at
       0xFFD for X, so its data starts in lane 24 of line 5, crosses a page boundary and ends in that line.
       Each Y first sends bytes 0 to 166, then each X sends bytes 0 to 190, so the X partial lines 5 stay in the
       residue cache and the Y ones are spilled. Then each Y sends bytes 167 to 198 as one packet with
       DataOffset 32. Its line 5 carries ``CMD``, ``WRITE`` and two ``PAGE`` descriptors, and its line 6 spills an
       X line 5, which carries the same four
     - Five such lines reach the splitter in a row and ``outq_room`` falls, and no descriptor is lost. The front FIFO of ``rge_outq`` held at most 16 descriptors. With an 8-entry
       queue in the splitter, two ``PAGE`` descriptors were lost
   * - Page pairs
     - Connections 100 to 139 on slots 0 to 39 each receive one WRITE with DataOffset 120, Length 8 and a file
       offset at page offset 0xFFC. Each first sends message bytes 0 to 119. Then each sends bytes 120 to 127 as
       a one-beat last fragment, in connection order and back to back. Each of these lines crosses a page
       boundary and ends its WRITE, so it closes both pages and carries two ``PAGE`` descriptors
     - ``outq_room`` falls and ``rx_tready`` stalls the fragments. The front FIFO of ``rge_outq`` holds at most
       19 descriptors. With 16 entries, it reached 19 and a ``PAGE`` descriptor was lost

Two more streams hold an output back. In the bad buffer stream, about 250 good buffers are posted, ``desc_tready``
is low from reset, and 400 buffers with address bits 11 to 0 at 0x123 are offered back to back. ``desc_tready``
rises 200 cycles after the last of them is offered, and every bad buffer must give its ``BAD_BUFFER`` error. 350
were taken while ``desc_tready`` was low, and all 400 errors arrived. With the waiting count saturating at 255,
400 bad buffers gave 330 errors.

In the drain stream, connections 20 to 27 on slots 0 to 7 each receive one WRITE of 6,400 bytes with DataOffset
128 at a page-aligned file offset, so its data is line-aligned in the message and in the host page. After the
first 128 bytes, the connections take turns with fragments of 32 or 64 bytes (DataOffset 32), two lines in every
second fragment, which gives 0.585 host lines a cycle. 300 cycles into the traffic ``pay_tready`` is held low
for 150 cycles, and staging must be back to at most two lines within 1,000 cycles of the stall, while the traffic
goes on for about 2,300 cycles more. 74 lines were staged at the end of the stall and two lines or fewer 142
cycles after it. When writes had priority over reads, 45 lines were still staged 1,000 cycles after the stall and
until the traffic ended. A probe fails the run if a staging write and a read ever use one macro in the same cycle.
It failed on a copy of the RTL whose writes do not wait for the read.

``tests/run_admission.sh`` runs the streams on the RTL with probes on the write buffer, the prefetch and the front
FIFO of ``rge_outq``, and then the bench scenario ``descriptor_density``. All of them pass.

Results
~~~~~~~

The figures below are from the RTL and bench of commit 9d5f17a, which sizes the run table and the descriptor front
FIFO from their reserves and adds ``staging_interleaved``, unless a row names commit 3cc6f9d (the bench that adds
``closing_bursts``, on the RTL of commit 2e82078). On commit 9d5f17a the sign-off function checks ran as
``signoff run signoff/rge.toml --only lock,design,size,bench,coverage,mutants`` and the residue sizes as ``make
residue``, both inside a clean checkout's ``.ci/run``; the admission streams (``make admission``) ran on commit
3cc6f9d and not since. At the default size the RTL synthesizes to the netlist of commit 3c70e68 (the same
``synth.v``, sha256 2b866952), so synthesis is run 11's.

.. list-table::
   :header-rows: 1
   :widths: 30 22 34 14

   * - Check
     - Run
     - Figure
     - Result
   * - Bench runs of the sign-off list
     - ``signoff --only bench``
     - 12 runs, 16 of 16 items
     - pass
   * - Receive rate
     - bench ``workload``
     - ``FIGURE rx_gbps`` 271.47, at least 268 required
     - pass
   * - Staging capacity
     - bench ``staging_full`` and ``staging_interleaved``
     - 199 host lines held with ``pay_tready`` low for one connection, at least 170 required; 72 for two
       interleaved connections (design review row T1, a stated figure), and a mean of 74.2 over the six stalls
       of ``staging_interleaved``, at least 68 required
     - pass
   * - Staging drain
     - bench ``backpressure``
     - drained 112 cycles after a 150-cycle stall, at most 1,000 allowed
     - pass
   * - Bad buffers
     - bench ``post_empty``
     - 400 ``BAD_BUFFER`` errors for 400 bad buffers with ``desc_tready`` low
     - pass
   * - Descriptor density
     - bench ``descriptor_density``
     - every descriptor given, in order
     - pass
   * - Rates with every output ready
     - bench ``bad_buffer_rate``, ``error_rate``, ``descriptor_bursts``, ``page_bursts``,
       ``line_fifo_bursts``, ``walker_buffer_bursts``, ``context_slot_rate``, ``closing_bursts``
     - 0 cycles with ``buf_tready`` or ``rx_tready`` low in each; on commit 1cc5052 76, 528, 234, 144, 396,
       564 and 791 for the first seven
     - pass
   * - Admission streams (commit 3cc6f9d)
     - ``make admission``
     - every stream and the bench scenario ``descriptor_density`` pass. On the frozen RTL density overflowed
       the splitter queue (10 of 8), bad buffer gave 330 errors for 400 and drain kept 45 lines staged
     - pass
   * - Coverage
     - ``signoff --only coverage``
     - 99.7% of lines, 98.6% of branches
     - pass
   * - Mutants
     - ``signoff --only mutants``
     - 28 of 30 and 19 of 20 caught (one more proved equivalent), 26 and 14 required
     - pass
   * - Residue size
     - ``tests/run_residue.sh``
     - ``RESIDUE_ENTRIES`` 8 and 12 pass: ``closing_bursts`` with no cycle of ``rx_tready`` low; ``staging_full``
       189 and 183 lines for one connection (at least 162 and 154); ``staging_interleaved`` a mean of 74.5 and
       72.7 lines (at least 68), where the RTL before commit 9d5f17a gave 63.0 and 54.2
     - pass
   * - Logic cells
     - flow synthesis, run 11, and ``signoff --only size``
     - 164,288 (56,029 flops, 479 clock gates), at most 165,000
     - pass

Coverage and mutants are measured at the default size, where the run table's index wrap at ``RUN_ENTRIES``
(``g_run_wrap``) is switched off by its constant; only the residue-size simulation at 8 and 12 runs it, and no
coverage figure or mutant covers it. Three mutants survive the mutants run on commit 9d5f17a, as they did on commits
2e82078 and 3c70e68. Two are in the walker's write buffer: the clock gate
of entry 29 with its clock stuck at 0, and the pick of entry 26 for context bit 0 (``g_pick[0].column[26]``)
stuck at 0. An evicted context takes the lowest free entry, so they act only when 30 or 27 contexts wait at
once. The lines that reach the walker after admission stops come from about ten beats in flight, and a beat
gives a line of a second slot only by spilling a partial line, which belongs to one of the four connections held
in the residue cache before or to a connection whose own line came earlier in the same burst. On the RTL of
commit ed60df2 (a 27-entry buffer with the same admission rules for a 12-line FIFO), a search with probes on
``buffer_valid`` reached entry 18 at most: the admission test's ``write_buffer`` stream 14, random bursts of
one-beat fragments over 60 connections 17, and a hill-climbing search over burst sequences (eight seeds, 400 to
6,000 bursts each) 18. On commit 3c70e68 the admission stream ``write_buffer`` held 17.

A reading of ``rge_walker``, ``rge_reassembly`` and ``rge_ingress`` bounds the evictions that can wait together at
28. In the last cycle in which ``walker_room`` is high, the buffer, the evict register and the slot changes in
lookup, prepare and the incoming switch hold at most 6. After it, ``reassembly_room`` high at the last cycle with
every room high (max(fill, 1) + in flight + 4 < 15 at the default) leaves at most 22 lines to leave the line FIFO,
since each of the four records in S1 to S4 and the three late beats gives at most two lines with its spill. The sum
of the Admission section's ``ADMITTED_LINES`` (11 + 15) takes the line FIFO's 15 lines while the other terms are at
their maximum, which the reassembly room rules out. By that reading entries 28 to 31 are never written, so the
mutant of entry 29 cannot be shown at a port. Entry 26 lies inside the bound, and no stream has reached it. The
reading is not a formal proof, and no equivalence run was made, so both stay listed.

The third removes the clear of carry cache entry 4 at ``ENABLE`` or ``DISABLE``. An entry of a connection is
valid only while that connection's WRITE has data still to come, so its message is in progress, and the abort
that the command sends first makes the splitter empty the entry before the clear. The only case found that
could leave an entry behind is two enabled connections on one slot, which Interface does not allow, so no port
shows this mutant under the stated rules. None of the three was proved equivalent, and they stay listed.

Protocol models
~~~~~~~~~~~~~~~

Reassembly order and credits are a main job of the block, so two Murphi models are checked with ``make model``
(rumur), outside CI. ``make model-faults`` builds each model with one switch flipped and passes only when both
variants end in a counterexample. The models are described in detail in ``model/murphi/README.rst``.

The message model covers fragments, credits, credit returns and configuration packets for two connections on
two slots, with limits of two for the credit count, the message length and the credit queue, so that every check
has a value on each side of its limit. Fragments are processed whole in stream order. It leaves out the pipeline
timing, CreditsGranted, the descriptors, the page buffers and the walker. It checks that a well-formed fragment
is never marked and a malformed one always is, that bytes are delivered at their message offset in order and
exactly once, that the credits of a live connection plus its slot's pending count match the peer's, and that the
credit loop can always drain.

The pipeline model steps S1 to S5 cycle by cycle with the state RAM's read-during-write behaviour, the forwarding
sources, the residue cache and its spill, the line FIFO, and the context read-ahead with its write buffer. It uses
three connections, lines of four lanes with a two-lane header, so that a one-beat fragment can complete a line and
leave a tail, and two residue entries. Each connection sends one fixed cycle of nine fragments, and only the
choice of connection and cycle is free. It leaves out other fragment orders, header beats without payload, errors,
credits, configuration and context clears, and its admission never fills S1 to S5 or more than two write buffer
entries.

The models are written by hand and read no RTL. They were run again with ``make model`` and ``make
model-faults`` on commit c8e934c, after the fixes of the descriptor front FIFO, the staging write and the
bad-buffer limit, none of which lies inside them, with the results below (four threads).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Model
     - States
     - Time
     - Result
   * - Message model
     - 777,771
     - 42 s
     - pass
   * - Pipeline model
     - 48,509,873
     - 204 s
     - pass
   * - Message model, ``RETURN_DRAIN`` false
     - under 1,500
     - under 1 s
     - counterexample
   * - Pipeline model, ``SAME_EDGE_FORWARD`` false
     - under 1,500
     - under 1 s
     - counterexample

With ``RETURN_DRAIN`` false, ``ENABLE`` clears the slot's pending count while returns of the earlier connection
are still queued, and their later transfer lands on the new connection. A connection re-enabled on another slot
then loses a credit and is marked ``NO_CREDIT``, one re-enabled on the same slot with 255 credits reaches 256,
and a second connection on the old slot gains a credit that its peer never had. The wait of every configuration
step for an idle ``rge_credit`` closes this. With ``SAME_EDGE_FORWARD`` false, S3 misses the write made on its
read's own edge and places a fragment at a stale offset.

The models forced these decisions, each of which is part of the design above:

* A fragment with DataLength 0 never starts, continues or ends a message.
* Pending credit returns are added at the header even when a later check fails.
* ``ENABLE`` waits until every queued credit return has been transferred.
* S3 forwards from S4, from the write one edge before its read and from the write on the read's own edge.
* The residue cache keeps one entry free by spilling the oldest entry whose connection is not in S1 to S3, a
  waiting spill line is searched like an entry, and the tail of a message always leaves.
* The walker's context read is forwarded from a write that reached the RAM after the read.

Project checks
~~~~~~~~~~~~~~

Sign-off checks the bench on the RTL and the netlists, coverage, mutants, equivalence, timing, the layout, power
and static drop. The project's own scripts cover the rest, and are described with their limits in
``doc/own_checks.rst``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - What it holds
   * - Scan shift simulation (``tests/scan``)
     - A pseudo-random pattern shifted through every chain at ``scan_clk`` in Icarus leaves each ``scan_out`` after
       exactly the chain's length, inverted when the length is odd. It passed on the stitched placement's netlist
       (16 chains, 28,668 flops, 5.5 minutes) and failed on a copy with one chain cut
   * - Reset simulation (``tests/xcheck``)
     - A four-state Icarus run of a netlist, from all unknown and with ``rst_n`` low for 8 cycles, leaves no
       control output (``rx_tready``, ``buf_tready``, ``pay_tvalid``, ``desc_tvalid``, ``cred_valid``) unknown
       after reset. It passes on the synthesized and the stitched netlists, and fails with a floating reset.
       Icarus cannot elaborate the walker's RTL, so the RTL is not run
   * - Floorplan check
     - Utilization, keep-outs, pin sides, macro legality and orientation, channel widths, routing layers
   * - Targets, chains, port clocks, drop by rail
     - Utilization, SLVT share and top layers; 16 chains balanced within 5%; clock skew and insertion at the port
       registers; static drop by rail at 1.25 times the virus' power, fed at the bumps

CI runs sign-off's lock, design, bench, coverage and mutants checks on every landing, the residue-size
simulation, the reset simulation, the flow through detailed placement, sign-off's early constraint check on the
placed database in both modes, the floorplan check, scan stitching and the chain check. The full build to GDS, the
views, the whole sign-off run and the other own checks run in ``make signoff``, outside CI.
